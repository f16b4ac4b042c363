Critical paths of run 03
========================

The routed layout of run 03 was timed by ``make paths`` in 12 s. Setup was
timed at SS with the functional constraints, and hold at FF once with the
functional and once with the shift constraints, each in a session of its
own. Every session read the parasitics that the final stage extracted at
its corner, with the 5% derates (10% on the SRAMs) and the uncertainties of
the constraints. The reports in ``03_paths/`` are copies of what ``make
paths`` wrote (``setup_slow.rpt`` holds the worst path of every group with
its stages, cells and delays). Paths that touch an SRAM rest on its
typical view and are estimates.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Worst path
   * - core_clk register to register
     - +35.8 ps
     - ``u_lanes.gen_lane[127].u_lane.counter_f[1]`` to ``u_restart.u_scan.found_lane_s2[60]``
   * - SRAM output to register
     - +367.8 ps
     - ``u_dec_mem1`` read data to ``u_unload.dec_data[72]``
   * - register to SRAM input
     - +69.4 ps
     - ``u_restart.u_scan.suspect_lane[16]`` to ``u_dec_mem0`` write data
   * - cw_* inputs, outputs
     - +84.5 ps, +167.2 ps
     - ``cw_valid`` to ``u_load.load_done``, ``u_load.cw_ready`` to ``cw_ready``
   * - dec_* inputs, outputs
     - +59.9 ps, +164.7 ps
     - ``dec_ready`` to ``u_regs.framing_errors[19]``, ``u_unload.dec_data[70]`` to ``dec_data[70]``
   * - reg_* inputs, outputs
     - +1,480.8 ps, +1,676.4 ps
     - ``reg_req`` to ``u_reg_port.hold_addr[5]``, ``u_reg_port.reg_rdata[9]`` to ``reg_rdata[9]``
   * - max delay core_clk to fab_clk
     - +729.1 ps
     - ``u_reg_port.hold_rdata[29]`` to ``u_reg_port.reg_rdata[29]``
   * - max delay fab_clk to core_clk
     - +237.9 ps
     - ``u_reg_port.hold_addr[4]`` to ``u_reg_port.hold_rdata[22]``
   * - max delay from core_rst_n, fab_rst_n, scan_in
     - +126.4 ps, +1,809.0 ps, +577.0 ps
     - to ``dec_valid``, to ``reg_ack``, ``scan_in[2]`` to a lane's SI pin

The worst core_clk path, from ``setup_slow.rpt``:

