Compact derivative, release 3.0
===============================

Run 09 is release 3.0: release 2.2's RTL laid out again in a die of 90% of
the frozen one, 142.776 x 102.060 um (14,572 um2), with every port on the
same edge and in the same order along it. It is built by ``make
grade-compact-layout`` into ``build/1125mhz_compact`` from commit
f12c086 and signed off under ``signoff/hotelier_bfd_1125mhz_compact.toml``.
The "before" figures are release 2.2's (run 08, ``build/1125mhz_lp``), and
release 2.0's where named (run 06, ``build/1125mhz``).

Area before the change
----------------------

``make grade-compact-area`` runs the area report (``flow/area_report.tcl``
and ``scripts/area_table.py``) on run 08's layout and on run 09's. Cell
area is each master's area, put under the unit of its instance name and
under a kind from the flow's instance names and the masters. Free area is
the core less the macros with their 2 um halos.

.. list-table::
   :header-rows: 1

   * - Kind, um2
     - Run 08 start
     - Run 08 routed
     - Run 09 start
     - Run 09 routed
   * - Storage flip-flops
     - 1,896.6
     - 1,896.6
     - 1,896.6
     - 1,896.6
   * - Scan flip-flops, extra area
     - 473.5
     - 473.5
     - 473.5
     - 473.5
   * - Logic of synthesis
     - 3,042.7
     - 3,034.9
     - 3,050.2
     - 3,036.7
   * - Logic rebuilt by repair
     - 35.1
     - 44.5
     - 19.4
     - 43.7
   * - Hold buffers
     - 0
     - 205.5
     - 0
     - 305.2
   * - Timing repair buffers
     - 248.5
     - 257.6
     - 252.2
     - 283.2
   * - Port, scan enable and scan out buffers
     - 44.4
     - 44.7
     - 42.9
     - 41.8
   * - Clock tree buffers
     - 0
     - 68.8
     - 0
     - 70.4
   * - Clock gates
     - 6.3
     - 10.5
     - 6.3
     - 10.1
   * - Spares and their ties
     - 61.9
     - 61.9
     - 61.9
     - 61.9
   * - Other tie cells
     - 17.0
     - 17.0
     - 17.0
     - 17.0
   * - Taps
     - 77.1
     - 77.1
     - 70.8
     - 70.8
   * - Total
     - 5,903.1
     - 6,192.6
     - 5,890.8
     - 6,310.9

.. list-table::
   :header-rows: 1

   * - Window
     - Run 08 area
     - Run 08 start, routed
     - Run 09 area
     - Run 09 start, routed
   * - Lane band
     - 1,324
     - 58.2%, 59.3%
     - 1,304
     - 58.2%, 60.4%
   * - Register file band
     - 2,811
     - 68.7%, 72.8%
     - 2,879
     - 67.4%, 74.7%
   * - SRAM channels, each
     - 269
     - 11 to 13%, 12 to 15%
     - 269
     - 11 to 12%, 13 to 22%
   * - Gap in the SRAM row
     - 711
     - 59.9%, 60.6%
     - 597
     - 53.4%, 54.4%
   * - Strip between the checkpoint SRAMs
     - 173
     - 60.1%, 63.8%
     - 173
     - 93.4%, 96.4%
   * - Codeword opening of the west column
     - 517
     - 53.2%, 57.7%
     - 412
     - 54.4%, 55.5%
   * - West strip beside the bands
     - 367
     - 39.9%, 48.3%
     - 483
     - 62.8%, 71.0%
   * - Rest of the core
     - 6,651
     - 47.0%, 49.4%
     - 5,062
     - 61.7%, 65.2%
   * - Core less macros and halos
     - 10,787
     - 54.0%, 56.7%
     - 9,244
     - 63.0%, 67.5%

Global-route demand over supply by layer, from the router's wires in each
window against its tracks less blockages and the router's reserve (M4 over
the register files is their 0.1 um pin slivers alone, hence over 100%):

