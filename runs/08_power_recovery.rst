Power recovery of release 2.2
=============================

Run 08 is release 2.2: release 2.1's function with a clock gate in front of
each SRAM clock pin, laid out again from RTL on run 06's floorplan, outline
and pins. It is built by ``make grade-lp-layout`` into ``build/1125mhz_lp``
from commit e1614f0 and signed off under
``signoff/hotelier_bfd_1125mhz_lp.toml``. Release 2.1's figures in the
"before" columns come from its sign-off at 047ca8c (run 07, the workload
run) and from the same check on its layout with ``-D
workload="+test=restore_workload +seed=1"``.

Before the change
-----------------

Every SRAM clock pin was clocked in every cycle, and the macros' Liberty
charges 1.345 pJ on each edge, 3.03 mW a pin at 889 ps. The access duty of
each pin comes from the lock-step bench on release 2.1 (``make
grade-lp-duty``), from the release of core_rst_n to the end of each run:

.. list-table::
   :header-rows: 1

   * - Pin
     - Workload run (12,967 cycles)
     - Restore workload (55,537 cycles)
   * - u_chan_mem0/1 clk
     - 11,160 (86.1%)
     - 44,644 (80.4%)
   * - u_ckpt_mem0/1 clk
     - 7,416 (57.2%)
     - 17,352 (31.2%)
   * - u_dec_mem0/1 rclk
     - 9,432 (72.7%)
     - 42,916 (77.3%)
   * - u_dec_mem0/1 wclk
     - 9,576 (73.9%)
     - 48,240 (86.9%)
   * - u_osc_mem0..3 rclk
     - 7,896 (60.9%)
     - 43,108 (77.6%)
   * - u_osc_mem0..3 wclk
     - 9,576 (73.9%)
     - 42,912 (77.3%)

From these shares the plan expected 14.6 mW less on the workload run and
13.0 mW less on the restore workload (specification, Release 2.2).

Power before and after
----------------------

``scripts/power_table.py`` sums the sign-off's ``power/instances.tsv`` by
macro, and the standard cells by unit and kind. Each macro's figure holds
its Liberty power and the stated 2.0 mW.

.. list-table::
   :header-rows: 1

   * - Macro
     - 2.1 workload
     - 2.2 workload
     - 2.1 restores
     - 2.2 restores
   * - u_chan_mem0, u_chan_mem1 (each)
     - 5.27 mW
     - 4.84 mW
     - 5.28 mW
     - 4.68 mW
   * - u_ckpt_mem0, u_ckpt_mem1 (each)
     - 5.16 mW
     - 3.90 mW
     - 5.17 mW
     - 3.08 mW
   * - u_dec_mem0 / u_dec_mem1
     - 8.32 / 8.29 mW
     - 6.65 / 6.62 mW
     - 8.33 / 8.30 mW
     - 7.25 / 7.21 mW
   * - u_osc_mem0 to u_osc_mem3 (each)
     - 8.18 mW
     - 6.14 mW
     - 8.18 mW
     - 6.81 mW
   * - All ten macros
     - 70.19 mW
     - 55.32 mW
     - 70.26 mW
     - 57.23 mW

.. list-table::
   :header-rows: 1

   * - Standard cells
     - 2.1 workload
     - 2.2 workload
     - 2.1 restores
     - 2.2 restores
   * - Clock tree, SRAM clock gates included in 2.2
     - 4.04 mW
     - 3.97 mW
     - 4.03 mW
     - 3.97 mW
   * - Flip-flops (u_synd_rf 3.12, u_lanes 2.74 on the 2.2 workload)
     - 8.42 mW
     - 8.45 mW
     - 8.25 mW
     - 8.29 mW
   * - Logic and repair buffers
     - 5.15 mW
     - 5.25 mW
     - 4.55 mW
     - 4.64 mW
   * - Total of the block
     - 87.79 mW
     - 72.99 mW
     - 87.09 mW
     - 74.13 mW
   * - Static IR drop, VDD / VSS
     - 1.84%
     - 1.33% / 1.38%
     - 1.84%
     - 1.41% / 1.53%

The macros save 14.87 mW on the workload run and 13.03 mW on the restore
workload, as the duty predicted within 0.3 mW. The 16 gates draw 0.19 mW in
all, and the tree's own buffers 3.78 mW against 4.04 mW, since the SRAM
pins no longer load it. The flip-flops and logic move by 0.1 mW with the new
placement. Release 2.2 draws 72.99 mW on the workload run, against the goal
of 77.0 mW, and 74.13 mW on the restore workload. The energy of the workload
run falls from 978 nJ to 813 nJ.

The largest figures left are the flip-flops of the syndrome register file
(3.12 mW, its shadow gated already) and of the lanes (2.74 mW). Gating them
was not tried: it would put many more gates on the register tree, which
the tree builder balances only coarsely, at a cost in setup and hold
margin, and the duty of their enables was not measured.

The gates
---------

Each gate is an ICGx4 placed by the tree step just outside its macro's halo,
level with the clock pin, and hung on the net two levels above the output
of the nearest leaf buffer:

