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

Refresh alert of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refresh alert is tested from the interface description by the patched
testbench and model (``eco/refresh_alert_tb.patch``,
``eco/refresh_alert_model.patch``), which ``make eco-src`` applies with the
RTL patch to a copy in ``build/eco/src``. Its runs are listed in
``eco/design.json``: the registers run becomes ``+test=registers,refresh``,
which runs the register test and then the refresh test. The refresh test
checks, against the model:

* thresholds of 0, 1, exactly the corrected count of a codeword and one
  above it, the field's 14 bits, and a codeword with nothing to correct,
* codewords corrected after restores with a corrected count below the
  threshold and with the comparison off,
* results 1, 2 and 3 with restores and corrected bits that would raise the
  alert under result 0,
* REFRESH_THRESHOLD writes that meet the first beat of a codeword, where it
  accepts either outcome that the rule for configuration during a decode
  allows and reports which one each write took, and a write during a decode,
* IRQ_ENABLE bit 2 and reg_irq, and a write of 1 to IRQ_STATUS bit 2 in the
  cycle of a new alert, in each offset around it,
* fab_rst_n alone and core_rst_n alone in traffic, with the alert set and
  the counter counting.

In the refresh run, a codeword with 10 corrected bits is sent with
thresholds of 0, 1, 9, 10, 11 and 16,383, and only 1, 9 and 10 raise the
alert. Of 16 threshold writes at varying delays, 11 met a first beat, and 8
of those applied to that codeword and 3 to the next. The same-cycle case
is found from the ports alone, with core_clk slowed 32 times, by sweeping a
status beat across a write of 1 to bit 2. Five faults planted by hand in a
scratch copy of the register unit were each caught by the run: a clear
that wins over a new alert (by the same-cycle sweep), the live threshold
in place of its working copy (by the write during a decode), ``>`` in
place of ``>=`` (by the equal threshold), an alert for results 1 and 2, and
a count of only those alerts that find bit 2 at 0. These copies are not
kept, and were run once.

The regression reads IRQ_STATUS and REFRESH_ALERTS after every status beat
and compares them with the model, with the threshold drawn near each
codeword's corrected count (runs/regression.rst, Release 1.1: 27,095 alerts
over 192,000 frames, no mismatch).

The tests were run on the RTL of release 1.0 with the model and bench
patches, and the refresh run failed there (``read of address 05 returned
00000000, expected one of 00000292``). The ECO configuration's fault
alert_ignores_restores drops the restores from the alert's condition in a
copy, and the refresh run then fails (``read of address 16 returned
00000000, expected one of 00000001``). With all three patches, every run
passes on the RTL, on the synthesized netlist and on the ECO's routed
netlist (gatesim), and coverage of the patched RTL is 100% of 566 lines and
223 branches (``signoff run signoff/hotelier_bfd_eco.toml``, run 04).

The counter's wrap needs 2^32 alerts, and the sign-off's bench may not
force a register inside the design. A unit bench of its own
(``eco/refresh_alert_wrap_tb.patch``, ``make eco-wrap``, also in CI) sets
the counter of the patched register unit to FFFFFFFE by its RTL name, then
counts three alerts and reads FFFFFFFF, 0 and 1 at REFRESH_ALERTS. It was
seen to fail on a copy whose counter stops at its top. The rtl and equiv
checks prove the routed netlist equal to that RTL register by register.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive. For each one the input sequence that makes the
changed term matter was worked out from the specification and the RTL. In
every case the effect dies out inside the block before a port can show it, so
no directed test can catch the mutant, and none was added. ``make
mutant-proofs`` applies each patch in ``tests/mutants`` to a copy of the RTL
and proves the mutated unit equal to the unchanged one from a reset of two
cycles. A unit holds the module with the mutant and the modules that read
the changed signals, wired as in the top (``tests/mutants/bfd_*_unit.sv``).
Every other input of the unit is free, so equality at its ports carries over
to the ports of the top. The figures in the table are from ``make
mutant-proofs`` at the commit that proved ``sched_sample_drain``. One
mutant is not proved, and a white-box bench of its own kills it instead
(below the table).

