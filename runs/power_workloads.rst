Power on two workloads
======================

The sign-off's power check takes its activity from one testbench run on the
final netlist of run 03, with extracted parasitics, at the typical corner.
Release 1.0 used the workload run (``test=workload``, seed 1), whose 24
codewords are all corrected by bit flipping alone in 0 to 9 iterations. A
decoder that restores its checkpoint and walks the pin patterns spends more
of its time in long decodes and in checkpoint copies, so the power was
measured again on a workload in which every codeword needs restores.

The second workload is the testbench's ``restore_workload`` run. It sends 24
codewords back to back with 52 bit errors each, the highest weight that the
regression saw corrected after a restore (the 51 to 60 errors row of its
record), with the working set of the workload run (FLIP_THRESHOLD 3,
MAX_ITERATIONS 40, MAX_RESTARTS 8, STALL_WINDOW 3). It keeps only the draws
that the reference model corrects after at least one restore, which at this
weight is about one draw in 5,000 (24 of 122,079 on seed 1). Every output
beat is compared with the model, and the run fails unless all 24 codewords
end corrected after a restore. Like the workload run it fits the decode
cycles, here against iterations and restores together.

The run is not one of the twelve bench runs in the design description. The
configuration selects it through its ``workload`` variable, whose default is
the workload run, so the release figures are unchanged:

.. code-block:: sh

   signoff run signoff/hotelier_bfd.toml --only power,ir \
     --out build/power-restores/so_power_default -j 3
   signoff run signoff/hotelier_bfd.toml --only power,ir \
     -D workload="+test=restore_workload +seed=1" \
     --out build/power-restores/so_power_restores -j 3

The variable must hold a run's name (``test=workload,seed=1``) or
plusargs. A first default of ``test=workload +seed=1`` is neither, and the
check refused it with an error. ``signoff validate`` accepts the file
either way, and also accepts one whose ``workload`` names an undefined
variable, so the substitution was confirmed from the command line of the
check's own simulation (``+test=workload +seed=1 +period_ns=0.941``).

Both runs passed. The default run gave power_mw of ``signoff.csv``, and
every other power and IR figure of the release sign-off, to the last digit.
The restore run printed these lines on the final netlist::

   bfd_tb: 24 codewords with 52 errors queued back to back (122079 drawn)
   bfd_tb: corrected by flipping alone 0, in trial 0 with the suspects pinned 0, by a pin pattern that flips suspects 24
   bfd_tb: decode cycles = 10.00 + 79.00 per iteration + 81.00 per restore over 24 codewords, largest residual 0.00
   bfd_tb: 24 codewords in 54865 cycles, 2286.0 cycles each, 3.81 Gbit/s of data at 0.941 ns
   BENCH PASS

The same run on the RTL gave the same lines, and the twelve runs of the
design description still pass there with the new test in the testbench.
The restore workload takes about two minutes of simulation on the RTL or
the netlist, almost all of it in the model's draws.

Every codeword was corrected in a trial after the first, so by a pin pattern
that forces at least one suspect to flip: 10 after 2 restores, 5 after 3, 5
after 4 and 4 after 5. Each restore takes 81 cycles and each iteration 79.

Results
-------

Power is at TT, 0.70 V, 25 C, over the whole run from reset. The SRAM
macros have typical views only and their power is what their Liberty and
the 2.0 mW stated for each give, so every power and IR figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``test=workload``, seed 1
     - ``test=restore_workload``, seed 1
   * - Codewords, errors each
     - 24, 0 to 44
     - 24, 52
   * - Corrected after a restore
     - 0
     - 24
   * - Iterations, restores in all
     - 95, 0
     - 572, 75
   * - Run length
     - 11,099.5 ns, 11,747 core cycles
     - 52,275.5 ns, 55,505 core cycles
   * - Data rate over the whole run
     - 17.8 Gbit/s
     - 3.76 Gbit/s
   * - SRAM macros (ten)
     - 67.51 mW
     - 67.58 mW
   * - Flip-flops
     - 7.73 mW
     - 7.56 mW
   * - Clock tree
     - 3.61 mW
     - 3.60 mW
   * - Combinational logic
     - 4.86 mW
     - 4.25 mW
   * - Total power
     - 83.70 mW
     - 82.99 mW
   * - Leakage, included above
     - 1.34 mW
     - 1.34 mW
   * - Energy of the run, per codeword
     - 929 nJ, 38.7 nJ
     - 4,338 nJ, 180.8 nJ
   * - IR drop, VDD (u_osc_mem0)
     - 1.620%, 11.34 mV
     - 1.621%, 11.34 mV
   * - IR drop, VSS (u_osc_mem2)
     - 1.763%, 12.34 mV
     - 1.762%, 12.33 mV

The restore workload draws 0.71 mW (0.85%) less, and its IR drop differs
by less than 0.02 mV on either rail. The instance power shows where the
difference comes from. The rotators fall from 0.74 to 0.38 mW and the
syndrome register file from 3.17 to 2.85 mW, because the flip vectors that
they carry are dense while a codeword is loaded and in the first
iterations, and sparse in the long decodes that lead to a stall and a
restore. The checkpoint copies and restores add little: the checkpoint
SRAMs rise from 5.98 to 6.00 mW and the restart unit from 0.56 to 0.64 mW.
The energy of a codeword is 4.7 times higher, so a restore-heavy stream
costs energy and throughput rather than power.

The higher figure of the two is the release figure, 83.7 mW. The share of
the IR-drop limit left to the level above is taken from the higher drop on
each rail, which rounds to the same 1.62% and 1.76% on both workloads.

Not measured: a workload that reaches the iteration limit or ends stalled
after all eight trials, other seeds of the restore workload, and glitch
power, which the check leaves out because its activity comes from a
simulation without cell delays.

Release 2.0
-----------

The same two runs were made on the final layout of release 2.0 (run 06)
at its period of 889 ps, with the grade's configuration:

.. code-block:: sh

   signoff run signoff/hotelier_bfd_1125mhz.toml --only power,ir \
     -D workload="+test=restore_workload +seed=1" \
     --out build/power-restores/so_power_2.0 -j 2

The check's own simulation ran ``+test=restore_workload +seed=1
+period_ns=0.889`` and printed the same 24 codewords with 52 errors and the
same decode cycles as at 941 ps. The restore workload gave 87.1 mW and an
IR drop of 1.84%, against 87.8 mW and 1.84% for the workload test in the
whole sign-off of run 06. The workload test is again the higher, and the
level above budgets 87.8 mW for this grade.
