Hotelier-BFD integration notes
==============================

Hotelier-BFD is delivered as a flat hard macro for ASAP7. The controller
carries four instances, each with its own clocks, resets and register port,
and each placed, powered and timed as described here. The ports and their
protocols are given in the interface description, and the block itself in
the block specification.

The layout described here is run 03, built in ``build/flow`` by ``make final
views``. Sign-off figures are from the whole sign-off of that layout, also
called run 03, which gave SIGNOFF PASS with the release bars (release 1.0
in the release notes). Release 1.1 adds the refresh alert by an ECO on that
layout (run 04). Its outline, pins, abstract and power grid are those of
release 1.0, and what differs for you is listed under Release 1.1 at the
end of these notes.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (LEF ``SIZE``, class ``BLOCK``)
     - 149.58 x 108.27 um, 16,195 um2
   * - Core, where the block's cells lie
     - 145.26 x 103.95 um, 2.16 um inside the outline on every side
   * - Signal pins
     - 376, on M4 (west and east edges) and M5 (north and south edges),
       0.024 x 0.084 um at the outline, at least 0.144 um apart
   * - Supply pins
     - VDD and VSS on M9
   * - Routing obstruction
     - M1 to M9 over the whole outline

Place the block in orientation N, with its origin on a multiple of 0.048 um
in x and y. Its pins lie on the kit's M4 and M5 tracks (offset 0.012 um,
pitch 0.048 um from the block's origin), so they then fall on your tracks.
The pin map is given for orientation N. A flipped orientation (FN, FS or S)
needs its own origin offset to keep the pins on tracks. Do not turn the
block by a quarter, because that would put the M4 pins on the north and
south edges, across M4's horizontal direction.

The pins of each interface lie in one span of their edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span of the pin centres (um)
   * - west
     - 131, cw_*
     - M4
     - y = 25.788 to 56.604
   * - east
     - 131, dec_*
     - M4
     - y = 28.812 to 60.492
   * - north
     - 78, reg_*, fab_clk, fab_rst_n
     - M5
     - x = 49.692 to 147.324
   * - south
     - 36, core_clk, core_rst_n, scan_*, test_mode
     - M5
     - x = 80.364 to 147.324

The block needs no spacing halo for its own sake, because the abstract
obstructs every layer up to the outline and your router keeps its spacing
from that. Keep your standard cells and their via stacks 2.0 um away from
the outline all round, so that every pin can be reached on its own layer
from outside. This is the halo that the block keeps around its own SRAM
macros, whose pins routed without a violation in run 03. In front of the
four pin spans, leave your routing on M4 (west and east) and M5 (north and
south) free to carry the buses straight out.

The abstract obstructs M1 to M9 over the whole outline. The block routes its
signals on M1 to M7 and its power grid on M1 to M9, so you route nothing
across the block on any layer, and reach it only at its pins.

Pin map
-------

The table below is generated from the routed DEF of run 03 and the
functional constraints by ``python3 scripts/pin_map.py`` into
``doc/pin_map.rst``, and ``python3 scripts/pin_map.py --check`` fails when
the committed table differs from what the DEF gives. A bus has one row with
the range of its positions, and a bus whose bits do not follow one another
at one pitch has a table of its bits below. The clock is the one that the
functional constraints time the port on. Resets are timed there from their
own clock's edge, although they are asserted asynchronously (see Clocks and
resets).

.. include:: pin_map.rst

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, with pins on M9. Each is a row
of straps 1.6 um wide, from y = 2.151 to 106.119 um, with VDD and VSS
alternating every 5.4 um (the pin map gives their x positions). Connect your
VDD and VSS to these shapes on M9. A grid above with M9 straps at the same
10.8 um pitch lines up with them when you place the instance on that pitch.

The static IR-drop limit of 3% applies per rail to the block and the level
above together, because their drops add. Run 03 measured the block's own
drop with ideal supplies at its M9 pins, on both workloads given under Power.
They differ by less than 0.02 mV on either rail. The table gives the higher
drop of each rail, and the share left to the level above is taken from it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (run 03, higher workload)
     - Worst point
     - Share left to the level above
   * - VDD
     - 1.62%, 11.3 mV
     - u_osc_mem0 (25.06, 19.10 um)
     - 1.38%, 9.7 mV
   * - VSS
     - 1.76%, 12.3 mV
     - u_osc_mem2 (53.81, 18.72 um)
     - 1.24%, 8.7 mV

