Hotelier-BFD integration notes
==============================

Hotelier-BFD is delivered as a flat hard macro for ASAP7. The controller
carries four instances, each with its own clocks, resets and register port.
This note tells you what the hand-off contains and what the block expects
from the level that places it.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``hotelier_bfd.gds``
     - merged with the kit's cell layouts; the fake SRAMs are empty cells
   * - Abstract
     - ``hotelier_bfd.lef``
     - pins on M4 and M5, power pins on M9, obstructions up to M7
   * - Timing
     - ``hotelier_bfd_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - each written in a session of its own, from constraints without driving cells
   * - Netlist
     - ``hotelier_bfd.v``
     - the routed netlist with scan, clock tree and repair buffers
   * - Parasitics
     - ``hotelier_bfd_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted from the routed layout
   * - Constraints
     - ``hotelier_bfd.sdc``
     - the functional constraints; ``constraints/shift.sdc`` holds scan shift

The SRAM macros have only a typical timing view. Every timing figure of the
block, and the Liberty views, derate them by 10% and are estimates until a
characterized memory view exists.

Clocks and resets
-----------------

core_clk (941 ps) enters on the south edge and fab_clk (4 ns) on the north
edge. They are asynchronous to each other, and every path between them is
bounded by a maximum delay in the block's constraints. You must not time the
two clocks together at the level above. Each reset is asserted
asynchronously and released inside the block through its own synchronizer,
so you can drive core_rst_n and fab_rst_n from any source that meets the
minimum lengths of the interface description (32 core_clk cycles and 8
fab_clk cycles, with the clocks running).

Ports and budgets
-----------------

The codeword input is on the west edge and the decoded output on the east
edge, so a chain of blocks can abut the channel buffer on one side and the
host buffer on the other. The register port, the interrupt and fab_clk are
on the north edge. The block was closed with these budgets.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Clock
   * - cw_*
     - 380 ps
     - 380 ps
     - core_clk
   * - dec_*
     - 420 ps
     - 420 ps
     - core_clk
   * - reg_*
     - 2.0 ns
     - 2.0 ns
     - fab_clk
   * - all ports in scan shift
     - 3.0 ns
     - 3.0 ns
     - both, at 100 MHz

Every port was timed with a BUFx4_ASAP7_75t_R driver and a 10 fF load.
Delays count from the mean clock arrival at the block's registers, so the
level above balances its clock to the block's insertion delay, which
``flow/clock_report.tcl`` reports from the routed database.

Test
----

scan_en and test_mode must be 0 in functional operation. In scan shift both
are 1 and both clocks run at 100 MHz. scan_in[i] and scan_out[i] form chain
``i``. Chains 0 to 14 are clocked by core_clk and chain 15 by fab_clk.
The reset synchronizers are not scanned.

Power
-----

The block has one supply pair, VDD and VSS, with pins on M9. The static
IR-drop limit of 3% applies to the block and the level above together,
because their drops add. Measured at its own M9 pins on the workload, the
block drops 1.17% (8.2 mV, an estimate, run 02 in runs/), which leaves
1.83% of the supply to the grid above it.