The three are survivors 29, 106 and 107 of the sign-off's mutant check. The
check counts a mutant as caught only when a run fails, so it still lists
them after the proofs: ``signoff run signoff/hotelier_bfd.toml --only
mutants`` at the commit that proved ``sched_sample_drain`` catches 29 of 30
mutants over all modules and 18 of 20 in control logic, and replaces one
more in control logic that its own proof finds equal.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sequence and why no port shows it
     - Outcome
   * - ``slot_group_s1[8]`` stuck at 0 in the suspect scan's lane of the
       first bit found for count 3, at position 21 (``scan_lane_group``)
     - the first bit found lies in the third group only if the first two
       groups hold no hit, which cannot happen, because stage S2 reads the
       counters that stage S1 read one cycle earlier
     - proved in the lanes and restart controller: EQUIVALENT (exit status
       0) after 631 s
   * - ``sample`` on every drain cycle of the sequencer, not only at drain
       count 1 (``sched_sample_drain``)
     - the weight is sampled in all seven drain cycles after an iteration
       and all three after a load. The samples before count 1 are
       overwritten by it. The sample at count 0 sees the same rows, because
       the last syndrome write lands before count 1, and it reaches the part
       counts only at the end of the cycle of ``decide``. The weight read at
       ``decide`` is therefore the same, and the restart controller reads the
       weight in no other cycle
     - proved in the sequencer and syndrome weight, in three steps: each
       netlist against its own RTL (EQUIVALENT after 5 s and 4 s), then the
       mutated netlist against the unchanged one (EQUIVALENT after 65 s).
       The restart controller is proved equal to a copy that reads its
       weight only in the cycle of ``decide`` (``restart_weight_gate``,
       EQUIVALENT after 2 s)
   * - ``stop`` removed from the sequencer's ``kill`` (``sched_kill_stop``)
     - when decoding ends with any result, ``stop`` rises one cycle after
       ``decide``, with column 0 in stage R and column 1 in stage I. The
       mutant lets both reach stage F, so they write their flips to the
       decision and counter memories two and three cycles after ``stop``,
       and to the syndrome. The unload unit reads columns 0 and 1 at those
       same two edges whatever dec_ready does, because its output stages
       are empty at the start of every frame, and a read of the address
       being written returns the old word. The next load rewrites every
       column and counter and clears the syndrome. The iteration count is
       not changed, because ``stop`` never arrives while column 71 is issued
     - killed by the white-box bench ``bfd_stop_quiet_tb`` (``make
       stop-quiet-mutant``), which sees the writes after every ``stop``.
       Not proved. The changed words stay in the memories through
       the unload of 65 beats until the next load rewrites them. The
       checker compares the memories at their macro pins, where the writes
       differ, so the unit has to be the whole top with the six register
       files as logic (169,212 cells, 55,798 registers). Its proof, the
       unchanged netlist against the mutated one, run by hand, ended
       undecided (exit status 2) after 1,106 s with 21,678 registers not
       related

``bfd_drain_unit`` shows the weight only in the cycle of ``decide``. The two
proofs of ``sched_sample_drain`` carry over to the top together, because the
restart controller is the only reader of the weight and the syndrome weight
the only reader of ``sample``. A proof in one step, the reference of the RTL
against the mutated netlist, ended undecided (exit status 2) after 1,417 s in
a unit with the restart controller, and after 1,021 s in a trial with the
sequencer and syndrome weight alone. The checker then has to match two different adder
trees of the weight while it searches for the relation between the count
registers, which differ between boundaries. The two netlists of the last
step have alike adder trees.

Each unit proof is seen to fail on a change that its ports can show. With
the same bit stuck in the lane of the third bit found, which is used when
the first two groups hold one hit each, the proof of ``scan_lane_group`` ends
NOT-EQUIVALENT (exit status 1) after 753 s, with the difference on
``counter_write``. The netlist step of ``sched_sample_drain`` on a scratch
patch that samples at drain count 2 ends NOT-EQUIVALENT after 5 s, and the
proof of ``restart_weight_gate`` on a copy that adds 1 to the weight in the
cycle of ``decide`` ends NOT-EQUIVALENT after 3 s.

Both sequencer mutants were also run side by side with the RTL in a scratch
copy of the testbench that compared every output in every cycle, over the
twelve runs and six regression seeds of 300 codewords each. The mutants
acted in every run (other memory writes in 12 to 560 cycles of a run, other
samples in 154 to 25,970 cycles), and no output differed. That bench is not
kept in the repository.

