Floorplan of the 1.125 GHz grade
================================

Run 06 is the floorplan of release 2.0, the 1.125 GHz grade, laid out at
889 ps inside release 1.1's outline (core 145.260 x 103.950 um) and with
release 1.1's pins, first from release 1.1's RTL and at the end from
release 2.0's. It starts from run 05, the grade's
first layout in ``build/1125mhz/flow``, which kept release 1.0's floorplan
and ended global routing with 153 tracks over the reserve on 146 gcell
edges. The macro arrangement, the channel widths and the reserves of
``groute_adjustments`` are those of release 1.0. The changes are new
settings, each off for release 1.0, whose values the grade sets in
``grade_1125mhz/settings.tcl``.

The release layout of the grade is this floorplan with release 2.0's RTL,
built by ``make grade-layout`` in ``build/1125mhz`` at commit a9f4768. Its
final DEF has the same sha256 as those of ``build/fp_final2`` and
``build/main_a``, built at other thread counts. Global routing ends with
9 tracks over the reserve (see `What is left`_), and the sign-off passes
(see `Sign-off of the release layout`_).

Pins
----

Run 05 placed 347 of the 378 pins away from release 1.1's places, because
the pin placer's result follows the netlist. The sign-off holds pins, pin
order and outline to ``build/eco/flow/6_final.def``, so the grade now reads
its pins from ``grade_1125mhz/pins.txt``, a table that
``flow/pin_table.py`` writes from that DEF (``make grade-pins``), and places
each one at its centre and size. With the table the pins of
``build/fp_final/flow/6_final.def`` equal release 1.1's in name, layer,
place and status. Since the pins no longer depend on the macro row, note
that the SRAM row must still leave the south pin groups at 80.36 to 82.38 um
and 99.37 to 101.53 um free, which fixes the row's gap where it is.

Cause of the overflow
---------------------

The congestion report of run 05 (rebuilt in ``build/fp_base``) put the
overflow in three places, each one or two tracks over the reserve per edge:

.. list-table::
   :header-rows: 1

   * - Place
     - Edges
     - Nets listed at the edges
   * - west end of the bands, x 31.35 um, y 45.6 to 63.3 um
     - 16
     - 277
   * - south edge of the lane band, x 44 to 73 um, y 46.2 to 46.7 um
     - 72
     - 1,052
   * - east end of the bands, x 134 to 135 um, y 47.9 to 61 um
     - 30
     - 362

Traced through their buffers, many of these nets joined a lane or register
file flop to a gate at the top level of the netlist. Synthesis left the
inverters on the flops' QN outputs and the lanes' adders outside the unit
modules, so the region patterns did not take them, and the placer filled the
bands with the regions' own cells at 65% and pushed these gates out. At
detailed placement of ``build/fp_base`` only 159 of the 848 top-level gates
whose pins join mostly register file cells stood inside its band, and none
of the 496 that join mostly lane cells stood in the lane band. 202 of the register file's and 413 of the lanes'
stood below the lane band, so that, for example, a register file row flop
at y 60 um drove an inverter at y 45 um, and its net crossed the lane band
twice.

Fixes
-----

``region_glue`` adds to each region every top-level gate whose inputs its
own cells alone drive, 961 gates for the lanes and 1,384 for the register
file, and sizes the bands with them. Alone, it took the overflow from 137 to
17 tracks (seeds 2 and 3 gave 29 and 28).

What was left stood at the west end of the lane band. The suspect scan fills
the free corner between the two channel SRAMs (2,800 of its 4,200 cells) and
reads the 512 counter bits of the lanes, and the codeword and channel SRAM
data enter there too, so all of it crossed the band's west end, where the
scan flops leave M2 almost no horizontal tracks. ``lanes_reach_west`` takes
the lane band west past the register file to the halo of the channel SRAMs
(x 20.88 um), over the corner, so that this traffic enters it through its
bottom edge on the vertical layers. ``lanes_density`` at 0.55 gives the lane
band 18% more height and its flops more of M2. The band ends at y 58.32 um,
below the upper channel SRAM (58.66 um), and the floorplan stops with an
error where a band that reaches west would rise beside it. Together they
gave 2 tracks (seeds 2 to 4 gave 1, 3 and 3).

Attempts
--------

