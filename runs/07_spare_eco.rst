Metal-only change of release 2.1
================================

Run 07 is release 2.1: release 2.0's routed layout (run 06) with the
refresh alert turned off at a working REFRESH_THRESHOLD of 0, made in metal
and vias alone with two of release 2.0's spare cells. It is built by ``make
grade-eco-layout`` into ``build/1125mhz_eco`` from commit 09f0778, and
signed off under ``signoff/hotelier_bfd_1125mhz_eco.toml``.

The change
----------

The register unit raises the refresh alert from one term,
``refresh_event``, which is result 0 and (restores 1 or more, or corrected
at least the working threshold). In release 2.0's routed netlist the
restore-or-threshold part of that term is the net ``u_regs._0087_``, driven
by the OR5 cell ``u_regs._1135_``. It has two loads, the AND2 that gives
IRQ_STATUS bit 2 its set term (``u_regs._1153_``) and the AND3 that starts
REFRESH_ALERTS' increment (``u_regs._1136_``). The nonzero flag of the
working threshold already exists as ``u_regs._0085_`` (INV
``u_regs._1133_``), which the threshold comparison reads. Gating the term
with that flag gives the rule of release 2.1 at both loads, so the change is
one AND of two existing nets.

``grade_1125mhz_eco/spare_edits.tcl`` lists every net that changes, with its
driver first and each load that it has afterwards:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads after the change
   * - ``u_regs._0087_``
     - ``u_regs._1135_/Y``
     - ``spare_nand2_38/A`` (was ``u_regs._1136_/C``, ``u_regs._1153_/B``)
   * - ``u_regs._0085_``
     - ``u_regs._1133_/Y``
     - ``u_regs._1134_/B``, ``spare_nand2_38/B`` (new)
   * - ``eco_refresh_term_n`` (new)
     - ``spare_nand2_38/Y``
     - ``spare_inv_38/A``
   * - ``eco_refresh_term`` (new)
     - ``spare_inv_38/Y``
     - ``u_regs._1136_/C``, ``u_regs._1153_/B``
   * - ``spare_high_19``
     - ``spare_tie_high_19/H``
     - loses ``spare_nand2_38/A``, ``spare_nand2_38/B``, ``spare_inv_38/A``

Both spares stand in cluster 19 at (136.35, 54.00) um, the nearest cluster
to the logic, about 10 um west of ``u_regs._1135_``. The NAND2 and the
inverter take the AND, since no spare AND2 exists and the inverted flag
(``u_regs._0084_``) would still need the term inverted. No cell is added,
removed, moved or resized. The five nets are the least that the change
needs: the term's old net, the flag's net, the two new nets and the tie
net that the spares' inputs leave.

Routing
-------

The router repairs around new wires by rerouting their neighbours, so the
changed nets are routed in a copy of the layout (``flow/spare_route.tcl``),
read from the edited DEF, in which the 44,557 other routed nets hold their
1,061,016 wire and via shapes as special wiring. Global and detailed routing
on M2 to M4 then see only the five nets. The routes are read back from the
copy's DEF and drawn into the edited database with the wire encoder
(``flow/spare_final.tcl``), so that every other object keeps release 2.0's
form and order. Its DEF differs from release 2.0's in the five nets' lines
and the net count alone.

::

    Held nets: 44557, with 1061016 shapes
    [INFO LPN-0001] detailed_route: wall 3.15 s, cpu 6.17 s, peak 610 MB
    Router violations: 0
    Total wire length = 40 um.  (M2 2, M3 8, M4 29)
    Total number of vias = 69.  (V1 26, V2 21, V3 22)
    [INFO DRT-9905] check_wiring: 0 faults.
    [INFO DRT-9903] check_drc: 0 violations.

A first final stage read the spliced DEF into a new database. Its LEF and
scan description then listed pins and spares in another order than release
2.0's, so the routes are now drawn into release 2.0's own database, and the
LEF and scan description equal release 2.0's byte for byte.

Masks
-----

``make grade-eco-masks`` merges each metal and via layer of both GDS files
over the whole hierarchy and compares them by XOR. M1 is also merged flat:

::

    layer        frozen    changed      xor   area um2
    M1           370048     370048        0     0.0000
    M1       flat: 370048 and 370048 merged polygons, 2264.1046 and 2264.1046 um2, xor 0, 0 shapes of the first missing from the second
    M2           201221     201228       15     0.0727
    V1          1385292    1385294       22     0.0071
    V2           240867     240875       20     0.0065
    M3           132269     132283       19     0.1565
    V3           108796     108818       22     0.0095
    M4            77044      77055       11     0.7244
    V4 to M9                                0
    mask_diff: changed layers: M2, V1, V2, M3, V3, M4

Six masks change, V1 to M4. M1 does not: each new V1 via lands inside the
M1 pin of its cell, and the merged M1 shapes are equal. The sign-off's
frozen check compares database shapes, in which a via's landing counts on
M1, so its ``layers`` hold V4 to Pad and leave M1 out. A first sign-off
with M1 held failed with ``fail layer/M1: 5 changes``, one new V1 landing
on each net.

M1 counts
~~~~~~~~~

