Trial placement at 941 ps
=========================

The first full-size netlist (34,412 cells, 6,276 flip-flops) was synthesized
and placed on the first floorplan to judge the outline, the SRAM row and the
rotator congestion before the RTL was frozen (``make groute``, placement seed
1, 8 threads).

Floorplan
---------

The die is 149.6 x 108.3 um (1.38:1) with a core of 145.3 x 104.0 um, which
gives 56.0% starting utilization for the netlist with its scan flip-flops
and the ten macros. The lane band lies at y = 44.8 to 52.1 um and the
register-file band above it at y = 52.1 to 73.7 um. All 2,048 storage
flip-flops of the register file were placed in their region.

Findings
--------

Global routing overflowed on the channels between the six 1R1W SRAMs of the
south row, not in the datapath band. The overflow was highest in the channel
between the second and third oscillation-counter SRAMs, beside the suspect
scan that reads all four of them, with a smaller cluster at the west end of
the register-file band. The rotators themselves did not overflow, so the
two-dimensional bit arrangement of the plan was not needed at this
utilization, and the straight bit order was kept.

Two changes were judged over three placement seeds of the same netlist.

.. list-table::
   :header-rows: 1

   * - South row
     - Overflow tracks
     - Die over capacity
     - WNS at global route
   * - plan order, 6 um gap
     - 2,506
     - 3.5%
     - -63 ps
   * - new order, 6 um gap
     - 1,500 to 1,791
     - 1.7 to 2.2%
     - -24 to -110 ps
   * - new order, 9 um gap
     - 1,297 to 1,453
     - 1.3 to 1.5%
     - -30 to -63 ps

The new order puts the two decision SRAMs at the ends of the row and the
four oscillation-counter SRAMs together in the middle, next to the suspect
scan. The gap between the SRAM row and the lane band grew from 2 um to 9 um.
Wider gaps (14 and 16 um) gained nothing, and placement blockages in the
SRAM channels made the overflow worse (20 to 38% of the die over capacity),
so they were dropped.

Timing
------

After placement the worst core_clk setup slack at SS was -13.0 ps (TNS
-26.7 ps), inside the goal of -47 ps, and fab_clk had 1,577 ps of slack. The
worst paths ran from the register-file rows into the first stage of the
syndrome weight count, through about ten full-adder cells. Hold at FF before
any repair was -42.2 ps with ideal clocks.

Not checked in this run: the clock tree, hold repair and detailed routing.
