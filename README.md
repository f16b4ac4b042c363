Hotelier-BFD
============

Hotelier-BFD is the hard-decision LDPC decoder of an enterprise SSD
controller: a backtracking bit-flip decoder for a fixed quasi-cyclic code of
9,216 bits (72 block columns, 8 block rows, 128-bit circulants, column weight
4) that carries 8,192 data bits. It is built as a flat hard macro in ASAP7
with ten 128 x 64 SRAM macros, 128 flip lanes and a core clock of 941 ps at
the slow corner.

Release 1.1 is current ([doc/releases.rst](doc/releases.rst)). It adds the
refresh alert (REFRESH_THRESHOLD, IRQ_STATUS bit 2 and the REFRESH_ALERTS
counter, [doc/interface.rst](doc/interface.rst)) by a functional ECO on the
routed layout of release 1.0: run 04
([runs/04_refresh_alert_eco.rst](runs/04_refresh_alert_eco.rst)), built by
`make eco-layout` from the frozen RTL of commit 16a660c and the patches in
`eco/`, and signed off under its own configuration
(`signoff/hotelier_bfd_eco.toml`). Release 1.0, run 03, still rebuilds with
the same sums and signs off under `signoff/hotelier_bfd.toml`. The figures
below come from run 04, the layout of the ECO flow of commit 050f4b5 with
its sign-off recorded at commit 5de9752, unless a row says otherwise.

<img src="runs/layout_labeled.png" alt="Layout of the block, with each SRAM macro named by its memory and the lane and register-file regions outlined" width="540">

Targets
-------

