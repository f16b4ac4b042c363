Compact derivative with a clock top level, release 3.1
======================================================

Run 10 is release 3.0's netlist in release 3.0's footprint, pins and LEF,
with a top level of the core clock designed from the floorplan and the
places where release 3.0's routing crowded relieved. Its settings are
``grade_1125mhz_compact_cts/settings.tcl``, built by ``make
grade-cts-layout`` into ``build/1125mhz_compact_cts``. The "before" is
release 3.0 (run 09, ``build/1125mhz_compact``), beside runs 06 and 08.

Diagnosis of release 3.0
------------------------

``make clock-compare-3.0`` times release 3.0's tree stage by stage, one
corner a session, with the measure of the clock report (late rising
arrival at the register clock pins, gates and SRAMs left out, derates of
the functional constraints). The tree as built (4_0_tree) comes from a rerun
of release 3.0's tree step with ``FLOW_SAVE_TREE=1``, whose 4_1_cts.odb
equals release 3.0's byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage, wires
     - Skew SS
     - Mean SS
     - Skew FF
     - Mean FF
   * - Tree as built, placement estimates
     - 81.8 ps
     - 228.6 ps
     - 81.7 ps
     - 145.0 ps
   * - After the tree step's repair
     - 83.3 ps
     - 232.4 ps
     - 82.9 ps
     - 148.3 ps
   * - Global route, its own routes
     - 93.7 ps
     - 240.1 ps
     - 89.5 ps
     - 151.6 ps
   * - Detailed route, extracted in the session
     - 81.7 ps
     - 226.3 ps
     - 80.4 ps
     - 142.3 ps
   * - Final, its SPEF
     - 81.5 ps
     - 226.3 ps
     - 80.4 ps
     - 142.3 ps

The skew was already in the tree as built. The tree builder reports 50.5
ps for its own tree (50.8 ps by the timer without derates, 53.4 ps with
them). The remaining 28.4 ps at SS (29.6 ps at FF) come from the ten
copies of tree buffers that the tree step hangs for the SRAM clock gates
(``sram_gate_driver_copies`` with the gates two levels above the nearest
leaf). In release 3.0's tree two levels above a leaf is a stage-2 buffer,
so every copy stands on the root net beside its original, six of them at
the west stage-2 buffer 87 um from the root. Their inputs load the far
end of the 184 um root net: the root net's spread of arrival at its loads
rose from 23.7 ps to 46.5 ps and its output slew from 39.6 to 50.9 ps.

What moved the skew at each later step:

* The repair at the tree step resized no clock cell and added none, and no
  other cell joined a clock net. 247 clock cells moved by at most 3.7 um,
  mostly the copies legalized off their originals (+1.5 ps).
* The global route stage's repair left the tree as it was. Its own
  parasitics read 10.4 ps more, which extraction does not show.
* No clock net was detoured: the routed clock wire is 1.46 times its pins'
  half perimeter, as in releases 2.0 (1.44) and 2.2 (1.46).
* The final repair moved one clock buffer by 0.16 um and routed one clock
  net again, and register arrivals changed by at most 0.2 ps.

The four top branches end 49 ps apart (west +19.3 ps, south-east -29.6 ps
from the mean at SS). The core_clk pin stands on the south edge at x =
88.75 um, and the builder put the root buffer at (92.3, 46.6), after 49 um
of port net, 17 um south of the registers' centroid (86.0, 63.9). The west
stage-2 buffer is 87 um from the root and the south-east one 25 um, and of
the 48.9 ps between them 46.1 ps is the root net's arrival (22.3 ps the
copies, 23.8 ps the unequal legs) and 2.8 ps the branches below. The
branches hold 1,619 (west), 1,587 (north-east), 1,200 (south-east) and
2,100 registers (three buffers on the north edge of the register file
band, with the eight shadow register gates), each 120 to 141 um in extent,
all four levels deep. No clock cell stands inside the fenced lane and
register file bands, which hold 4,796 of the 6,506 registers: the
builder's leaves stand 8.6 um from their registers on average (7.0 um in
release 2.2), and its upper buffers 11.3 um from their loads' centre.
Decision SRAM 1's copy stands 25 um from the root, so its pins are clocked
63.6 ps before the registers' mean.