.. list-table::
   :header-rows: 1

   * - Window, run 08 / run 09
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Lane band
     - 35.3% / 44.7%
     - 46.5% / 56.6%
     - 71.0% / 79.0%
     - 29.9% / 40.3%
     - 68.7% / 79.4%
     - 41.8% / 51.1%
   * - Register file band (run 09: its full-width box)
     - 30.9% / 38.9%
     - 51.5% / 48.5%
     - 64.2% / 76.1%
     - 35.7% / 31.3%
     - 60.3% / 74.3%
     - 46.3% / 43.1%
   * - Over oscillation counter SRAM 2
     - blocked
     - blocked
     - 100.4% / 119.4%
     - 24.6% / 26.0%
     - 76.0% / 59.5%
     - 36.7% / 37.3%
   * - Over oscillation counter SRAM 3
     - blocked
     - blocked
     - 73.5% / 111.8%
     - 21.9% / 24.4%
     - 73.3% / 84.3%
     - 32.4% / 34.6%
   * - Over decision SRAM 0
     - blocked
     - blocked
     - 99.5% / 104.8%
     - 13.5% / 8.0%
     - 81.0% / 80.5%
     - 23.9% / 15.7%
   * - Mouth of the osc0 and osc1 channel
     - 51.6% / 58.4%
     - 58.8% / 74.0%
     - 62.8% / 72.4%
     - 44.7% / 67.1%
     - 69.3% / 76.6%
     - 60.6% / 78.9%
   * - Mouth of the osc2 and osc3 channel
     - 58.6% / 69.7%
     - 58.6% / 71.6%
     - 69.2% / 80.6%
     - 44.0% / 57.7%
     - 76.9% / 84.0%
     - 57.2% / 71.8%
   * - Mouth of the decision SRAM channel
     - 38.4% / 40.9%
     - 47.4% / 38.9%
     - 59.6% / 64.7%
     - 31.9% / 23.2%
     - 57.1% / 68.6%
     - 41.2% / 31.6%
   * - West strip beside the bands
     - 29.0% / 52.0%
     - 51.2% / 65.2%
     - 50.9% / 79.1%
     - 34.8% / 54.7%
     - 48.5% / 81.6%
     - 46.9% / 66.4%
   * - West pins
     - 16.6% / 8.0%
     - 26.9% / 23.3%
     - 21.0% / 22.2%
     - 11.9% / 10.3%
     - 14.0% / 18.5%
     - 14.1% / 9.1%
   * - East pins
     - 15.7% / 21.7%
     - 50.3% / 58.0%
     - 14.6% / 27.0%
     - 38.1% / 52.4%
     - 5.1% / 10.2%
     - 45.2% / 60.4%

In run 08 only the three SRAM channels were kept clear (11 to 13% of their
free area). The gap in the SRAM row (60%), the strip between the checkpoint
SRAMs (60%), the opening between the channel SRAMs (53%) and the west strip
beside the bands (40%) held logic, and the 20 um strip above the register
file band held the register port and registers at about 50%. The global
route of run 08 used 71% of M4 and 69% of M6 in the lane band, 69% to 77%
of M6 at the two counter SRAM channel mouths and 67% to 81% of M6 over the
register files.

Cause of release 2.2's lost port margin
---------------------------------------

``make clock-compare`` reads the tree and the codeword paths of runs 06
and 08 at SS and FF, one corner a session (``flow/clock_compare.tcl``).

* In run 08 synthesis ties each lane's cw_data bit to two pins of its AO32
  gate, beside the channel SRAM's data pin on the same net. The SRAM pin
  needs about five hold buffers for its 50 ps hold time. At the tree step
  both pins missed hold, the repair put them behind one buffer, and every
  later buffer went upstream of that group. Eight lanes (69, 71, 74, 81,
  82, 85, 88 and 90) ended behind the whole chain, with 6 or 7 hold
  buffers worth 228 to 276 ps at SS. cw_data[85] into its flip_q had +12.2
  ps, against +251.2 ps with no hold buffer in run 06. No lane of run 06 is
  behind a shared chain.
* The tree is not the cause. The lane flip-flops' capture arrives 33.5 ps
  (run 08) and 33.7 ps (run 06) before the budgets' reference at SS on
  average, mostly the 5% derate with no common path, and their hold gap at
  FF is 14.3 and 12.0 ps. The 25 ps of lane 85 is the derate. Taking the 16
  SRAM gates off run 08's tree in a session saved nothing (skew 48.9 to
  50.2 ps). The test_mode buffers drive only the gates' test enables.
* The tree's skew rose from 39.9 to 51.2 ps at SS because the tree builder
  built five stages where it had built four (its own figure 47.9 ps
  against 36.4 ps before any gate was hung). The gates hang on late
  branches (880 registers at +9.4 ps below the net with six gates), and a
  gate adds 9 to 32 um of wire to a net high in the tree.