Sign-off figures are from the sign-off of run 04 with the ECO
configuration. Port and crossing slacks are from `make paths` on run 04
([runs/04_refresh_alert_eco.rst](runs/04_refresh_alert_eco.rst), Port and
crossing paths), which reads the flow's own extraction and gives 1 to 8 ps
less than the sign-off on the paths that both report.
Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Specification | Measured (run 04) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps, setup uncertainty 28 ps, 5% OCV | setup slack +6.7 ps (estimate), dec_ready to a status counter | sign-off slack |
| Hold at FF | uncertainty 8 ps | hold slack +9.4 ps | sign-off slack |
| Fabric clock | 4.0 ns, setup uncertainty 120 ps | setup slack +1,362.6 ps, hold +15.2 ps | `make paths` |
| Codeword stream | 380 ps in and out | inputs +5.7 ps (cw_valid to the new working threshold; +13.7 ps in the sign-off), outputs +175.4 ps | `make paths`, sign-off slack |
| Decoded stream | 420 ps in and out | dec_ready +5.5 ps (+6.7 ps in the sign-off), outputs +157.6 ps | `make paths`, sign-off slack |
| Register port | 2.0 ns in and out | inputs +1,362.6 ps, outputs +1,672.1 ps | `make paths` |
| Clock crossings | one core_clk period | core to fabric +716.8 ps, fabric to core +146.8 ps | `make paths` |
| Scan shift | 100 MHz, 3.0 ns port budgets | setup slack +3.60 ns, hold +9.4 ps, 16 chains shift (longest 467 flops) | sign-off slack, `make ci-scan` |
| Scan capture | every flop captures its next state | 4 patterns, 6,340 flops and 181 outputs compared, no mismatch | `make scan-capture` |
| Starting utilization | 56% | 56.0% (run 03's floorplan, which the ECO keeps), 60.7% after the ECO | floorplan check, sign-off placement |
| Outline | about 1.4:1, die at most 16,196 um2 | die 149.58 x 108.27 um (16,195 um2), unchanged by the ECO | sign-off placement, frozen |
| SLVT share | at most 28% of cells | 8.1% | `make ci-slvt CI_STAGE=6_final` on run 04 |
| Routing layers | signals M1 to M7 | no signal above M7 | sign-off routing |
| Static IR drop | 3% per rail, 2.0 mW per SRAM | 1.76% at 83.8 mW on the workload run; release 1.0 also 1.76% on the restore workload run (83.0 mW); estimates | sign-off ir, [runs/power_workloads.rst](runs/power_workloads.rst) |
| Issue to syndrome update | at most 7 cycles | 6 cycles | `make ci-latency` on the patched RTL |
| Iteration at 128 lanes | at most 79 cycles | 79 cycles | workload run, `FIGURE iteration_cycles` |
| Cells | about 50,000 | 34,724 synthesized, 40,834 placed | sign-off size, placement |
| SRAM macros | ten, 128 x 64 | ten | sign-off macros |
| Register file region | abutting the lanes | unchanged by the ECO (no frozen cell moved) | frozen, floorplan check on run 03 |
| ECO | frozen pins, pin order, outline, placement, clock tree | 687 cells added, 175 removed, 0 moved, 0 resized, 1,334 nets rerouted, all within the ECO's targets | sign-off frozen, goals |
| Testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% of 566 lines and 223 branches, mutants 29 of 30 and 18 of 20 (run 04) | sign-off coverage, mutants |
| Regression | | 192,000 frames on 96 seeds of the patched design, 27,095 refresh alerts, no mismatch with the model | `make regress`, [runs/regression.rst](runs/regression.rst) |
| Global route | no overflow | 60 tracks over the reserve on 60 gcell edges in run 03 (open); the ECO's own route 1 track | [runs/03_closure.rst](runs/03_closure.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for release 1.1, 32 checks with the release bars and nothing open (commit 5de9752); release 1.0 SIGNOFF PASS, 31 checks; own checks pass on both layouts | `signoff run --release`, `make signoff` on a clean clone |

Closed in release 1.1: the refresh alert; the hand-off constraints are
plain SDC that read no other file; the timing models' reg_req hold error
(its cause was the timer's joint timing of a gate's inputs); power on a
restore-heavy workload (83.0 mW, below the workload test's 83.7 mW); the
rtl check's count of undecided points, which moved with machine speed and
is now held at 183 by longer time-outs. Open: global routing of run 03 ends
with 60 tracks over its reserve at the west end of the bands, which
detailed routing clears. The SRAM macros have typical views only, so every
figure that rests on them is an estimate. No ATPG tool is installed, so no
fault coverage is given. One sequencer mutant (sched_kill_stop) is neither killed nor proved unobservable, as [doc/verification.rst](doc/verification.rst) explains.

There is one level, so no flat timing across a hierarchy is run. The block
is one of four in the controller, and its share of the 3% IR-drop limit at
the level above is given in [doc/integration.rst](doc/integration.rst).

RTL freeze
----------

The RTL is frozen as it stands at commit 16a660c, its last change, with 128 lanes. The outline that 56%
starting utilization gives for the netlist entering placement, with its
scan flip-flops, is a die of 149.58 x 108.27 um and a core of 145.26 x
103.95 um. It is fixed from here on, and an RTL change needs a reason from
a report, a review or a failing test, written in its commit. The RTL of
release 1.0 is locked, and the change of release 1.1 stands as a patch in
`eco/` that make applies to a copy.

Using the repository
--------------------

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Builds go to
`build/`, which you can make a link to a folder of your choice.

| Command | What it does |
|---|---|
| `make ci` | the test command: code table proof, sign-off function checks, flow through scan stitching with its checks, equivalence of the stitched netlist with the RTL, early sign-off, the own checks, and the flow on to the hand-off views with their checks and the scan capture test |
| `make synth`, `floorplan`, `place`, `groute` | the flow by stage, each redone only when its inputs change |
| `make route`, `make final` | clock tree, routing, fill, ECO and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make eco-layout` | release 1.1: the patched copy (`eco-src`), its synthesis, the ECO on the routed layout of release 1.0, and its views in `build/eco/flow` |
| `make signoff` | both releases from a clean build: the flow, the ECO, the sign-off command on both configurations and the own checks on both layouts |
| `make handoff` | copies the views that the level above reads into `views/` |
| `make check-lef`, `check-lib`, `check-pin-map` | the abstract, the hand-off constraints, the timing models and the pin map against the routed layout |
| `make scan-capture` | the scan capture test on the routed netlist, with the scan chain description |
| `make paths` | the worst path of each timing group and the near-critical endpoints |
| `make regress` | the testbench over 96 seeds of 2,000 frames against the reference model |
| `make mutant-proofs` | equivalence proofs of the mutants that no test can show |
| `make pictures` | the pictures in runs/, scaled with ImageMagick |

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the reference model, the testbench and the own white-box benches |
| `tests/cases/` | test inputs written by the project |
| `constraints/` | constraints by mode (functional and scan shift) |
| `flow/` | the layout stages and their settings |
| `checks/` | the project's own checks and the CI targets |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the open items |
| `eco/` | the RTL, model and testbench patches of release 1.1, its design description and make rules |
| `doc/` | specification, interface, design review and integration notes |
| `views/` | the committed hand-off views of release 1.0, and of release 1.1 in `views/1.1/` |
| `runs/` | the table of runs, records and pictures |

The documents start at [doc/specification.rst](doc/specification.rst).
