First full pass and whole sign-off
==================================

The frozen RTL was taken from synthesis to a routed, filled GDS with the
two ECO rounds (``make final views``, 8 threads, 2 min 30 s from an empty
build folder), and the whole sign-off was run on it
(``signoff run signoff/hotelier_bfd.toml --record``, 7 min 40 s). The
verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable.

Causes and fixes on the way
---------------------------

Global routing of run 01 overflowed in the south SRAM channels, because
the suspect scan, with no room near the oscillation-counter SRAMs, spread
into the channels and its wires crossed the SRAM row on M6, while the two
decision SRAMs at the ends of the row pulled their data across all of it.
The oscillation-counter SRAMs now stand at the west end of the row and the
decision SRAMs at the east end beside the unload unit, with soft
blockages in the channels, SRAM-side gates moved to their pins, pins
shifted onto an M5 track, and bands sized with the scan flip-flop area.
Fixed regions for the suspect scan were tried and made the overflow worse
(up to 6.9% of the die), so they were dropped.

The first clock tree hung the SRAM clock pins straight on leaves that
drove 64 pins, and the register clock slew reached 103 ps at TT against
the limit of 60 ps. The SRAM pins now hang on their own buffers and
leaves drive at most 20 pins, which gives 29 ps.

The first routed layout missed hold in scan shift by 16.0 ps on six
endpoints (scan_in to the first SI pin), since functional repair holds
scan_en constant. An ECO round in the shift constraints now runs first.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF
   * - detailed placement, ideal clocks
     - -25.7 ps (TNS -194 ps)
     - -28.1 ps
   * - after the clock tree
     - +25.2 ps
     - +11.9 ps
   * - detailed route and fill, sign-off
     - +29.6 ps
     - +10.0 ps, shift -16.0 ps
   * - after the ECO rounds, sign-off
     - +29.8 ps
     - +10.9 ps

Sign-off figures
----------------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: bench_iteration_cycles=79 synth_cells=34409 die_area_um2=16195
            power_mw=83.293 setup_slack_ns=0.029828 hold_slack_ns=0.010913
   SIGNOFF PASS hotelier_bfd: 28 passed

Clock skew was 24.7 ps with a mean core_clk insertion delay of 160 ps at
SS, port skew 9.3 ps, static IR drop 1.17% (8.2 mV), SLVT share 5.3% of
40,966 cells.

Clean rebuild
-------------

``make signoff`` was then run on a fresh clone of commit 7a0a7b4 with an
empty HOME. It rebuilt synthesis, layout, ECO and GDS from the committed
files, and the sign-off gave the same figures, with the record check
passing against ``signoff.csv``:

::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS hotelier_bfd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable there because the clone had no locked limits beside
it; the run in the working checkout passed lock. The own checks passed on
the routed layout: SLVT share 5.3%, scan shift through all 16 chains,
starting utilization 56.0%, every item of the floorplan check, latency of 6
cycles and the four-state reset check. The whole target took 7 min 56 s.

Left open or unchecked
----------------------

Global routing still reports 266 overflowing tracks along the band edges,
which detailed routing clears. The DRC deck ran on 36 of the die's 165
windows at each of two seeds. The SRAMs are black boxes in DRC and LVS and
have typical timing only, so their paths, the power (67.5 of the 83.3 mW
is the macros' stated 2.0 mW each plus their Liberty power) and the IR
drop are estimates. The rtl check rests on 20,000 random cycles for 185 of
its 20,165 compare points.