Every attempt was judged at global route after timing repair. Unless the
table says otherwise, each used the netlist of run 05, copied into its build
folder, and release 1.1's pins. Attempts marked trial ran their setting from
a ``FLOW_TRIAL`` file (kept as ``build/fp_NAME/trial.tcl``) through a
temporary change of the flow scripts that is not in the repository. Overflow
is given in tracks over the reserve, setup at SS in ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Build folder
     - Overflow
     - Setup
   * - run 05, release 1.0's floorplan, pins by the placer
     - ``build/1125mhz/flow``, rebuilt in ``build/fp_base``
     - 153 on 146 edges
     - +17.4
   * - release 1.1's pins
     - ``build/fp_t01_pins``
     - 137 on 128 edges
     - +22.4
   * - and ``region_glue``
     - ``build/fp_t02_glue``, seeds 2 and 3 in ``fp_t03_glue_s2``, ``fp_t04_glue_s3``
     - 17 (29, 28)
     - +16.8
   * - lane band at 0.55 alone (trial)
     - ``build/fp_t05_lanes055``
     - 28
     - +21.0
   * - lane band reaching west alone (trial)
     - ``build/fp_t07_laneswest``
     - 9
     - +20.2
   * - both, adopted
     - ``build/fp_t08_laneswest055``, seeds 2 to 4 in ``fp_t09_t08s2``, ``fp_t10_t08s3``, ``fp_t50_A_s4``
     - 2 (1, 3, 3)
     - +20.3
   * - the same from the committed settings
     - ``build/fp_a_final_s1``
     - 2
     - +20.3

Tried and dropped, each against the adopted floorplan or, in the first
rows, against ``region_glue`` alone (trials, seed 1 and then seed 3 where
two counts are given):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Build folders ``build/fp_...``
     - Overflow
   * - suspect scan in a region under the whole lane band
     - ``t06_scanstrip``
     - 47
   * - lane band at 0.50
     - ``t15_lanes050_s1``, ``t16_lanes050_s3``
     - 1, 4
   * - unload unit in a region east of the decision SRAMs, below the lanes
     - ``t11_unload``, ``t12_unload_s3``
     - 4, 5
   * - unload unit above the decision SRAMs' channel
     - ``t33_unloadmouth_s1``, ``t34_unloadmouth_s3``
     - 5, 6
   * - suspect scan in a region of the free corner alone
     - ``t17_scanwest_s1``
     - does not fit (GPL-0301, 114%)
   * - whole restart controller in the corner and over the first SRAM pair
     - ``t21_restartwest_s1``, ``t22_restartwest_s3``
     - 38, 7
   * - 30% density blockage in the SRAM row's gap
     - ``t13_gapblk_s1``, ``t19_gapsoft_s1``
     - detailed placement fails: taps and end caps under a blockage with a density
   * - soft blockage over the lower 24 um of the gap
     - ``t35_gapsoft24_s1``, ``t36_gapsoft24_s3``
     - 10, 11
   * - placement density 0.74
     - ``t23_pd074_s1``, ``t24_pd074_s3``
     - 14, 2
   * - the lanes' whole top-level logic in their region, closed over fan-in and fan-out
     - ``t25_cones_s1``, ``t26_cones_s3``
     - 33, 16
   * - the same without the west reach, and with it below the upper channel SRAM only
     - ``t27_cones_noext_s1``; ``t28``, ``t30``, ``t29`` (seeds 1 to 3)
     - 24; 3, 4, 12
   * - the same at 0.65 with 9 um under the lanes
     - ``t59_cones_ext_s1``, ``t60_cones_ext_s3``
     - 19, 11
   * - decision SRAM pair west of the gap, oscillation pair 2 east
     - ``t39_decmid_s1``, ``t40_decmid_s3``
     - 93, 93
   * - SRAM gates at the channel mouths, spread over the channel
     - ``t45_mouthspread_s1``, ``t47_mouthspread_s3``
     - 1, 6
   * - the same with the buffers on the SRAM pins (seeds 1 to 4)
     - ``t41``, ``t48``, ``t42``, ``t49``
     - 2, 3, 7, 1
   * - the same with 13 um under the lanes (seeds 1 to 4)
     - ``t55`` to ``t58``
     - 4, 3, 7, 4
   * - buffers on the SRAM pins moved beside the pins
     - ``t43_drv_s1``, ``t44_drv_s3``
     - 4, 2
   * - SRAM gates lifted out of the SRAM row to its top
     - ``t53_lift_s1``, ``t54_lift_s3``
     - 2, 4
   * - register file band at 0.60
     - ``t51_rf060_s1``, ``t52_rf060_s3``
     - 5, 1
   * - 13 um under the lanes
     - ``t31_gap13_s1``, ``t32_gap13_s3``
     - 3, 4
   * - the lanes' logic beyond ``region_glue`` (1,597 gates) in a region under the lane band,
       with the spare cells
     - ``e_flip_s1``, ``e_flip_s3``
     - 1, 11
   * - global routing without timing weights
     - ``t61_crit0_s1``, ``t62_crit0_s3``
     - 2, 3 (no change)

