Design review
=============

The architecture plan was reviewed before design work began, by readers who
had only the requirements and the plan. Each finding below has the case that
fails, its severity, what was changed, and the test or run that covers it. A
second set of cases (R1 to R5) was found later by reading the plan against
the requirements, and is handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The first cell count can pick 64 lanes, and an iteration then takes
       about 150 cycles against a goal of 79.
     - high
     - The iteration goal follows the lane count (79 at 128 lanes, 151 at
       64). The design is built at 128 lanes, the count that the goal of 79
       assumes.
     - workload run, ``FIGURE iteration_cycles``, against the goal
   * - 2
     - In a straight line of 128 bit positions each rotator crosses the
       middle with 254 wires, and the eight rotators overflow a datapath
       band 45 to 60 um high.
     - high
     - The bit arrangement of the register file and lanes is chosen from a
       trial global route of the full design at 56%. That route showed no
       overflow in the datapath bands with the straight bit order (the
       overflow lay in the SRAM channels), so the straight order was kept.
     - trial global route with its congestion map, run 01 in runs/
   * - 3
     - core_rst_n falls just after an edge during a codeword. The
       synchronous reset acts one edge later, so beat 41 is accepted by a
       load unit that is being reset.
     - high
     - cw_ready, dec_valid and reg_ack are gated by their domain's reset pin
       and their registers reset to 0.
     - testbench check in every run that no transfer completes on an edge
       at which its reset pin is low, in runs ``test=core_reset``,
       ``test=fab_reset`` and ``test=reset_min``
   * - 4
     - Issue to update was counted as 5 cycles, but stages I to W take 6.
     - medium
     - The latency is counted from the issue cycle to the cycle whose edge
       writes the rows, both included, and is 6. One reserve stage is kept,
       so ``D`` is at most 6 and the latency at most 7.
     - the model's bit-exact comparison at ``D = 5`` in every run, and the
       latency check on the RTL pipeline
   * - 5
     - A decode with one restore adds 73 cycles, so the slope of decode
       time over iterations reads 82 cycles while the datapath takes 77.
     - medium
     - The status beat reports iterations and restores, and the figure is
       taken over codewords decoded without a restore.
     - workload run
   * - 6
     - A threshold written during a decode reaches the core two or three
       cycles after the request, at an unknown column.
     - medium
     - The configuration is copied into a working set when the first beat
       of a codeword is accepted, and the status counters are updated
       together when the status beat is sent.
     - run ``test=registers``, compared with the model
   * - 7
     - The outline was sized before the flip-flops became scan flip-flops,
       which raises the starting utilization from 56% to about 58%.
     - medium
     - The outline is computed from the netlist that enters placement, with
       its scan flip-flops.
     - floorplan check, utilization of the placed design
   * - 8
     - The sign-off limit of 100,000 cells is twice the estimate of 50,000.
     - low
     - No change. The limit is a ceiling, and the placed count is reported
       against 50,000.
     - README, targets table
   * - R1
     - A table with no 4-cycle can still give the parity part a lower rank
       than H, and half of all data words then have no codeword. An encoder
       that chooses its free bits by elimination hides this.
     - high
     - The parity part must have the rank of H, checked by the table's
       generator, and test codewords are encoded from random data in the 64
       data columns.
     - the code table check in CI, and the model's encoder in every run
   * - R2
     - After a core reset in the middle of a codeword the source sends the
       remaining beats, and a load unit that counts 72 beats stays out of
       step with the input for good.
     - high
     - A codeword is 72 beats with cw_last on the last only. A short or
       long codeword is discarded up to its cw_last and reported as a
       framing error.
     - runs ``test=framing`` and ``test=core_reset``
   * - R3
     - If the oscillation counters are scanned at every restore, the
       suspects can change between pin patterns, and some combinations of
       the first three suspects are never tried.
     - medium
     - The counters are scanned only in the restore that starts the tree,
       and the suspects are held for all eight patterns.
     - runs ``test=random`` with restores, compared with the model
   * - R4
     - In an 8 x 16 arrangement the short rotation stages cross the middle
       of every row, so the horizontal wires fall only from 2,032 to about
       1,920.
     - medium
     - Judged from the trial global route. The datapath bands did not
       overflow in the straight bit order, so neither the 8 x 16 nor the
       bit-reversed arrangement was adopted.
     - trial global route, run 01 in runs/, and the final global route of
       run 02
   * - R5
     - A core reset during a register read clears the read data while the
       fabric side is about to capture it, and the read returns zeros or
       mixed bits with a normal acknowledge.
     - high
     - The holding registers of the crossing have no reset and change only
       for a new request, and the minimum core reset covers the time for the
       fabric side to capture the data and drop its request.
     - run ``test=core_reset`` and ``test=reset_min``

Release 3.0 plan
----------------