Detailed routing ended its call after four rounds with 391 violations
(DRT-9910, 13 s into its 1,200 s limit), not at the limit. By window, from
its report and the final density:

.. list-table::
   :header-rows: 1

   * - Window
     - Violations
     - Global route tracks over
     - Cell density, routed
   * - Codeword opening of the west column
     - 291
     - 25
     - 55.5% (73% at its east edge)
   * - West strip beside the bands
     - 58
     - 3
     - 71.0%
   * - Rest of the core
     - 9
     - 9
     - 65.2%
   * - Channels and over the SRAMs
     - 22
     - 5
     - 13 to 22%
   * - Register file band
     - 6
     - 6
     - 74.7%
   * - Strip between the checkpoint SRAMs
     - 5
     - 0
     - 96.4%
   * - Lane band
     - 1
     - 47
     - 60.4%

Three quarters of the violations stand at the east edge of the codeword
opening, where the 128 codeword nets enter through the suspect scan's
west box and turn down into the lane band's west end; the router names
"more nets than tracks" over AO332 and AO32 cells of the scan and the
scheduler there. The 69 tracks of run 09's record are the first global
route's; after the global route stage's repair the route ended 96 tracks
over.

Clock design
------------

The top level is built by ``flow/clock_top.tcl`` before the tree builder
runs, and the builder works only below its taps (``-clk_nets``). Its
levels, masters and places are in the specification (Release 3.1, Clock).
Each step below was judged on the tree step's estimates at SS and FF on
run 09's placement or on run 10's, and the promising ones on the routed
and extracted layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change and reason
     - Skew SS / FF, mean SS
     - Result
   * - 1
     - a trunk from the pin, a centre, halves, quarters and ten taps, six
       buffers above the builder's three levels
     - 82 / -, 292 ps (tree step)
     - too many stages; the centre drove eleven loads at 30 ps a stage
   * - 2
     - root at (87, 42), four quadrant nodes, the gates on a node of their own
     - 72 / 55, 235 ps
     - the north legs 20 ps late, the gated trees 30 ps late
   * - 3
     - root at the registers' centre (84, 62) driving the taps and gates
     - 55 / 46, 238 ps
     - the legalizer pushed the top buffers, the gates and 361 of the
       builder's buffers out of the fenced bands to their edges; they now
       join the band's group and stand at their loads' centre (58 / 34)
   * - 4
     - root at (86, 40) below the lane band, nine taps, the gates on a node
       of their own beside it, taps stepped towards the mean
     - 35 / 37, 227 ps on run 09's placement
     - the builder's trees still differed by 20 to 35 ps between taps
   * - 5
     - attempt 4 with the root's nets at twice the width and spacing, the
       east cluster on a leg of its own, the west taps pulled towards the
       root
     - 30 / 29, 219 ps (tree step); 44.6 / 43.4 ps, 220.4 ps routed
     - the root net's far loads arrived 20 ps later once routed than
       estimated, and two gated trees built one level deeper ended 30 ps
       late at SS
   * - 6
     - stepping the taps and gates again on the routed layout, each step
       routed and extracted
     - 50.6 / 40.2 ps routed
     - a bigger tap loads the root net and arrives later, so steps went
       the wrong way or moved their neighbours; dropped
   * - 7
     - the root split into a west and an east root on the port net
     - 54.6 / 31.5 ps routed
     - the gated trees, behind synthesis's RVT gates, ended 38 ps late at
       SS and 17 ps at FF, since RVT slows more from FF to SS than the LVT
       buffers around it
   * - 8
     - attempt 5 with the register file's gates on LVT masters (ICGx2 to
       start), placement at 75% routability
     - 30.1 / 35.8 ps, 215.8 ps routed
     - release 3.1