The first version of this table gave 524,574 merged M1 polygons for
release 2.0 and 370,048 for release 2.1. Both GDS files are written by the
same rule, the KLayout merge of ``flow/merge_gds.py`` from each release's
``6_final.def``, and are arranged alike: 237 cells (the top, 215 standard
cells and macros, and 21 via cells) with the same shapes in every cell and
1,047 M1 shapes of the top's own. The top of release 2.1 holds 781,124
instances against release 2.0's 781,092, the 32 more being the new nets'
vias. The difference lay in the script, not in the files: it took each
count after the XOR, and the hierarchical XOR in the shared shape store
cuts the first file's merged polygons where it builds cell variants. The
hierarchical count of release 2.0's M1 rose from 171,659 to 205,340
pieces and its flat count from 370,048 to 524,574, with the area equal to
the unit. ``scripts/mask_diff.py`` now counts before the XOR and merges M1
flat as well. Flat, both files have 370,048 M1 polygons of 2,264.1046 um2,
the XOR is empty and no M1 shape of release 2.0 is missing from release
2.1, so release 2.1 and its sums stand. The flat comparison was seen to
fail on a copy of release 2.1's GDS less one NAND2x1 instance (5 shapes
missing).

.. image:: 07_spare_area.png
   :alt: The area of the change, with the cells outlined and named, the used spares and the five changed nets in colour
   :width: 700

The picture (``make grade-eco-picture``) spans x 133 to 148.5 um and y 49 to
58 um. Cluster 19's spares stand at the left, the register unit's cells at
the right, and the five nets are drawn in colour.

Timing
------

Every group's worst path is release 2.0's, within 2.1 ps. The new path
from the status beat through both spares to REFRESH_ALERTS has +44.7 ps
at SS, against +113.1 ps for the same endpoint through ``u_regs._1135_`` in
release 2.0: the OR5 now drives 10 um of wire (48.7 ps), and the NAND2 and
the inverter add 30.5 and 28.3 ps. The path to IRQ_STATUS bit 2 has
+252.3 ps.

.. list-table:: Worst setup paths at SS, func mode (``make paths``)
   :header-rows: 1

   * - Group
     - Run 06 (2.0)
     - Run 07 (2.1)
   * - core_clk register to register
     - +38.4 ps
     - +38.4 ps
   * - register to SRAM input
     - +62.8 ps
     - +62.8 ps
   * - cw_* inputs
     - +63.9 ps
     - +65.9 ps
   * - dec_* inputs
     - +86.5 ps
     - +88.5 ps
   * - fab_clk
     - +1,515.0 ps
     - +1,515.0 ps
   * - hold at FF, func and shift
     - +12.1 ps
     - +12.1 ps

``runs/07_paths/`` holds the reports of ``make paths
FLOW_BUILD=build/1125mhz_eco/flow FLOW_GRADE=grade_1125mhz/settings.tcl``
on this layout, beside run 06's in ``runs/06_paths/``.

``make paths`` counts the port budgets from the register whose clock
arrival is nearest the mean. The new wires add coupling to 360 nets, four
of them core_clk leaf nets, and the register so chosen moved from
``u_lanes.gen_lane[47].u_lane.mismatch_f`` to ``u_synd_rf.shadow[77]``,
which moved every port figure by about 2.1 ps. The hand-off constraints
keep release 2.0's reference register and mean arrival.

.. list-table:: Near-critical core_clk endpoints at SS by stage (``runs/07_paths/near_critical.txt``)
   :header-rows: 1

   * - Stage
     - Run 06, within 5% / 10% / 15%
     - Run 07, within 5% / 10% / 15%
   * - restart
     - 8 / 90 / 136
     - 8 / 90 / 136
   * - weight
     - 0 / 43 / 164
     - 0 / 43 / 164
   * - other (worst)
     - 0 / 25 / 70 (+55.8 ps)
     - 0 / 40 / 90 (+44.7 ps)
   * - port paths (worst)
     - 0 / 13 / 449 (+63.9 ps)
     - 0 / 8 / 438 (+65.9 ps)

Every other stage has the counts of run 06. The 15 more endpoints of
"other" within 10% are REFRESH_ALERTS' bits behind the spares.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Workload
     - Run 06 (2.0)
     - Run 07 (2.1)
   * - workload run (sign-off default)
     - 87.788 mW, IR drop 1.84%
     - 87.788 mW, IR drop 1.84%
   * - restore workload
     - 87.1 mW, IR drop 1.84%
     - 87.091 mW, IR drop 1.84%

The restore workload comes from ``signoff run
signoff/hotelier_bfd_1125mhz_eco.toml --only power,ir -D
workload="+test=restore_workload +seed=1"`` (runs/power_workloads.rst).

Sign-off
--------

``signoff run signoff/hotelier_bfd_1125mhz_eco.toml --record`` at commit
09f0778 (8 jobs, 30 minutes with two faults):

::

    PASS  frozen       17 of 17 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  rtl          7 of 7 items passed, 345 s
    PASS  routing      5 of 5 items passed, 399 s
    PASS  bench        16 of 16 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 508 s
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 421 s
    figures: synth_cells=34697 cell_area_um2=6086.9 wire_length_um=4.8184e+05
      power_mw=87.788 period_ns=0.889 setup_slack_ns=0.051655 hold_slack_ns=0.010832
    SIGNOFF PASS hotelier_bfd_1125mhz_eco: 31 passed; not applicable: antenna, levels, record

The goals read cells added, removed, moved and resized 0 and nets rerouted
5 (at most 5). The fault ``refresh_rule_reverted`` (release 2.0's rule in
the 2.1 copy of the RTL) was caught by the bench in run restarts with seed
2, and ``spare_change_left_out`` (release 2.0's five nets put back into the
final DEF, the spares on their tie net) by the gate-level runs on the final
netlist from every start. The sign-off's mutant draw leaves mutant 107, the
sequencer's kill without stop, alive as before, since its runs are the
design description's; ``make stop-quiet-mutant`` kills it.

``signoff run signoff/hotelier_bfd_1125mhz_eco.toml --release`` at commit
047ca8c, beside two other runs:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hotelier_bfd_1125mhz_eco: 32 passed; not applicable: antenna, levels