From one seed to the next the adopted floorplan moves by up to 3 tracks,
so none of these rows is a clear gain over it.

Spare cells
-----------

The grade's spare cells (``spare_share`` 0.01, 432 spares in 36 clusters)
came in with a rebase after the attempts above. On the adopted floorplan
they gave 5, 2, 1 and 3 tracks for seeds 1 to 4 (``build/fp_b_spares_s1``
to ``_s4``). Buffers that drive nothing but the SRAMs and their gates, moved
with those gates (a trial), gave 3, 2, 4 and 3 (``build/fp_c_buf_s1`` to
``_s4``), and were not adopted.

What is left
------------

``make grade-layout GRADE_BUILD=build/fp_final`` ends global routing with

::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Three of the five edges lie in the gcell column at x 110.6 to 111.7 um, y
13.7 to 15.4 um, just inside the pin edge of decision SRAM 0, one over the
east edge of oscillation SRAM 3 (77.5, 21.7 um), each with a capacity of 7,
and one at the lane band's west end (20.5, 52.4 um). Over an SRAM, M6 is
the only horizontal layer, and about 360 nets cross decision SRAM 0 on it.
The route guides show what they are. The lanes' flip logic (about 1,600
top-level gates) sits in the SRAM row's gap, and each of its 128 flip nets
reaches the write gates of an oscillation SRAM and of a decision SRAM in
their channels and its lane. Timing-driven placement also left buffers of
the SRAM write data far west of the SRAMs they drive. The attempts against
these, the last rows of the table, did not lower the count beyond the spread
of one seed to the next. The edges have free tracks, and detailed routing
closed without a violation.

Final layout with release 1.1's RTL
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - detailed placement, before the clock tree
     - -88.9 ps
     - -28.8 ps (ideal clocks)
   * - clock tree
     - +19.0 ps
     - +11.8 ps
   * - global route, before repair
     - +10.2 ps
     - +7.2 ps
   * - global route
     - +17.5 ps
     - +12.3 ps
   * - final, extracted (``6_final_slow.log``, ``6_final_fast.log``)
     - +8.9 ps
     - +12.0 ps

All figures are from ``build/fp_final/flow``. Detailed routing began with
4,765 violations and ended with none, and the ECO rounds and the final stage
reported ``Router violations: 0`` and no antenna violation. The final layout
has 42,304 cells, 60.4% utilization after global route, 471,378 um of wire
and a core_clk tree of 6,351 registers with 39.9 ps of skew at SS (192.3 ps
mean insertion delay). Hold at SS is +38.0 ps and setup at FF +232.2 ps. The
worst setup path at SS runs from the suspect scan's
``u_restart.u_scan.suspect_lane[17]`` to decision SRAM 0. The floorplan
check passes (14 of 14), and the pins equal release 1.1's.

Release 2.0's RTL
-----------------

The grade's own syndrome weight and register unit then came in with a
rebase, together with the final stage's closing rounds
(``route_closing_rounds`` 3). The same floorplan, built with ``make
grade-layout GRADE_BUILD=build/fp_final2 THREADS=6`` in 7 min 5 s, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - detailed placement
     - +28.2 ps
     - -28.5 ps (ideal clocks)
   * - clock tree
     - +18.4 ps
     - +11.9 ps
   * - global route, before repair
     - -9.7 ps
     - +0.4 ps
   * - global route
     - +26.1 ps
     - +12.5 ps
   * - final, extracted
     - +38.4 ps
     - +12.1 ps

