Runs
====

Each row is a run that decided something. Setup slack is at SS with 5% OCV
and the specification's uncertainty, hold at FF. Figures that rest on the
SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS setup
     - TNS setup
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01 trial placement
     - 73ae288
     - trial global route
     - -13.0 ps placed, -30 ps at global route
     - -26.7 ps
     - -42.2 ps (ideal clocks, before repair)
     - 1,453 tracks, 1.4% of the die
     - not routed
     - 37,431 cells, 56.0% starting utilization
   * - 02 first full pass
     - ecb81c0
     - routed, ECO, GDS, whole sign-off
     - +29.8 ps (sign-off)
     - 0
     - +10.9 ps (sign-off)
     - 266 tracks, 0.3% of the die
     - 0 router violations, DRC deck clean
     - 40,966 cells, 59.9% utilization, die 16,195 um2
   * - 03 closure
     - fa978da
     - routed, ECO, GDS, views, whole sign-off
     - +50.5 ps (sign-off)
     - 0
     - +11.1 ps (sign-off)
     - 60 tracks on 60 gcell edges, over the reserve only
     - 0 router violations, DRC deck clean
     - 40,322 cells, 60.3% utilization, die 16,195 um2
   * - 04 refresh alert ECO
     - 050f4b5
     - ECO on run 03's routed layout, GDS, views, sign-off of the ECO configuration
     - +6.7 ps (sign-off)
     - 0
     - +9.4 ps (sign-off)
     - 1 track on 1 gcell edge in the ECO's incremental route
     - 0 router violations, DRC deck clean
     - 40,834 cells, 60.7% utilization, die 16,195 um2
   * - 05 release 1.1 placed at 889 ps
     - 4fd7099
     - placement (twice), and global route of the resynthesized RTL
     - -25.8 ps (netlist of 1.1), -31.9 ps (RTL of 1.1 at 889 ps), placed
     - -232.9 ps, -236.1 ps
     - -28.1 ps (ideal clocks, before the tree)
     - 153 tracks on 146 gcell edges
     - not routed
     - 39,503 and 39,199 cells, 58.4% and 58.2% utilization
   * - 06 release 2.0, 1.125 GHz grade
     - a9f4768
     - routed, final stage, GDS, views, whole sign-off
     - +51.7 ps (sign-off)
     - 0
     - +10.8 ps (sign-off)
     - 9 tracks on 9 gcell edges, over the reserve only
     - 0 router violations, DRC deck clean
     - 42,602 cells, 61.6% utilization, die 16,195 um2
   * - 07 release 2.1, metal-only change
     - 09f0778
     - two spares rewired in run 06's routed database, five nets routed,
       GDS, views, whole sign-off
     - +51.7 ps (sign-off), the changed path +44.7 ps
     - 0
     - +10.8 ps (sign-off)
     - run 06's routes; the five nets routed on M2 to M4 alone
     - 0 router violations, DRC deck clean
     - 42,602 cells (none added, moved or resized), die 16,195 um2
   * - 08 release 2.2, power recovery
     - e1614f0
     - a new layout from release 2.2's RTL on run 06's floorplan, GDS,
       views, whole sign-off
     - +21.5 ps (sign-off)
     - 0
     - +11.2 ps (sign-off)
     - 6 tracks over the reserve on 6 edges
     - 0 router violations, DRC deck clean
     - 42,895 cells, die 16,195 um2; 72.99 mW on the workload run
   * - 09 release 3.0, compact derivative
     - f12c086
     - release 2.2's RTL laid out again in 90% of the frozen die, six
       floorplans judged at global route, four routed; GDS, views, whole
       sign-off
     - +37.3 ps (sign-off)
     - 0
     - +10.8 ps (sign-off)
     - 69 tracks over the reserve on 69 edges
     - 0 router violations, DRC deck clean
     - 44,480 cells, die 14,572 um2; 72.92 mW on the workload run
   * - 10 release 3.1 attempt, clock top level
     - 76a4cc0
     - release 3.0's netlist, footprint and pins with a clock top level,
       eight clock designs and seven routing changes judged, GDS, views,
       sign-off with --record; not released (decoded inputs and power)
     - +40.5 ps (sign-off)
     - 0
     - +10.8 ps (sign-off)
     - 63 tracks over the reserve on 62 edges (44 after repair)
     - 513 violations after the router's first call, 0 after its second;
       DRC deck clean
     - 44,431 cells, die 14,572 um2; 73.09 mW on the workload run
   * - 11 unread-input waiver named bit by bit
     - d6ecac2
     - every layout rebuilt from nothing, all seven configurations signed
       off again (SIGNOFF PASS each, release 3.0 also with --release)
     - release 3.0 +37.3 ps (sign-off), others as recorded
     - 0
     - release 3.0 +10.8 ps (sign-off)
     - unchanged (same layouts, all 30 sums equal)
     - unchanged
     - unchanged

Records: ``01_trial_placement.rst``, ``02_first_full_pass.rst``,
``03_closure.rst`` with ``03_critical_paths.rst`` and the path reports in
``03_paths/``, ``04_refresh_alert_eco.rst`` with ``04_eco_area.png`` and
``04_paths/``, ``05_placed_at_889ps.rst`` with ``05_paths/``,
``06_1125mhz_floorplan.rst`` with ``06_congestion.png``, ``06_paths/`` and
``layout_labeled_2.0.png``, ``07_spare_eco.rst`` with ``07_spare_area.png``
and ``07_paths/``, ``08_power_recovery.rst`` with ``08_layout_labeled.png``,
``08_congestion.png`` and ``08_paths/``, ``09_compact.rst`` with
``09_layout_labeled.png``, ``09_congestion.png`` and ``09_paths/``,
``10_compact_cts.rst`` with ``10_layout_labeled.png``, ``10_congestion.png``
and ``10_paths/``, ``11_unread_input_waiver.rst``,
``power_workloads.rst`` and ``regression.rst``. The sign-off figures of run 03 stand
in ``signoff.csv``. ``layout.png``, ``layout_labeled.png`` and
``congestion.png`` are made by ``make pictures`` from the flow's own
pictures of run 03.