The millivolts are of the 0.70 V typical supply at which the drop was
computed. The share applies at the pins of every one of the four instances.

Clocks and resets
-----------------

core_clk and fab_clk are asynchronous to each other, and every path between
them inside the block is bounded by a maximum delay of one core_clk period
in the block's constraints. You must not time the two clocks together. Delays
at the ports count from the mean arrival of the port's clock at the block's
registers, which is given here from the run 03 sign-off. The hand-off
constraints fix this point as the clock pin of one register (see Hand-off
constraints).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, scan shift
     - Uncertainty, setup
     - Uncertainty, hold
     - Mean arrival at the registers, SS / TT / FF
   * - core_clk
     - 941 ps
     - 10 ns
     - 28 ps (shift 120 ps)
     - 8 ps
     - 166.8 / 121.2 / 96.7 ps
   * - fab_clk
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps
     - 51.0 / 37.4 / 30.1 ps

Each reset is asserted asynchronously and released inside the block through
a two-flop synchronizer, so you can drive it from any source. When a reset
falls, the handshake outputs of its domain fall through a combinational path
(about 170 ps from core_rst_n, 110 ps from fab_rst_n, in the slow model).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Constraint, functional
     - Constraint, scan shift
     - Outputs gated
   * - core_rst_n
     - 32 core_clk cycles and 3 fab_clk cycles, with both clocks running
     - input delay 0 ps on core_clk, at most 941 ps from the port
     - input delay up to 3.0 ns, at most 10 ns from the port
     - cw_ready, dec_valid
   * - fab_rst_n
     - 8 fab_clk cycles, with fab_clk running
     - input delay 0 ps on fab_clk, at most 4.0 ns from the port
     - input delay up to 3.0 ns, at most 10 ns from the port
     - reg_ack

No hold check applies to a reset, because its assertion clears the
synchronizer whenever it falls.

Port budgets
------------

The block was closed with these budgets. An input delay is the latest time
after a clock edge at which your input reaches the pin, and an output delay
is the time that your logic needs between the pin and the next edge. The
minimum of both is 0 ps, so your input must not change before the clock
edge at the block's registers, and the block's outputs do not change before
it either.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, functional
     - Output delay, functional
     - Input and output delay, scan shift
   * - cw_valid, cw_data, cw_last, cw_ready
     - core_clk
     - 380 ps
     - 380 ps
     - 3.0 ns
   * - dec_valid, dec_data, dec_last, dec_ready
     - core_clk
     - 420 ps
     - 420 ps
     - 3.0 ns
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, reg_irq
     - fab_clk
     - 2.0 ns
     - 2.0 ns
     - 3.0 ns
   * - scan_in[14:0], scan_out[14:0]
     - core_clk
     - 0 ps, at most 941 ps to the first flop
     - false path
     - 3.0 ns
   * - scan_in[15], scan_out[15]
     - fab_clk
     - 0 ps, at most 941 ps to the first flop
     - false path
     - 3.0 ns

Every port was timed with a BUFx4_ASAP7_75t_R driver and a 10 fF load.
scan_en and test_mode are held at a constant in each mode and have no
budget. Change them only while the clocks are stopped, because no
constraint times the paths that they start.

Timing models
-------------

The Liberty models are written from the routed layout of run 03 with the
functional hand-off constraints (without their driving cells), one corner a
file. The inputs of each gate are timed one by one, as OpenSTA times them.
``make check-lib`` compared their setup, hold, clock-to-output,
combinational and minimum-period figures with the block's own timing at
each corner on run 03, and all 1,370 of each corner agree within 1 ps (the
inputs within 0.005 ps).

