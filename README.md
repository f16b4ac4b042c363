Hotelier-BFD
============

Hotelier-BFD is the hard-decision LDPC decoder of an enterprise SSD
controller: a backtracking bit-flip decoder for a fixed quasi-cyclic code of
9,216 bits (72 block columns, 8 block rows, 128-bit circulants, column weight
4) that carries 8,192 data bits. It is built as a flat hard macro in ASAP7
with ten 128 x 64 SRAM macros, 128 flip lanes and a core clock of 941 ps at
the slow corner. The last whole sign-off run gave
SIGNOFF PASS (run 02 in [runs/](runs/runs.rst)). The figures below name the
run that made them.

<img src="runs/layout.png" alt="Layout of the block" width="360">

Targets
-------

Figures are from run 02 (commit ecb81c0 for the layout, sign-off at the
commit that recorded `runs/signoff.csv`) unless the row says otherwise.
Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps, setup uncertainty 28 ps, 5% OCV | setup slack +29.8 ps (estimate) | sign-off slack |
| Hold at FF | uncertainty 8 ps | hold slack +10.9 ps | sign-off slack |
| Fabric clock | 4.0 ns, setup uncertainty 120 ps | met in both modes | sign-off slack |
| Codeword stream | 380 ps in and out | met | sign-off sdc, slack |
| Decoded stream | 420 ps in and out | met | sign-off sdc, slack |
| Register port | 2.0 ns in and out | met | sign-off sdc, slack |
| Scan shift | 100 MHz, 3.0 ns port budgets | met, 16 chains shift | sign-off slack, `make ci-scan` |
| Starting utilization | 56% | 56.0% (59.9% after routing) | floorplan check, sign-off placement |
| Outline | about 1.4:1 | die 149.6 x 108.3 um, core 145.3 x 104.0 um | sign-off placement |
| SLVT share | at most 28% of cells | 5.3% | `make ci-slvt CI_STAGE=6_final` |
| Routing layers | signals M1 to M7 | no signal above M7 | sign-off routing |
| Static IR drop | 3% per rail, 2.0 mW per SRAM | 1.17% (estimate) | sign-off ir |
| Issue to syndrome update | at most 7 cycles | 6 cycles | `make ci-latency` |
| Iteration at 128 lanes | at most 79 cycles | 79 cycles | workload run, `FIGURE iteration_cycles` |
| Cells | about 50,000 | 34,409 synthesized, 40,966 placed | sign-off size, placement |
| SRAM macros | ten, 128 x 64 | ten | sign-off macros |
| Register file region | abutting the lanes | storage flops in their region, regions abut | floorplan check |
| Testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 100% lines and branches, 29 of 30 and 18 of 20 | sign-off coverage, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, own checks pass | `make signoff` on a clean clone of 7a0a7b4, run 02 |

There is one level, so no flat timing across a hierarchy is run. The block
is one of four in the controller, and its share of the 3% IR-drop limit at
the level above is given in [doc/integration.rst](doc/integration.rst).

RTL freeze
----------

The RTL is frozen as it stands at commit 16a660c, its last change, with 128 lanes. The outline that 56%
starting utilization gives for the netlist entering placement, with its
scan flip-flops, is a die of 149.58 x 108.27 um and a core of 145.26 x
103.95 um. It is fixed from here on, and an RTL change needs a reason from
a report, a review or a failing test, written in its commit.

Using the repository
--------------------

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Builds go to
`build/`, which you can make a link to a folder of your choice.

| Command | What it does |
|---|---|
| `make ci` | the test command: code table proof, sign-off function checks, flow through scan stitching with its checks, equivalence of the stitched netlist with the RTL, early sign-off, and the own checks |
| `make synth`, `floorplan`, `place`, `groute` | the flow by stage, each redone only when its inputs change |
| `make route`, `make final` | clock tree, routing, fill, ECO and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole flow from a clean build, the sign-off command and the own checks |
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
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, records and pictures |

The documents start at [doc/specification.rst](doc/specification.rst).
