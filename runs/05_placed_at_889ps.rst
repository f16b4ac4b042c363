Run 05: release 1.1 placed at 889 ps
====================================

Run 05 times the design of release 1.1 after placement at the core period
of the 1.125 GHz grade, 889 ps, to find the paths that the faster grade
must change. It was placed twice in the frozen outline (die 149.58 x
108.27 um) with the floorplan of release 1.0, the scan flip-flops swapped
in and stitched, the clock gates in place, and the grade's constraints
(uncertainty 28 ps, 5% derates and 10% on the SRAMs):

* release 1.1's own netlist, synthesized at 941 ps
  (``build/eco/flow/1_synth.v``), placed in ``build/run05n``;
* release 1.1's RTL synthesized again at 889 ps (``make grade-place`` of
  commit 4fd7099, in ``build/1125mhz``).

The placement stage buffers the ports and runs the electrical and setup
repair once, with ideal clocks and wires estimated from placement. The
stage reports of ``flow/path_report.tcl`` (``PATHS_STAGE=3_3_detail_place``)
are in ``05_paths/``.

Failing paths by stage
----------------------

The stages are those of ``03_critical_paths.rst``: an endpoint goes with
the stage whose logic ends at it.

.. list-table:: Worst slack and endpoints within 5% of the period (44.5 ps)
   :header-rows: 1

   * - Stage
     - Netlist of 1.1
     - Within 5%
     - RTL of 1.1 at 889 ps
     - Within 5%
   * - weight
     - -25.8 ps
     - 85
     - -31.9 ps
     - 88
   * - restart
     - +2.6 ps
     - 43
     - +22.0 ps
     - 22
   * - other (unload's mismatch count, CORRECTED_BITS)
     - +17.9 ps
     - 7
     - +22.7 ps
     - 5
   * - Q
     - +54.7 ps
     - 0
     - +116.7 ps
     - 0
   * - port paths (dec_ready to FAILURES)
     - +71.2 ps
     - 0
     - +64.7 ps
     - 0
   * - I, R, P, F, W, SRAM paths, scan shift
     - +56.8 ps or more
     - 0
     - +85.2 ps or more
     - 0

The only failing stage is the syndrome weight's first count stage. Every
failing endpoint is a group count register ``u_weight.group_count_q``,
loaded from the syndrome rows through a 32-bit population count in one
cycle. The worst path of the netlist of 1.1 runs through 7 full adders
(FAx1) after an inverter that the rows' other loads slow to 77 ps:

::

   110.5  110.5 v u_synd_rf.rows[514]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    76.8  187.3 ^ _13295_/Y (INVx1_ASAP7_75t_SL)
    73.1  260.4 v u_weight._4522_/CON (FAx1_ASAP7_75t_L)
   ...
    39.7  753.0 v u_weight._4553_/SN (FAx1_ASAP7_75t_R)
    15.7  845.7 ^ u_weight._4557_/Y (AO21x1_ASAP7_75t_SL)
   -41.1  819.9   library setup time
          -25.8   slack (VIOLATED)

The weight's second stage, which adds the group counts into four parts,
has +32.3 ps, so the two count stages together are short by about 9 ps:
moving work from the first stage to the second alone cannot close them,
and the counting itself has to be faster. Synthesis with the full-adder
cell barred was tried on the same RTL and gave -46.9 ps
(``build/1125mhz_nofa``, an outline sized by the starting utilization),
since the population count then maps onto slower gate chains.

The restart controller's suspect scan, the worst stage of run 03, keeps
positive slack here (+2.6 ps and +22.0 ps), and the found-lane search was
not moved into a second cycle. dec_ready's path into the status counters
has +64.7 ps in a fresh placement, against +5.5 ps in the ECO layout of
release 1.1, whose new cells had to take the places of the removed ones.
It is changed anyway, at its cause, as the Release 2.0 section of the
specification describes.

Global routing of the RTL at 889 ps, on release 1.0's floorplan, reached
+17.4 ps of setup after repair and left 153 tracks over the reserve on
146 gcell edges (``make grade-groute`` in ``build/1125mhz``). That
congestion is the subject of run 06.