``sched_kill_stop`` is killed by a bench of its own,
``tests/stop_quiet/bfd_stop_quiet_tb.sv``, which checks the rule, given in
the block specification under Pipeline, that nothing is written from
``stop`` up to the next codeword's first beat. It reads the restart controller's ``stop``
inside the top, with the write enables of the two decision and four counter
register files, and the syndrome register file's write input, registered
write selects, clear, restore and rows. Any of them active in that window
fails the run. It sends 192 codewords in six classes of errors and settings,
with dec_ready low at random and gaps before the next codeword, and checks
that every frame with results 0 to 2 had exactly one ``stop``. It also fails
unless at least 8 decodes end with each of the three results, 8 at the first
boundary and 4 after a restore. ``make stop-quiet`` runs it on the RTL of
release 1.0 and on release 2.0's copy from ``make grade-src``. Both pass
with 192 stops, of which 56 corrected, 64 at the iteration limit and 72
stalled, 64 at the first boundary and 40 after a restore. ``make
stop-quiet-mutant`` applies ``tests/mutants/sched_kill_stop.patch`` to a
copy of the RTL and passes only if the bench fails there, which it does with
1,551 writes in 192 of 192 stops. Both targets are part of ``make ci``.

The mutated netlist that the sign-off's mutant check writes
(``mutants/mutated.v``, in the runs of release 1.0 and of release 1.1)
shows where mutant 29 lies: the stuck input is the group bit of the lane
term at position 21 in the chain of the first bit found, which is the term
that ``tests/mutants/scan_lane_group.patch`` changes. The lanes register
``counter_f`` from ``counter_p`` in every cycle, so the group that stage S1
finds first always holds a hit in stage S2, and the first bit found never
lies past position 7. ``make mutant-proof-scan_lane_group``, run again for
release 2.0, gave EQUIVALENT (exit status 0) after 786 s on three threads.
The proof reads ``rtl/``, and the grade's copy holds the seven files of that
unit unchanged.

Unit benches of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 changes the syndrome weight and the register unit. Three unit
benches in ``grade_1125mhz/tb`` check them, and the suspect scan, against
the specification and the interface description, and read no name inside a
module but the counters that the register bench sets. ``make
grade-benches`` runs each in the four-state simulator and in Verilator on
the grade's copy, with one line each. Each bench was seen to fail on
copies with a planted fault, named beside its rule in
``tools/grade_sim.mk``.

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
     - Seen to fail on
   * - ``bfd_synd_weight_tb``
     - the weight of the rows of the cycle of ``sample`` in the second
       cycle after it, the cycle of ``decide``. Rows are random in every
       other cycle. Every bit alone and every bit cleared, whole rows, lanes
       and runs of 32 and 64 bits, random rows at seven densities, samples
       spaced as at a boundary and back to back (4,051 samples)
     - one bit of one group dropped, and the weight one cycle late
   * - ``bfd_regs_counters_tb``
     - every register and the configuration outputs in every cycle, against
       a model of the register map: beats of each result spaced and back to
       back, restores from 0 to 8, corrected counts around the working
       REFRESH_THRESHOLD, IRQ_STATUS cleared in each cycle around a new event
       of each bit, the interrupt output one cycle after IRQ_STATUS, writes
       to read-only and unmapped addresses, a core reset. Every counter wraps
       from a value set by its RTL name, and CORRECTED_BITS also wraps by
       counting, in 524,288 beats
     - every counter one cycle late, CODEWORDS alone one cycle late, and a
       clear that wins over a new event
   * - ``bfd_suspect_scan_tb``
     - the three suspects of 1,956 scans against the specification's
       choice. For each count and for every third group and lane, one hit
       in each of two groups and one in the third group, so that the third
       bit found lies in the third group and ``slot_group_s1[8]`` is read
       for the odd groups. Zero counts, group and column edges, random
       counters
     - the patch of mutant 29 moved from the first to the third bit found,
       in 14 scans. With the patch as drawn it passes, as the proof above
       says it must

Release 2.0 at 889 ps
~~~~~~~~~~~~~~~~~~~~~