.. list-table::
   :header-rows: 1

   * - Gate
     - Place (um)
   * - u_chan_mem0.u_clock_gate.u_icg
     - 13.82, 25.92
   * - u_chan_mem1.u_clock_gate.u_icg
     - 21.01, 79.92
   * - u_ckpt_mem0.u_clock_gate.u_icg
     - 21.01, 105.84
   * - u_ckpt_mem1.u_clock_gate.u_icg
     - 50.17, 105.57
   * - u_dec_mem0 read and write gates
     - 114.05, 34.02 and 33.75
   * - u_dec_mem1 read and write gates
     - 125.77 and 124.63, 37.80
   * - u_osc_mem0 read and write gates
     - 31.37, 34.02 and 33.75
   * - u_osc_mem1 read and write gates
     - 43.85 and 42.71, 37.80
   * - u_osc_mem2 read and write gates
     - 60.10, 34.02 and 33.75
   * - u_osc_mem3 read and write gates
     - 72.58 and 71.44, 37.80

A first layout hung the gates on the register tree as sinks, and the SRAMs
were clocked 54 to 69 ps after the registers' mean at SS. A second hung them
on the input of the nearest leaf buffer, which gave 20 to 44 ps after the
flip-flops that launch into each SRAM and capture from it. One level higher,
this run gives:

::

    SRAM clock offsets at slow: -6.6 to +16.0 ps from their flip-flops' mean
    SRAM clock offsets at fast: -8.6 to +10.5 ps from their flip-flops' mean

``make grade-lp-macro-clocks`` gives each pin's arrival against the mean of
the flip-flops that launch into its SRAM or capture from it (in ps):

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Flip-flops
     - SS arrival, flip-flops' mean, offset
     - FF arrival, flip-flops' mean, offset
   * - u_chan_mem0 clk
     - 84
     - 212.9, 196.9, +16.0 ps
     - 119.5, 110.0, +9.5 ps
   * - u_chan_mem1 clk
     - 84
     - 212.8, 203.5, +9.3 ps
     - 120.4, 117.5, +2.9 ps
   * - u_ckpt_mem0 clk
     - 86
     - 213.5, 198.8, +14.7 ps
     - 121.3, 110.8, +10.5 ps
   * - u_ckpt_mem1 clk
     - 86
     - 216.1, 204.0, +12.1 ps
     - 123.5, 117.5, +6.0 ps
   * - u_dec_mem0 wclk
     - 699
     - 203.0, 201.8, +1.2 ps
     - 118.2, 114.5, +3.7 ps
   * - u_dec_mem0 rclk
     - 699
     - 202.9, 201.8, +1.2 ps
     - 118.2, 114.5, +3.7 ps
   * - u_dec_mem1 wclk
     - 699
     - 197.2, 200.9, -3.7 ps
     - 107.4, 114.6, -7.3 ps
   * - u_dec_mem1 rclk
     - 699
     - 197.4, 200.9, -3.5 ps
     - 107.5, 114.6, -7.1 ps
   * - u_osc_mem0 wclk
     - 348
     - 197.1, 203.7, -6.6 ps
     - 111.0, 115.9, -4.9 ps
   * - u_osc_mem0 rclk
     - 348
     - 197.4, 203.7, -6.4 ps
     - 111.3, 115.9, -4.6 ps
   * - u_osc_mem1 wclk
     - 348
     - 211.6, 204.6, +6.9 ps
     - 118.4, 116.5, +1.9 ps
   * - u_osc_mem1 rclk
     - 348
     - 213.0, 204.6, +8.4 ps
     - 119.2, 116.5, +2.7 ps
   * - u_osc_mem2 wclk
     - 348
     - 198.0, 204.3, -6.3 ps
     - 108.0, 116.6, -8.6 ps
   * - u_osc_mem2 rclk
     - 348
     - 198.8, 204.3, -5.5 ps
     - 108.5, 116.6, -8.0 ps
   * - u_osc_mem3 wclk
     - 348
     - 197.8, 200.7, -2.9 ps
     - 107.0, 114.0, -6.9 ps
   * - u_osc_mem3 rclk
     - 348
     - 198.2, 200.7, -2.5 ps
     - 107.3, 114.0, -6.7 ps

The tree reaches 6,506
registers with 207.8 ps of mean insertion and 51.2 ps of skew at SS (119.3
ps and 37.2 ps at FF), against 182.6 ps and 39.9 ps in run 06.

The first sign-off failed the slew check at the far gates' test enables
(0.344 ns against 0.32 ns at SS), since test_mode was one unbuffered net
from its pin to 24 gates. The flow now gives test_mode a buffer at its pin
and repairs the net as a signal before its case analysis holds it again.

Timing
------

