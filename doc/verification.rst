Hotelier-BFD verification
=========================

The block is verified against a reference model written from the
specification. The model (``tb/bfd_model_pkg.sv``) decodes every codeword as
the specification's algorithm states, with the syndrome update delay ``D``
and the lane count as parameters, and encodes random data by elimination.
Its encoder is checked against the known-answer vectors of the code table's
generator at the start of every run. The testbench (``tb/bfd_tb.sv``) drives
the block and the model from the same stimulus and compares every output
beat, including the status beat, and every register read.

Testbench runs
--------------

The runs are listed in ``design.json`` and run by the sign-off command in
Verilator, and by ``make sim TEST=name`` in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - workload
     - back-to-back codewords decoded without a restore over a spread of
       iteration counts, printing ``FIGURE iteration_cycles`` (79); the
       activity for power
   * - restarts (two seeds)
     - random error weights with stalls, restores and the pin-pattern tree
   * - limits
     - the iteration limit, the trial limit, MAX_RESTARTS of 0 and above 8,
       STALL_WINDOW of 0, MAX_ITERATIONS of 0
   * - backpressure
     - random dec_ready and gaps in cw_valid
   * - framing
     - cw_last early, late and missing, then a well-formed codeword
   * - registers
     - configuration writes during decodes, counter reads while counters
       change, interrupts, unmapped addresses, write 1 to clear
   * - core_reset
     - core_rst_n alone at random points of load, decode, unload and
       register accesses, an access in the first cycle after it, and a
       source that resumes a cut codeword
   * - fab_reset
     - fab_rst_n alone in every phase of a register access; at its end, a
       phase on a core clock 32 times slower, so that a new request can meet
       a late acknowledge
   * - reset_length
     - both resets at their minimum lengths, alone and together, from a
       random start, in each cycle of a register transfer
   * - suspects, suspect_lanes
     - stalls whose oscillation counts fall on chosen lanes and groups,
       including six directed codewords from ``tests/cases/suspect_cases.txt``

Every run also checks the stream protocols, that exactly one reg_ack answers
each request, and that no transfer completes on an edge at which its
domain's reset pin is low.

Results
-------

The figures are from ``signoff run signoff/hotelier_bfd.toml --only
design,bench,coverage,mutants`` at the commit that added the directed
suspect-scan cases. All twelve runs pass in 2.5 s of simulation. Coverage
is 100% of the RTL's lines and branches. Of the drawn mutants, 29 of 30 over
all modules and 18 of 20 in control logic are caught.

Three mutants survive. Each was read against the RTL, and none was proved
unobservable by a tool.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``slot_group_s1[8]`` stuck at 0 in the suspect scan's lane select
     - the term is used only when the first bit found lies in the third
       group, which cannot happen while an earlier group holds a hit
   * - ``stop`` removed from the sequencer's ``kill``
     - the two columns issued at the final boundary still write their flips,
       but the unload unit reads those columns at the same edge and gets the
       old words, and the syndrome is cleared at the next load
   * - ``sample`` on every drain cycle of the sequencer
     - the extra samples are overwritten before the boundary, or reach the
       weight only after the decision has used it

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Code table
     - ``python3 scripts/code_table.py check``
     - no 4-cycle, rank of the parity part equal to that of H, the committed
       outputs match; a table with a planted 4-cycle is rejected
   * - Latency
     - ``make ci-latency``
     - 6 cycles from column issue to row update on 425 updates, against the
       specification's 7
   * - Reset four-state check
     - ``make xcheck``
     - no control output is unknown after either reset, from an unknown start
   * - Scan shift
     - ``make ci-scan``
     - a pattern passes through every one of the 16 chains of the netlist
   * - Equivalence
     - ``make ci-equiv``
     - the stitched netlist is proved equal to the RTL with scan_en at 0

Not covered
-----------

The testbench does not check scan_out, which carries the chains only in
the netlist. Counter wrap and iteration counts above 135 are not reached.
The scan shift simulation has no delays and covers shift only, not capture.
Equivalence is proved with scan_en held at 0 and without judging the clock
crossings, which the sign-off crossing check covers structurally.