The models of release 1.0 were written with the inputs of a gate that carry
one signal timed as switching together. They asked up to 16.7 ps more input
hold than the models here (cw_valid, cw_last, dec_ready and reg_req at the
slow corner), and their fall hold of reg_req was 5.3 to 10.2 ps stricter
than the block's own timing. No figure of the models here is stricter than
in the release 1.0 models by more than 0.06 ps (the fall hold of dec_ready
at the typical corner).

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Minimum period, core_clk
     - Minimum period, fab_clk
   * - ``hotelier_bfd_slow.lib``
     - SS, 0.63 V, 100 C
     - 904.7 ps
     - 593.2 ps
   * - ``hotelier_bfd_typical.lib``
     - TT, 0.70 V, 25 C
     - 635.3 ps
     - 435.6 ps
   * - ``hotelier_bfd_fast.lib``
     - FF, 0.77 V, 0 C
     - 508.6 ps
     - 346.5 ps

The setup and hold arcs of the inputs include the block's derates (5% on
cells and nets, 10% on the SRAM macros). Clock-to-output and combinational
arcs are written without derates, so you apply your own 5% early and late
derates to them. The models carry no clock uncertainty and no path exception, so you add your
own uncertainty and set these exceptions yourself:

* scan_out has clock-to-output arcs, although the functional constraints
  make it a false path. Set it false in functional mode.
* scan_in has a setup arc and no hold arc. Its hold in scan shift is yours
  to meet (see Scan).
* core_rst_n and fab_rst_n have a setup arc to their clock, which stands for
  recovery, and no hold (removal) arc, besides the combinational arcs to the
  outputs that they gate.
* reg_wdata[31:8] have no arcs, because no register has a writable field
  above bit 7.
* scan_en and test_mode have no arcs.

There are no scan shift models. In scan shift, time the ports with the
budgets above against the shift constraints.

Power
-----

The figures are from the run 03 layout, at the typical corner (TT, 0.70 V,
25 C) with typical parasitics, in functional mode, with the clocks at 941 ps
and 4 ns. Each is measured over one testbench run on the final netlist, from
reset to the end. Both runs use FLIP_THRESHOLD 3, MAX_ITERATIONS 40,
MAX_RESTARTS 8 and STALL_WINDOW 3, and send 24 codewords back to back.

* The workload run (``test=workload``, seed 1) gave the run 03 sign-off
  figure. Its error weights are random from 0 to 44, and every codeword is
  corrected without a restore in 0 to 9 iterations. It lasts 11,099.5 ns.
* The restore workload run (``test=restore_workload``, seed 1) has 52
  errors in every codeword, and each is corrected only after 2 to 5
  restores, by a pin pattern that flips suspects, in 17 to 34 iterations.
  It lasts 52,275.5 ns. The same sign-off check measured it, with the
  configuration's ``workload`` variable set to ``+test=restore_workload
  +seed=1``, as the run record "Power on two workloads" describes.

.. list-table::
   :header-rows: 1

   * - Part
     - Workload run
     - Restore workload run
   * - SRAM macros (ten), of which 20.0 mW is the 2.0 mW stated for each
     - 67.5 mW
     - 67.6 mW
   * - Flip-flops
     - 7.7 mW
     - 7.6 mW
   * - Clock tree
     - 3.6 mW
     - 3.6 mW
   * - Combinational logic
     - 4.9 mW
     - 4.2 mW
   * - Total of one instance
     - 83.7 mW (929 nJ over the run)
     - 83.0 mW (4,338 nJ over the run)
   * - Leakage, included above
     - 1.3 mW
     - 1.3 mW

Budget 83.7 mW for each instance at the level above, the higher of the two.
Both figures are estimates (see Estimates). A restore-heavy stream costs
throughput and energy rather than power. Over the whole run, a codeword of
the restore workload takes about 2,300 core cycles instead of 490 at almost
the same power, and so 4.7 times the energy. The activity comes from a
simulation without cell delays, so glitch power is left out. A workload
that reaches the iteration limit, or stalls after every trial, was not
measured.

Scan
----

Every flip-flop but the four of the reset synchronizers is a scan
flip-flop, stitched into 16 chains. The chains, their order and the
inversion of every flop are listed in the scan description
``hotelier_bfd.scan``, written from the routed database by
``flow/scan_chains.tcl`` (``make scan-view``). Its header describes the
format.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - functional
     - 0
     - 0
     - 941 ps and 4.0 ns
   * - shift
     - 1
     - 1
     - 10 ns both
   * - capture
     - 0
     - 1
     - not constrained

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Leaves scan_out inverted
   * - 0 to 14
     - core_clk, rising edge
     - 414, or 415 for chains 2, 5, 8, 11 and 14
     - chains 2, 5, 8, 11 and 14
   * - 15
     - fab_clk, rising edge
     - 57
     - yes

