Hotelier-BFD block specification
================================

Hotelier-BFD is the hard-decision LDPC decoder that every NAND read of the
controller passes through before a failure is handed to the soft decoder. It
is a backtracking bit-flip decoder for a fixed quasi-cyclic code of 9,216 bits
that carries 8,192 data bits. The controller carries four instances. Each is a
flat hard macro in ASAP7 with ten SRAM macros and about 50,000 placed cells,
clocked at 1.0625 GHz (941 ps) at the slow corner (SS, 0.63 V, 100 C).

You load a hard-read codeword as 72 beats of 128 bits, the decoder corrects it
in place, and you read back 64 data beats and one status beat. Thresholds and
limits are set, and status counters read, through a 32-bit register port on
the controller's fabric clock. The ports, the register map and the rules at
every boundary are given in the interface description. This document gives
the code, the decoding algorithm that the reference model implements, the
pipeline, the memories, the clocks and resets, and the floorplan.

Code
----

The code is quasi-cyclic with 72 block columns, 8 block rows and circulants
of 128 bits. Every block column has four circulants, in four different block
rows, so the parity-check matrix H has 1,024 rows and 9,216 columns.

Codeword bit ``b = 128 j + i`` is bit ``i`` of block column ``j``. If block
column ``j`` has a circulant in block row ``r`` with shift ``s``, bit ``b`` is
checked by check ``128 r + ((i + s) mod 128)``. Block columns 0 to 63 carry
the data bits and block columns 64 to 71 the parity bits.

.. include:: code_table.rst

Encoding
~~~~~~~~

Test codewords are encoded from random data in the 64 data block columns, as
the table's notes above describe, with parity bit 0 (codeword bit 8192) held
at 0. The reference model solves ``Hp p = Hd d`` by elimination once per run
and checks its encoder against the known-answer vectors in
``tests/cases/encode_vectors.txt``.

Decoding algorithm
------------------

This section is normative. The reference model implements it as written,
and the RTL matches the model in every output bit and status counter.

State
~~~~~

For each codeword the decoder holds:

* the channel bits ``y[b]``, written at load and never changed,
* the decisions ``x[b]``,
* the syndrome ``s = H x`` (1,024 bits) and its weight ``w``, the number of
  ones in ``s``,
* an oscillation counter ``osc[b]`` of two bits for every bit, which counts
  the flips of that bit and saturates at 3,
* the iteration count ``n`` and the restore count ``m``,
* a checkpoint: decisions, syndrome and weight ``w_ck``,
* the phase (search or trial), the trial index ``t``, the three suspects,
  the best weight and the stall count.

Configuration
~~~~~~~~~~~~~

When the first beat of a codeword is accepted, the decoder copies the
registers FLIP_THRESHOLD (``T``), MAX_ITERATIONS (``N_max``), MAX_RESTARTS
and STALL_WINDOW (``W``), and from release 1.1 REFRESH_THRESHOLD, into a
working set that holds for the whole codeword. The number of trials allowed is ``R = min(MAX_RESTARTS, 8)``.
``W = 0`` turns stall detection off.

Load
~~~~

The decoder sets ``x = y``, clears every ``osc[b]``, computes ``s = H y``
and sets ``n = 0``, ``m = 0`` and the phase to search. It then evaluates the
first iteration boundary.

Iteration
~~~~~~~~~

An iteration visits block columns 0 to 71 in order. The flips of column
``j`` reach the syndrome after a delay of ``D`` columns: column ``j`` sees the
flips of every column up to ``j - D`` of the same iteration, and all flips of
earlier iterations. The RTL has ``D = 5``. The model takes ``D`` as a
parameter and is run with the RTL's value.

For every bit ``b`` of column ``j`` the decoder forms the energy

``e = u + (x[b] xor y[b])``

where ``u`` (0 to 4) is the number of the bit's four checks that are 1 in the
syndrome seen by column ``j``. The flip ``f`` of the bit is

* ``e >= T`` for a bit that is not pinned,
* the pattern bit of the bit in the first iteration of a trial, for a pinned
  bit,
* 0 for a pinned bit in later iterations of the trial.

Every flipped bit toggles ``x[b]``, increments ``osc[b]`` unless it is
already 3, and toggles its four checks ``D`` columns later. At the end of the
iteration all pending flips are applied, ``n`` is incremented, and the
decoder evaluates the next boundary.

Iteration boundary
~~~~~~~~~~~~~~~~~~

At each boundary, with ``w`` the weight of the syndrome after all flips, the
decoder takes the first of these steps that applies.

1. ``w = 0``: the codeword is corrected. Decoding ends with result 0.
2. ``n = N_max``: decoding ends with result 1 (iteration limit).
3. Search phase, and ``n = 0`` or ``w`` is below the best weight: the best
   weight becomes ``w``, the stall count is cleared and a checkpoint of
   ``x``, ``s`` and ``w`` is taken. The next iteration starts.
4. Trial phase, and ``w`` is below the trial's best weight: the trial's best
   weight becomes ``w`` and the stall count is cleared. The next iteration
   starts.
5. Otherwise the stall count is incremented. If ``W`` is not 0 and the stall
   count has reached ``W``, the decoder has stalled (below). If not, the next
   iteration starts.

On a stall in the search phase with ``R = 0``, decoding ends with result 2
(stalled). With ``R > 0`` the decoder selects the suspects and starts trial 0.
On a stall in trial ``t``, decoding ends with result 2 if ``t + 1 = R``, and
otherwise trial ``t + 1`` starts.

Suspects
~~~~~~~~

The suspects are the three bits with the highest oscillation counts, ties
going to the lowest bit index, taken from the counters as they stand at the
stall that ends the search phase. Suspect 0 is the first in that order. A
bit with a count of zero can be a suspect. The suspects are held for every
trial of the codeword, although the counters keep counting.

Trials
~~~~~~

A trial restores the checkpoint (``x`` and ``s``), increments ``m``, clears
the stall count and sets the trial's best weight to ``w_ck``. The three
suspects are pinned for the whole trial. Trial ``t`` (0 to 7) gives suspect
``k`` the pattern bit ``k`` of ``t``, so trial 0 keeps all three suspects at
their checkpoint values and trial 1 flips suspect 0 alone. A pattern bit of 1
forces the flip of its suspect in the first iteration of the trial, whatever
its energy. Pinned bits never flip after that. Oscillation counters are not
part of the checkpoint and count forced flips too.