``make grade-proof`` proves, with sby from a reset and every input free,
that the grade's register unit is equal to release 1.1's at every output,
that the grade's weight equals release 1.1's in every cycle two after a
sample, and that the sequencer, unchanged, raises ``decide`` exactly in
those cycles, which are the only ones in which the restart controller reads
the weight. Each proof was seen to fail on a broken input, named in its
file under ``grade_1125mhz/proof/``.

The locked testbench runs at the grade's period with the runs of release
1.1's design description, among them ``+test=registers,refresh +seed=7``.
The refresh test of release 1.1's locked bench patch set its count of
alerts to 0 at its start. At 889 ps the registers test ahead of it raises 3
alerts with seed 7, so that bench fails the run at the refresh test's first
count with ``REFRESH_ALERTS is 3, 0 alerts were raised``. Each test passes
alone on that bench, and the two pass in the other order.

The count now starts from the register model's value of REFRESH_ALERTS,
which a read at the start of the refresh test must return. Every later
check of the test is unchanged. The correction is a bench patch of its own,
``tb_fixes/refresh_start_count.patch``, applied after the locked patches, so
the copies of releases 1.1 (``make eco-src``), 2.0 (``make grade-src``) and
2.1 take it. With it, the grade's run passes at 889 ps with the refresh test
starting from 3 alerts. In the sign-off run of ``make ci-grade`` (``--only
lock,design,bench,coverage,mutants`` on
``signoff/hotelier_bfd_1125mhz.toml``) all 12 runs pass, coverage is 100% of
558 lines and 215 branches, and 29 of 30 mutants are caught, 19 of 20 in
control logic. Release 1.1's 12 runs also pass at 941 ps with the corrected
bench (``signoff run signoff/hotelier_bfd_eco.toml --only design,bench``).
The gate-level check has not been run with the correction.

Two targets in ``make ci-grade`` test the correction at 889 ps with seed 7.
``make grade-refresh-evidence`` builds a copy with the locked patches alone
in ``build/1125mhz/uncorrected`` and passes only while its run
``registers,refresh`` fails with the message above. The corrected copy must
then pass ``registers,refresh`` and ``refresh,registers``, where the refresh
test starts from 3 and from 0 alerts. ``make grade-refresh-count-faults``
plants two faults in copies of the grade's register unit, each by a sed
script in ``tb_fixes/``. Both are keyed to the refresh test's alert after
restores, where REFRESH_THRESHOLD is one above the codeword's corrected
count, and that is the only alert with this condition in either run. The
corrected bench catches each fault in both orders at the check of that
alert:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``registers,refresh``
     - ``refresh,registers``
   * - the alert left out of REFRESH_ALERTS (``refresh_alert_missed.sed``)
     - ``REFRESH_ALERTS is 6, 7 alerts were raised``
     - ``REFRESH_ALERTS is 3, 4 alerts were raised``
   * - the alert counted twice (``refresh_alert_doubled.sed``)
     - ``REFRESH_ALERTS is 8, 7 alerts were raised``
     - ``REFRESH_ALERTS is 5, 4 alerts were raised``

The alerts that the registers test raises ahead of the refresh test depend
on the simulator as well as on the period. At 941 ps with seed 7 the
registers test raises 1 alert in the four-state simulator (``make sim`` with
``eco/design.json``) and none in the sign-off's runs of release 1.1, so a
start count seen in one simulator does not hold in the other.

Release 2.1
-----------

Release 2.1 turns the refresh alert off at a working REFRESH_THRESHOLD of 0
(specification, Refresh alert). Its bench is release 2.0's, corrected, with
``grade_1125mhz_eco/refresh_off_tb.patch``. The patch changes the one
expectation that the rule changes, the alert of a codeword corrected after
restores at threshold 0, and adds directed cases to the refresh test:
threshold 0 with restores, threshold 0 with 0 corrected, and writes of
REFRESH_THRESHOLD to and from 0 that meet a codeword's first beat. The
model patch and the register unit's unit-bench patch carry the same rule.
The twelve runs of the design description are those of release 2.0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - Sign-off function checks on the 2.1 copy
     - bench 16 of 16, coverage 100% of 558 lines and 215 branches,
       mutants 29 of 30 and 19 of 20
     - ``make ci-grade-eco``, run 07 sign-off
   * - Regression
     - 192,000 frames on 96 seeds at 889 ps, no mismatch; 3,433 codewords
       corrected after restores at threshold 0, none raising the alert
     - ``make grade-eco-regress``
   * - Release 2.0's rule in the 2.1 copy
     - the bench fails with "result 0, 5 restores, 29 corrected,
       REFRESH_THRESHOLD 0: IRQ_STATUS bit 2 is 1"
     - ``make grade-eco-old-rule``, and the fault refresh_rule_reverted of
       the run 07 sign-off
   * - The change left out of the final layout
     - the gate-level runs fail from every start
     - fault spare_change_left_out of the run 07 sign-off
   * - Unit bench of the register unit
     - passes in both simulators on the 2.1 unit
     - ``make grade-eco-own``