The block holds 6,272 scan flip-flops. The reset synchronizers and the ten
SRAMs are not scanned. Hold core_rst_n and fab_rst_n high through shift and
capture, so that the synchronizers hold 1. An SRAM's read data at capture
come from its last read during shift. Only the functional and shift modes
are constrained, so capture at the shift rate unless you time capture
yourself.

You can connect the four instances in one of two ways.

.. list-table::
   :header-rows: 1

   * - Hookup
     - Chains at the top
     - Longest chain
     - Shift of one load at 100 MHz
   * - Every instance on scan ports of its own
     - 64 (60 on core_clk, 4 on fab_clk)
     - 415
     - 4.15 us
   * - Chain i of the four instances in series
     - 16 (15 on core_clk, 1 on fab_clk)
     - 1,660
     - 16.6 us

Keep core_clk chains and fab_clk chains apart, as the block does. When you
put instances in series, place a lockup latch between one instance's
scan_out and the next one's scan_in. Each instance has a clock tree of its
own, and the models have no hold arc on scan_in, so nothing else makes sure
that the shift between instances meets hold. A chain in series leaves
scan_out inverted when an odd number of its parts do.

The capture test (``make scan-capture``) loads every chain of the routed
netlist of run 03 in simulation, captures once and unloads, and compares
every flop and output with a second copy of the netlist loaded directly
through its scan inputs. It passed 4 patterns with all 6,272 flops and 181
outputs compared. No ATPG tool is installed, so no test patterns were
generated and no fault coverage figure is given.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/flow/views``. ``make handoff`` copies those that you read without
running the flow into ``views/``, where they are committed, and every whole
sign-off compares the committed copies with freshly built ones.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Abstract
     - ``views/hotelier_bfd.lef``
     - pins on M4 and M5, supply pins on M9, obstructions on M1 to M9
   * - Timing models
     - ``views/hotelier_bfd_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - see Timing models
   * - Constraints
     - ``views/hotelier_bfd_func.sdc``, ``views/hotelier_bfd_shift.sdc``
     - the block's constraints of both modes as plain SDC, see Hand-off
       constraints
   * - Scan description
     - ``views/hotelier_bfd.scan``
     - chains, flops, modes, unscanned state
   * - Layout
     - ``build/flow/views/hotelier_bfd.gds``
     - merged with the kit's cell layouts, the SRAMs as empty cells
   * - Netlist
     - ``build/flow/views/hotelier_bfd.v``
     - the routed netlist with scan, clock tree and repair buffers
   * - Parasitics
     - ``build/flow/views/hotelier_bfd_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted from the routed layout

The layout, netlist and parasitics are too large to commit. ``make
release-manifest`` records their sizes and SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make views``
     - the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
   * - ``make handoff``
     - copies the views that the level above reads into ``views/``
   * - ``make check-lef``, ``check-lib``, ``check-pin-map``
     - the abstract, the hand-off constraints, the timing models and the pin
       map against the routed layout

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints in ``views/`` are the block's constraints of each mode,
written from the routed layout by ``flow/view_constraints.tcl`` (``make
views``). They hold the same commands, values and comments as the block's
own constraints, with every port list and loop written out, the clocks
propagated, and each port delay given against a literal reference pin. They
are plain SDC and read no other file, so you read them after the kit's
Liberty files, the routed netlist and its parasitics, for example in
OpenSTA:

.. code-block:: tcl

   read_liberty ...                  ;# the kit's cells and SRAMs at one corner
   read_verilog hotelier_bfd.v
   link_design hotelier_bfd
   read_spef hotelier_bfd_slow.spef
   read_sdc views/hotelier_bfd_func.sdc

