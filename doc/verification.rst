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

Three mutants survive. A reading of the RTL finds that no port can show any
of them, so no test was added for them. ``make mutant-proofs`` applies each
patch in ``tests/mutants`` to a copy of the RTL and proves the mutated unit
equal to the unchanged one from a reset of two cycles. A unit holds the
module with the mutant and the modules that read the changed signals, wired
as in the top (``tests/mutants/bfd_*_unit.sv``). Every other input of the
unit is free, so equality at its ports carries over to the ports of the top.
The figures in the table are from ``make mutant-proofs`` at the commit that
added the proofs. Two mutants are neither killed nor proved, and remain
weaknesses of the testbench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
     - Outcome
   * - ``slot_group_s1[8]`` stuck at 0 in the suspect scan's lane of the
       first bit found for count 3, at position 21 (``scan_lane_group``)
     - the first bit found lies in the third group only if the first two
       groups hold no hit, which cannot happen, because stage S2 reads the
       counters that stage S1 read one cycle earlier
     - proved in the lanes and restart controller: EQUIVALENT (exit status
       0) after 652 s
   * - ``sample`` on every drain cycle of the sequencer
       (``sched_sample_drain``)
     - the extra samples are overwritten before the boundary, or reach the
       weight only after the decision has used it
     - weakness: the proof in the sequencer, syndrome weight and restart
       controller ends undecided (exit status 2) after 1,417 s, because
       the count registers of the two designs differ between boundaries
   * - ``stop`` removed from the sequencer's ``kill``
       (``sched_kill_stop``)
     - the two columns issued at the final boundary still write their flips,
       but the unload unit reads those columns at the same edge and gets the
       old words, and the next load rewrites every column and clears the
       syndrome
     - weakness: no proof was run, because the mutant changes the writes to
       the decision and counter memories, which the equivalence checker
       compares at the macro pins

The unit proof is seen to fail on a mutant that the unit's ports can show.
With the same bit stuck in the lane of the third bit found, which is used
when the first two groups hold one hit each, the same make rule on a scratch
patch ends NOT-EQUIVALENT (exit status 1) after 753 s, with the difference
on ``counter_write``.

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

The mutant proofs hold at the ports of their units and rely on the top
connecting the units' modules as the unit files do. No test or proof covers
the two surviving mutants of the sequencer, ``sample`` on every drain cycle
and ``stop`` removed from ``kill``. Each patch in ``tests/mutants`` restates
a surviving mutant by hand and was not compared with the sign-off's mutant
list. The proof covers the stuck bit in the lane of the first bit found, and
no test checks the same bit in the lane of the third bit found, where the
unit proof shows a difference.
