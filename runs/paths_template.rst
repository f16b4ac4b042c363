Critical paths of the final layout
==================================

The routed layout of run <NN> (commit <hash>) was timed by ``make paths``
in <time>. Setup was timed at SS with the functional constraints, and hold
at FF once with the functional and once with the shift constraints, each in
a session of its own. Every session read the parasitics that the final
stage extracted at its corner, with the 5% derates (10% on the SRAMs) and
the uncertainties of the constraints. The reports are ``setup_slow.rpt``,
``hold_fast_func.rpt``, ``hold_fast_shift.rpt`` and ``near_critical.txt``
in ``build/flow/paths``. Paths that touch an SRAM rest on its typical view
and are estimates.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Worst path
   * - core_clk register to register
     - <ps>
     - <start> to <end>
   * - SRAM output to register
     - <ps>
     - <start> to <end>
   * - register to SRAM input
     - <ps>
     - <start> to <end>
   * - cw_* inputs, outputs
     - <ps>, <ps>
     - <start> to <end>
   * - dec_* inputs, outputs
     - <ps>, <ps>
     - <start> to <end>
   * - reg_* inputs, outputs
     - <ps>, <ps>
     - <start> to <end>
   * - max delay core_clk to fab_clk
     - <ps>
     - <start> to <end>
   * - max delay fab_clk to core_clk
     - <ps>
     - <start> to <end>
   * - max delay from core_rst_n, fab_rst_n, scan_in
     - <ps>, <ps>, <ps>
     - <start> to <end>

The worst core_clk path, from ``setup_slow.rpt``:

::

   <excerpt>

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst hold
     - Path
     - Worst hold without SI pins
   * - func
     - <ps>
     - <start> to <end>
     - <ps>
   * - shift
     - <ps>
     - <start> to <end>
     - <ps>

Near-critical endpoints
-----------------------

The core_clk endpoints are counted by the stage whose logic ends at them.
Paths that start or end on an SRAM, scan data inputs and port paths are
counted apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Within 5%
     - Within 10%
     - Within 15%
     - Worst slack
   * - I, R, P, F, Q, W
     - <n> each
     -
     -
     -
   * - weight, restart
     -
     -
     -
     -
   * - SRAM paths, scan, other, port paths
     -
     -
     -
     -

What limits the critical path
-----------------------------

On the layout of run 02 the worst core_clk path (+27.8 ps) is an input
port path. dec_ready arrives 420 ps into the 941 ps period and reaches the
framing-error counter of ``u_regs`` through the output handshake
(``frame_done = dec_valid & dec_ready & dec_last``). The counter adds the
qualified flag as its carry-in, so the handshake runs through the whole
32-bit carry chain: 10 cells and 401.5 ps from the port, 98% of it in
cells. The path also loses 27.7 ps because the port budget counts from the
late arrival of the reference register (174.6 ps), while the capture flop
is timed at its early arrival (146.9 ps) with no reconvergence credit. Ten
of the 13 port paths within 10% of the period are dec_ready paths into the
status counters.

The worst path between registers (+46.9 ps) is the first stage of the
syndrome weight, from ``u_synd_rf.rows`` to ``u_weight.group_count_q``. It
is 14 cells deep after the launch flop, and its five FAx1 full adders take
419 ps of the 819 ps data path. It has no SLVT cell, and the interconnect
adds 8.8 ps (1%). Within 10% of the period lie 107 weight endpoints, 76 in
the restart controller, led by its suspect scan (+53.4 ps), 35 in stage P
and 21 in stage Q. Within 15% lie 400 of the 1,082 P endpoints, all read
rotator paths into ``syndrome_f``, and 511 of the 532 Q endpoints, all
inverse rotator paths into ``write_data_w``. The worst path into an SRAM
(+81.0 ps) runs from the suspect lanes through the flip to the counter
SRAM's write data, and three hold buffers in front of the SRAM pin take
134.6 ps of it.

If the period were cut, the first change would be to register
``frame_done`` and the status fields in ``bfd_regs`` before the counters,
so that no port reaches a carry chain. The counters would then update one
cycle later, which the register port, behind its two-flop handshake,
cannot see. The second would be SLVT for the weight tree. A timing-only
trial on the same parasitics, with the 1,893 cells of ``u_weight`` other
than its flops swapped to SLVT, raised the worst weight path to +145.5 ps
and left the suspect scan (+53.4 ps) as the worst path between registers.
The SLVT share of run 02 (5.3% of 40,966 cells) would rise to about 9.9%,
against the 28% allowed. The trial was not placed, routed or signed off.
A cut beyond 10% meets the two rotator stages, and the stage held in
reserve would then split one of them (``D`` becomes 6).

Agreement with sign-off
-----------------------

On the layout of run 02, ``make paths`` gave +27.8 ps of setup and +12.7 ps
of hold against +29.8 ps and +10.9 ps in sign-off, with the same worst setup
path. The worst path between registers differs more, +46.9 ps here against
+58.2 ps in sign-off on the same path. The final stage's extraction gives
8.5% more wire capacitance in total than the one sign-off runs (12% more on
the median net), which makes each cell of that path 1 to 2% slower. The
final report of the flow gives +22.6 ps for the same layout, because it
reads the constraints before the parasitics. Its port budgets then count
from a register picked on a tree without wires
(``u_synd_rf.shadow[640]``, 179.8 ps late against 174.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make paths``
     - Sign-off
   * - setup at SS
     - <ps>
     - <ps>
   * - hold at FF
     - <ps>
     - <ps>
   * - worst path between registers at SS
     - <ps>
     - <ps>

Left open
---------

<what failed or went unchecked in this run>