No mutant of the sign-off's draw falls in the new term, so the targeted
evidence for the rule is the old-rule run, the fault and the regression's
tally. The threshold comparison's own nonzero term is now redundant with
the new one, so a mutant in it would survive. The stop bench of ``make
stop-quiet`` runs on releases 1.0 and 2.0, whose sequencer is release
2.1's.

Release 2.2
-----------

Release 2.2 gates each SRAM clock pin by the pin's own enable
(specification, Release 2.2). Its bench is release 2.1's locked bench,
unchanged, with the twelve runs of the design description. Release 2.2
must equal release 2.1 at every port in every cycle, and a clock gate
that opens in the wrong cycle loses or adds an access, so the change is
checked side by side with release 2.1.

The lock-step bench (``tests/lockstep/``) renames the modules of each
release's copy with a prefix of its own and puts both under a pair top
named ``hotelier_bfd``, with the ports of the block, so that the locked
bench drives it unchanged and checks release 2.2's outputs. The pair top
compares all eight output ports of the two releases on both edges of both
clocks, X against X matching and X against a value not. It also counts,
for each SRAM clock pin, the cycles in which release 2.1 uses the pin and
the pulses of release 2.2's gated clock, which must be equal.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - Sign-off function checks on the 2.2 copy
     - bench 16 of 16, coverage 100% of 558 lines and 215 branches,
       mutants 28 of 30 and 19 of 20
     - ``make ci-grade-lp``, run 08 sign-off
   * - Lock step on the twelve runs and the restore workload
     - 349,978 core_clk and 102,617 fab_clk cycles compared, no mismatch,
       every gated pulse count equal to its pin's cycles of use
     - ``make grade-lp-lockstep-runs``
   * - Lock step on the regression
     - 96 seeds, 192,000 frames, 268,073,652 core_clk and 59,579,369
       fab_clk cycles compared, no mismatch
     - ``make grade-lp-lockstep-regress``
   * - u_dec_mem0's write gate a cycle late
     - 19,252 mismatches, the first at dec_valid; the bench fails too
     - ``make grade-lp-lockstep-late``
   * - The register files' read gates held open
     - no output differs; the pulse count fails (u_dec_mem0 rclk, 9,432
       cycles of use against 12,967 pulses)
     - ``make grade-lp-lockstep-open``
   * - A write gate that needs a read, a single-port gate closed in writes
     - the bench fails on each
     - faults write_gate_needs_read and single_port_gate_reads_only of the
       run 08 sign-off

The sign-off's mutant draw for release 2.2 leaves three survivors. Mutant
18 holds a register file's read-gate enable at 1: the gate then never
closes, so no port can show it, and only the pulse count of the lock-step
bench catches it (``make grade-lp-lockstep-open``). Mutants 29 and 107
are those of the earlier releases (Surviving mutants, and the stop bench of
``make stop-quiet``).