Iterations of every phase count towards ``N_max``. A restore is not an
iteration.

Result
~~~~~~

When decoding ends, the output frame carries the decisions ``x`` of the data
bits as they stand, whatever the result, and a status beat with the result,
``n``, ``m``, the final weight ``w`` and the number of data bits in which
``x`` differs from ``y``.

Refresh alert
~~~~~~~~~~~~~

Release 1.1 adds the refresh alert. SSD firmware refreshes a NAND page
before it becomes uncorrectable, and for that it must know which reads were
corrected only just. The alert is taken from the status beat and the
codeword's working REFRESH_THRESHOLD alone, and changes nothing in decoding
or in the output frame. It sets IRQ_STATUS bit 2, which can drive reg_irq,
and counts in REFRESH_ALERTS. The registers, the cycle of the update and
the working copy are given in the interface description.

In releases 1.1 and 2.0 a codeword raises the alert when it ends with
result 0 and either needed at least one restore, or has a corrected count
that reaches the working REFRESH_THRESHOLD while that threshold is not 0.
A threshold of 0 turns off only the comparison, so a codeword corrected
after a restore still raises the alert, although the register's field
reads "0 for none".

Release 2.1 makes a working REFRESH_THRESHOLD of 0 turn the alert off. No
status beat then raises it, whatever its restores and corrected fields.
With any other threshold the rule of release 1.1 stands unchanged.
REFRESH_THRESHOLD resets to 0, so the alert is off after a core_clk reset
until you write a threshold.

.. list-table:: Refresh alert by release
   :header-rows: 1

   * - Working REFRESH_THRESHOLD
     - Result
     - Restores
     - Corrected
     - Releases 1.1 and 2.0
     - Release 2.1
   * - 0
     - 0
     - 0
     - any
     - no
     - no
   * - 0
     - 0
     - 1 or more
     - any
     - yes
     - no
   * - 12
     - 0
     - 0
     - 11
     - no
     - no
   * - 12
     - 0
     - 0
     - 12 or more
     - yes
     - yes
   * - 12
     - 0
     - 1 or more
     - 0 to 11
     - yes
     - yes
   * - any
     - 1, 2 or 3
     - any
     - any
     - no
     - no

Release 1.0 lacks the alert. There registers 0x05 and 0x16 read 0 and
ignore writes, and IRQ_STATUS and IRQ_ENABLE have bits 1:0 only.

The bench of release 2.1 is release 2.0's with
``grade_1125mhz_eco/refresh_off_model.patch`` and
``grade_1125mhz_eco/refresh_off_tb.patch``. The rule changes these of its
expectations, and no other:

* The reference model's ``refresh_alert()`` gives no alert at a working
  threshold of 0. The bench's register model takes every alert from it
  when a status beat is transferred, so the expected IRQ_STATUS bit 2,
  REFRESH_ALERTS and reg_irq follow the new rule in every test. This
  reaches codewords corrected after restores while REFRESH_THRESHOLD still
  holds its reset value, one in each of the runs restarts with seed 2,
  suspects with seed 11 and suspect_lanes with seed 12, and the
  regression's frames whose threshold is drawn as 0. The registers test
  has no alert expectation of its own.
* In the refresh test, a codeword corrected after restores at
  REFRESH_THRESHOLD 0 expects IRQ_STATUS bit 2 at 0 and REFRESH_ALERTS
  unchanged, where release 1.1's bench expected an alert.

The refresh test also gains cases for the rule: a codeword with nothing to
correct at threshold 0, a second codeword corrected after restores (exactly
one restore where the first had more, or the reverse) at a threshold above
its corrected count and at 0, writes to and from 0 that meet the first beat
of a codeword corrected after restores, writes to and from 0 during its
decode, which must leave the working copy alone, and that codeword after a
core_clk reset with the threshold at its reset value. ``make
grade-eco-old-rule`` runs this bench on release 2.1's copy with release
2.0's register unit and passes only if the bench fails there on the
threshold-0 case.

Pipeline
--------

The decoder processes one block column per cycle with 128 lanes. A column
issued in cycle ``t`` passes these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - I
     - t
     - code table lookup, SRAM read addresses
   * - R
     - t+1
     - four 8:1 row selects from the syndrome register file, SRAM read data registered
   * - P
     - t+2
     - four read rotations by the circulant shifts
   * - F
     - t+3
     - flip decision in every lane, decisions and counters written to SRAM
   * - Q
     - t+4
     - four inverse rotations of the flip vector
   * - W
     - t+5
     - XOR into the four syndrome rows at the edge that ends t+5

A column reads the syndrome register file in stage R, and a row written by
the edge that ends cycle ``t + 5`` is first read by the column issued in
cycle ``t + 5``. The flips of column ``j`` are therefore first seen by column
``j + 5``, and ``D = 5``. The latency from issue to syndrome update, counted
from the issue cycle to the cycle whose closing edge writes the rows, both
included, is 6 cycles against the limit of 7. One stage is held in reserve,
to split a rotator if placed timing needs it (``D`` then becomes 6).

The four circulants of a column lie in four different block rows, so the
four writes of a cycle never meet on a row. A row that is read and written in
the same cycle returns its old value.

