Hotelier-BFD
============

Hotelier-BFD is the hard-decision LDPC decoder of an enterprise SSD
controller, a backtracking bit-flip decoder for a fixed quasi-cyclic code of
9,216 bits (72 block columns, 8 block rows, 128-bit circulants, column
weight 4) that carries 8,192 data bits. It is a flat hard macro in ASAP7
with ten 128 x 64 SRAM macros and 128 flip lanes. The current release, 3.0,
is the compact derivative, release 2.2's RTL at 889 ps at SS laid out again
in a die of 142.776 x 102.060 um (14,572 um2, 90% of the 16,195 um2 of
releases 1.0 to 2.2) with every port on the same edge and in the same order.

<img src="runs/09_layout_labeled.png" alt="Layout of release 3.0, with each SRAM macro named by its memory and the lane, register-file and suspect scan regions outlined" width="540">

Targets
-------

Release 3.0's figures are from run 09, the layout of commit f12c086, signed
off at f12c086, and release 2.2's from run 08, the layout of e1614f0,
signed off at c285380. Later commits add records and documents alone. Port
and crossing slacks are from `make paths`, which reads the flow's own
extraction and gives a few ps less than the sign-off on the paths that both
report. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Specification | Release 2.2 (run 08) | Release 3.0 (run 09) | Source |
|---|---|---|---|---|
| Core clock setup at SS (0.63 V, 100 C, 5% OCV) and hold at FF | 889 ps, uncertainty 28 ps for setup and 8 ps for hold | setup +21.5 ps (estimate), hold +11.2 ps | setup +37.3 ps (estimate), hold +10.8 ps | sign-off slack |
| Port budgets, in and out | 380 ps codeword, 420 ps decoded, 2.0 ns register port | cw inputs +12.2 ps and outputs +193.8 ps, dec_ready +64.2 ps and outputs +144.7 ps, register port +1,531.4 ps and +1,666.7 ps | cw inputs +34.5 ps and outputs +126.6 ps, dec_ready +72.7 ps and outputs +143.5 ps, register port +1,483.4 ps and +1,570.3 ps | `make paths` |
| Fabric clock and clock crossings | 4.0 ns with setup uncertainty 120 ps, crossings within one core_clk period | setup +1,531.4 ps, hold +14.5 ps, core to fabric +684.6 ps, fabric to core +212.1 ps | setup +1,483.4 ps, core to fabric +678.9 ps, fabric to core +110.5 ps | `make paths` |
| Scan | shift at 100 MHz with 3.0 ns port budgets, every flop captures its next state | setup +3.63 ns, 16 chains of at most 429 flops, 6,495 flops and 181 outputs captured with no mismatch | 16 chains of at most 429 flops, shift passes, 6,495 flops and 181 outputs captured with no mismatch | sign-off slack, `make ci-scan`, `make scan-capture` |
| Outline and starting utilization | about 1.4:1, die at most 16,196 um2 and 56%, for 3.0 at most 14,575 um2 and about 63% | 149.58 x 108.27 um (16,195 um2) with release 2.1's pins and LEF, 56.9%, 61.7% after routing | 142.776 x 102.060 um (14,572 um2) with release 2.2's pin order on each edge, 63.4%, 67.5% of the free area after routing | sign-off placement and frozen pin order, floorplan check |
| Power and static IR drop at TT, workload run and restore workload | at most 77.0 mW, 3% per rail with 2.0 mW per SRAM | 72.99 mW and 74.13 mW, 1.38% and 1.53% (estimates) | 72.92 mW and 74.05 mW, 1.68% and 1.82% (estimates) | sign-off power and ir |
| SLVT share | at most 28% of cells | 8.9% | 12.1% | `make ci-slvt CI_STAGE=6_final` |
| Issue to syndrome update, iteration at 128 lanes | at most 7 and 79 cycles | 6 and 79 cycles | 6 and 79 cycles | `make ci-latency`, workload run |
| Cells and macros | about 50,000 cells, ten 128 x 64 SRAMs | 35,079 synthesized, 42,895 placed with 432 spares, ten SRAMs with each clock pin behind its own clock gate | 35,079 synthesized, 44,480 placed with 432 spares, release 2.2's SRAMs and gates | sign-off size, placement and macros |
| Register file region | abutting the lanes | abutting, all 2,048 storage flops inside | abutting in two boxes, all 2,048 storage flops inside | floorplan check |
| Clock tree | for 3.0, skew no worse than run 06's 39.9 ps at SS, or its cause named | skew 51.2 ps at SS, 37.2 ps at FF | skew 81.5 ps at SS, 80.4 ps at FF, cause named in run 09 | clock report of the final layout |
| Testbench and regression | coverage 90%, mutants 26 of 30 and 14 of 20, no mismatch | 100% of lines and branches, mutants 28 of 30 and 19 of 20, 192,000 frames on 96 seeds in lock step with release 2.1 with no mismatch | release 2.2's on the same sources | sign-off coverage and mutants, [regression record](runs/regression.rst) |
| Routing | signals on M1 to M7, no global-route overflow | no signal above M7, 6 tracks over the reserve on 6 edges (open) | no signal above M7, 69 tracks over the reserve on 69 edges (open) | sign-off routing, `signoff/pending` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, nothing open (`--release` at c285380) | SIGNOFF PASS, 32 checks, nothing open (`--release` at f12c086, and at d6ecac2 with the waiver named bit by bit) | `signoff run --release` |

