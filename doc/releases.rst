Releases
========

Release 1.0
-----------

Release 1.0 is the layout of run 03, the frozen RTL of commit 16a660c in
the frozen outline, routed by the flow of commit fa978da. ``signoff run
signoff/hotelier_bfd.toml --release`` on commit b41a613 gave SIGNOFF PASS
with 31 checks passed and nothing open, and CI (``.ci/run`` on a clean
clone with an empty HOME) passed on the same commit in 9 min 49 s. The
release is the commit that adds these notes, which changes no other file.
``make signoff`` on a clean clone of b82f666, whose design, flow, sign-off
configuration and record are those of b41a613, rebuilt every result with
an empty HOME in 21 minutes and gave SIGNOFF PASS with the record check and
every own check passing.

Targets
~~~~~~~

Each figure names the run or command that gave it. Figures that rest on
the SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS, 0.63 V, 100 C
     - 941 ps
     - setup slack +50.5 ps (estimate)
     - run 03 sign-off
   * - Hold at FF
     - uncertainty 8 ps
     - +11.1 ps
     - run 03 sign-off
   * - Port budgets (cw, dec, reg)
     - 380, 420 and 2,000 ps
     - worst +59.9 ps (dec_ready)
     - ``make paths`` on run 03
   * - Scan shift
     - 100 MHz
     - setup +3.60 ns, hold +11.1 ps, 16 chains shift, capture test passes
     - run 03 sign-off, ``make ci-scan``, ``make scan-capture``
   * - Outline
     - die at most 16,196 um2, about 1.4:1
     - 149.58 x 108.27 um, 16,195 um2
     - run 03 sign-off
   * - Starting utilization
     - 56%
     - 56.0%, 60.3% after routing
     - floorplan check, run 03 sign-off
   * - SLVT share
     - at most 28%
     - 7.9%
     - ``make ci-slvt CI_STAGE=6_final``
   * - Static IR drop
     - 3% per rail
     - 1.76% (estimate)
     - run 03 sign-off
   * - Issue to syndrome update
     - at most 7 cycles
     - 6 cycles
     - ``make ci-latency``
   * - Iteration at 128 lanes
     - at most 79 cycles
     - 79 cycles
     - run 03 sign-off, workload run
   * - Power at TT, workload test
     - none given
     - 83.7 mW (estimate)
     - run 03 sign-off
   * - Testbench
     - coverage 90%, mutants 26 of 30 and 14 of 20
     - 100% lines and branches, mutants 29 of 30 and 18 of 20, one survivor
       proved unobservable
     - run 03 sign-off
   * - Regression
     - none given
     - 192,000 frames on 96 seeds, no mismatch
     - ``make regress``

Hand-off files
~~~~~~~~~~~~~~

The views that the level above reads are committed in ``views/``, and every
whole sign-off holds them to freshly built ones. The layout, the routed
netlist and the parasitics are built by ``make views`` into
``build/flow/views``. A clean rebuild gives them byte for byte with these
sums.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``hotelier_bfd.gds``
     - 82513274
     - ``ca68b41e3082e8689bf7343088a41f5b2cd545fc8ec3fc522c923acc90b46aa7``
   * - ``hotelier_bfd.v``
     - 13663707
     - ``438ccd3cdf45230976f7207a0315499c18293abcf688669025dfb4d5da513c47``
   * - ``hotelier_bfd_slow.spef``
     - 78603552
     - ``3a9cc229f8719c00c7345f4351cef1d9eb583a5ce6406bba950d9268df8eb683``
   * - ``hotelier_bfd_typical.spef``
     - 78603550
     - ``1a7312d2ccdb430e43fd2a13d4d841a25bc0bd96509cbd7d6f65593cb5567abc``
   * - ``hotelier_bfd_fast.spef``
     - 78603565
     - ``fc78a762f1904d7162096599b550c5007f28181f094e38f275b12ca30ad5aa7d``

Open and estimated
~~~~~~~~~~~~~~~~~~

* Global routing ends with 60 tracks over the reserve on 60 gcell edges at
  the west end of the bands. Detailed routing clears them and the final
  layout has no violation (run 03).
* The SRAM macros have typical views only, so their paths, the power and
  the IR drop are estimates.
* Power was measured on one workload without restores.
* No ATPG tool is installed, so no fault coverage is given.
* Two surviving mutants of the sequencer are neither killed by a test nor
  proved unobservable (doc/verification.rst).
* The rtl check leaves 183 of its 20,165 points to random simulation, all
  in the popcounts of the syndrome weight and the unload unit
  (doc/verification.rst).
