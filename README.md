Hotelier-BFD
============

Hotelier-BFD is the hard-decision LDPC decoder of an enterprise SSD
controller: a backtracking bit-flip decoder for a fixed quasi-cyclic code of
9,216 bits (72 block columns, 8 block rows, 128-bit circulants, column weight
4) that carries 8,192 data bits. It is built as a flat hard macro in ASAP7
with ten 128 x 64 SRAM macros, 128 flip lanes and a core clock of 941 ps or,
in its faster grade, 889 ps at the slow corner.

Five releases are current ([doc/releases.rst](doc/releases.rst)), with the
same register map and ports. They differ in the core clock, in one rule of
the refresh alert, in power and, for release 3.0, in the footprint:

| Release | Core clock at SS | Refresh alert at a working REFRESH_THRESHOLD of 0 | Built by | Sign-off configuration | Figures from |
|---|---|---|---|---|---|
| 1.1 | 941 ps (1.0625 GHz) | raised by a codeword corrected after a restore | `make eco-layout`: release 1.0's routed layout with the refresh alert by functional ECO (run 04) | `signoff/hotelier_bfd_eco.toml` | run 04, flow of commit 050f4b5, sign-off recorded at 5de9752 |
| 2.0 | 889 ps (1.125 GHz) | raised by a codeword corrected after a restore | `make grade-layout`: a new layout from release 1.1's RTL with the grade's modules in `grade_1125mhz/rtl/` (run 06) | `signoff/hotelier_bfd_1125mhz.toml` | run 06, commit a9f4768; sign-off with the corrected bench at b2ac399 (tag v2.0.1) |
| 2.1 | 889 ps (1.125 GHz) | never raised, nor counted | `make grade-eco-layout`: release 2.0's routed layout with two spare cells rewired, in metal only (run 07) | `signoff/hotelier_bfd_1125mhz_eco.toml` | run 07, commit 09f0778, sign-off recorded at 047ca8c |
| 2.2 | 889 ps (1.125 GHz) | never raised, nor counted | `make grade-lp-layout`: release 2.1's RTL with a clock gate on each SRAM clock pin, laid out again on run 06's floorplan, for 72.99 mW against 87.79 mW (run 08) | `signoff/hotelier_bfd_1125mhz_lp.toml` | run 08, commit e1614f0, sign-off recorded at c285380 |
| 3.0 | 889 ps (1.125 GHz) | never raised, nor counted | `make grade-compact-layout`: release 2.2's RTL laid out again in a die of 14,572 um2, 90% of the others', with each port on the same edge in the same order (run 09) | `signoff/hotelier_bfd_1125mhz_compact.toml` | run 09, commit f12c086, sign-off recorded at f12c086 |

Release 1.0 (run 03, `signoff/hotelier_bfd.toml`) still rebuilds with the
same sums and signs off. It lacks the refresh alert.

<img src="runs/09_layout_labeled.png" alt="Layout of release 3.0, with each SRAM macro named by its memory and the lane, register-file and suspect scan regions outlined" width="540">

Releases 1.0 to 2.2 share the outline of 149.58 x 108.27 um and its pins.
Release 3.0, above, has a footprint of its own of 142.776 x 102.060 um.

Targets
-------

Sign-off figures are from each release's own sign-off. Port and crossing
slacks are from `make paths` on the release's layout, which reads the
flow's own extraction and gives a few ps less than the sign-off on the
paths that both report. Figures that rest on the SRAM macros'
typical-only views are estimates.