The plan of release 3.0, release 2.2's function at 889 ps and at most 77.0
mW in a die of at most 14,575 um2, was read against the requirements and
releases 2.0 to 2.2 before work on it began. Its cases C1 to C5 are handled
the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - C1
     - At 14,575 um2 the core is about 13,540 um2. The macros, their halos
       and the channels kept clear of cells leave about 8,340 um2 for about
       5,460 um2 of cells at the start of placement and 6,190 um2 after
       repair, above the placement density of 0.66, and all six overflowing
       edges of run 08 lie in those channels.
     - The area plan in the specification (Release 3.0) budgets the cell
       area region by region, net of macros, halos and channels, and the
       tracks per layer at each channel mouth and over the SRAMs. No
       channel is narrowed.
     - the area and track tables of runs/09 (``make grade-compact-area``),
       and the placement and global-route figures of each floorplan tried
   * - C2
     - At a core height of about 97.7 um the upper channel SRAM stands
       beside the lane band's west end, and the register file band runs
       into the second checkpoint SRAM. The floorplan check holds release
       2.x's arrangement.
     - Both channel SRAMs stand below the codeword pins, the register file
       band rises past the checkpoint SRAMs only east of them, and the
       second checkpoint SRAM turns R0. These are settings of release 3.0
       alone, and the floorplan check follows them.
     - the floorplan check on release 3.0's stitched layout, and releases
       2.x's checks, unchanged
   * - C3
     - An attempt stopped at global route for overflow alone would give up
       the die area goal, though every earlier release cleared its overflow
       in detailed routing. "The smallest outline that signs off" has no
       step, and ``--release`` allows nothing open.
     - An attempt counts as missed only on a result of routing or sign-off.
       A fallback steps the die up by 2% of the frozen die and takes the
       first step that signs off, and a release with die_area_um2 in
       pending is SIGNOFF OPEN without ``--release``.
     - the table of attempts in runs/09 and the sign-off record
   * - C4
     - Runs 06 and 08 share floorplan, pins and outline. In release 3.0 the
       pins move and the tree is built again, so a margin recovered there
       cannot be told from the new geometry.
     - The cause was found on release 2.2's database beside run 06's and
       confirmed by a rebuild of run 08's floorplan with only the hold
       repair changed (``make grade-hold-first``), then carried into
       release 3.0.
     - runs/09, cause of the lost port margin, and release 3.0's port groups
       beside runs 06 and 08
   * - C5
     - CI takes 26 min 22 s and 1.29 GB with five releases, and release
       3.0's bench, coverage and mutants on release 2.2's unchanged RTL
       would add minutes and no evidence.
     - With the RTL unchanged, CI adds only release 3.0's lock and design
       checks and the pin order check's case with a swapped pair.
     - the CI time and build size in the README

Release 3.1 plan
----------------

The plan of release 3.1, release 3.0's function, clock, power, footprint
and abstract with a core skew of at most 40 ps, no global-route overflow
and detailed routing that converges, was read against the requirements and
runs 06, 08 and 09 before work on it began. Each finding is folded into the
plan. The run record named below is release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - D1
     - Release 3.1 keeps release 3.0's abstract, but a new clock tree and new
       routes can shift a pin. The level above, which takes the footprint as
       unchanged, would then route to a pin that is no longer there.
     - No pin moves. The sign-off's frozen table holds the pin shapes and the
       outline against release 3.0's final layout, and a planted fault that
       moves one pin by one track must be caught. The LEF is compared with
       release 3.0's.
     - the frozen check and its fault in release 3.1's sign-off, and the LEF
       comparison
   * - D2
     - A routing rule for the clock can add the overflow that it is meant to
       avoid. In ASAP7 a widened clock wire takes about 5 tracks and a
       double-spaced one 3, and over the SRAMs M6 is the only horizontal
       layer. A trunk from the core_clk pin (south edge, x = 88.75 um) to the
       west column crosses the mouth of the osc2 and osc3 channel, where M6
       is at 84%, and the codeword opening, where 41 edges are already one
       track over.
     - No rule is prescribed. The tracks of whatever rule is used enter the
       track budget and the tree's wire model, and the trunk's legs run in
       the bands. An attempt counts as failed if its global route drops a
       clock rule or if its clock nets route much longer than estimated.
     - the run record's clock design and per-step skew table, and each
       attempt's global route
   * - D3
     - A release rule that compares noisy figures exactly fails on noise.
       The confirming rebuild made for run 09 moved the register paths by
       13 ps and dec_ready by 27 ps. Across runs 06, 08 and 09 the fabric
       inputs moved by 48 ps and the cw outputs by 98 ps, and the power
       moved by 0.07 mW between runs 08 and 09.
     - The groups that lie within 10% of the period in run 09 (register to
       register, into the SRAMs, cw inputs, dec inputs) must not fall below
       their run 09 figures. Every other group keeps at least 10% of the
       period. Power stays within 0.1 mW of release 3.0's or below it, under
       the locked 77.0 mW.
     - the run record's group table beside runs 06, 08 and 09, and the
       sign-off's power on both workloads
   * - D4
     - Balancing the tree by added wire and load raises its insertion delay.
       Bringing the early south-east branch (1,200 registers, 30 ps early)
       and the others up to the west branch (1,619 registers, 19 ps late)
       would raise the mean insertion at SS by about 19 ps, to about 245 ps,
       and every port arc of the timing models with it. Wire added to
       balance at SS does not scale with the cells (insertion 207.8 ps at SS
       and 119.3 ps at FF in run 08), so legs balanced at SS drift apart at
       FF by up to about 20 ps.
     - Legs of about equal length get matched buffer stages, and a late
       branch is made earlier rather than an early one later. The mean
       insertion at SS and at FF stays at or below release 3.0's, and the
       integration notes give how far the port arcs moved at each corner.
     - the insertion row of the run record's table, and the timing models
       compared with release 3.0's
   * - D5
     - A miss has no rule. Three attempts could reach 38 ps of skew and no
       overflow but carry 240 um2 of hold buffers and fill the checkpoint
       strip to 88%, and the plan would give no way to list them or to
       close the release on them.
     - A row of release 3.1's target table that three well-founded attempts
       miss stands in pending with its best figure, the attempts and its
       cause.
     - ``signoff/pending`` and the run record's table of attempts