The block's own constraints measure the mean clock arrival at the registers
each time they are read and take the register nearest to it as the
reference pin, so the pin depends on the corners and parasitics loaded at
that moment. The hand-off constraints fix the pin that this rule gives with
all three corners of run 03 and their parasitics loaded, so that every
session reads the same budgets. In a comparison on run 03 in such a
session, the hand-off and the block's own constraints gave the same setup
and hold slack on every port at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Mean arrival at the registers, SS / TT / FF
   * - core_clk
     - ``u_synd_rf.read_data[327]$_DFF_P_/CLK``
     - 168.2 / 122.0 / 97.3 ps
   * - fab_clk
     - ``u_reg_port.hold_addr[3]$_DFFE_PP_/CLK``
     - 51.5 / 37.7 / 30.4 ps

Each pin lies within 0.15 ps of the mean at every corner. The means come
from the flow's extraction, which puts them up to 1.4 ps above those of
the sign-off's own extraction (see Clocks and resets). A timer also takes
the clock reconvergence credit of the tree that the reference pin shares
with each register. A session that reads the block's own constraints at
one corner alone, as the sign-off does, takes another pin and so another
credit. Against such sessions on run 03 with the flow's parasitics, the
port slacks of the hand-off constraints differed by up to 8.1 ps at the
slow corner (dec_data[1:0]), 3.6 ps at the typical and 3.8 ps at the fast
corner, either way.

At the level above, where the block is a timing model, you do not read
these constraints. The models' arcs count from the clock pins of the block,
and the mean arrivals above convert a budget from the reference pin to the
clock pin.

``make check-sdc``, which ``make check-lib`` runs first, fails on a hand-off
constraint file that holds anything but plain SDC commands, that names a
file, that gives a warning when read alone on the routed layout, or whose
clocks are not propagated.

Estimates
---------

The SRAM macros have only a typical timing view, which stands in at every
corner with a 10% derate, and their power is only what their Liberty and
the 2.0 mW stated for each give. These figures rest on them and are
estimates until characterized memory views exist.

* The setup arcs of every cw_data bit, at every corner, which end at the
  channel SRAMs' write data. At the typical and fast corners, also the hold
  arcs of some cw_data bits and of cw_valid.
* The block's core_clk slack on every path that starts or ends at an SRAM.
* The power, of which the SRAMs take 67.5 of 83.7 mW on the workload run
  and 67.6 of 83.0 mW on the restore workload run.
* The IR drop, whose worst points lie at the oscillation-counter SRAMs, and
  so the share left to the level above.

Release 1.1
-----------

Release 1.1 is built from the layout of release 1.0 by ``make eco-layout``
into ``build/eco/flow``, and its views are committed in ``views/1.1/``,
beside those of release 1.0. Take all views of one release together.

* The abstract is byte for byte that of release 1.0, and the pin map above
  holds for both.
* The timing models and constraints are written from the ECO layout in the
  same way. The reference pins of the constraints are
  ``u_synd_rf.rows[712]$_DFF_P_/CLK`` for core_clk (mean arrival 168.7 /
  122.3 / 97.5 ps at SS / TT / FF) and
  ``u_reg_port.reg_rdata[21]$_DFFE_PP_/CLK`` for fab_clk (54.7 / 40.1 /
  32.3 ps). fab_clk arrives 3.2 ps later at SS than in release 1.0, since
  six new register port flops joined its tree.
* The scan description has 6,340 flops. Chain 14 is now the longest, with
  467 flops, so a shift takes 467 cycles.
* Power on the workload test is 83.8 mW at TT and the IR drop 1.76%, both
  estimates, against 83.7 mW and 1.76% for release 1.0. Budget the higher
  of the figures given under Power for either release.
* Setup slack at SS is +6.7 ps and hold slack at FF +9.4 ps (run 04
  sign-off), against +50.5 ps and +11.1 ps. The worst setup path now runs
  from dec_ready to the framing error counter, since the status strobe that
  dec_ready gates also enables the new alert counter. The port budgets are
  those of release 1.0 and still met.


Release 2.0
-----------

Release 2.0 is the 1.125 GHz grade, built by ``make grade-layout`` into
``build/1125mhz/flow``, with its views in ``views/2.0/``. It fits the
spot of release 1.1 unchanged, and a top can take either grade. Take all
views of one grade together.

