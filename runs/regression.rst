Regression of the testbench
===========================

``make regress`` runs the top-level testbench in its regression mode
(``+test=regress``) on the RTL, over seeds 101 to 196 with 2,000 frames
each, three seeds at a time in single-threaded simulator processes. Every
frame is drawn for one outcome, with a working set (FLIP_THRESHOLD,
MAX_ITERATIONS, MAX_RESTARTS, STALL_WINDOW) and a range of error weights
that the reference model shows to lead there. The classes are correction by
bit flipping alone, correction only through restores and pin patterns, the
iteration limit, the trial limit (ending as stalled), framing errors, and
random settings over the whole range of every register. Frames follow one
another with random gaps on cw_valid and random back-pressure on dec_ready.
Every data beat and every status beat is compared bit-exact with the
reference model. A seed fails on any mismatch, any other error, an early
end or a nonzero exit status.

The run below was made on the frozen RTL at the commit that added this
record, in 24 min 54 s of wall time. It decoded 176,646 codewords and
15,354 framing frames with no mismatch. Iteration counts up to 255 and 8
restores were reached. A frame lands in the column of the outcome that the
design gave, which the model gave too, and in the row of the class it was
drawn for. A class aims at an outcome but does not force it, so some frames
of a class end elsewhere.

.. include:: regression_summary.rst

Release 1.1
-----------

The same 96 seeds ran on the patched design of release 1.1 (``make regress
DESIGN_JSON=eco/design.json REGRESS_BUILD=build/eco/regress
REGRESS_JOBS=7``, patches of commit 5de9752), with the refresh threshold
drawn near each codeword's corrected count, off, or anywhere in its field.
After every status beat the bench reads IRQ_STATUS and REFRESH_ALERTS and
compares them with the model. All 96 seeds passed: 192,000 frames, 176,630
codewords decoded, 27,095 refresh alerts, no mismatched frame, in 597 s of
wall time. The summary is ``regression_1.1_summary.rst``.

Release 2.0
-----------

The same 96 seeds ran on the RTL of release 2.0, release 1.1's patched
design with the grade's register unit and syndrome weight (modules of
commit e1a9824), at the grade's period of 889 ps (``make grade-regress
GRADE_BUILD=build/main_a REGRESS_JOBS=3``). All 96 seeds passed: 192,000
frames, 176,522 codewords decoded, 26,896 refresh alerts, no mismatched
frame, in 1,457 s of wall time beside two layout runs. The framing frames
differ from release 1.1's (15,478 against 15,370): the same seed does not
give the same frames at another period, as the registers test of the
design description also showed between 889 and 941 ps. The summary is ``regression_2.0_summary.rst``.