* dec_ready lost 22 ps, about 9 ps of it clock (the unload unit earlier
  against the reference in the deeper tree) and 14 ps a longer data path.

The fix is a first hold pass with the flip-flops' and outputs' hold checks
set aside (``sram_hold_first``), so that each SRAM chain drives its SRAM
pins alone. One rebuild of run 08's floorplan and netlist with only that
setting (``make grade-hold-first``, ``build/1125mhz_lp_hold``) confirms it:

.. list-table::
   :header-rows: 1

   * - Group at SS (``make paths``)
     - Run 06
     - Run 08
     - Run 08 with the SRAM hold first
   * - core_clk register to register
     - +38.4 ps
     - +40.4 ps
     - +27.4 ps
   * - register to SRAM input
     - +62.8 ps
     - +51.0 ps
     - +49.4 ps
   * - cw_* inputs
     - +63.9 ps
     - +12.2 ps
     - +49.5 ps
   * - dec_* inputs
     - +86.5 ps
     - +64.2 ps
     - +37.5 ps
   * - Sign-off setup and hold (``--only timing``)
     - +51.7 ps, +10.8 ps
     - +21.5 ps, +11.2 ps
     - +34.4 ps, +11.3 ps

The codeword group comes back to within 15 ps of run 06 and no lane is
behind an SRAM chain. The rebuild's placement and tree differ from run
08's after the tree step, so its register paths and dec_ready moved by
-13 and -27 ps, inside the spread of a new layout. Release 2.2 stays as
released.

Floorplans tried
----------------

Each floorplan was judged at placement and global route, and routed in
detail once timing was nearly met. Setup is the flow's figure at the end
of global routing, after repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change and reason
     - Global route
     - Result
   * - 1
     - 2.2's arrangement at 97.7 um: both channel SRAMs below the codeword
       pins (the upper one would stand beside the lane band), the second
       checkpoint SRAM turned R0 beside the first, the register file band
       clear of them (it would run 10 um into the second one)
     - 137 tracks on 136 edges, +29.3 ps
     - not routed: a third of the suspect scan spread over the SRAM row
       under the lanes and its wires overflowed M6 there
   * - 2
     - release 2.2's west column (channel SRAMs around the pins), the lane
       band reaching west only below the upper channel SRAM
     - 80 tracks, +4.4 ps
     - not routed: the write rotators and sequencer took the opening
       between the channel SRAMs, the suspect scan again over the SRAM row
       (80 tracks there), and cw_valid into the lanes carried 3 to 4 hold
       buffers
   * - 2a, 2b, 2c
     - attempt 2 with the suspect scan in a region of its own (153
       tracks), with placement density 0.72 (231 tracks), and with both
       (112 tracks)
     - 112 to 231 tracks, +4.0 to +24.9 ps
     - not routed: denser placement overflowed the bands' west end
   * - 3
     - attempt 1 with the suspect scan in its own region, over the
       codeword opening and the gap in the SRAM row where it stood in run
       08, and the SRAM hold first
     - 56 tracks, +8.0 ps
     - routed: 449 router violations left by detailed routing, none after
       the final repair; sign-off setup +12.5 ps, hold +11.1 ps, 73.04 mW,
       every check but the record passing. 33 spare clusters, not release
       2.0's 36, and the codeword group at +3.4 ps behind three or four
       hold buffers per lane
   * - 3a, 3b
     - attempt 3 without the scan region (133 tracks), and with it in the
       row gap alone (358 tracks)
     - 133 and 358 tracks
     - not routed
   * - 4
     - attempt 3 with release 2.0's 36 spare clusters and hold from the
       codeword ports left to the repair on extracted wires
     - 67 tracks, +4.3 ps
     - routed clean, setup -14.6 ps: the channel SRAM chains grew to 8
       buffers, and a 102 ps hold buffer stood in cw_valid's fanout
   * - 5
     - attempt 4 without the deferred hold, with each SRAM's gates on a
       copy of their tree buffer
     - 69 tracks, +20.8 ps
     - routed clean, setup +26.0 ps, codeword group +26.2 ps, three hold
       buffers per lane on the paths from cw_valid
   * - 6
     - attempt 5 with the hold buffers ahead of the codeword ports' lane
       flip-flops taken back at the final repair (119 buffers)
     - 69 tracks, +20.8 ps
     - routed clean, setup +26.0 ps, codeword group +34.5 ps

Release 3.0 is attempt 6.

Layout
------