At the end of an iteration the last write lands at the edge that ends cycle
``t0 + 76`` (the iteration's first issue being in cycle ``t0``). The syndrome
weight and zero detect take two more cycles (``C = 2``), and the next
iteration's first column is issued in cycle ``t0 + 79``. An iteration
therefore takes 79 cycles, which is the specification's goal for 128 lanes.

When a boundary ends decoding, the restart controller raises ``stop`` for
the one cycle after ``decide``. The first column of the next iteration was
issued in the cycle of ``decide`` and the second is issued in the cycle of
``stop``, and the sequencer cancels both before stage F. From the cycle in
which ``stop`` is 1 up to and including the cycle in which the first beat
of the next codeword is accepted, the working decision and oscillation
counter memories are not written, and the syndrome register file takes no
write, clear or restore, so no row of the syndrome changes. The writes of
the next codeword begin in the cycle after its first beat.

A restore copies the syndrome shadow back in one cycle and the 72 checkpoint
decision words back in 72 cycles. It adds 81 cycles to a decode: the two
columns cancelled at the boundary, the 72-cycle copy and the 7-cycle drain
before the trial's first issue. During the first restore of a codeword the
oscillation counters are read in the same 72 cycles and the suspects are
selected.

With dec_ready at 1, dec_valid is first 1 at the (10 + 79 n + 81 m)th
core_clk edge after the edge that transfers the last input beat, where n and
m are the status beat's iterations and restores fields, and a framing
error's status beat comes at the third edge after the edge of its cw_last.
The 64 data beats follow one a cycle and the status beat four idle cycles
after the last of them, so a frame takes 69 cycles, and cw_ready is 1 at the
first edge after the status beat's edge.

The load unit feeds stage Q: each input beat is treated as the flip vector of
its column, rotated by the column's four shifts and XORed into a register
file cleared at the start of the codeword, so ``s = H y`` is built by the
same write path. A codeword is loaded, decoded and unloaded before the next
one is accepted.

Checkpoint
----------

A checkpoint is taken at an iteration boundary of the search phase. The
syndrome is saved into the 1,024-bit shadow in one cycle. The decisions are
copied into the checkpoint SRAMs during the following iteration, as stage R
reads each column's decisions before any of them change.

A checkpoint copy always ends before the next boundary, because the last
column's stage R comes before it, and a new checkpoint or a stall is only
decided at a boundary. A stall or a restore therefore never falls inside a
copy. Step 3 of the boundary is never followed by the end of decoding before
the next iteration, so every checkpoint that a trial restores is complete. A
reset during a copy aborts the codeword, and the checkpoint is not used
again.

Memories
--------

All ten SRAMs have 128 words of 64 bits and are addressed by block column
(words 0 to 71). Two or four macros side by side give the 128 or 256 bits of
a column.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Written
     - Read
   * - Channel bits
     - fakeram7_128x64 (single port)
     - 2
     - load
     - stage R, unload
   * - Checkpoint decisions
     - fakeram7_128x64 (single port)
     - 2
     - in the iteration after a checkpoint
     - restore
   * - Working decisions
     - fakeregfile_128x64 (1R1W)
     - 2
     - load, stage F, restore
     - stage R, unload
   * - Oscillation counters
     - fakeregfile_128x64 (1R1W)
     - 4
     - load (zero), stage F
     - stage R, suspect scan

The kit ships no usable simulation model for either macro, so the project
has its own models, with the Liberty pin names, behind the wrappers
``bfd_sram_sp`` and ``bfd_sram_2p``. Both macros have a typical timing view
only, so timing derates them by 10% and every figure that rests on them is an
estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty (hold, setup)
   * - core_clk
     - 941 ps
     - 10 ns
     - 8 ps, 28 ps (shift 8 ps, 120 ps)
   * - fab_clk
     - 4.0 ns
     - 10 ns
     - 8 ps, 120 ps

The clocks are asynchronous. Either clock may run slower than its
functional period, or stop between two edges and restart, at any phase of
the other. The register port crosses between them by a
four-phase request and acknowledge, each synchronized by two flip-flops, with
the address, write data and read data held stable by the protocol. The
status interrupt crosses as a level through a two-flop synchronizer.

Each reset is asserted asynchronously and released through a two-flop
synchronizer with asynchronous clear. Every other flip-flop of the domain is
reset synchronously from the synchronizer's output, because ASAP7's scan
flip-flops have no asynchronous reset. A synchronous reset acts only at the
next edge, so cw_ready, dec_valid and reg_ack are also gated by their
domain's reset pin. No transfer completes on an edge at which its reset pin
is low. The effects of each reset alone and their minimum lengths are given
in the interface description.

The block has two modes. In functional mode scan_en and test_mode are 0. In
scan shift mode both are 1 and both clocks run at 100 MHz. Every flip-flop
but the reset synchronizers is a scan flip-flop, stitched into 16 chains of
about 400 flip-flops at most, and no chain mixes clocks. Clock gates are
integrated clock-gating cells behind the wrapper ``bfd_clock_gate``, whose
test enable is held by test_mode.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Top
     - hotelier_bfd
     - wiring, clock gates, synchronizers
   * - Load unit
     - bfd_load
     - input stream, framing, channel and decision writes, initial syndrome
   * - Column sequencer
     - bfd_sched
     - column issue, iteration count, drain, datapath mode
   * - Code table
     - bfd_code_rom
     - four (block row, shift) pairs for each block column
   * - Syndrome register file
     - bfd_synd_rf
     - 8 rows of 128 flip-flops, four reads, four XOR writes, shadow
   * - Circulant rotator
     - bfd_rotator
     - 128-bit logarithmic rotator, four for reads and four for writes
   * - Flip lanes
     - bfd_flip_lanes, bfd_lane
     - flip rule, pins, decision and counter update
   * - Syndrome weight
     - bfd_synd_weight
     - pipelined 1,024-bit population count and zero detect
   * - Restart controller
     - bfd_restart
     - boundary decisions, checkpoint, stall, suspects, pin patterns
   * - Unload unit
     - bfd_unload
     - 64 data beats and the status beat
   * - Registers
     - bfd_regs
     - configuration and status counters (core_clk)
   * - Register port
     - bfd_reg_port
     - fab_clk front end and the handshake synchronizers
   * - Wrappers
     - bfd_sync, bfd_reset_sync, bfd_clock_gate, bfd_sram_sp, bfd_sram_2p
     - synchronizers, clock gate, SRAM macros

Lane count
----------

The design is built with 128 lanes, one block column a cycle. The first
full synthesis gave 34,412 cells at 128 lanes, and the placed and routed
block holds 40,322 cells (run 03 in runs/). A 64-lane variant was not
built. It would keep the register file, the rotators and the restart
controller and halve only the lanes, so its count would lie further below
the estimate of 50,000 than the 128-lane count does. 128 lanes is
therefore the count nearest 50,000, and it is the count that the iteration
goal of 79 cycles assumes.

Floorplan
---------

The outline is a rectangle of 149.6 x 108.3 um with a core of 145.3 x 104.0
um (1.40:1). The core area (15,100 um2) is the cell area of the netlist that
enters placement, counted with its scan flip-flops (SDFHx1 at 0.365 um2 in
place of DFFHQNx1 at 0.292 um2), plus the 3,130 um2 of the ten macros, at
56% starting utilization. The die adds a margin of 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Reason
   * - Oscillation-counter SRAMs (4)
     - south edge, west part of the row, mirrored in pairs
     - read and written by the lanes every cycle, and read together by the suspect scan
   * - Working-decision SRAMs (2)
     - south edge, east end of the row
     - read by the lanes and by the unload unit beside the output pins
   * - Channel SRAMs (2)
     - west edge, above and below the codeword pins
     - written by the load unit, read by the lanes
   * - Checkpoint SRAMs (2)
     - north-west, side by side
     - a 128-bit copy path only
   * - Flip lanes
     - band from y = 46.76 to 56.43 um, 11 um above the SRAM row
     - next to their SRAM data
   * - Syndrome register file
     - band from y = 56.43 to 82.89 um, on top of the lanes
     - the read, rotate, flip, rotate-back and write loop
   * - Rotators, sequencer, restart controller
     - placed by the tool around the two bands
     -
   * - Register port and registers
     - north, below the register pins
     -

Each band spans the datapath from x = 30.88 to 135.42 um and takes its
height from its own cell area at 65% density. Both regions are inclusive, so
the rotators and other cells also use them. The figures are those of run 03.
At 70% density and with 9 um under the lanes, the bands' edges overflowed in
global routing, because the scan flip-flops' M2 obstructions leave the
bands' horizontal traffic to M4 and M6 (run 03 in runs/). The trial global route of the first
netlist showed no overflow in the datapath bands with the straight bit
order, so the two-dimensional bit arrangement was not needed (run 01).

Pins and power
~~~~~~~~~~~~~~

The codeword pins (cw_*) are on the west edge, the decoded output (dec_*) on
the east edge, the register port, reg_irq, fab_clk and fab_rst_n on the
north edge, and core_clk, core_rst_n and the test ports on the south edge,
in the gap between the two SRAM groups. Signal pins are on M4 and M5.

The power grid has M1 and M2 rails, straps on M5 (0.12 um every 2.7 um), M6
(0.288 um every 10.8 um), M7 (0.544 um every 10.8 um), and M8 and M9 (1.6 um
every 10.8 um), with the block's VDD and VSS pins on M9. Signals route on M1
to M7. The static IR drop is held to 3% with 2.0 mW taken for every SRAM,
and was 1.76% in run 03. Global routing holds back 25% of the tracks on M2
and M3, 20% on M4 and 15% on M5 to M7, and placement sees the same reserve.

Clock tree
~~~~~~~~~~

core_clk enters at the south edge. Its tree is priced on M5 and built of
LVT buffers (BUFx4f to BUFx12f, with a BUFx16f root), with at most 20 pins
and 30 ps of estimated slew at each leaf. Each SRAM clock pin is taken off
the tree before it is built and then driven by its own BUFx12f beside the
nearest leaf, so the macros arrive with the registers instead of on a tree
of their own. fab_clk has a small tree of its own. The constraints are read
again once the tree is built, so that the port budgets count from its mean
arrival.

Scan
~~~~

Every flip-flop but the four in the reset synchronizers becomes an SDFH scan
flip-flop after the floorplan. The chains are stitched by location after
global placement: 15 chains of 414 or 415 flip-flops on core_clk and one of
57 on fab_clk. scan_en is buffered as a tree from one root buffer at its
port.

Spare cells
~~~~~~~~~~~

A speed grade can carry spare cells, which a later metal-only change wires
in. The 1.125 GHz grade sets ``spare_share`` to 0.01, and releases 1.0 and
1.1 have none. ``flow/spare_cells.tcl`` adds them right after the chains are
stitched, so that no spare joins a chain. They stand in clusters on a regular
grid over the rows, clear of the SRAMs, their halos and the channel
blockages. A cluster that falls in the lanes or register file region joins
that region's group. Each cluster holds the cells below and one TIELO and one
TIEHI cell, whose nets tie every input but the flops' clock pins.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - Inputs tied
   * - nand2, nor2, inv
     - NAND2x1, NOR2x1, INVx1
     - 2 each
     - high
   * - aoi22, oai22
     - AOI22x1, OAI22x1
     - 1 each
     - high
   * - buf, xor2
     - BUFx2, XOR2x1
     - 1 each
     - low
   * - dff, sdff
     - DFFHQNx1, SDFHx1
     - 1 each
     - low, clock on core_clk

Every cell is RVT, and the kit has no MUX2. A spare is named
``spare_<kind>_<n>``, and cluster n has the tie cells ``spare_tie_low_<n>``
and ``spare_tie_high_<n>`` on the nets ``spare_low_<n>`` and
``spare_high_<n>``. The stitching stage's log lists every cluster with its
position, region and cells. Gates, tie cells and tie nets are dont_touch, so
that repair neither resizes nor buffers them. The flops are left free,
because the tree builder stops at a dont_touch flop. Their clock pins hang on
core_clk, so that the tree reaches them, since the timer counts a flop with a
tied clock pin as an unclocked register. The scan description lists the spare
flops as spare records on no chain, and the SLVT share leaves spares out.
``make ci-spares`` holds the spares of the final layout to those of the
stitched one by name, cell and tie pins.

Release 2.1 uses two spares of cluster 19, ``spare_nand2_38`` and
``spare_inv_38``, for the refresh alert's rule (runs/07_spare_eco.rst).
For release 2.1, ``make grade-eco-own`` runs ``make ci-spares`` against
release 2.0's stitched layout with those two named as used: each must have
left its tie net with every pin on a net that reaches another cell, and
every other spare and tie pin must stand as in release 2.0. The spares left
for the next change are these:

.. list-table::
   :header-rows: 1

   * - Kind
     - Left
     - Left in cluster 19
   * - nand2
     - 71 of 72
     - ``spare_nand2_39``
   * - inv
     - 71 of 72
     - ``spare_inv_39``
   * - nor2
     - 72
     - ``spare_nor2_38``, ``spare_nor2_39``
   * - aoi22, oai22, buf, xor2
     - 36 each
     - one each
   * - dff, sdff
     - 36 each
     - one each

Release 2.0
-----------

Release 2.0 is the 1.125 GHz grade of the block, with a core clock of
889 ps at the slow corner, laid out from RTL in the outline and with the
pins of release 1.1. Its function is that of release 1.1, bit for bit, in
every output and at every cycle. The grade's sources are release 1.1's
with two whole modules replaced from ``grade_1125mhz/rtl/``, and ``make
grade-src`` builds the copy. Every figure below is placed setup slack at
the slow corner with ideal clocks, after placement repair, from ``make
grade-place`` and ``make grade-paths`` in the build folder named.

Syndrome weight
~~~~~~~~~~~~~~~

On release 1.1's sources (build/rtl_base, the same layout as run 05) the
weight's first stage missed setup: u_synd_rf.rows[417] to
u_weight.group_count_q[81] at -31.9 ps. The path runs through the
inverter that drives the row bit's other loads, five full adders of the
32-bit group count and the multiplexer of the register's enable.

The weight of the grade counts 64 groups of 16 bits in the first cycle,
adds them into eight parts of eight groups in the second and adds the
parts in the boundary cycle, which still holds the zero detect and the
restart controller's compare. Neither count register has an enable. The
weight therefore follows the rows by two cycles in every cycle, and the
module reads neither ``sample`` nor ``rst_n``, which stay in its ports.
The restart controller reads the weight only when ``decide`` is 1, two
cycles after the sequencer's sample, so the weight that it reads and the
cycle in which it reads it are those of release 1.1.

.. list-table:: Weight stages at 889 ps
   :header-rows: 1

   * - Stage
     - Release 1.1 (build/rtl_base)
     - Release 2.0 (build/rtl_f2)
   * - rows to group counts
     - -31.9 ps, 15 cells
     - +42.8 ps, 10 cells
   * - group counts to part counts
     - +73.9 ps
     - +48.1 ps
   * - part counts to the restart controller
     - +36.8 ps (u_scan.list_count[4])
     - +59.4 ps (best[7])
   * - weight registers, cells of u_weight
     - 229, 2,204
     - 384, 2,289
   * - placed cells, utilization
     - 39,199, 58.2%
     - 39,419, 58.9%

The worst core_clk path of build/rtl_f2 is the first weight stage at
+42.8 ps. No other stage is below +45.5 ps.

Every structure that was tried was placed. The table gives those that
decided the choice, with the weight stages in the order above.

.. list-table:: Weight structures tried, with the grade's register unit
   :header-rows: 1

   * - Build
     - Groups and parts
     - Enables
     - Stages (ps)
     - Utilization
   * - build/rtl_e5b
     - 32 of 32 bits, 4 parts (release 1.1)
     - both
     - -43.9, +44.4, +55.5
     - 58.2%
   * - build/rtl_e8b
     - 64 of 16 bits, 8 parts
     - parts only
     - -2.7, +51.8, +57.9
     - 59.0%
   * - build/rtl_f2
     - 64 of 16 bits, 8 parts
     - none
     - +42.8, +48.1, +59.4
     - 58.9%
   * - build/rtl_e9
     - 64 of 16 bits counted as zeros, 8 parts
     - none
     - +20.5, +38.4, +63.4
     - 58.9%
   * - build/rtl_e7b
     - 128 of 8 bits, 8 parts
     - none
     - +63.2, +51.6, +74.4
     - 59.7%
   * - build/rtl_f1
     - 128 of 8 bits, 16 parts
     - none
     - +87.7, +44.6, +47.3
     - 60.0%

Groups of 8 bits gave the first stage the most slack, but cost 1,000 to
1,400 more placed cells, and build/rtl_f1 left the P stage at +17.6 ps
against +101.1 ps in build/rtl_f2. Counting zeros, so that the adders take
the flops' inverted outputs without the inverter, moved the long wire to
the flops (build/rtl_e9), and with groups of 32 it missed by 206.6 ps
(build/rtl_e1). The results scatter by some tens of picoseconds with
changes that leave the first stage alone: the enable of the part counts
moved it from +42.8 to -2.7 ps, and renamed signals of the same design
gave +37.1 ps (build/rtl_e8n).

Status counters
~~~~~~~~~~~~~~~

In release 1.1 the counters added 1-bit terms that held ``status_valid``,
which follows dec_ready in the same cycle, so dec_ready reached the
counters' carry chains. The refresh alert's counter was enabled by
``status_valid & refresh_event``, which synthesis folded into the carry-in
in a first version of the change (build/rtl_e6, dec_ready to
u_regs.refresh_alerts[29], 12 cells). In the sign-off of run 04 the path
was at +6.7 ps at 941 ps. The grade's register unit forms every increment from the
registered status fields alone and uses ``status_valid`` only as the
enable of all seven counters. The counters and IRQ_STATUS still update in
the cycle in which the status beat is transferred.

.. list-table:: dec_ready to the status counters at 889 ps
   :header-rows: 1

   * - Build
     - Worst path
     - Slack
     - Depth
   * - build/rtl_base (release 1.1)
     - dec_ready to u_regs.failures[30], through the incrementer
     - +64.7 ps
     - 11 cells
   * - build/rtl_e5b (grade register unit)
     - dec_ready to u_regs.refresh_alerts[26], the enable meeting the sum in the last two gates
     - +113.6 ps
     - 8 cells
   * - build/rtl_f2 (release 2.0)
     - dec_ready to u_regs.failures[27]
     - +129.2 ps
     - 9 cells

Cycle behaviour
~~~~~~~~~~~~~~~

``make grade-proof`` runs three proofs with the open formal tools, each
from a reset with every input free. regs_equiv proves the register unit
equal to release 1.1's at every output in every cycle. weight_equiv proves
the weight equal to release 1.1's in every cycle two after a sample, and
sched_decide proves that the sequencer, which the grade does not change,
raises ``decide`` exactly in those cycles. Each proof was seen to fail on
a changed input, as its file notes.

The locked testbench passes eleven of the twelve runs of the grade's
design description at 889 ps in the sign-off of run 06, with 79 cycles an
iteration on the workload run. The run ``+test=registers,refresh +seed=7``
fails on the refresh test's own zero start count and stands open; with the
two tests in the other order it passes (verification notes, Release 2.0 at
889 ps). ``make
ci-latency`` gives 6 cycles from issue to syndrome update, and ``make
xcheck`` passes with 348 core_clk and 80 fab_clk edges checked.

Layout
~~~~~~

Run 06 laid the grade out in release 1.1's outline with its pins. The
sign-off of run 06 gives setup slack +51.7 ps at SS and hold slack +10.8 ps
at FF, and the worst setup path in ``make paths`` ends at the suspect
scan's found-lane bits, with the weight's stages at +55.8 ps or more. The
count registers load in every cycle, which adds switching in the weight and
in the restart controller's compare. The grade's power is in the release
notes.

Release 2.2
-----------

Release 2.2 is the 1.125 GHz grade after power recovery. It has release
2.1's function at every port and in every cycle, the same 889 ps clock, and
release 2.1's outline and pins, and it is laid out again from RTL on run
06's floorplan. Its sources are release 2.1's with the patch
``grade_1125mhz_lp/clock_gates_rtl.patch``, and ``make grade-lp-src``
builds the copy. Its sign-off configuration is
``signoff/hotelier_bfd_1125mhz_lp.toml``, whose limits add a power goal of
77.0 mW on the workload run.

Power plan
~~~~~~~~~~

Most of release 2.1's power is drawn where nothing is done. Each SRAM
clock pin is charged 1.345 pJ on every edge by the macros' Liberty, which
is 3.03 mW for a pin at 889 ps whether the macro is accessed or not. The
four single-port macros have one clock pin and the six register files two,
so 16 pins draw 48.4 mW of internal power in every cycle. The flip-flops
draw 8.4 mW, the clock tree 4.0 mW and the logic 5.1 mW (runs/08).

Release 2.2 puts a clock gate in front of each of the 16 pins, inside the
wrappers ``bfd_sram_sp`` and ``bfd_sram_2p``. Each gate is an
integrated clock-gating cell behind ``bfd_clock_gate``, like the syndrome
shadow's, and its enable is the pin's own enable:

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pin
     - Gate
     - Enable
   * - u_chan_mem0, u_chan_mem1
     - clk
     - ``u_clock_gate``
     - channel_ce
   * - u_ckpt_mem0, u_ckpt_mem1
     - clk
     - ``u_clock_gate``
     - checkpoint_ce
   * - u_dec_mem0, u_dec_mem1
     - rclk, wclk
     - ``u_read_gate``, ``u_write_gate``
     - decision_read, decision_write
   * - u_osc_mem0 to u_osc_mem3
     - rclk, wclk
     - ``u_read_gate``, ``u_write_gate``
     - counter_read, counter_write

A gate passes a clock edge in exactly the cycles in which its enable is
high, and test_mode opens every gate. The macros act only on an edge with
their enable high, and their read data holds between reads, so a macro
sees the same accesses in the same cycles and gives the same data. No port,
memory content, pipeline stage or cycle count changes: the issue-to-update
latency stays 6 cycles, the iteration 79 cycles and every restore its
length. In scan shift and capture, test_mode is 1 and the macros are
clocked as in release 2.1.

The saving of a gate is 3.03 mW times the share of cycles in which its pin
is not used. The shares below are counted by the lock-step bench on
release 2.1 at 889 ps (``make grade-lp-duty``), from the release of
core_rst_n to the end of each run:

.. list-table::
   :header-rows: 1

   * - Pin
     - Workload run
     - Restore workload
   * - u_chan_mem0/1 clk
     - 86.1%
     - 80.4%
   * - u_ckpt_mem0/1 clk
     - 57.2%
     - 31.2%
   * - u_dec_mem0/1 rclk
     - 72.7%
     - 77.3%
   * - u_dec_mem0/1 wclk
     - 73.9%
     - 86.9%
   * - u_osc_mem0..3 rclk
     - 60.9%
     - 77.6%
   * - u_osc_mem0..3 wclk
     - 73.9%
     - 77.3%
   * - Expected saving
     - 14.6 mW
     - 13.0 mW

The flip-flops, clock tree and logic are left as they are. Gating registers
would put many more gates on the register tree, whose skew the tree builder
balances only coarsely, and would cost setup and hold margin. The figures
of runs/08 give the remaining candidates.

Clock tree
~~~~~~~~~~

Each gate is an ICGx4 (``sram_gate_master``) and stands just outside its
macro's halo, level with the clock pin. Like release 2.1's SRAM clock
buffers, the gates are taken off the clock net before the tree is built.
Once it stands, each gate hangs on the net two levels above the output of
the nearest leaf buffer (``sram_gate_levels``), because the gate's delay
into a 25 fF pin exceeds a leaf buffer's. One level up, the SRAMs were
clocked 20 to 44 ps after the flip-flops that launch into them and capture
from them. ``make grade-lp-macro-clocks`` reports each SRAM clock against
those flip-flops at SS and FF.

Cycle equivalence
~~~~~~~~~~~~~~~~~

``make grade-lp-lockstep-runs`` and ``make grade-lp-lockstep-regress`` run
the locked bench on a pair top that holds release 2.1 and release 2.2 side
by side on the same inputs and compares every output port of the two on
every edge of both clocks, and checks that each gated clock pulses exactly
in the cycles in which release 2.1 uses its pin. ``make
grade-lp-lockstep-late`` plants a gate that opens a cycle late, and ``make
grade-lp-lockstep-open`` gates held open, and each must be caught. The
results are in runs/08.

Release 3.0
-----------

Release 3.0 is release 2.2 in a smaller outline. It has release 2.2's RTL,
function, ports, register map, cycle counts and 889 ps clock, and it is laid
out again in a die of 90% of the frozen one, with every port on the same
edge and in the same order along it. It is built from release 2.2's sources
(``make grade-lp-src``) with the settings
``grade_1125mhz_compact/settings.tcl``, and its sign-off configuration is
``signoff/hotelier_bfd_1125mhz_compact.toml``, whose limits are release
2.2's with die_area_um2 at most 14,575.

Area plan
~~~~~~~~~

The die is 142.776 x 102.060 um (14,572 um2, 90.0% of 16,195 um2) with a
core of 138.456 x 97.740 um (13,533 um2, 2,564 sites by 362 rows) and the
same margin of 2.16 um, so the aspect stays 1.40:1. The netlist that enters
placement is release 2.2's, 5,454.6 um2 of cells with their scan flip-flops,
and with the 3,130 um2 of macros the starting utilization is 63.4%, against
56.9% in release 2.2.

The macros with their 2 um halos take 4,289 um2 of the core and leave
9,244 um2 (10,787 um2 in release 2.2). The budget below gives each region
its share of that area at the start of placement and after routing, from
``make grade-compact-area`` on run 09's layout beside run 08's:

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Target
     - Run 08, start and routed
     - Run 09, start and routed
   * - Lane band
     - 1,304 um2
     - 55% of its own cells
     - 58.2%, 59.3%
     - 58.2%, 60.4%
   * - Register file band
     - 2,879 um2
     - 65% of its own cells
     - 68.7%, 72.8%
     - 67.4%, 74.7%
   * - Three SRAM channels
     - 808 um2 free of halos
     - kept clear by soft blockages
     - 11 to 13%
     - 11 to 22%
   * - Rest of the core
     - 5,062 um2 (6,651 um2 in run 08)
     - placement density 0.66
     - 47.0%, 49.4%
     - 61.7%, 65.2%
   * - Whole core
     - 9,244 um2 free of macros and halos
     -
     - 54.0%, 56.7%
     - 63.0%, 67.5%

The bands keep their area and densities, the ones that routed in runs 03,
06 and 08, and no channel is narrowed. The whole saving of 1,567 um2 comes
from the logic outside the bands. The bands keep their area in a shape
6.8 um narrower and 5.4 um taller, the strip above the register file band
falls from 20.2 to 8.6 um, the gap in the SRAM row and the row's east end
each lose 3.4 um of width, and the west column closes up. The placement
density stays 0.66. At 0.72 the bands packed tighter and global
routing overflowed 231 tracks against 80 (runs/09).

Global routing reserves 25% of the tracks on M2 and M3, 20% on M4 and 15%
above. The SRAMs block M1 to M4, so over the SRAM row M6 is the only
horizontal layer and M5 and M7 the vertical ones. The windows where demand
comes nearest to supply are, at run 09's global route:

.. list-table::
   :header-rows: 1

   * - Window
     - M4
     - M5
     - M6
     - M7
   * - Lane band
     - 79.0%
     - 40.3%
     - 79.4%
     - 51.1%
   * - Register file band, full width
     - 76.1%
     - 31.3%
     - 74.3%
     - 43.1%
   * - Mouth of the osc0 and osc1 channel
     - 72.4%
     - 67.1%
     - 76.6%
     - 78.9%
   * - Mouth of the osc2 and osc3 channel
     - 80.6%
     - 57.7%
     - 84.0%
     - 71.8%
   * - Mouth of the decision SRAM channel
     - 64.7%
     - 23.2%
     - 68.6%
     - 31.6%
   * - Over the oscillation counter SRAMs
     - blocked
     - 19 to 31%
     - 57 to 84%
     - 29 to 45%
   * - West strip between the column and the bands
     - 79.1%
     - 54.7%
     - 81.6%
     - 66.4%

Each channel carries the pins of two register files, about 300 nets, out
through a mouth 12 um wide, whose vertical tracks on M3, M5 and M7 hold
about 770 wires less the reserve and the straps. The rotators' buses cross
the bands on the vertical layers, at 31 to 57% of M3, M5 and M7.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (x, y of the lower left corner in um)
     - Reason
   * - Oscillation counter SRAMs (4)
     - south edge, 20.88 to 78.36, mirrored in pairs around 12 um channels
     - read and written by the lanes every cycle, read by the suspect scan
   * - Decision SRAMs (2)
     - south edge, 100.13 and 120.50, around a 12 um channel
     - read by the lanes and by the unload unit beside the output pins
   * - Channel SRAMs (2)
     - west edge, (2.16, 2.16) and (2.16, 27.79), both turned MY
     - written from the codeword pins above them, read by the lanes
   * - Checkpoint SRAMs (2)
     - north-west, (2.16, 78.05) turned MY and (30.88, 78.05) turned R0
     - a 128-bit copy path to and from the lanes, through the channel
       that both face

The vertical stack at the datapath is the SRAM row (2.16 to 35.76 um), the
gap of 11 um that carries the SRAM pins up to the lanes, the lane band
(46.76 to 58.86 um) and the register file band (58.86 to 91.26 um). At 97.7
um of core height a channel SRAM above the codeword pins would stand beside
the lane band's west end, and the register file band would run 13 um into
the second checkpoint SRAM. So both channel SRAMs stand below the pins,
which face the lane band's west end from 51.36 to 76.03 um, and the
register file band takes the full width from x = 30.88 um up to the
checkpoint SRAMs' halo at 75.87 um and only the width east of them, from x
= 49.60 um, above it. The lane band reaches west to the column at 20.88 um.

The suspect scan reads all four counter SRAMs during a restore. Left free,
a third of it spread over the SRAM row under the lanes, and its wires
overflowed M6 there. It has a region of its own in the two places where it
stood in the larger outline, the opening above the channel SRAMs and the
gap in the SRAM row.

Pins, power and clock
~~~~~~~~~~~~~~~~~~~~~

Each edge keeps release 2.2's pins in release 2.2's order
(``pin_order_table``), spread evenly on tracks over the stretch that they
held where it still lies in the new range: the codeword pins over 51.36 to
76.03 um of the west edge, the decoded pins over 28.81 to 60.49 um of the
east edge, the register port over 49.69 to 140.62 um of the north edge, and
the south pins in the gap of the SRAM row (80.36 to 98.13 um) and east of
the row (134.36 to 140.62 um). The sign-off's frozen pin order holds the
order against release 2.2's layout, and ``make check-pin-order`` against
release 2.2's abstract.

The power grid keeps its straps and pitches (M5 every 2.7 um, M6 to M9
every 10.8 um) and is laid again over the new core, with the block's
supply pins on M9.

The clock tree is built as in release 2.2, with the SRAM clock gates beside
their pins, two levels above the nearest leaf buffer. Each SRAM's gates
hang on a copy of that tree buffer (``sram_gate_driver_copies``), which
stands beside it on the same input net, so that the gates' wires load no
branch of registers. Two changes in the hold repair come from the cause of
release 2.2's lost port margin (runs/09). The SRAM inputs are repaired
first (``sram_hold_first``), so that no register input is put behind an
SRAM's chain of hold buffers. On estimated wires the lanes' clocks arrive
20 to 25 ps later against the port budgets' reference than once extracted,
and the repair put two or three hold buffers too many ahead of each lane
flip-flop that the codeword ports reach, on the paths from cw_valid to
every lane. The final repair takes those chains out and puts back what hold
on extracted wires needs (``hold_trim_ports``).

The spare cells are release 2.0's 36 clusters by kind, name and tie net
(``spare_cluster_count``), laid on a grid over the new core.

Expected result
~~~~~~~~~~~~~~~

Cells are expected to take about 67% of the core's free area after
routing, about 6,200 um2, and global routing to end with 50 to 90 tracks over the
reserve, each one track on an edge with free tracks, which detailed routing
clears as in runs 03, 06 and 08. A smaller outline is limited by the west
column, which holds three SRAMs and the 131 codeword pins at 0.19 um
against a least pitch of 0.144 um, by the channels and M6 over the SRAM row, and by the west strip,
where the codeword, channel and checkpoint traffic enters the bands at
80% of M4 and M6. The next 2% down would take the strip above the register
file band to about 6 um, below the height of the register port's logic.

Release 3.1
-----------

Release 3.1 is release 3.0 with a clock distribution designed from the
floorplan and its routing relieved where release 3.0 crowded. Its layout
(run 10) met the skew and cut the overflow, but lost 8.8 ps on the decoded
inputs and drew 0.17 mW more, so it was not released and release 3.0 stays
current (runs/10). It has
release 3.0's RTL, function, ports, register map, cycle counts, 889 ps
clock, die, pins and LEF, so that the level above takes it in release
3.0's place. It is built from release 2.2's sources with the settings
``grade_1125mhz_compact_cts/settings.tcl``, and its sign-off configuration
is ``signoff/hotelier_bfd_1125mhz_compact_cts.toml``, which includes
release 3.0's locked limits unchanged.

Clock
~~~~~

Release 3.0's tree builder put its root 17 um south of the registers'
centre and left the legs of its root net 24 ps apart, and ten copies of
tree buffers for the SRAM clock gates on that net doubled the gap (runs/10).
Release 3.1 builds the top level itself and lets the tree builder work
only below it:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Place
     - Drives
   * - Root
     - BUFx24 (LVT)
     - (86.0, 40.0), where the 40 um trunk from the core_clk pin (x = 88.75
       um, south edge) meets the register mass, below the lane band
     - eight taps and the east leg
   * - Gate node
     - BUFx8
     - (86.0, 46.0), beside the root on the port net
     - the eight register file clock gates, each moved to its registers'
       centre and given an LVT master (ICGx2 to start)
   * - East leg
     - BUFx12f
     - (118.0, 28.0)
     - the tap of the 503 registers east of the decision SRAMs, whose tree
       is shallow and takes one stage more
   * - Taps
     - BUFx4f to BUFx24, one for each part of the floorplan: the SRAM row
       gap with the suspect scan, the east end of the SRAM row, the west
       and east halves of the lane band and the area below it (three), the
       register file band in four parts
     - at the centre of their registers; the two west taps 40% of the way
       towards the root
     - the tree builder's own trees, three levels of BUFx4f to BUFx12f
       with 20 registers a leaf

The taps and gates are then balanced on the tree step's placement
estimates: the one whose registers' mean arrival at SS is furthest from the
mean of all registers, by more than 2 ps, takes the next stronger master
of its kind if late and the next weaker if early, one at a time, or else
the first level of buffers below it that can step; a step that does not
bring it nearer, or widens the spread of all registers by more than 0.5
ps, is taken back. The scan tap aims 12 ps after the mean for the paths
from the lanes into the suspect scan. The tree builder's buffers whose
loads lie in the fenced bands join the band's group and stand at their
loads' centre, so that no leaf wire crosses a band's edge. Each SRAM's
clock gates keep release 3.0's copy of the tree buffer two levels above
their nearest leaf, which now stands inside a tap's tree.

The nets that the root, the gate node and the east leg drive (about 320 um
routed) have a rule of twice the layer's width and spacing, about three
tracks of M4 to M7 where a plain wire takes one, some 1,000 track-um
against the 1.2 million of those layers' supply after the reserve. The tree
builder gives its upper levels its own double-spaced rule, as in release
3.0. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``)
and routed on M4 to M7, and no clock net detours: the routed clock wire is
about 1.5 times its pins' half perimeter, as in releases 2.0 to 3.0.