Signed off and open
-------------------

Release 3.0 is signed off (tag v3.0), and `make signoff` on a clean clone
of d6ecac2 with an empty HOME gave SIGNOFF PASS for all six releases and
the release 3.1 attempt, every own check passing and every layout equal to
its sums ([run 11](runs/11_unread_input_waiver.rst)). Release 3.0 closes the die area of the
1.125 GHz grade, from 16,195 to 14,572 um2, and the cause of release 2.2's
lost codeword margin, a hold repair that put eight lanes' inputs behind a
channel SRAM's hold buffers, shown by a rebuild of run 08 with that alone
changed. What earlier releases closed and left open is in the [release notes](doc/releases.rst).
Open in release 3.0:

* Global routing ends 69 tracks over its reserve on 69 edges, each one track over, listed in `signoff/pending` as are those of release 2.2 (6), releases 2.0 and 2.1 (9) and releases 1.0 and 1.1 (60). Detailed routing left 391 violations at its time limit, which the final repair's routes cleared.
* The core_clk skew is 81.5 ps at SS against run 06's 39.9 ps. Timing closes with it at +37.3 ps. Its cause is in runs/10: ten copies of tree buffers for the SRAM clock gates stand on the root net and add 28 ps to the builder's own 50.5 ps. The codeword inputs recover 22 of the 52 ps that release 2.2 lost, and the rest goes with the skew.
* Release 3.1, release 3.0 with a clock top level of its own (run 10), meets the skew (30.1 ps at SS, 35.8 ps at FF) and lowers the overflow to 63 tracks, but it loses 8.8 ps on the decoded inputs and draws 0.17 mW more, so it is not released and release 3.0 stays current. Its attempts and misses are in [run 10](runs/10_compact_cts.rst) and `signoff/pending`.
* The strip between the checkpoint SRAMs, their shared pin channel, holds cells at 96% of its free area.
* The SRAM macros have typical views only, and the power activity leaves glitches out, so the SRAM paths, the power and the IR drop are estimates. No ATPG tool is installed, so no fault coverage is given, and the scan chains hold 429 flops.
* The sign-off's own mutant draw runs the design description's benches alone, so it leaves sched_kill_stop alive, which the stop bench kills (`make stop-quiet-mutant`). On release 3.0 it leaves mutants 18 and 29 alive, as on release 2.2. Mutant 18 holds a register file's read-gate enable at 1, which no port shows and the lock-step bench's pulse count catches.

There is one level, so no flat timing across a hierarchy is run. The block
is one of four in the controller, and its share of the 3% IR-drop limit at
the level above is given in the [integration notes](doc/integration.rst).
The RTL was frozen at commit 16a660c with 128 lanes, and the outline with
it. An RTL change needs a reason from a report, a review or a failing test,
written in its commit, and each later release applies its change to a copy.

Using the repository
--------------------

You need the installed sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS signs a release off), and the synthesis,
layout, simulation and equivalence tools that [Tools](tools/README.rst) in
`tools/` names with their versions and steps. Builds go to `build/`, which
you can make a link to a folder of your choice.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs with an empty HOME after it installs what the checks use and checks that the design tools are installed |
| `make signoff` | all six releases and the release 3.1 attempt from a clean build: the flows, both ECOs, the sign-off command on each configuration and the own checks on each layout |

CI runs two checks at a time within the machine's cores (`.ci/run` reads
them). On a clean clone of 10adbdc with an empty HOME it passed in 16 min 51
s, beside two sign-off runs of the release 3.1 attempt, its build at 1,279
MiB at most (sampled every 15 s), against 23 min 59 s and 1,318 MiB for
1b3ab3a, which ran its checks one at a time.

The other releases, the flow by stage and each release's build and own checks
are in the [release notes](doc/releases.rst) (Commands by release), the other
checks in the [verification notes](doc/verification.rst) and the hand-off views
in the [integration notes](doc/integration.rst). The documents start at the
[block specification](doc/specification.rst).