.. image:: 09_layout_labeled.png
   :alt: Layout of release 3.0, with each SRAM macro named and the lane, register-file and suspect scan regions outlined
   :width: 540

The die is 142.776 x 102.060 um (14,572 um2) and the core 138.456 x 97.740
um. Starting utilization is 63.4% (floorplan check), and cells take 67.5%
of the core's free area after routing, 6,310.9 um2 with taps. The
register file region holds all 2,048 storage flip-flops in two boxes and
abuts the lane band. The 504 spare and tie cells and 72 tie nets are
release 2.0's by name, kind and tie net (``make ci-spares`` against run
06's stitched layout), in 36 clusters on a 9 x 6 grid over the new core;
every one moved, by 23.5 um on average. The LEF keeps every pin on its
edge and in release 2.2's order (``make check-pin-order``: 376 pins on 4
edges in the same order), and the sign-off's frozen pin order holds it
against run 08's layout.

Global routing ends 69 tracks over its reserve on 69 edges, each one track
over, nearly all horizontal: 19 at the east end of the lane band beside the
decoded pins, 18 at the codeword opening, 23 at and over the mouth of the
osc2 and osc3 channel. Detailed routing left 391 violations after its time
limit, the final repair's routes none. It is listed in ``signoff/pending``.

.. image:: 09_congestion.png
   :alt: Global-route congestion of release 3.0
   :width: 540

Clock
-----

``flow/clock_report.tcl`` on the final layout, and ``make
grade-compact-macro-clocks`` for the SRAMs against the flip-flops that
launch into each one and capture from it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
     - Run 09
   * - core_clk insertion at SS, mean
     - 182.6 ps
     - 207.8 ps
     - 226.3 ps
   * - core_clk skew at SS
     - 39.9 ps
     - 51.2 ps
     - 81.5 ps
   * - core_clk skew at FF
     - 35.1 ps
     - 37.2 ps
     - 80.4 ps
   * - SRAM clocks against their flip-flops at SS
     - buffers beside the leaves
     - -6.6 to +16.0 ps
     - -45.8 to -6.1 ps
   * - SRAM clocks against their flip-flops at FF
     -
     - -8.6 to +10.5 ps
     - -34.4 to +6.2 ps