Sign-off gives setup +21.5 ps at SS and hold +11.2 ps at FF, both modes.
The worst setup path is the codeword input cw_data[85] into its lane's
flip_q, whose capture clock arrives 25 ps before the budget's reference
register and whose path holds seven hold buffers. ``make paths``
(``08_paths/``) by group, beside run 06:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 06
     - Run 08
   * - core_clk register to register
     - +38.4 ps
     - +40.4 ps
   * - register to SRAM input
     - +62.8 ps
     - +51.0 ps
   * - cw_* inputs
     - +63.9 ps
     - +12.2 ps
   * - dec_* inputs
     - +86.5 ps
     - +64.2 ps
   * - dec_* outputs
     - +150.2 ps
     - +144.7 ps
   * - fabric register inputs
     - +1,515.0 ps
     - +1,531.4 ps

Near-critical endpoints at SS by stage, within 5%, 10% and 15% of the
period:

::

    Stage             Run 06: 5%  10%  15%  worst     Run 08: 5%  10%  15%  worst
    I                         0    0   15  108.9             0    0    7  117.5
    P                         0   16  293   70.2             0    2  255   80.2
    F                         0    6   37   79.3             0    4   38   74.7
    Q                         0    8  442   78.4             0   40  476   63.8
    weight                    0   43  164   55.8             0   57  168   53.1
    restart                   8   90  136   38.4             3  109  166   40.4
    SRAM paths                0   48  233   62.8             0   42  272   51.0
    other                     0   25   70   55.8             1   30   75   41.0
    port paths                0   13  449   63.9             2   28  523   12.2

Layout
------

.. image:: 08_layout_labeled.png
   :alt: Layout of release 2.2, with each SRAM macro named and the lane and register-file regions outlined
   :width: 540

The floorplan is run 06's: the same SRAM places, register-file region and
lane band. The register-file region holds all 2,048 storage flip-flops and
abuts the lanes. Starting utilization is 56.9%, 61.7% after routing, with
42,895 placed cells from 35,079 synthesized, and the 504 spare cells and 72
tie nets of release 2.0 by name, kind and cluster (``make ci-spares``
against run 06's stitched layout, each within 0.8 um of its place there).

Global routing ends 6 tracks over its reserve on 6 edges, each one track
over with free tracks: four at the east edge of decision memory 0 and one
each at oscillation counter memories 0 and 2 (run 06: 9). Detailed routing
ends with 0 violations.

.. image:: 08_congestion.png
   :alt: Global-route congestion of release 2.2
   :width: 540

Cycle equivalence
-----------------

The lock-step bench runs the locked bench on a pair top that holds both
releases and compares all eight output ports on both edges of both clocks:

::

    make grade-lp-lockstep-runs      13 runs, 349,978 core_clk and 102,617 fab_clk cycles, 0 mismatches
    make grade-lp-lockstep-regress   96 seeds, 192,000 frames, 268,073,652 core_clk and 59,579,369 fab_clk cycles, 0 mismatches
    make grade-lp-lockstep-late      CAUGHT: 19252 mismatches, first [420497] core_clk fall, dec_valid: release 2.1 1, release 2.2 0
    make grade-lp-lockstep-open      CAUGHT: u_dec_mem0 rclk: release 2.1 uses it in 9432 cycles, release 2.2's gated clock pulses 12967 times

Every run also checks that each gated clock pulses exactly as often as
release 2.1 uses its pin. That count kills the sign-off's mutant 18 (a gate
enable stuck at 1), which changes no output and survives the benches.

Sign-off
--------

``signoff run signoff/hotelier_bfd_1125mhz_lp.toml --record`` gave SIGNOFF
PASS with 31 checks passed, and ``--release`` at commit c285380, where the
record is committed, SIGNOFF PASS with 32 checks passed and nothing open.
Both faults of the gates are caught by the bench (``write_gate_needs_read``,
``single_port_gate_reads_only``). The design
description's twelve runs pass, with 79 cycles an iteration, coverage is
100% and the mutants 28 of 30 and 19 of 20. The equivalence check and the
rtl check compare the routed netlist with release 2.2's RTL. The own checks
pass: scan shift on 16 chains of at most 429 flops and capture, the region
check, an SLVT share of 8.9%, 6 cycles from issue to update, and a LEF equal
to release 2.1's.

The release run's check lines (``--release`` at c285380):

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  macros       11 of 11 items passed, 118 s
    PASS  bench        16 of 16 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 136 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  slack        42 of 42 items passed, 141 s
    PASS  corners      11 of 11 items passed, 142 s
    PASS  frozen       3 of 3 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 238 s
    PASS  routing      5 of 5 items passed, 314 s
    PASS  rtl          7 of 7 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 368 s
    PASS  constrained  19 of 19 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 368 s
    PASS  sdc          21 of 21 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 411 s
    PASS  drc          3 of 3 items passed, 435 s
    PASS  mutants      2 of 2 items passed, 478 s
    PASS  power        4 of 4 items passed, 490 s
    PASS  ir           2 of 2 items passed, 558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 177 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hotelier_bfd_1125mhz_lp: 32 passed; not applicable: antenna, levels

Not checked: ATPG, and timing of the SRAMs beyond their typical views, so
every SRAM figure is an estimate.