The lock-step runs use the four-state simulator. The checks were seen to
fail on a copy of the pair top that compares reg_irq with its inverse
(31,797 mismatches), on one that counts u_dec_mem0's write pulses from its
read enable, on a log without the pair top, on a missing log and on a
time-out. The lock step was not run in the two-state simulator.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Test command
     - ``make ci``
     - code table proof, sign-off function checks of every configuration
       (releases 3.0's and the 3.1 attempt's lock and design alone, since
       their sources are release 2.2's), release 2.2's lock step, release 3.0's pin order and its
       swapped-pin case, flow through scan stitching with its checks,
       equivalence of the stitched netlist with the RTL, early sign-off, the
       own checks, and the flow on to the hand-off views with their checks
       and the scan capture test. It also runs the bench-correction evidence
       and faults, the stop bench and its mutant, and release 2.2's lock
       step on the design description's runs and the restore workload with
       its two faults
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
   * - Scan capture
     - ``make scan-capture``
     - on the routed netlist, 4 patterns loaded through all 16 chains,
       captured once on each clock and unloaded, with all 6,272 flops and
       181 outputs equal to the next state of a second copy of the netlist;
       a netlist with two chain flops swapped fails
   * - Timing groups
     - ``make paths``
     - the worst path of each timing group and the near-critical endpoints
   * - Regression
     - ``make regress``
     - 192,000 frames on 96 seeds over every outcome and error weight,
       no mismatch with the reference model (runs/regression.rst)
   * - Mutant proofs
     - ``make mutant-proofs``
     - the proofs of the surviving mutants above, and the unproved one named
       as a weakness; the target fails if any proof is not decided
       EQUIVALENT

Proof gaps of the rtl check
---------------------------

The sign-off rtl check proves 19,982 of its 20,165 compare points on the
layout of run 03. The other 183 are register next states that the prover
leaves undecided. They rest on 64 random runs of 20,000 cycles, which show
no difference. ``points.txt`` in the check's folder lists them. The count
holds only while the prover's long pass ends within its time-out, as
described under `Count on a slow or busy machine`_.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Points
     - Cause
   * - u_weight
     - ``group_count_q``, bits 0 to 4 of each of the 32 group counts
     - 160
     - 32-input popcount
   * - u_unload
     - ``part_count_q``, bits 0 to 4 of each of the four part counts
     - 20
     - 32-input popcount
   * - u_weight
     - ``part_count_q[15]`` and ``part_count_q[35]``
     - 2
     - sum of eight group counts, layout only
   * - u_unload
     - ``corrected[6]``
     - 1
     - running sum of the word counts, layout only

The check reads the RTL with Yosys, which merges each ``bfd_adder_tree``
into one sum of many operands and maps it to a carry-save tree of full
adders. Synthesis builds the same sum as its own carry-save tree of adder
cells. The two trees share no inner signal, so each count bit must be
proved from the 32 inputs alone. For the low bits this needs more than the
prover's limit of 3,000 conflicts per point. Bit 5, which is set only when
all 32 inputs are set, is proved. With ten times the limit, 31 of the 183
points were proved, no counterexample was found and 152 stayed open.

The last three points are proved on the synthesized netlist. Repair during
layout moves them over the limit. The equiv check proves the final netlist
equal to the synthesized one, so the two checks together cover them. Their
number changes with each layout, and run 02 reported 185.

The registers keep their RTL names and polarity, so neither naming nor the
register policy is the cause, and no register was moved, so a
``[[retimed]]`` entry does not apply. The following were tried on the
synthesized netlist alone, and none closes the gap without a change of the
design:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Unproved points
   * - current synthesis script
     - 34,419
     - 180
   * - synthesis in its provable mode
     - 34,544
     - 180
   * - partial sums of the adder trees kept
     - 39,018
     - 286
   * - ``[[retimed]]`` entry for both ``group_count_q`` and
       ``u_unload.part_count_q``
     - 34,419
     - 180

The equivalence job of ``make ci-equiv``, run on the synthesized netlist
with the synthesis stages as hints, proves it equal to the RTL with
scan_en at 0 in 11 s, with registers not paired one to one. The 183 points
therefore stay listed as a gap of the rtl check, not as a known difference.

Count on a slow or busy machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prover runs in two passes over the same compare points. A short pass,
with a limit of 100 conflicts per point, leaves 279 points. A long pass,
with 3,000 conflicts per point, proves 96 of them. The check stops the long
pass after 120 s of wall-clock time multiplied by ``patience``, keeps the
result of the short pass and still passes. Its only sign is a note that
gives 279 points in place of 183. On a free core of the build machine the
long pass takes 60 s to 72 s, so a core half as fast, or a check that gets
half of its core, can report 279. A sign-off of the same commit on another
machine, with SIGNOFF PASS and the same GDS and netlist sums, reported 279
points with the same split by unit.

The table lists the runs of ``signoff run signoff/hotelier_bfd.toml --only
rtl`` that show it. The check's CPU was either left free, or one core was
shared with three busy loops, or the run was held to a quarter of a core by
a CPU quota. Load is the one-minute load average at the start of the run.
Run 12 raised it with 20 busy loops pinned to one other core, and it stood
at 25 while the long pass ran. Runs 1 to 12 used a copy of the configuration
with ``patience`` set as shown, and runs 13 and 14 the committed file. Every
run ended with one of two lists, the same 183 points or the same 279 points.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU for the check
     - patience
     - ``-j``
     - Load
     - Long pass
     - Points
   * - 1
     - free
     - 1
     - 4
     - 0.1
     - ended after 72 s
     - 183
   * - 2
     - free
     - 1
     - 4
     - 8.2
     - ended after 60 s
     - 183
   * - 3
     - free
     - 1
     - 1
     - 3.0
     - ended after 61 s
     - 183
   * - 4
     - free
     - 0.1
     - 4
     - 3.1
     - ended after 62 s
     - 183
   * - 5
     - one shared core
     - 1
     - 4
     - 3.0
     - stopped at 120 s
     - 279
   * - 6
     - one shared core
     - 1
     - 4
     - 8.2
     - stopped at 120 s
     - 279
   * - 7
     - one shared core
     - 1
     - 1
     - 8.6
     - stopped at 120 s
     - 279
   * - 8
     - one shared core
     - 3
     - 4
     - 4.9
     - ended after 152 s
     - 183
   * - 9
     - quarter core
     - 1
     - 4
     - 9.1
     - stopped at 120 s
     - 279
   * - 10
     - quarter core
     - 2
     - 4
     - 9.1
     - stopped at 240 s
     - 279
   * - 11
     - quarter core
     - 4
     - 4
     - 9.1
     - ended after 283 s
     - 183
   * - 12
     - quarter core
     - 1
     - 4
     - 20.0
     - stopped at 120 s
     - 279
   * - 13
     - free
     - 4
     - 4
     - 6.0
     - ended after 61 s
     - 183
   * - 14
     - quarter core
     - 4
     - 4
     - 6.0
     - ended after 287 s
     - 183

Neither ``-j`` nor the load average changes the time-out, and a ``patience``
below 1 does not shorten it (run 4). The count follows the time that the
long pass needs, which depends on the speed of the core and on the share of
it that the check gets, against 120 s times ``patience``. In the six full
sign-off runs kept on the build machine, the release run among them, the
long pass took 66 s to 297 s by the times of its command file and its log,
and was never stopped, so a full run allows it more than 120 s. What sets
that time in a full run was not found, and no full run was made with a
limited CPU.

The 96 points that only the long pass proves are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Points
     - Logic
   * - u_restart
     - ``best``, ``checkpoint_weight``, bits 3 to 10 of ``final_weight``,
       ``result``, ``restores``, ``stall``, ``trial``, ``stop``,
       ``restart``, ``save``, ``copy_active``, ``first_iteration``,
       ``scan_active``
     - 47
     - the boundary decision, which compares and stores the syndrome
       weight, the sum of the four part counts
   * - u_restart.u_scan
     - ``list_count``, bits 1, 5, 7 and 8 of ``found_valid_s2``, bits 2
       and 5 of ``slot_valid_s1``
     - 12
     - search for the first three hits over the lane counters, and the
       list counts that add them up
   * - u_weight
     - ``part_count_q``, bits 2 to 8 of each of the four 9-bit part
       counts, except ``part_count_q[15]`` and ``part_count_q[35]``
     - 26
     - sum of eight group counts
   * - u_unload
     - ``corrected``, bits 2 to 13 except bit 6
     - 11
     - running sum of the word counts

None of these 96 points may be left undecided. Each is proved in every run
whose long pass ends, so a count of 279 shows that the pass was stopped and
says nothing about the design. Only the 183 points of the first table may
stay undecided, for the reasons given above.

``signoff/hotelier_bfd.toml`` sets ``patience = 4``, which gives the long
pass 480 s and every other tool of the sign-off four times its time-out.
No other setting of the configuration bounds or splits the proof, and a
``[[retimed]]`` entry would only hand more points to the random runs. With
the committed file, run 14 on a quarter of a core reports 183 points, where
run 9 reports 279. The setting only adds time, so the result still depends
on timing. A core more than about six times slower than a free core of the
build machine, or a share of one that small, loses the 96 points again, and
a tool that hangs takes four times as long to fail. If the check's note
gives more than 183 points, run the check again on an idle machine with the
following command, and accept the result only with 183 points::

    signoff run signoff/hotelier_bfd.toml --only rtl -j 4 --out build/signoff/rtl

Not covered
-----------

The wrap of REFRESH_ALERTS is simulated on the register unit alone, from a
forced start value, not on the top (see Refresh alert of release 1.1).

The testbench does not check scan_out, which carries the chains only in
the netlist. Counter wrap is not reached, and iteration counts above 135
are reached only in the regression, not in the sign-off's bench runs. The
scan shift and capture simulations have no delays, and capture is checked
against the netlist itself, not against the RTL. Equivalence is proved
with scan_en held at 0 and without judging the clock crossings, which the
sign-off crossing check covers structurally.

The mutant proofs hold at the ports of their units and rely on the top
connecting the units' modules as the unit files do. The surviving mutant of
the sequencer that removes ``stop`` from ``kill`` is not proved, and since
no port shows it, only the white-box bench of ``make stop-quiet-mutant``
catches it.
Each mutant's patch in ``tests/mutants`` restates it by hand, and that of
the suspect scan was matched to the sign-off's mutated netlist (see
Surviving mutants). The variant of it in the lane of the third bit found,
which the ports can show, is caught by the suspect scan's unit bench, not by
the top-level testbench.