::

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

``06_congestion.png`` is the congestion map of this global route, with the
overflow edges marked. Six of the nine edges lie over SRAMs with a capacity of 5 to 7 (decision
SRAM 0's pin column at x 111.15 um, oscillation SRAMs 0, 1 and 3 and the
channel SRAM column), one at the lane band's west end (19.95, 46.74 um) and
one at the register file's north edge (68.4, 80.9 um). Detailed routing
left 3 violations, which the closing rounds of the final stage cleared, so
the final stage reports ``Router violations: 0``. The layout has 42,612
cells, 60.9% utilization after global route and 481,806 um of wire, and the
core_clk tree of 6,506 registers has 39.9 ps of skew at SS. Hold at SS is
+32.1 ps and setup at FF +242.6 ps. The worst setup path at SS ends at the
suspect scan's ``found_lane_s2[20]``. The pins equal release 1.1's.

Releases 1.0 and 1.1
--------------------

Release 1.0 was rebuilt with ``make final FLOW_BUILD=build/fp_ref/flow``
after the flow changes, and its ``6_final.def`` has the sha256 of
``build/flow/6_final.def``::

   wrote build/fp_ref/flow/6_final.def sha256=12da405ac3a96248a047226295a5da769712a7dec7310424b6492129879ac863

Release 1.1 was then rebuilt from that layout with ``make eco-layout
ECO_BUILD=build/fp_eco ECO_BASE=build/fp_ref/flow``, after ``make views`` on
it, and its ``6_final.def`` has the sha256 of ``build/eco/flow/6_final.def``::

   wrote build/fp_eco/flow/6_final.def sha256=1ac3c52fdf6e2fd4ee35298b5aaf7ce7cb3ecccba92048f7a1a5d1beac2a167b

Both rebuilds ran with the flow scripts of this run, with release
1.0's synthesis run again in ``build/fp_ref``. After the rebase that brought
in the final stage's closing rounds, release 1.0 was rebuilt once more in
``build/fp_ref2`` and gave the same sha256 (release 1.1 was not rebuilt
again).

Sign-off of the release layout
------------------------------

``signoff run signoff/hotelier_bfd_1125mhz.toml --record`` on the release
layout took 16 minutes with 6 jobs and wrote the grade's rows of
``signoff.csv``:

::

    PASS  frozen       3 of 3 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  slack        42 of 42 items passed, 283 s
    PASS  rtl          7 of 7 items passed, 452 s
    PASS  routing      5 of 5 items passed, 563 s
    PASS  power        4 of 4 items passed, 824 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  ir           2 of 2 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 966 s
    figures: synth_cells=34770 die_area_um2=16195 core_area_um2=15100
      cell_area_um2=6086.9 wire_length_um=4.8181e+05 power_mw=87.788
      period_ns=0.889 setup_slack_ns=0.051655 hold_slack_ns=0.010832
    SIGNOFF PASS hotelier_bfd_1125mhz: 30 passed; not applicable: antenna, levels, faults, record

The whole run with the release bars is in the release notes. That run's
design description ran the registers and refresh tests in the other order
in place of the locked bench's run that fails at 889 ps. With the locked
bench's runs restored (commit 97b767f, the gate-level row of 80c3ea2), the
same layout, rebuilt to the same sums, gave with ``signoff run
signoff/hotelier_bfd_1125mhz.toml --record`` (configuration variant
``locked_runs``, 6 jobs beside a CI run):

::

    OPEN  coverage     1 of 2 items passed, 115 s
    OPEN  bench        15 of 16 items passed, 142 s
    OPEN  mutants      0 of 1 items passed, 169 s
    OPEN  gatesim      22 of 24 items passed, 405 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  power        4 of 4 items passed, 449 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  faults       1 of 1 items passed, 166 s
    SIGNOFF OPEN hotelier_bfd_1125mhz-locked_runs (not signed off): 27 passed;
      open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, record

and on the variant ``refresh_first`` (``--only
design,bench,gatesim,coverage,mutants``):

::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  gatesim      24 of 24 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 193 s
    SIGNOFF PARTIAL hotelier_bfd_1125mhz-refresh_first (not signed off): 5 passed