The budgets at SS and FF, by step, and run 10's figures from its clock
comparison:

.. list-table::
   :header-rows: 1

   * - Step
     - Budget, skew SS and FF
     - Run 10, skew SS and FF
     - Run 10, mean insertion SS and FF
   * - Tree step, placement estimates, after the balance and repair
     - 30 ps
     - 25.3 ps, 27.8 ps
     - 216.5 ps, 129.0 ps
   * - Routing and extraction
     - +10 ps
     - +4.8 ps, +8.0 ps
     - -0.7 ps, 0.0 ps
   * - Final repair
     - 0
     - 0, 0
     - 0, 0
   * - Final layout
     - at most 40 ps
     - 30.1 ps, 35.8 ps
     - 215.8 ps, 129.0 ps, against release 3.0's 226.3 and 142.3 ps

Routing
~~~~~~~

Global placement keeps the strip between the checkpoint SRAMs at 70% of
its area (it was 96% in release 3.0), and routability-driven placement
swells cells where the global routes' demand passes 75% of their supply,
against 80% before. Caps on the codeword opening and on the lane band's
west end cleared detailed routing but moved the suspect scan's cells into
the SRAM row gap, whose wires then crossed oscillation counter SRAM 3 on
M6 and overflowed global routing by 180 to 440 tracks (runs/10), so the
opening keeps release 3.0's density. Detailed routing's first call ends
after four rounds with violations at the pins in the codeword opening
(DRT-9910), and the stage calls the router again, up to three times, each
call within the 1,200 s limit.