Routing attempts
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change and reason
     - Global route, first / after repair
     - Detailed route, first call
   * - a
     - density caps of 50% on the codeword opening, the lane band's east
       end and the osc2/osc3 channel mouth, 70% on the checkpoint strip
     - 257 / 446 tracks
     - not routed: the opening's cap moved suspect scan cells into the SRAM
       row gap, whose wires crossed osc3 on M6 (x = 70 to 80 um)
   * - b
     - the opening and the strip alone
     - 310 / -
     - not routed, as a
   * - c
     - the checkpoint strip at 70% alone, with the clock of attempt 5
     - 70 / 32 tracks
     - 579 violations, three quarters at the codeword opening's east edge
   * - d
     - c with routability-driven placement at 75% (70% and 65% tried too)
     - 45 to 56 / 25 to 63 tracks
     - 335 to 421 violations, at the opening
   * - e
     - d with caps of 45 to 55% on the lane band's west end
     - 180 to 320 / 180 to 290 tracks
     - 0 to 231 violations: the displaced cells again reached the SRAM
       row gap and the middle column overflowed
   * - f
     - d with the lane band starting 4 to 10 um east of the west column
     - 91 to 284 / 45 to 361 tracks
     - 0 to 468 violations
   * - g
     - d, and the router called again where its first call ends with
       violations at pins (DRT-9910)
     - as d
     - 0 after the second call in every case tried (421 to 0 in 46 s)

Each density cap moved the global placement as a whole, and a change at
the opening turned up as overflow over osc3. The opening keeps release
3.0's density, and detailed routing converges in its second call.

Layout
------

.. image:: 10_layout_labeled.png
   :alt: Layout of run 10, with each SRAM macro named and the lane, register-file and suspect scan regions outlined
   :width: 540

The die, the core, the macros, the regions and every pin are release
3.0's: the LEF that the flow writes equals ``views/3.0/hotelier_bfd.lef``
byte for byte, and the sign-off's frozen pins and outline hold against
release 3.0's final layout. Cells take 67.3% of the core's free area after
routing (area report), against 67.5% in run 09.

Global routing ends its first route 63 tracks over the reserve on 62 edges
(run 09: 69), and 44 tracks on 43 edges after the repair at global route
(run 09: 96), each one track over and all with free tracks. Its tightest
area is (19.4, 57.0) to (21.7, 59.3) um, the lane band's west end beside
the codeword opening. The detailed router's first call ends after four
rounds with 513 violations at the opening's pins (DRT-9910, 14.8 s), and
its second call closes the route with none (20.5 s), both within the
1,200 s limit.

.. image:: 10_congestion.png
   :alt: Global-route congestion of run 10
   :width: 540

The strip between the checkpoint SRAMs holds cells at 70.5% of its free
area (96.4% in run 09), and the densest window is now the register file
band at 76.1%; the west strip beside the bands is at 75.5% and the
codeword opening at 54.8%.

Clock
-----

From the clock report of the final layout and ``make grade-cts-macro-clocks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
     - Run 09
     - Run 10
   * - core_clk skew at SS
     - 39.9 ps
     - 51.2 ps
     - 81.5 ps
     - 30.1 ps (203.8 to 233.9)
   * - core_clk skew at FF
     - 35.1 ps
     - 37.2 ps
     - 80.4 ps
     - 35.8 ps (109.0 to 144.7)
   * - Mean insertion at SS, FF
     - 182.6 ps, -
     - 207.8 ps, 119.3 ps
     - 226.3 ps, 142.3 ps
     - 215.8 ps, 129.0 ps
   * - SRAM clocks against their flip-flops at SS
     - buffers beside the leaves
     - -6.6 to +16.0 ps
     - -45.8 to -6.1 ps
     - -17.3 to +6.2 ps
   * - SRAM clocks against their flip-flops at FF
     -
     - -8.6 to +10.5 ps
     - -34.4 to +6.2 ps
     - -14.2 to +4.1 ps