* The abstract is byte for byte that of releases 1.0 and 1.1, so the
  outline, the pins and the pin map above hold for both grades.
* The timing models and constraints are written for a core_clk period of
  889 ps. The reference pins of the constraints are
  ``u_lanes.gen_lane[15].u_lane.counter_p[0]$_DFF_P_/CLK`` for core_clk
  (mean arrival 167.8 / 121.8 / 97.4 ps at SS / TT / FF) and
  ``u_reg_port.reg_rdata[21]$_DFFE_PP_/CLK`` for fab_clk (53.9 / 38.9 /
  31.0 ps). The port budgets are those of release 1.1, so a top built for
  release 1.1 at 941 ps must be timed again at 889 ps for this grade.
* The core_clk tree reaches 6,506 registers, the 72 spare flip-flops
  included, with 39.9 ps of skew at SS in the final report. Its mean
  arrival at SS is 167.8 ps, against 168.7 ps in release 1.1.
* The scan description has 6,495 flops on 16 chains and lists the 72 spare
  flip-flops apart, on no chain. The longest chain holds 429 flops, so a
  shift at 100 MHz takes 4.29 us, against 4.67 us in release 1.1.
* Power at TT is 87.8 mW on the workload test at 889 ps and
  87.1 mW on the restore workload, and the IR drop 1.84% on both, all
  estimates. Budget the higher power, 87.8 mW, for this grade, against
  83.8 mW for release 1.1.
* Setup slack at SS is +51.7 ps and hold slack at FF +10.8 ps (run 06
  sign-off).
* The grade's sign-off with the release bars is SIGNOFF PASS on the
  corrected bench (tag v2.0.1, release notes, Release 2.0).
* The spare cells are named ``spare_<kind>_<n>`` with their ties
  ``spare_tie_low_<n>`` and ``spare_tie_high_<n>``, for a metal-only change
  at this level (specification, Spare cells).


Release 2.1
-----------

Release 2.1 is release 2.0 with the refresh alert off at a working
REFRESH_THRESHOLD of 0, changed in metal and vias alone. It is built by
``make grade-eco-layout`` into ``build/1125mhz_eco/flow``, with its views in
``views/2.1/``, and takes release 2.0's spot, outline, pins and power grid.

* The abstract, the scan description and both constraint files are byte
  for byte release 2.0's. Only the timing models and the GDS, netlist and
  parasitics change, so take those of ``views/2.1/`` and the release notes'
  files together.
* Setup slack at SS is +51.7 ps and hold slack at FF +10.8 ps (run 07
  sign-off). The clock tree, its cells and places are release 2.0's.
* Power at TT is 87.8 mW on the workload test and 87.1 mW on the restore
  workload, and the IR drop 1.84% on both, all estimates, as for release
  2.0.
* Six masks differ from release 2.0's: V1, M2, V2, M3, V3 and M4. A die
  that carries release 2.0 can take release 2.1 by those masks alone.
* Firmware that wants no refresh alert writes 0 to REFRESH_THRESHOLD, which
  is also its reset value. Firmware written for release 1.1 or 2.0 that
  sets 0 to have the alert after restores alone must set 16383 instead,
  which no corrected count reaches, since a codeword has 8,192 data bits
  (interface description, Refresh alert).
* Two spare cells are used. The spares left are listed in the
  specification (Spare cells).

Release 2.2
-----------

Release 2.2 is release 2.1's function with a clock gate on each SRAM clock
pin, laid out again from RTL. It is built by ``make grade-lp-layout`` into
``build/1125mhz_lp/flow``, with its views in ``views/2.2/``, and takes
release 2.1's spot, outline, pins and power grid. Take all views of one
release together.

* The abstract is byte for byte release 2.1's. The timing models, both
  constraint files, the scan description, the GDS, netlist and parasitics
  are new, so take those of ``views/2.2/`` and the release notes' files.
* Setup slack at SS is +21.5 ps and hold slack at FF +11.2 ps (run 08
  sign-off). The core_clk tree has a mean arrival of 189.4 ps at SS,
  137.8 ps at TT and 109.8 ps at FF in the sign-off, so a top built for
  release 2.1 must be timed again with release 2.2's models.