Each open item is the run ``test=registers,refresh,seed=7`` alone, listed
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
   * - setup at SS, sign-off
     - +51.7 ps (worst group core_clk)
   * - hold at FF, sign-off
     - +10.8 ps
   * - placed cells, utilization after routing
     - 42,602, 61.6%
   * - SLVT share (``make ci-slvt``)
     - 6.9% of 42,098 cells, spares apart
   * - wire length
     - 481,808 um
   * - clock skew at SS (final report)
     - 39.9 ps over 6,506 registers
   * - power at TT, workload test
     - 87.8 mW (estimate)
   * - power at TT, restore workload
     - 87.1 mW (estimate)
   * - static IR drop, worst rail
     - 1.84% on the workload test, 1.84% on the restore workload

Worst paths by group
--------------------

``make paths`` on the release layout (reports in ``06_paths/``), with the
flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Worst path
   * - core_clk register to register
     - +38.4 ps
     - ``u_lanes.gen_lane[122].u_lane.counter_f[0]`` to ``u_restart.u_scan.found_lane_s2[20]``
   * - SRAM output to register
     - +305.0 ps
     - ``u_dec_mem0`` read data to ``u_unload.dec_data[16]``
   * - register to SRAM input
     - +62.8 ps
     - ``u_restart.u_scan.suspect_lane[15]`` to ``u_osc_mem3`` write data
   * - cw_* inputs, outputs
     - +63.9 ps, +96.2 ps
     - ``cw_data[97]`` to ``u_chan_mem1`` write data, ``u_load.cw_ready`` to ``cw_ready``
   * - dec_* inputs, outputs
     - +86.5 ps, +150.2 ps
     - ``dec_ready`` to ``u_regs.corrected_bits[27]``, ``u_unload.dec_data[17]`` to ``dec_data[17]``
   * - reg_* inputs, outputs
     - +1,515.0 ps, +1,669.8 ps
     - ``reg_req`` to ``u_reg_port.hold_addr[3]``
   * - max delay core_clk to fab_clk, fab_clk to core_clk
     - +685.8 ps, +176.8 ps
     - ``u_reg_port.hold_rdata[16]`` to ``reg_rdata[16]``, ``hold_addr[0]`` to ``hold_rdata[5]``
   * - hold at FF, func and shift
     - +12.1 ps
     - ``u_synd_rf.shadow[208]`` to the SI pin of ``u_synd_rf.rows[208]``

Near-critical endpoints, of 13,760 core_clk endpoints (window 44.5 ps, 5%
of the period):

.. list-table::
   :header-rows: 1

   * - Stage
     - Within 5%
     - Within 10%
     - Within 15%
     - Endpoints
     - Worst slack
   * - I
     - 0
     - 0
     - 15
     - 85
     - +108.9 ps
   * - R
     - 0
     - 0
     - 0
     - 698
     - +161.5 ps
   * - P
     - 0
     - 16
     - 293
     - 1,082
     - +70.2 ps
   * - F
     - 0
     - 6
     - 37
     - 185
     - +79.3 ps
   * - Q
     - 0
     - 8
     - 442
     - 532
     - +78.4 ps
   * - W
     - 0
     - 0
     - 0
     - 1,024
     - +187.4 ps
   * - weight
     - 0
     - 43
     - 164
     - 384
     - +55.8 ps
   * - restart
     - 8
     - 90
     - 136
     - 1,401
     - +38.4 ps
   * - SRAM paths
     - 0
     - 48
     - 233
     - 1,038
     - +62.8 ps
   * - scan
     - 0
     - 0
     - 0
     - 6,417
     - +210.7 ps
   * - other
     - 0
     - 25
     - 70
     - 647
     - +55.8 ps
   * - port paths
     - 0
     - 13
     - 449
     - 1,039
     - +63.9 ps

``layout_labeled_2.0.png`` is the labelled picture of the release layout,
beside ``layout_labeled.png`` of release 1.0. The lane band now reaches
west over the corner between the channel SRAMs.

Left open
---------

* Global-route overflow of 9 tracks on 9 edges with release 2.0's RTL (5
  with release 1.1's), all over the reserve only.
* The attempts were judged on release 1.1's RTL. With release 2.0's the
  overflow rose from 5 to 9 tracks, and no attempt was repeated on it.
* The trial rows rest on flow changes that were not kept, so they cannot be
  rebuilt from the repository as it stands.