By step, from ``make clock-compare-3.1`` (the tree as built from a rerun of
the tree step whose 4_1_cts.odb equals run 10's):

.. list-table::
   :header-rows: 1

   * - Stage, wires
     - Skew SS
     - Mean SS
     - Skew FF
     - Mean FF
   * - Tree as built and balanced, placement estimates
     - 24.2 ps
     - 216.3 ps
     - 27.1 ps
     - 128.9 ps
   * - After the tree step's repair
     - 25.3 ps
     - 216.5 ps
     - 27.8 ps
     - 129.0 ps
   * - Global route, its own routes
     - 33.0 ps
     - 226.1 ps
     - 38.0 ps
     - 133.6 ps
   * - Detailed route, extracted in the session
     - 30.1 ps
     - 215.8 ps
     - 35.8 ps
     - 129.0 ps
   * - Final, its SPEF
     - 30.1 ps
     - 215.8 ps
     - 35.8 ps
     - 129.0 ps

Routing and extraction add 4.8 ps at SS and 8.0 ps at FF to the balanced
tree, mostly on the root net, whose far loads arrive later once routed
than estimated. The final repair moves no clock figure.

Decision SRAM 0 is clocked 17.3 ps before its flip-flops at SS; its
gates hang on a copy of a tree buffer of a tap, as in release 3.0, and
the cause of the 2.3 ps past the target was not looked into. No clock net
detoured:
the top level's nets route at 0.99 to 1.11 times their pins' half
perimeter, the root net at 1.8 times over nine loads.

Timing
------

``make paths`` by group at SS on the flow's extraction, beside runs 06, 08
and 09:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 06
     - Run 08
     - Run 09
     - Run 10
   * - core_clk register to register
     - +38.4 ps
     - +40.4 ps
     - +26.0 ps
     - +27.7 ps
   * - register to SRAM input
     - +62.8 ps
     - +51.0 ps
     - +36.5 ps
     - +50.0 ps
   * - cw_* inputs
     - +63.9 ps
     - +12.2 ps
     - +34.5 ps
     - +56.7 ps
   * - dec_* inputs
     - +86.5 ps
     - +64.2 ps
     - +72.7 ps
     - +63.9 ps
   * - cw_* outputs
     - +96.2 ps
     - +193.8 ps
     - +126.6 ps
     - +96.9 ps
   * - dec_* outputs
     - +150.2 ps
     - +144.7 ps
     - +143.5 ps
     - +130.4 ps
   * - fabric register inputs
     - +1,515.0 ps
     - +1,531.4 ps
     - +1,483.4 ps
     - +1,451.7 ps

Near-critical endpoints at SS by stage, within 5% of the period (44.5 ps),
with the worst slack (``10_paths`` holds the reports; run 09's columns are
in runs/09):

::

    Stage          Run 09: within 5%  worst     Run 10: within 5%  worst
    I                          0      77.3                 0       99.7
    R                          0     113.5                 0      113.0
    P                          0      63.0                 0       81.3
    F                          0      69.5                 0       68.0
    Q                          0      63.1                 0       74.8
    W                          0     123.4                 0       94.1
    weight                     1      34.8                 0       47.2
    restart                   28      26.0                22       27.7
    SRAM paths                 1      36.5                 0       50.0
    scan                       0     275.8                 0      185.5
    other                      0      59.7                 3       30.5
    port paths                 2      34.5                 0       56.7

The worst register path is again a lane's counter into the suspect scan's
second stage. dec_ready into the register block's
codeword count is captured at 176.2 ps (early, derated) against the port
budgets' reference at 215.5 ps, and its data path holds four buffers of
the repair; it lost 8.8 ps against run 09. A tap one stage deeper for the
north-east corner (``ene`` on a leg of its own) gave +67.0 ps, and a lead
of 10 or 16 ps for that tap changed nothing, because each weaker master
loads the root net less and arrives earlier.

Power
-----

The sign-off's power check at TT gives 73.09 mW on the workload run (run
09: 72.92 mW) and, with ``-D workload="+test=restore_workload +seed=1"
--only power,ir``, 74.23 mW on the restore workload (run 09: 74.05 mW).
The clock network takes 4.28 mW against 4.06 mW in run 09, about the whole
difference; it was not split further by cell. The static IR drop is 1.68%
and 1.82%. Power and IR drop rest on the SRAMs' typical views, so they are
estimates.