* The scan description has 6,495 flops on 16 chains of at most 429, and
  test_mode, held at 1 in shift and capture, also opens the 16 SRAM clock
  gates, so scan sees the SRAMs clocked as before.

Power and IR drop at TT, all estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload run
     - Restore workload run
   * - Power of one instance
     - 72.99 mW (release 2.1: 87.79 mW)
     - 74.13 mW (release 2.1: 87.09 mW)
   * - Of it, the ten SRAMs with 20.0 mW stated
     - 55.32 mW
     - 57.23 mW
   * - Energy over the run
     - 813 nJ
     - 3,752 nJ
   * - Drop on VDD, worst point
     - 1.33%, 9.3 mV
     - 1.41%, 9.9 mV
   * - Drop on VSS, worst point
     - 1.38%, 9.7 mV
     - 1.53%, 10.7 mV

Budget 74.1 mW for each instance of release 2.2, the higher of the two.
The share of the 3% IR-drop limit left to the level above, from the higher
workload, is 1.59% (11.1 mV) on VDD and 1.47% (10.3 mV) on VSS, against
1.16% on the worse rail in releases 2.0 and 2.1. The power now follows the
access pattern more than before: a stream that kept every SRAM busy in
every cycle would come back to about release 2.1's power, and the restore
workload, whose register files are busier, is the higher of the two
measured.

Release 3.0
-----------

Release 3.0 is release 2.2's function, clock and ports in a smaller
footprint. It is built by ``make grade-compact-layout`` into
``build/1125mhz_compact/flow``, with its views in ``views/3.0/`` and the
files of the release notes. Take all views of one release together.

* The die is 142.776 x 102.060 um (14,572 um2) against 149.58 x 108.27 um
  for releases 1.0 to 2.2, so it needs a spot of its own. Releases 1.0 to
  2.2 share one footprint, and release 3.0 has its own.
* Every port stands on the same edge as in release 2.2 and in the same
  order along it, on the same layers (M4 on the west and east edges, M5 on
  the north and south). Only the positions changed: the codeword pins from
  51.36 to 76.03 um of the west edge, the decoded pins from 28.81 to 60.49
  um of the east edge, the register port from 49.69 to 140.62 um of the
  north edge, and the south pins from 80.36 to 98.13 um and from 134.36 to
  140.62 um. The pin coordinates are in ``doc/pin_map_3.0.rst``, generated
  from the routed layout (``make grade-compact-pin-map``).
* The supply pins are on M9 as before, 13 shapes for each net over the new
  core.
* Setup slack at SS is +37.3 ps and hold slack at FF +10.8 ps (run 09
  sign-off). The core_clk tree reaches the port registers at a mean of
  206.6 ps at SS, 156.8 ps at TT and 130.9 ps at FF, so time the top with
  release 3.0's models.
* The scan description has 6,495 flops on 16 chains of at most 429, on the
  same ports as before.

Power and IR drop at TT, all estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload run
     - Restore workload run
   * - Power of one instance
     - 72.92 mW (release 2.2: 72.99 mW)
     - 74.05 mW (release 2.2: 74.13 mW)
   * - Drop on VDD, worst point
     - 1.68%, 11.7 mV
     - 1.82%, 12.7 mV
   * - Drop on VSS, worst point
     - 1.39%, 9.7 mV
     - 1.54%, 10.8 mV

Budget 74.1 mW for each instance of release 3.0, the higher of the two. The
share of the 3% IR-drop limit left to the level above, from the higher
workload, is 1.18% (8.3 mV) on VDD and 1.46% (10.2 mV) on VSS, against 1.59%
and 1.47% in release 2.2.

Pin map of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

.. include:: pin_map_3.0.rst

Release 3.1 attempt
-------------------

Release 3.1 (run 10) has release 3.0's footprint, pins and LEF
(``views/3.1/hotelier_bfd.lef`` equals ``views/3.0/hotelier_bfd.lef``) and
new timing models in ``views/3.1/``, but it was not released (release
notes, Release 3.1), so the level above keeps release 3.0's views and
parasitics. Had it been, the level above would have taken its timing
models and parasitics again. Its three parasitics files, like those of
every release, come from the kit's one extraction rule set at each corner,
so they differ only in rounding.