Release 3.0
-----------

Release 3.0 is release 2.2's RTL, the same files, laid out again in a
smaller outline (specification, Release 3.0). Its design description is
release 2.2's, and its function is verified by release 2.2's checks on the
same sources: the bench, coverage, mutants and lock step of release 2.2
stand for it, and CI does not run them twice. What is new is the layout,
and the checks below cover it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - Sign-off function checks under release 3.0's configuration
     - bench 16 of 16, coverage 100% of 558 lines and 215 branches,
       mutants 28 of 30 and 19 of 20; equivalence and RTL checks of the
       routed netlist against release 2.2's sources
     - run 09 sign-off
   * - Gate-level simulation of the routed netlist
     - 24 of 24 items
     - run 09 sign-off, gatesim
   * - Pin order against release 2.2
     - 376 signal pins on the same 4 edges in the same order, against
       release 2.2's abstract and by the sign-off's frozen pin order
       against run 08's layout
     - ``make check-pin-order``, run 09 sign-off
   * - Two neighbouring codeword pins swapped
     - caught by ``make check-pin-order-fault`` (exit 1, both pins named)
       and by the sign-off's fault ``swapped_codeword_pins``
     - CI, run 09 sign-off
   * - Floorplan rules of release 3.0
     - 14 items pass on run 09; on release 2.2's layout, the channel SRAMs
       below the pins and the checkpoint SRAMs' orientation fail
     - ``make grade-compact-own``
   * - Scan shift and capture on the routed netlist
     - 16 chains; 6,495 flops and 181 outputs compared, no mismatch
     - ``make ci-scan``, ``make scan-capture``
   * - Issue to syndrome update, four-state reset
     - 6 cycles; 348 core and 80 fab edges checked
     - ``make ci-latency``, ``make xcheck``

Release 3.1 attempt
-------------------

Run 10, the release 3.1 attempt, has release 2.2's RTL, so its bench,
coverage and mutants are release 2.2's on the same sources; CI runs its
lock and design checks (``make ci-grade-cts``). On its layout the own
checks (``make grade-cts-own``) pass: SLVT share 10.6%, 16 scan chains of
at most 429 flops with shift and capture on the routed netlist, release
2.0's spares by name in 36 clusters, starting utilization 63.4%, latency
6 cycles, the four-state reset check, the LEF and timing models against
the block, release 3.0's pin map, the pin order against release 2.2's
abstract, the LEF equal to release 3.0's, and the SRAM clocks. Its
sign-off configuration plants a codeword pin moved one track, which the
frozen pins catch, and a clock tap taken off the top level's root net,
which the constrained check catches.