Sign-off
--------

``signoff run signoff/hotelier_bfd_1125mhz_compact_cts.toml --record`` on
the layout of commit 76a4cc0: every check but the faults passed (30
checks; antenna, levels and record not applicable): setup +40.5 ps at SS
and hold +10.8 ps at FF in both modes, 73.09 mW, IR drop 1.68%, die 14,572
um2, the 79-cycle iteration, 0 router violations, DRC and LVS clean, the
frozen pins and outline held against release 3.0's layout, coverage 100%,
mutants 28 of 30 and 19 of 20. The fault ``moved_codeword_pin`` was caught
by the frozen pins; the fault ``unclocked_clock_tap`` was first named
against the clocks check, which passes it, and that run failed on it. The
same fault planted by hand fails the structure check (``clock_top_wsw_buffer.A``
undriven) and the constrained check (780 register clock pins without a
clock), and the configuration names the constrained check. The whole run
on the same layout then gave SIGNOFF PASS with 32 checks passed (antenna
and levels not applicable), both faults caught and the record compared.

::

    PASS  frozen       2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        4 of 4 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hotelier_bfd_1125mhz_compact_cts: 32 passed; not applicable: antenna, levels

The own checks (``make grade-cts-own``) all pass: SLVT share 10.6%, 16 scan
chains of at most 429 flops, shift and capture on the routed netlist, the
spares of release 2.0 by name in 36 clusters, starting utilization 63.4%,
latency 6 cycles, the four-state reset check, the LEF and timing models
against the block, the pin map of release 3.0, the pin order against
release 2.2's abstract, the LEF equal to release 3.0's, and the SRAM
clocks.

Against the plan
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Target
     - Run 10
   * - core_clk skew
     - 81.5 ps SS, 80.4 ps FF
     - at most 40 ps
     - 30.1 ps, 35.8 ps: met
   * - SRAM clocks against their flip-flops
     - -45.8 to -6.1 ps SS
     - within +-15 ps
     - -17.3 to +6.2 ps SS, -14.2 to +4.1 ps FF: missed at SS by 2.3 ps
   * - Hold buffer area
     - 305.2 um2
     - at most 205.5 um2
     - 260.8 um2: missed
   * - Global route
     - 69 tracks (96 after repair)
     - 0
     - 63 tracks (44 after repair): missed
   * - Detailed routing
     - 391 violations after its call
     - 0 within its time limit
     - 513 after the first call, 0 after the second: met
   * - Densest window after routing
     - 96.4%
     - at most 85%
     - 76.1%: met
   * - Mean insertion
     - 226.3 ps SS, 142.3 ps FF
     - no more than release 3.0's
     - 215.8 ps, 129.0 ps: met
   * - Sign-off setup, hold
     - +37.3 ps, +10.8 ps
     - setup at least +37.3 ps, hold 8 ps
     - +40.5 ps, +10.8 ps: met
   * - Groups within 10% of the period in run 09
     - +26.0, +36.5, +34.5, +72.7 ps
     - no less than run 09's
     - +27.7, +50.0, +56.7, +63.9 ps: dec inputs missed by 8.8 ps
   * - Every other group
     - run 09's table
     - at least 88.9 ps
     - +96.9 ps and more: met
   * - Power, workload and restore workload
     - 72.92 mW, 74.05 mW
     - within 0.1 mW or lower, under 77.0 mW
     - 73.09 mW, 74.23 mW: missed by 0.07 and 0.08 mW
   * - Die, LEF, pins
     - 142.776 x 102.060 um
     - the same
     - the same: met

Release 3.1 beats release 3.0 on skew and on global-route overflow, but it
is worse on the decoded inputs (63.9 against 72.7 ps) and on power (73.09
against 72.92 mW, 0.17 mW more where 0.1 mW was allowed). By the plan's rule
it is therefore not made: release 3.0 stays current, and run 10 stands as
the record of the attempts. Each missed row is listed in
``signoff/pending`` with its attempts and cause.

Not checked: ``--release`` (not run, since the release is not made);
ATPG; the SRAMs beyond their typical views.