| Target | Specification | Release 1.1 (run 04) | Release 2.0 (run 06) | Release 2.1 (run 07) | Release 2.2 (run 08) | Release 3.0 (run 09) | Source |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, setup uncertainty 28 ps, 5% OCV | 941 ps for 1.1, 889 ps for 2.0 to 3.0 | setup slack +6.7 ps (estimate) | setup slack +51.7 ps (estimate) | setup slack +51.7 ps (estimate), the changed path +44.7 ps | setup slack +21.5 ps (estimate) | setup slack +37.3 ps (estimate) | sign-off slack |
| Hold at FF | uncertainty 8 ps | +9.4 ps | +10.8 ps | +10.8 ps | +11.2 ps | +10.8 ps | sign-off slack |
| Fabric clock | 4.0 ns, setup uncertainty 120 ps | setup +1,362.6 ps, hold +15.2 ps | setup +1,515.0 ps, hold +15.8 ps | setup +1,515.0 ps, hold +15.8 ps | setup +1,531.4 ps, hold +14.5 ps | setup +1,483.4 ps | `make paths` |
| Codeword stream | 380 ps in and out | inputs +5.7 ps, outputs +175.4 ps | inputs +63.9 ps, outputs +96.2 ps | inputs +65.9 ps, outputs +98.3 ps | inputs +12.2 ps, outputs +193.8 ps | inputs +34.5 ps, outputs +126.6 ps | `make paths` |
| Decoded stream | 420 ps in and out | dec_ready +5.5 ps, outputs +157.6 ps | dec_ready +86.5 ps, outputs +150.2 ps | dec_ready +88.5 ps, outputs +152.3 ps | dec_ready +64.2 ps, outputs +144.7 ps | dec_ready +72.7 ps, outputs +143.5 ps | `make paths` |
| Register port | 2.0 ns in and out | inputs +1,362.6 ps, outputs +1,672.1 ps | inputs +1,515.0 ps, outputs +1,669.8 ps | inputs +1,515.0 ps, outputs +1,669.8 ps | inputs +1,531.4 ps, outputs +1,666.7 ps | inputs +1,483.4 ps, outputs +1,570.3 ps | `make paths` |
| Clock crossings | one core_clk period | core to fabric +716.8 ps, fabric to core +146.8 ps | core to fabric +685.8 ps, fabric to core +176.8 ps | core to fabric +685.8 ps, fabric to core +176.8 ps | core to fabric +684.6 ps, fabric to core +212.1 ps | core to fabric +678.9 ps, fabric to core +110.5 ps | `make paths` |
| Scan shift | 100 MHz, 3.0 ns port budgets | setup +3.60 ns; 16 chains, longest 467 flops | setup +3.60 ns; 16 chains, longest 429 flops (4.29 us a load) | release 2.0's chains, shift passes | setup +3.63 ns; 16 chains, longest 429 flops | 16 chains, longest 429 flops; shift passes | sign-off slack, `make ci-scan` |
| Scan capture | every flop captures its next state | 6,340 flops and 181 outputs, no mismatch | 6,495 flops and 181 outputs, no mismatch | 6,495 flops and 181 outputs, no mismatch | 6,495 flops and 181 outputs, no mismatch | 6,495 flops and 181 outputs, no mismatch | `make scan-capture` |
| Outline | about 1.4:1, die at most 16,196 um2, at most 14,575 um2 for 3.0 | 149.58 x 108.27 um (16,195 um2) | the same, pins and pin order of 1.1 | release 2.0's, with its cells, pins and clock tree unchanged | release 2.1's outline, pins and pin order; the LEF equals release 2.1's | 142.776 x 102.060 um (14,572 um2, goal at most 14,575); release 2.2's pin order on each edge | sign-off placement, frozen |
| Starting utilization | 56% (about 63% for 3.0) | 56.0% (release 1.0's floorplan), 60.7% after the ECO | 56.7% in 1.1's outline, 61.6% after routing | release 2.0's | 56.9% in the same outline, 61.7% after routing | 63.4% in the smaller outline, 67.5% of the free area after routing | floorplan check, sign-off placement |
| SLVT share | at most 28% of cells | 8.1% | 6.9% | 6.9% | 8.9% | 12.1% | `make ci-slvt CI_STAGE=6_final` |
| Routing layers | signals M1 to M7 | no signal above M7 | no signal above M7 | no signal above M7, the change on M2 to M4 | no signal above M7 | no signal above M7 | sign-off routing |
| Static IR drop | 3% per rail, 2.0 mW per SRAM | 1.76% at 83.8 mW (workload run) | 1.84% at 87.8 mW (workload run), 1.84% at 87.1 mW (restore workload) | 1.84% at 87.8 mW (workload run), 1.84% at 87.1 mW (restore workload) | 1.38% at 73.0 mW (workload run), 1.53% at 74.1 mW (restore workload) | 1.68% at 72.9 mW (workload run), 1.82% at 74.1 mW (restore workload) | sign-off ir, [runs/power_workloads.rst](runs/power_workloads.rst) |
| Issue to syndrome update | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | `make ci-latency` |
| Iteration at 128 lanes | at most 79 cycles | 79 cycles | 79 cycles | 79 cycles | 79 cycles | 79 cycles | workload run, `FIGURE iteration_cycles` |
| Cells | about 50,000 | 34,724 synthesized, 40,834 placed | 34,770 synthesized, 42,602 placed, 432 of them spare | 34,697 resynthesized; 42,602 placed, none added, removed, moved or resized, 2 spares used | 35,079 synthesized, 42,895 placed, 432 of them spare, as in release 2.0 | 35,079 synthesized, 44,480 placed, 432 of them spare, as in release 2.0 | sign-off size, placement |
| SRAM macros | ten, 128 x 64 | ten | ten | ten | ten, each clock pin behind its own clock gate | ten, each clock pin behind its own clock gate | sign-off macros |
| Register file region | abutting the lanes | as in release 1.0 (no frozen cell moved) | abutting, all 2,048 storage flops inside | release 2.0's cells in place | abutting, all 2,048 storage flops inside | abutting, in two boxes, all 2,048 storage flops inside | floorplan check |
| Testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% of lines and branches, mutants 29 of 30 and 18 of 20 | 100% of lines and branches, mutants 29 of 30 and 19 of 20 | 100% of lines and branches, mutants 29 of 30 and 19 of 20 | 100% of lines and branches, mutants 28 of 30 and 19 of 20 | release 2.2's on the same sources: 100% of lines and branches, mutants 28 of 30 and 19 of 20 | sign-off coverage, mutants |
| Regression | | 192,000 frames on 96 seeds, 27,095 refresh alerts, no mismatch | 192,000 frames on 96 seeds at 889 ps, 26,896 refresh alerts, no mismatch | 192,000 frames on 96 seeds at 889 ps, no mismatch, no alert at threshold 0 | 192,000 frames on 96 seeds at 889 ps in lock step with release 2.1, no mismatch | release 2.2's RTL, unchanged | [runs/regression.rst](runs/regression.rst) |
| Global route | no overflow | 60 tracks over the reserve (run 03, open, `signoff/pending`) | 9 tracks over the reserve on 9 edges (open, `signoff/pending`) | release 2.0's routes, the change routed by the detailed router alone | 6 tracks over the reserve on 6 edges (open, `signoff/pending`) | 69 tracks over the reserve on 69 edges (open, `signoff/pending`) | [runs/03_closure.rst](runs/03_closure.rst), [runs/06_1125mhz_floorplan.rst](runs/06_1125mhz_floorplan.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, nothing open (commit 5de9752) | SIGNOFF PASS, 32 checks, nothing open, with the corrected bench (commit b2ac399, tag v2.0.1) | SIGNOFF PASS, 32 checks, nothing open (commit 047ca8c) | SIGNOFF PASS, 32 checks, nothing open (commit c285380) | SIGNOFF PASS, 31 checks, nothing open (commit f12c086) | `signoff run --release`, `make signoff` on a clean clone |

Closed in release 3.0: the die area of the 1.125 GHz grade, from 16,195
um2 to 14,572 um2 with release 2.2's function, clock, power and pin order
(run 09, [runs/09_compact.rst](runs/09_compact.rst)); the cause of release
2.2's lost codeword margin, a hold repair that put eight lanes' inputs
behind a channel SRAM's hold buffers, shown by a rebuild of run 08 with
that alone changed and carried into release 3.0, whose codeword inputs have
+34.5 ps against release 2.2's +12.2 ps.
Closed in release 2.2: the power of the 1.125 GHz grade, from 87.79 mW to
72.99 mW on the workload run and from 87.09 mW to 74.13 mW on the restore
workload, by a clock gate on each SRAM clock pin, with release 2.1's
function shown equal in lock step on every output in every cycle (run 08,
[runs/08_power_recovery.rst](runs/08_power_recovery.rst)); the M1 counts of
release 2.1's mask table, which the comparison script took after its XOR
(flat, no M1 shape of release 2.0 is missing, runs/07).
Closed in release 2.1: the refresh alert and REFRESH_ALERTS are off at a
working REFRESH_THRESHOLD of 0, made in metal and vias alone with two of
release 2.0's spare cells (run 07, [runs/07_spare_eco.rst](runs/07_spare_eco.rst)).
Closed since release 2.0's first sign-off: the locked bench's run
`+test=registers,refresh +seed=7`, which failed at 889 ps because the
refresh test counted alerts from 0 after the registers test had raised
some, passes with the bench correction `tb_fixes/refresh_start_count.patch`,
so release 2.0 is signed off (tag v2.0.1); the sequencer mutant
sched_kill_stop, which no output shows, is killed by a white-box bench of
the quiet window after stop (`make stop-quiet-mutant`). Closed in release
2.0: the 1.125 GHz grade itself, in release 1.1's outline and pins; the
status counters no longer take dec_ready into their carry chains; balanced
scan chains (429 flops at most, against 467 in release 1.1); spare cells for
metal-only changes.

Open items stand in [signoff/pending](signoff/pending), each with its
figure. Global routing ends with 69 tracks over its reserve in release
3.0, 6 in release 2.2, 9 in releases 2.0 and 2.1 and 60 in releases 1.0 and
1.1, which detailed routing clears. Release 2.2's setup margin is +21.5 ps,
against +51.7 ps in release 2.1, on a codeword input path; release 3.0
recovers 22 ps of that path's loss. Release 3.0's clock tree has 81.5 ps of
skew at SS against run 06's 39.9 ps, from the tree that the tree builder
makes on its placement (runs/09). The
SRAM macros have typical views only, so every figure that rests on them is
an estimate. No ATPG tool is installed, so no fault coverage is given. The
bench correction is the project's own patch beside the locked ones, to be
read at the next review before it is locked. The sign-off's own mutant
draw still leaves sched_kill_stop alive, since it runs the design
description's benches alone, and in release 2.2 a clock-gate enable held
at 1, which no port shows and the lock-step bench's pulse count catches.

There is one level, so no flat timing across a hierarchy is run. The block
is one of four in the controller, and its share of the 3% IR-drop limit at
the level above is given in [doc/integration.rst](doc/integration.rst),
with what differs between the grades.

RTL freeze
----------

The RTL is frozen as it stands at commit 16a660c, its last change, with 128 lanes. The outline that 56%
starting utilization gives for the netlist entering placement, with its
scan flip-flops, is a die of 149.58 x 108.27 um and a core of 145.26 x
103.95 um. It is fixed from here on, and an RTL change needs a reason from
a report, a review or a failing test, written in its commit. The RTL of
release 1.0 is locked, and the change of release 1.1 stands as a patch in
`eco/` that make applies to a copy.

The RTL of release 2.0 is release 1.1's with two whole modules of
`grade_1125mhz/rtl/`, the syndrome weight and the register unit, each
changed for a path that run 05 or the review of release 1.1 named. It
was frozen at commit e1a9824, when its placed timing at 889 ps had +42.8 ps
at the worst endpoint (`build/rtl_f2`, the specification's Release 2.0
section).

The RTL of release 2.2 is release 2.1's with
`grade_1125mhz_lp/clock_gates_rtl.patch` applied to a copy, which puts a
clock gate in front of each SRAM clock pin. It is laid out again from RTL.

Release 3.0 has release 2.2's RTL, unchanged, laid out again in the
smaller outline.

The RTL of release 2.1 is release 2.0's with
`grade_1125mhz_eco/refresh_off_rtl.patch` applied to a copy. Its layout is
release 2.0's routed database with the change made in metal, and its
sign-off proves that layout's netlist equal to the patched RTL
resynthesized.

Using the repository
--------------------

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Builds go to
`build/`, which you can make a link to a folder of your choice.

| Command | What it does |
|---|---|
| `make ci` | the test command: code table proof, sign-off function checks of every configuration (release 3.0's lock and design alone, since its sources are release 2.2's), release 2.2's lock step, release 3.0's pin order and its swapped-pin case, flow through scan stitching with its checks, equivalence of the stitched netlist with the RTL, early sign-off, the own checks, and the flow on to the hand-off views with their checks and the scan capture test |
| `make synth`, `floorplan`, `place`, `groute` | the flow by stage, each redone only when its inputs change |
| `make route`, `make final` | clock tree, routing, fill, ECO and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make eco-layout` | release 1.1: the patched copy (`eco-src`), its synthesis, the ECO on the routed layout of release 1.0, and its views in `build/eco/flow` |
| `make grade-layout` | release 2.0: the grade's copy (`grade-src`), its synthesis and layout in `build/1125mhz`, and its views |
| `make grade-proof`, `grade-benches`, `grade-regress` | release 2.0's proofs against release 1.1, its unit benches, and its regression |
| `make grade-refresh-evidence`, `grade-refresh-count-faults` | the bench's refresh count: the uncorrected bench failing as recorded, the corrected one passing both test orders and catching a missed or doubled alert |
| `make grade-eco-layout` | release 2.1: the copy (`grade-eco-src`), its synthesis for the equivalence check, the spare cells rewired in release 2.0's routed database, and its views in `build/1125mhz_eco/flow` |
| `make grade-eco-regress`, `grade-eco-old-rule`, `grade-eco-masks`, `grade-eco-picture` | release 2.1's regression, the bench failing on release 2.0's rule, the masks that changed, and the picture of the change |
| `make grade-lp-layout` | release 2.2: the copy (`grade-lp-src`), its synthesis and layout in `build/1125mhz_lp`, and its views |
| `make grade-lp-lockstep-runs`, `grade-lp-lockstep-regress`, `grade-lp-lockstep-late`, `grade-lp-lockstep-open`, `grade-lp-duty` | release 2.2 beside release 2.1 in lock step: the design description's runs and the restore workload, the 96-seed regression, a gate a cycle late and gates held open that must be caught, and each SRAM pin's access duty |
| `make grade-lp-macro-clocks`, `grade-lp-pictures` | release 2.2's SRAM clocks against their flip-flops at SS and FF, and its pictures in runs/ |
| `make grade-compact-layout` | release 3.0: release 2.2's sources laid out in the smaller outline in `build/1125mhz_compact`, and its views |
| `make grade-compact-own`, `grade-compact-macro-clocks`, `grade-compact-pin-map`, `grade-compact-area`, `grade-compact-pictures` | release 3.0's own checks, SRAM clocks, pin map, area and routing-demand tables beside release 2.2's, and pictures |
| `make grade-hold-first` | run 08 rebuilt with release 3.0's hold repair alone, which shows the cause of release 2.2's lost codeword margin |
| `make check-pin-order`, `check-pin-order-fault` | each port's edge and order against release 2.2's abstract, and the same check failing on a copy with two pins swapped |
| `make clock-compare` | the clock trees and codeword paths of releases 2.0 and 2.2 side by side, at SS and FF |
| `make stop-quiet`, `stop-quiet-mutant` | the white-box bench of the quiet window after stop, and the mutant that it kills |
| `make signoff` | all six releases from a clean build: the flows, both ECOs, the sign-off command on each configuration and the own checks on each layout; on a clean clone of f12c086 with an empty HOME, 115 minutes partly beside a CI run, with SIGNOFF PASS for all six and every sum of [doc/releases.rst](doc/releases.rst) |
| `make handoff` | copies the views that the level above reads into `views/` |
| `make check-lef`, `check-lib`, `check-pin-map` | the abstract, the hand-off constraints, the timing models and the pin map against the routed layout |
| `make scan-capture` | the scan capture test on the routed netlist, with the scan chain description |
| `make paths` | the worst path of each timing group and the near-critical endpoints |
| `make regress` | the testbench over 96 seeds of 2,000 frames against the reference model |
| `make mutant-proofs` | equivalence proofs of the mutants that no test can show |
| `make pictures` | the pictures in runs/, scaled with ImageMagick |

`.ci/run` installs what the checks use, checks that the design tools are
installed, and runs `make ci` with an empty HOME. On a clean clone of
commit 1b3ab3a it passed in 23 min 59 s, beside a `make signoff` run, and
its build reached 1.32 GB at most (sampled every 15 s), against 26 min 22
s and 1.29 GB for 4859eb8. Release 3.0's lock, design and pin order checks
leave about 1 MB of it. The rest of the difference lies in the folder of
release 1.0's flow (1,131 MB at the end), whose stages release 3.0 does not
change, and was not examined further. Besides the flow
and its checks it runs the bench-correction evidence and faults, the stop
bench and its mutant, the function checks of every configuration (those of
releases 2.1 and 2.2 side by side), and release 2.2's lock step on the
design description's runs and the restore workload with its two faults.
The commit before, which ran the function checks one after another and
kept the mutant check's netlists, took 31 min 38 s and reached 1.36 GB.
Each sign-off run's simulator objects and mutant netlists are deleted once
it has passed, the unit benches keep only their executables, the views of
the GDS and parasitics are hard links, and CI keeps only the stage DEFs
that its checks read (`FLOW_KEEP_DEFS`).

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the reference model, the testbench and the own white-box benches |
| `tests/` | test inputs, the stop bench, the lock-step bench of releases 2.1 and 2.2, the mutants of the proofs and the sign-off's planted faults |
| `constraints/` | constraints by mode (functional and scan shift) |
| `flow/` | the layout stages and their settings |
| `checks/` | the project's own checks and the CI targets |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of the six releases, the locked limits and the open items |
| `eco/` | the RTL, model and testbench patches of release 1.1, its design description and make rules |
| `grade_1125mhz/` | release 2.0: its changed modules, unit benches, proofs, settings, pin table, design description and make rules |
| `grade_1125mhz_eco/` | release 2.1: its RTL, model and bench patches, the spare edits, design description and make rules |
| `grade_1125mhz_lp/` | release 2.2: its RTL patch, settings, design description and make rules |
| `grade_1125mhz_compact/` | release 3.0: its settings, make rules and the settings of run 08's confirming rebuild |
| `tb_fixes/` | the correction of the bench's refresh count, applied after the locked patches, and the faults that test it |
| `doc/` | specification, interface, design review and integration notes |
| `views/` | the committed hand-off views of release 1.0, of release 1.1 in `views/1.1/`, of release 2.0 in `views/2.0/`, of release 2.1 in `views/2.1/`, of release 2.2 in `views/2.2/` and of release 3.0 in `views/3.0/` |
| `runs/` | the table of runs, records and pictures |

The documents start at [doc/specification.rst](doc/specification.rst).
