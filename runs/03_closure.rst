Closure inside the frozen outline
=================================

Run 03 is the layout of the frozen RTL inside the frozen outline (die
149.58 x 108.27 um, 16,195 um2) at commit fa978da, whose flow files later
commits leave unchanged. It was built by ``make final views`` with 8
threads in 2 min 48 s from an empty build folder, and signed off by the
whole ``signoff run signoff/hotelier_bfd.toml``. Rebuilt from an empty
build folder on another machine, it gave the same figures at every stage. Sign-off
figures are in ``signoff.csv`` and the worst paths in
``03_critical_paths.rst``.

Global-route overflow
---------------------

Run 02 started detailed routing with 266 overflow tracks on the edges of
the lane and register-file bands and at the mouths of the SRAM channels.
The congestion report and the route guides of that layout showed three
causes.

* Scan flip-flops carry M2 obstructions, so inside the bands, where they
  stand at 70% density, M2 gives almost no horizontal tracks. The bands'
  horizontal traffic then runs on M4 and M6 alone, and both were full.
* The M6 straps stood every 5.4 um, taking about an eighth of M6's
  tracks, although the static IR drop was 1.17% against 3%.
* Global routing held back a quarter of every layer's tracks for the
  detailed router, as much on M5 to M7, which carry no cell or SRAM pin
  and whose straps are already blockages, as on M2 and M3, which the cell
  pins and the rails' via stacks crowd. The placer did not see the
  reserve and packed the band edges for routes that were not there.

The fixes, all in ``flow/settings.tcl`` and judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after global route
   * - run 02
     - 266 tracks
   * - reserve by layer, global route only (M2 and M3 0.25 as before, M4 0.20 for the
       SRAM pins, M5 to M7 0.15)
     - 99
   * - the same reserves also seen by the placer
     - 91
   * - M6 straps at 10.8 um, 0.288 um wide
     - 79
   * - bands at 65% density
     - 65
   * - 11 um between the SRAM row and the lane band (was 9)
     - 60
   * - run 03: all of the above, after timing repair
     - 60 tracks on 60 edges

The counts are taken against the reserve in force, so the first step is
mostly a smaller reserve on M4 to M7 and not a lighter route. The later
steps each leave the reserve as it is.

Tried and dropped, each on the same netlist and judged at global route:
strips of 60% density at the band ends (263, density moved inward), a soft
blockage up to the lane band at each channel mouth (210), the suspect scan
in a region under the lanes (525) or in the SRAM row's gap (921, and setup
-234 ps), a routability target of 0.7 (90), 100 congestion rounds (no
change), a second placement seed (98), band density 0.55 and 0.60 (128
and 121), the checkpoint pair moved east (274), a full reroute of the
repaired design (72), 40% and 30% density over the west 3.5 and 5 um of
the bands (73 and 122), and 13, 15 and 17 um under the lanes (118, 147 and
90). From one change to the next the count moves by up to 40 tracks, so
only the first four steps above are clear gains.

What is left
~~~~~~~~~~~~

The 60 tracks lie on single gcell edges at the west end of the bands (x
31.35 um, y 47.9 to 63.8 um), on M2, M4 and M6, with a few at the mouth of
the channel at x 103 um. Each edge is one or two tracks over the reserve,
and the router reports that every one still has free tracks. About 1,140
nets cross that line: the suspect scan's counters and found-lane bits
(about 330), the channel SRAM data (128), the codeword inputs (128), the
checkpoint copy path (64) and the first oscillation SRAM (61), with the
lanes' own traffic. At the crossing the route guides give 9 to 10 nets on
M4 and 7 on M6 in each 0.57 um gcell, against about 9 and 7 tracks after
the reserve, and 1 to 5 on M2. The floorplan's larger change, moving the six 1R1W SRAMs to the edges, was
tried on a branch of its own and judged at global route. The best of eight
arrangements, with the six SRAMs in three columns at the east edge and the
lane region reaching across their channel, gave 88 tracks on 85 edges, with
setup +31.4 ps and hold +12.3 ps after global route, and routed without a
violation. With the SRAMs at an edge their data enter the bands
horizontally, the direction that the scan flip-flops leave short, and what
overflow was left moved to the register file's north edge under the
checkpoint SRAM, where the shortened north stretch crowds the weight unit,
the registers and the register port. Since 88 against 60 lies within the
spread of one placement to the next, the change gains nothing that the
counts can show, and it was not adopted. Global-route overflow stays open.

Detailed routing left 3 violations (M5 end-of-line spacing between two
nets at (58.0, 8.4) um), which the ECO rounds cleared. The final layout
has no router violation, and the sign-off's routing and DRC checks pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - overflow after global route
     - 266 tracks
     - 60 tracks
   * - setup at SS after global route
     - +26.4 ps
     - +23.4 ps
   * - setup at SS, sign-off
     - +29.8 ps
     - +50.5 ps
   * - hold at FF, sign-off
     - +10.9 ps
     - +11.1 ps
   * - wire length, sign-off
     - 480,890 um
     - 508,214 um
   * - placed cells, sign-off
     - 40,966
     - 40,322
   * - utilization after routing
     - 59.9%
     - 60.3%
   * - static IR drop, worst rail
     - 1.17%
     - 1.76% (VSS at the oscillation SRAM 2)
   * - power at TT, workload test
     - 83.3 mW
     - 83.7 mW

The run 02 figures at global route come from a rebuild of its commit
(ecb81c0) in this session, which gave the same 266 tracks. Setup after
global route is 3.0 ps worse than in run 02 and 20.7 ps better at sign-off.
The wider M6 pitch raised the IR drop, which stays under the 3% limit, and
the reserves lengthened the wires by 6%.

Sign-off
--------

``signoff run signoff/hotelier_bfd.toml --record`` on this layout took
about 18 minutes with 6 jobs and wrote ``signoff.csv``. Excerpt:

::

   PASS  rebuilt      7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       5 of 5 items passed
   figures: synth_cells=34409 die_area_um2=16195 cell_area_um2=5900.9
            wire_length_um=5.0821e+05 power_mw=83.704
            setup_slack_ns=0.050455 hold_slack_ns=0.011077
   SIGNOFF PASS hotelier_bfd: 30 passed; not applicable: frozen, antenna, levels, record

The five [[fault]] entries (a storage flop out of its region, a late
syndrome row stage, a cut and a held scan chain, two swapped chain flops)
were each caught by their own check. Clock skew was 33.5 ps with a mean
core_clk arrival of 166.8 ps at SS, and port skew 14.5 ps.

Left open
---------

* Global-route overflow of 60 tracks, as above.
* The SRAMs have typical views only, so every path through them, the
  power and the IR drop are estimates.