The skew misses run 06's 39.9 ps. Its cause is the tree that the builder
makes on this placement: its own balanced tree has 50.5 ps (41.4 ps on
attempt 3's placement, which had three spare clusters fewer), and the four
branches below the root end 49 ps apart, the west one (1,619 registers) 19
ps after the mean and the south-east one (1,200 registers, the suspect scan
in the SRAM row gap) 30 ps before it. The builder keeps back 32 ps of its
30 ps limit for what routing may add, so it does not balance further, and
limits of 40 and 45 ps gave the same tree. Routing and the repairs add
about 30 ps. The SRAM gates no longer load the branches: hung directly,
eight of them made the west branch 18 ps later (attempt 4). The decision
SRAM 1 is clocked 46 ps before its flip-flops, since its gates' buffer
stands on the early south-east branch. The paths into the SRAMs keep +36.5
ps and those out of them +286.9 ps.

Timing
------

``make paths`` by group at SS on the flow's extraction, beside runs 06 and
08:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 06
     - Run 08
     - Run 09
   * - core_clk register to register
     - +38.4 ps
     - +40.4 ps
     - +26.0 ps
   * - register to SRAM input
     - +62.8 ps
     - +51.0 ps
     - +36.5 ps
   * - cw_* inputs
     - +63.9 ps
     - +12.2 ps
     - +34.5 ps
   * - dec_* inputs
     - +86.5 ps
     - +64.2 ps
     - +72.7 ps
   * - cw_* outputs
     - +96.2 ps
     - +193.8 ps
     - +126.6 ps
   * - dec_* outputs
     - +150.2 ps
     - +144.7 ps
     - +143.5 ps
   * - fabric register inputs
     - +1,515.0 ps
     - +1,531.4 ps
     - +1,483.4 ps

The codeword group recovers 22 of the 52 ps that run 08 lost. Its worst
path is now cw_valid into the channel SRAM 0 gate's enable, and no lane is
behind an SRAM chain. The rest of the 30 ps to run 06 is the clock: the
register paths also lose 12 to 14 ps against runs 06 and 08 in the larger
skew.

Near-critical endpoints at SS by stage, within 5%, 10% and 15% of the
period (``08_paths`` and ``09_paths`` hold the reports):

::

    Stage             Run 08: 5%  10%  15%  worst     Run 09: 5%  10%  15%  worst
    I                          0    0    7  117.5            0    1   26   77.3
    R                          0    0    0  150.6            0    0   20  113.5
    P                          0    2  255   80.2            0   27  417   63.0
    F                          0    4   38   74.7            0   12   40   69.5
    Q                          0   40  476   63.8            0   28  331   63.1
    W                          0    0    5  122.1            0    0    4  123.4
    weight                     0   57  168   53.1            1   57  193   34.8
    restart                    3  109  166   40.4           28  143  170   26.0
    SRAM paths                 0   42  272   51.0            1   71  296   36.5
    scan                       0    0    0  324.2            0    0    0  275.8
    other                      1   30   75   41.0            0   27   85   59.7
    port paths                 2   28  523   12.2            2   70  620   34.5

The worst path, +26.0 ps, is a lane's counter register into the suspect
scan's second stage, which crosses from the lane band to the scan's half in
the SRAM row gap.

Power
-----

The sign-off's power check at TT, on the workload run and, with ``-D
workload="+test=restore_workload +seed=1" --only power,ir``, on the restore
workload. Power and IR drop rest on the SRAMs' typical views and stated 2.0
mW each, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 workload
     - Run 09 workload
     - Run 08 restores
     - Run 09 restores
   * - Power
     - 72.99 mW
     - 72.92 mW
     - 74.13 mW
     - 74.05 mW
   * - IR drop, worse rail
     - 1.38%
     - 1.68% (VDD, 11.7 mV at decision SRAM 1)
     - 1.53%
     - 1.82% (VDD, 12.7 mV at decision SRAM 1)

The same function at the same clock draws the same power: the shorter
wires save what the 100 um2 more of hold buffers cost. On VDD the worst
point moved from channel SRAM 0 (1.33%) to decision SRAM 1 at the SRAM
row's east end (1.68%), and VSS stays at 1.39% (1.38%), with VDD fed over
13 pin shapes on M9 in both layouts and VSS over 13 against 14.

Sign-off
--------

``signoff run signoff/hotelier_bfd_1125mhz_compact.toml --record`` on the
layout of f12c086 gave SIGNOFF PASS with 31 checks passed (antenna, levels
and record not applicable): setup +37.3 ps at SS and hold +10.8 ps at FF in
both modes, 72.92 mW, IR drop 1.68%, die 14,572 um2 against the goal of
14,575 um2, the 79-cycle iteration, 0 router violations, DRC and LVS clean,
the frozen pin order held against run 08's layout, coverage 100% of lines
and branches, mutants 28 of 30 and 19 of 20, and the fault
``swapped_codeword_pins`` (two neighbouring codeword pins swapped in the
final DEF) caught by the frozen pin order. ``--release`` at f12c086,
where the record is committed, gave SIGNOFF PASS with 32 checks passed and nothing open.

The release run's check lines (``--release`` at f12c086):

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  macros       11 of 11 items passed, 85 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  bench        16 of 16 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        42 of 42 items passed, 199 s
    PASS  corners      11 of 11 items passed, 202 s
    PASS  frozen       1 of 1 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 265 s
    PASS  rtl          7 of 7 items passed, 518 s
    PASS  routing      5 of 5 items passed, 600 s
    PASS  gatesim      24 of 24 items passed, 626 s
    PASS  clocks       16 of 16 items passed, 639 s
    PASS  constrained  19 of 19 items passed, 640 s
    PASS  exceptions   3 of 3 items passed, 640 s
    PASS  sdc          21 of 21 items passed, 640 s
    PASS  power        4 of 4 items passed, 676 s
    PASS  drc          3 of 3 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  ir           2 of 2 items passed, 725 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 188 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hotelier_bfd_1125mhz_compact: 32 passed; not applicable: antenna, levels

The own checks (``make grade-compact-own``) all pass: SLVT share 12.1%,
scan shift on 16 chains and capture of 6,495 flops and 181 outputs on the
routed netlist, the spares against run 06, the floorplan check with release
3.0's rules (14 items, starting utilization 63.4%), the latency of 6
cycles, the four-state reset check, the LEF and timing models against the
block, the pin map ``doc/pin_map_3.0.rst``, the pin order against release
2.2's abstract, and the SRAM clocks.

Not checked: ATPG; timing of the SRAMs beyond their typical views; the lock
step of release 2.2 against 3.0, since the RTL is the same files (the
design description names release 2.2's sources).