::

    Delay   Time   Description
    184.4  184.4   clock network delay (propagated)
    167.0  351.5 v u_lanes.gen_lane[127].u_lane.counter_f[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     90.8  442.2 v _12348_/Y (AND2x2_ASAP7_75t_L)
     42.5  484.8 v u_restart.u_scan._6451_/Y (AO32x1_ASAP7_75t_SL)
     35.9  520.7 v u_restart.u_scan._6452_/Y (AO332x1_ASAP7_75t_SL)
     29.6  550.3 v u_restart.u_scan._6456_/Y (OR3x1_ASAP7_75t_SL)
     72.3  622.6 v u_restart.u_scan._6464_/Y (OR5x2_ASAP7_75t_SL)
     40.9  663.5 v u_restart.u_scan._6571_/Y (OR2x2_ASAP7_75t_SL)
     20.4  683.9 ^ u_restart.u_scan._6660_/Y (NAND2x1_ASAP7_75t_L)
     39.1  723.0 ^ u_restart.u_scan._6662_/Y (AND3x1_ASAP7_75t_SL)
     17.2  740.3 v u_restart.u_scan._6695_/Y (INVx1_ASAP7_75t_SL)
     31.2  771.5 v u_restart.u_scan._6697_/Y (OA22x2_ASAP7_75t_L)
     24.6  796.1 v u_restart.u_scan._6698_/Y (AO21x1_ASAP7_75t_SL)
     43.9  840.0 v u_restart.u_scan._6700_/Y (OA222x2_ASAP7_75t_L)
     27.3  867.4 v remap5620/Y (AND2x2_ASAP7_75t_L)
     28.4  895.7 v remap5621/Y (AO21x1_ASAP7_75t_SL)
     52.6  948.4 v u_restart.u_scan._6717_/Y (OR4x2_ASAP7_75t_SL)
     51.3  999.7 v u_restart.u_scan._7520_/Y (AO332x1_ASAP7_75t_L)
     26.4 1026.1 v u_restart.u_scan._7521_/Y (AO21x1_ASAP7_75t_L)
          1026.1   data arrival time
    941.0  941.0   clock core_clk (rise edge)
    156.6 1097.6   clock network delay (propagated)
    -28.0 1069.6   clock uncertainty
     13.5 1083.0   clock reconvergence pessimism
    -21.1 1061.9   library setup time
           35.8   slack (MET)

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst hold
     - Path
     - Worst hold without SI pins
   * - func
     - +12.0 ps
     - ``u_synd_rf.shadow[365]`` to the SI pin of ``u_synd_rf.rows[366]``
     - +15.6 ps, ``reg_addr[2]`` to ``u_reg_port.hold_addr[2]``
   * - shift
     - +12.0 ps
     - the same path
     - +15.6 ps, the same path

Near-critical endpoints
-----------------------

Of 13,326 core_clk endpoints, 5 lie within 5% of the period (47.1 ps) of
failing: 4 in the restart controller, all found-lane bits of the suspect
scan launched from lane 127's oscillation counter, and 1 in the syndrome
weight. No endpoint of the stages I, R, P, F, Q and W, of the SRAM paths,
of scan shift or of a port lies in that window.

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
     - 2
     - 85
     - +124.8 ps
   * - R
     - 0
     - 0
     - 0
     - 698
     - +194.0 ps
   * - P
     - 0
     - 3
     - 288
     - 1,082
     - +91.2 ps
   * - F
     - 0
     - 1
     - 18
     - 185
     - +93.5 ps
   * - Q
     - 0
     - 18
     - 463
     - 532
     - +81.6 ps
   * - W
     - 0
     - 0
     - 0
     - 1,024
     - +257.4 ps
   * - weight
     - 1
     - 108
     - 152
     - 229
     - +44.5 ps
   * - restart
     - 4
     - 75
     - 149
     - 1,401
     - +35.8 ps
   * - SRAM paths
     - 0
     - 8
     - 183
     - 1,040
     - +69.4 ps
   * - scan
     - 0
     - 0
     - 0
     - 6,200
     - +595.3 ps
   * - other
     - 0
     - 13
     - 49
     - 583
     - +49.3 ps
   * - port paths
     - 0
     - 11
     - 116
     - 992
     - +59.9 ps

What limits the critical path
-----------------------------

The worst path is the suspect scan's second stage. It starts at the
oscillation counter of lane 127 and selects, through the first-set-bit
logic of its group, the lane index that ``found_lane_s2`` stores. It is 17
cells deep, of which 10 are already SLVT and 7 LVT, and its cells take
828.7 ps of the 841.7 ps data path (98%), the wires 13.0 ps. The launch
flop's clock arrives 27.8 ps after the capture flop's, and 13.5 ps of that
comes back as reconvergence credit. Wire and placement are therefore not
what binds it. The logic depth is.

The next paths are the first stage of the syndrome weight (+44.5 ps, from
``u_synd_rf.rows`` through the full-adder tree into ``group_count_q``) and
the ``dec_ready`` handshake into the framing-error counter of ``u_regs``
(+59.9 ps), which reaches a 32-bit carry chain through ``frame_done``.

If the period were cut, the first change would be to split the
found-lane search of the suspect scan over two cycles. The scan runs once
a codeword during the 72-cycle copy of a restore, so one more cycle of
latency there costs one cycle of each first restore. That is an RTL change
and needs a new freeze. Without one, the lane flops' late clock could be
moved by a useful-skew buffer on the capture side, worth up to the 14 ps
that the reconvergence credit leaves. The weight tree would come next,
with SLVT for its adders, then the framing-error counter, whose carry-in
would take a registered ``frame_done``. A cut beyond 10% meets the two
rotator stages (P and Q, worst +81.6 ps), and the stage held in reserve
would then split one of them.

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make paths``
     - Sign-off
   * - setup at SS
     - +35.8 ps
     - +50.5 ps
   * - hold at FF
     - +12.0 ps
     - +11.1 ps
   * - worst path between registers at SS
     - +35.8 ps
     - +50.5 ps, the same path

As in run 02, the final stage's extraction gives more wire capacitance than
the one sign-off runs, which makes the same path slower here. Sign-off
finds its worst hold on a neighbouring shadow-to-row SI path
(``u_synd_rf.shadow[381]`` to ``u_synd_rf.rows[381]``).
