Releases
========

Release 3.1, not released
-------------------------

Release 3.1 was to be release 3.0 with a clock distribution designed from
the floorplan and its routing relieved: release 3.0's function, clock,
power, footprint, pins and LEF, with the core_clk skew at most 40 ps and
no global-route overflow. Its layout is run 10, built by ``make
grade-cts-layout`` into ``build/1125mhz_compact_cts`` from
``grade_1125mhz_compact_cts/settings.tcl``, and its configuration
``signoff/hotelier_bfd_1125mhz_compact_cts.toml`` includes release 3.0's
locked limits unchanged. Run 10 meets the skew (30.1 ps at SS, 35.8 ps at
FF, against 81.5 and 80.4 ps), lowers the mean insertion (215.8 and 129.0
ps), the overflow (63 tracks against 69), the densest window (76.1%
against 96.4%) and the hold buffers (260.8 against 305.2 um2), closes
detailed routing in the router's second call, and signs off with setup
+40.5 ps and hold +10.8 ps. It loses 8.8 ps on the decoded inputs
(+63.9 against +72.7 ps) and draws 0.17 mW more on the workload run
(73.09 against 72.92 mW), where the plan allowed neither. So it is not
released: release 3.0 stays current, there is no tag v3.1, and the level
above keeps release 3.0's views. The attempts, their causes and the full
table are in runs/10, and the misses in ``signoff/pending``.

The settings that only release 3.1's settings set (``clock_top_*``,
``density_caps``, ``route_calls``) leave the other releases as they were:
their layouts, rebuilt with the final scripts on a clean clone, equal the
sums below (the rebuild section of release 3.0 gives the run).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make grade-cts-layout``
     - run 10's layout and views in ``build/1125mhz_compact_cts``
   * - ``make grade-cts-signoff``
     - its sign-off and own checks
   * - ``make grade-cts-area``, ``grade-cts-macro-clocks``,
       ``grade-cts-pictures``, ``clock-compare-3.0``, ``clock-compare-3.1``
     - its area and routing-demand tables, SRAM clocks, pictures, and the
       clock trees of releases 3.0 and 3.1 stage by stage

Release 3.0
-----------

Release 3.0 is the compact derivative of release 2.2: release 2.2's RTL,
function, ports, register map and cycle counts at the same 889 ps, laid
out again in a die of 142.776 x 102.060 um (14,572 um2), 90.0% of the
frozen 16,195 um2, with every port on the same edge and in the same order
along it. It is run 09, built by ``make grade-compact-layout`` into
``build/1125mhz_compact`` and signed off under
``signoff/hotelier_bfd_1125mhz_compact.toml``, whose locked limits are
release 2.2's with die_area_um2 at most 14,575. ``signoff run
signoff/hotelier_bfd_1125mhz_compact.toml --record`` on the layout of
commit f12c086, and then ``--release`` at f12c086, where the record is
committed, gave SIGNOFF PASS with 31 and 32 checks passed and nothing
open, every goal met. The release is tagged v3.0. Its configuration with
the unread-input waiver named bit by bit (d6ecac2) gave SIGNOFF PASS with
``--release`` again at d6ecac2 (runs/11). It is a new footprint: the level
above places it in a spot of its own, and releases 1.0 to 2.2 keep theirs.

Every file of release 3.0 is its own: ``grade_1125mhz_compact/`` (settings,
make rules and the settings of the confirming rebuild of run 08), the
configuration, ``views/3.0/`` and ``doc/pin_map_3.0.rst``. The flow reads
new settings that only release 3.0's settings set (``checkpoint_orients``,
``channel_srams_below_pins``, ``register_file_clear_of_checkpoints``,
``suspect_scan_region``, ``pin_order_table``, ``spare_cluster_count``,
``sram_hold_first``, ``sram_gate_driver_copies`` and
``hold_trim_ports``), so the other releases' stages do what they did:
release 2.2's floorplan database was rebuilt byte for byte with the new
floorplan script, and the rebuild of all six releases from a clean clone
(below) shows releases 1.0 to 2.2 at their sums.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* The controller carries four instances of the block, so its area is paid
  four times on each die. Release 2.2's core held its standard cells at 54%
  of the area that macros and halos leave, with a 20 um strip above the
  register file band at about 50% (runs/09).
* The area plan (specification, Release 3.0) keeps the lane and register
  file bands at their area and densities and every SRAM channel at 12 um,
  and takes the 1,567 um2 from the logic outside the bands. At 97.7 um of
  core height both channel SRAMs stand below the codeword pins, the second
  checkpoint SRAM turns R0 beside the first, the register file band rises
  past the checkpoint SRAMs only east of them, and the suspect scan has a
  region in the codeword opening and the SRAM row gap.
* Release 2.2 had lost 52 ps on the codeword inputs because the hold repair
  put eight lanes' inputs behind a channel SRAM's chain of hold buffers.
  The SRAM inputs are now repaired first, which a rebuild of run 08 with
  that change alone confirmed (+12.2 to +49.5 ps). The final repair also
  takes back the two or three hold buffers too many that estimated wires
  put ahead of each lane flip-flop, and each SRAM's clock gates hang on a
  copy of their tree buffer, so that their wires load no branch of
  registers.
* No RTL changed. Release 3.0's bench, coverage and mutants are release
  2.2's on the same sources, and CI runs only release 3.0's lock and design
  checks and the pin order's case with a swapped pair.

Targets
~~~~~~~

Release 2.2's targets hold unchanged, all at once, with the die at most
14,575 um2. Figures that rest on the SRAM macros' typical-only views are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS, both modes
     - 889 ps, setup uncertainty 28 ps, 5% derates, 10% on the SRAMs
     - setup slack +37.3 ps (estimate)
     - run 09 sign-off
   * - Hold at FF, both modes
     - uncertainty 8 ps
     - +10.8 ps
     - run 09 sign-off
   * - Fabric clock
     - 4.0 ns, setup uncertainty 120 ps
     - setup +1,483.4 ps
     - ``make paths`` on run 09
   * - Port budgets, with release 2.2's lost margin recovered
     - 380 ps codeword, 420 ps decoded, 2.0 ns register port
     - cw inputs +34.5 ps (run 06 +63.9 ps, run 08 +12.2 ps), outputs
       +126.6 ps; dec_ready +72.7 ps, outputs +143.5 ps; register port
       +1,483.4 ps and +1,570.3 ps
     - ``make paths`` on run 09
   * - Outline
     - about 1.4:1, die at most 14,575 um2
     - 142.776 x 102.060 um, 1.40:1, 14,572 um2
     - run 09 sign-off, goals; floorplan check
   * - Pins
     - each port on release 2.2's edge, in the same order
     - 376 signal pins on 4 edges in release 2.2's order
     - run 09 sign-off, frozen pin order; ``make check-pin-order``
   * - Power at TT
     - at most 77.0 mW on the workload run and on the restore workload
     - 72.92 mW and 74.05 mW (estimates)
     - run 09 sign-off; the same check with the restore workload
   * - Static IR drop
     - 3% per rail, 2.0 mW per SRAM
     - 1.68% on the workload run, 1.82% on the restore workload (estimates)
     - run 09 sign-off
   * - SLVT share
     - at most 28% of cells
     - 12.1%
     - ``make ci-slvt CI_STAGE=6_final`` on run 09
   * - Routing layers
     - signals on M1 to M7
     - no signal above M7
     - run 09 sign-off
   * - Issue to syndrome update
     - at most 7 cycles
     - 6 cycles
     - ``make ci-latency`` on the 2.2 RTL
   * - Iteration at 128 lanes
     - at most 79 cycles
     - 79 cycles
     - run 09 sign-off, workload run
   * - Register file region
     - one region abutting the flip lanes
     - two boxes abutting the lane band, all 2,048 storage flops inside
     - floorplan check on run 09
   * - Scan
     - 16 chains, shift at 100 MHz, capture
     - 16 chains of at most 429 flops; shift and capture pass on the routed
       netlist
     - ``make ci-scan``, ``make scan-capture`` on run 09
   * - Spare cells
     - release 2.0's kinds, number and clusters
     - 504 spares and tie cells and 72 tie nets of release 2.0 by name,
       kind and tie net, in 36 clusters over the new core
     - ``make ci-spares`` against run 06
   * - Clock tree
     - skew no worse than run 06's 39.9 ps at SS, or its cause named
     - 81.5 ps at SS, 80.4 ps at FF; cause in runs/09; SRAM clocks -45.8 to
       -6.1 ps from their flip-flops at SS
     - ``flow/clock_report.tcl``, ``make grade-compact-macro-clocks``
   * - Global route
     - aiming at 0
     - 69 tracks over the reserve on 69 edges (open, ``signoff/pending``)
     - run 09
   * - Router and DRC
     - 0 violations
     - 0 router violations, DRC and LVS clean
     - run 09 sign-off
   * - Faults of the release
     - at least one, caught
     - two codeword pins swapped in the final layout, caught by the frozen
       pin order
     - run 09 sign-off, faults

Area before and after
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 08)
     - Release 3.0 (run 09)
   * - Die
     - 149.58 x 108.27 um, 16,195 um2
     - 142.776 x 102.060 um, 14,572 um2
   * - Core free of macros and halos
     - 10,787 um2
     - 9,244 um2
   * - Standard cells at the start of placement and routed, with taps
     - 5,903 um2 and 6,193 um2
     - 5,891 um2 and 6,311 um2
   * - Of them hold buffers, routed
     - 205.5 um2
     - 305.2 um2
   * - Starting utilization, and cells over free area routed
     - 56.9%, 56.7%
     - 63.4%, 67.5%

Hand-off files
~~~~~~~~~~~~~~

The views of release 3.0 are committed in ``views/3.0/``, each held by a
[[rebuilt]] entry of its configuration to the one that ``make
grade-compact-layout`` builds in ``build/1125mhz_compact/flow/views``. The
layout, the routed netlist and the parasitics:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``hotelier_bfd.gds``
     - 79134490
     - ``797566f78452b2cf19f2b02346b977c2b1c8d0ee269c250f62e062c3bbe36e6d``
   * - ``hotelier_bfd.v``
     - 11356916
     - ``75c4d72f1fa5e18ce3312d2734f8add7a435b05e04af0b54ddc66f8bc170c39c``
   * - ``hotelier_bfd_slow.spef``
     - 79165784
     - ``5e032b246f8b19cc9c83ca7dff91893dc8bfe8c352b2b344b319fbcd0925d9c8``
   * - ``hotelier_bfd_typical.spef``
     - 79165793
     - ``b46d693945d46440afab5ee7f904a3bf6e964641bab2396d76cc35c47ee1dda2``
   * - ``hotelier_bfd_fast.spef``
     - 79165834
     - ``c12cb826e2658d1db5feedb77a4f291e26125ed1dc41415c7aa362f6711836fc``

Six releases rebuild
~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of d6ecac2 with an empty HOME and the
locked limits beside it (run 11, ``runs/11_unread_input_waiver.rst``) built
every layout from nothing and gave SIGNOFF PASS for release 1.0 (31 checks),
release 1.1 (32), release 2.0 (32), release 2.1 (32), release 2.2 (32),
release 3.0 (32, the record compared) and the release 3.1 attempt (32),
lock included in each, every own check passing on each layout, and the
GDS, routed netlist and SPEF of all six releases with the 30 sums of these
notes. It took 199 minutes, with four of the layouts built beside it, a CI
run and release 3.0's ``--release`` run. The flow scripts of the release
3.1 attempt change the tree, global placement and detailed route stages
only under settings that release 3.1 alone sets.

Open and estimated
~~~~~~~~~~~~~~~~~~

* The clock tree's skew is 81.5 ps at SS against run 06's 39.9 ps. The tree
  builder's own tree has 50.5 ps on this placement, with its four top
  branches 49 ps apart, and a larger limit gave the same tree (runs/09).
  Timing closes with it, at +37.3 ps.
* The codeword inputs recover 22 of the 52 ps that release 2.2 lost, to
  +34.5 ps against run 06's +63.9 ps. The rest goes with the skew.
* Global routing ends 69 tracks over its reserve on 69 edges, each one
  track over. Detailed routing left 391 violations at its time limit, which
  the final repair's routes cleared.
* The strip between the checkpoint SRAMs, their shared pin channel, holds
  cells at 96% of its free area.
* Power and IR drop rest on the SRAMs' typical views and stated power, and
  the activity leaves glitches out, so they are estimates.
* The sign-off's mutant draw leaves mutants 18 and 29 alive, as in release
  2.2 on the same sources. The lock-step bench's pulse count kills 18.
* No ATPG is run, and the chains hold 429 flops.

Release 2.2
-----------

Release 2.2 is the 1.125 GHz grade after power recovery: release 2.1's
function at every port and in every cycle, at the same 889 ps, in the same
outline and with the same pins, for 72.99 mW on the workload run against
release 2.1's 87.79 mW. It is run 08, laid out again from RTL by ``make
grade-lp-layout`` into ``build/1125mhz_lp`` on run 06's floorplan, and
signed off under ``signoff/hotelier_bfd_1125mhz_lp.toml``, whose locked
limits are release 2.1's with a goal of 77.0 mW on the workload run.
``signoff run signoff/hotelier_bfd_1125mhz_lp.toml --record`` on the
layout of commit e1614f0, and then ``--release`` at c285380, where the
record is committed, gave SIGNOFF PASS with 31 and 32 checks passed and
nothing open, the power goal and both faults of the gates included. The release is tagged v2.2.

Every file of release 2.2 is its own: ``grade_1125mhz_lp/`` (the RTL
patch, settings, design description and make rules), the configuration,
``views/2.2/`` and the lock-step bench. The flow reads two new settings,
``sram_gate_master`` and ``sram_gate_levels``, and a list of constant
ports to buffer, ``buffered_constant_ports``, that only release 2.2's
settings set, so the tree step of the other releases does what it did. The
rebuild of all five releases from a clean clone (below) shows releases
1.0 to 2.1 at their sums.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Release 2.1 clocked every SRAM clock pin in every cycle, and the macros'
  Liberty charges each edge, 3.03 mW a pin at 889 ps, 48.4 mW for the 16
  pins. The pins are used in 31% to 87% of cycles (runs/08).
* A clock gate with test enable now stands in front of each of the 16
  pins, inside the SRAM wrappers, opened by the pin's own enable: the chip
  enable of a single-port macro, the read or write enable of a register
  file's port. test_mode opens every gate. The change is the patch
  ``grade_1125mhz_lp/clock_gates_rtl.patch`` on a copy of release 2.1's
  sources (``make grade-lp-src``). No port, memory content or cycle count
  changes (specification, Release 2.2).
* The layout is new from RTL on run 06's floorplan. The tree step puts
  each gate beside its SRAM pin, as an ICGx4, and hangs it two levels
  above the nearest leaf buffer, so the SRAMs are clocked -6.6 to +16.0 ps
  from the flip-flops that talk to them at SS. test_mode gets a buffer at
  its pin, since one unbuffered net to 24 gates broke the slew limit.
* The flip-flops, clock tree and logic were left as they are. Gating
  registers was not tried, since it would cost setup and hold margin on a
  tree that balances gated branches coarsely, and the duty of their
  enables was not measured (runs/08).

Targets
~~~~~~~

Release 2.1's targets hold unchanged, all at once. Figures that rest on the
SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS, both modes
     - 889 ps, setup uncertainty 28 ps, 5% derates, 10% on the SRAMs
     - setup slack +21.5 ps (estimate)
     - run 08 sign-off
   * - Hold at FF, both modes
     - uncertainty 8 ps
     - +11.2 ps
     - run 08 sign-off
   * - Fabric clock
     - 4.0 ns, setup uncertainty 120 ps
     - setup +1,531.4 ps, hold +14.5 ps
     - ``make paths`` on run 08
   * - Port budgets
     - 380 ps codeword, 420 ps decoded, 2.0 ns register port
     - cw inputs +12.2 ps, outputs +193.8 ps; dec_ready +64.2 ps, outputs
       +144.7 ps; register port +1,531.4 ps and +1,666.7 ps
     - ``make paths`` on run 08
   * - Scan
     - 16 chains, shift at 100 MHz, capture
     - 16 chains of at most 429 flops; shift and capture pass on the routed
       netlist; the gates open in test mode
     - ``make ci-scan``, ``make scan-capture`` on run 08
   * - Outline, pins, pin order
     - those of release 2.1, die at most 16,196 um2
     - 149.58 x 108.27 um (16,195 um2); the LEF equals release 2.1's
     - run 08 sign-off, frozen; ``make grade-lp-lef-outline``
   * - Power at TT
     - at most 77.0 mW on the workload run and on the restore workload
     - 72.99 mW and 74.13 mW (estimates)
     - run 08 sign-off, goals; the same check with the restore workload
   * - Static IR drop
     - 3% per rail, 2.0 mW per SRAM
     - 1.38% on the workload run, 1.53% on the restore workload
       (estimates)
     - run 08 sign-off
   * - SLVT share
     - at most 28% of cells
     - 8.9%
     - ``make ci-slvt CI_STAGE=6_final`` on run 08
   * - Routing layers
     - signals on M1 to M7
     - no signal above M7
     - run 08 sign-off
   * - Issue to syndrome update
     - at most 7 cycles
     - 6 cycles
     - ``make ci-latency`` on the 2.2 RTL
   * - Iteration at 128 lanes
     - at most 79 cycles
     - 79 cycles
     - run 08 sign-off, workload run
   * - Register file region
     - one region abutting the flip lanes
     - abutting, all 2,048 storage flops inside
     - floorplan check on run 08
   * - Spare cells
     - release 2.0's kinds, number and clusters
     - 504 spares and 72 tie nets of release 2.0 by name, kind and cluster
     - ``make ci-spares`` against run 06
   * - Global route
     - no more than run 06's 9 tracks, aiming at 0
     - 6 tracks over the reserve on 6 edges (open, ``signoff/pending``)
     - run 08
   * - Cycle equivalence with release 2.1
     - every output in every cycle
     - 13 runs and 96 regression seeds in lock step, no mismatch; a gate a
       cycle late caught
     - ``make grade-lp-lockstep-runs``, ``grade-lp-lockstep-regress``,
       ``grade-lp-lockstep-late``
   * - Testbench
     - coverage 90%, mutants 26 of 30 and 14 of 20
     - 100% of 558 lines and 215 branches, mutants 28 of 30 and 19 of 20
     - run 08 sign-off
   * - Faults of the change
     - at least one, caught
     - a register file's write gate that needs a read, and a single-port
       gate closed in writes, both caught by the bench
     - run 08 sign-off, faults

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - 2.1 workload
     - 2.2 workload
     - 2.1 restores
     - 2.2 restores
   * - Ten SRAM macros, 20.0 mW stated included
     - 70.19 mW
     - 55.32 mW
     - 70.26 mW
     - 57.23 mW
   * - Clock tree and clock gates
     - 4.04 mW
     - 3.97 mW
     - 4.03 mW
     - 3.97 mW
   * - Flip-flops
     - 8.42 mW
     - 8.45 mW
     - 8.25 mW
     - 8.29 mW
   * - Logic
     - 5.15 mW
     - 5.25 mW
     - 4.55 mW
     - 4.64 mW
   * - Total
     - 87.79 mW
     - 72.99 mW
     - 87.09 mW
     - 74.13 mW

Hand-off files
~~~~~~~~~~~~~~

The views of release 2.2 are committed in ``views/2.2/``, each held by a
[[rebuilt]] entry of its configuration to the one that ``make
grade-lp-layout`` builds in ``build/1125mhz_lp/flow/views``. The LEF equals
release 2.1's. The layout, the routed netlist and the parasitics:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``hotelier_bfd.gds``
     - 80662034
     - ``7709125670fee775a5949a0c72ee5cf9cf1416bdd17b3203dbad18e48afb6300``
   * - ``hotelier_bfd.v``
     - 13602072
     - ``f4924df45f1df3fbb2bb24223a1c017159e6fee8df7f56fa8b6c257c02c43b8d``
   * - ``hotelier_bfd_slow.spef``
     - 75975167
     - ``362fbdbf255c4b7da01adc14f8a3c159a63a31560f5e59b8705d6f4ead8f53f3``
   * - ``hotelier_bfd_typical.spef``
     - 75975172
     - ``11d6b856afac2632f9950b55eaee51dfe9d335bdee262ea83bbabfd2f32019ec``
   * - ``hotelier_bfd_fast.spef``
     - 75975268
     - ``0159f19ec2a8e6ce64a376cf9798d3c4f3acf87c2a53bbcbb118a5ec176d74ee``

Five releases rebuild
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of 72e4746 with an empty HOME and the
locked limits beside it took 103 minutes, partly beside two CI runs:
SIGNOFF PASS for release 1.0 (31 checks), release 1.1 (32), release 2.0
(32), release 2.1 (32) and release 2.2 (32), lock included in each, every
own check passing on each layout, and the GDS, routed netlist and SPEF of
all five releases with the sums of these notes. The later commits change
documents and CI targets alone. CI (``.ci/run`` on a clean clone of
4859eb8 with an empty HOME) passed in 26 min 22 s beside it, with its
build at 1.29 GB at most.

Open and estimated
~~~~~~~~~~~~~~~~~~

* Global routing ends 6 tracks over its reserve on 6 edges, each one track
  over, against run 06's 9. Detailed routing clears them.
* The setup margin is +21.5 ps against release 2.1's +51.7 ps. The worst
  path is a codeword input into its lane, whose capture clock arrives 25
  ps before the port budget's reference register and which carries seven
  hold buffers.
* Power and IR drop rest on the SRAMs' typical views and stated power, and
  the activity leaves glitches out, so they are estimates.
* The sign-off's mutant draw leaves mutant 18 alive (a read-gate enable
  held at 1), which no port can show. The lock-step bench's pulse count
  catches it, in CI.
* No ATPG is run, and the chains hold 429 flops.

Release 2.1
-----------

Release 2.1 is release 2.0 with one rule of the refresh alert changed, made
in metal and vias alone with release 2.0's spare cells, so that no base
layer changes. With the codeword's working REFRESH_THRESHOLD at 0, no
status beat raises the refresh alert or counts in REFRESH_ALERTS, whatever
its restores and corrected fields; with a working threshold that is not 0
the rule of release 1.1 stands (specification, Refresh alert). It is run
07, built by ``make grade-eco-layout`` into ``build/1125mhz_eco`` from
release 2.0's routed database, and signed off under
``signoff/hotelier_bfd_1125mhz_eco.toml``, which includes the locked limits
of the grade after a metal-only change (889 ps, as for release 2.0), a
[frozen] table against release 2.0's final DEF and the change's own goals.
``signoff run signoff/hotelier_bfd_1125mhz_eco.toml --record`` and then
``--release`` at commit 047ca8c gave SIGNOFF PASS with 32 checks passed and
nothing open, the frozen table, the goals and both faults of the change
included. The release is tagged v2.1.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* REFRESH_THRESHOLD's field says 0 for none, but in releases 1.1 and 2.0 a
  codeword corrected after a restore raised the alert and counted even at
  0, so firmware could not turn the alert and its counter off. The RTL,
  model, bench and unit-bench changes are the patches in
  ``grade_1125mhz_eco/``, applied to a copy of release 2.0's sources
  (``make grade-eco-src``). The bench changes only the expectations that
  the rule changes and adds directed cases at threshold 0.
* The change is one AND of two nets that release 2.0's netlist already
  has: the refresh event's restore-or-threshold term and the working
  threshold's nonzero flag. ``spare_nand2_38`` and ``spare_inv_38`` of
  cluster 19, about 10 um from the logic, take it. Five nets change, and
  no cell is added, removed, moved or resized (run 07).
* The five nets are routed on M2 to M4 in a copy of the layout that holds
  every other wire, and drawn back into release 2.0's database. Six masks
  change: V1, M2, V2, M3, V3 and M4. M1 is equal once merged, since each new
  V1 via lands inside a cell pin, and every mask from V4 up is equal
  (``make grade-eco-masks``).
* The flow changes are a new value of ``FLOW_KIND`` (``spare``) and
  variables whose defaults keep the earlier builds, so releases 1.0, 1.1
  and 2.0 rebuild to their sums.

Four releases rebuild
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of 047ca8c with an empty HOME and the
locked limits beside it took 72 minutes, partly beside a CI run: SIGNOFF
PASS for release 1.0 (31 checks), release 1.1 (32), release 2.0 (32) and
release 2.1 (32), lock included in each, every own check passing on each
layout (the masks, the used spares and the unit benches of release 2.1
among them), and the GDS, routed netlist and SPEF of all four releases
with the sums of these notes. CI (``.ci/run`` on a clean clone of the same
commit with an empty HOME) passed in 21 min 55 s beside it, with its build
at 1.34 GB at most.

Targets
~~~~~~~

Release 2.0's targets hold unchanged, all at once. Figures that rest on the
SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock at SS, both modes
     - 889 ps, setup uncertainty 28 ps, 5% derates, 10% on the SRAMs
     - setup slack +51.7 ps (estimate), the new path +44.7 ps
     - run 07 sign-off, ``make paths``
   * - Hold at FF, both modes
     - uncertainty 8 ps
     - +10.8 ps
     - run 07 sign-off
   * - Fabric clock
     - 4.0 ns, setup uncertainty 120 ps
     - setup +1,515.0 ps, hold +15.8 ps
     - ``make paths`` on run 07
   * - Port budgets
     - 380 ps codeword, 420 ps decoded, 2.0 ns register port
     - cw inputs +65.9 ps, outputs +98.3 ps; dec_ready +88.5 ps, outputs
       +152.3 ps; register port +1,515.0 ps and +1,669.8 ps
     - ``make paths`` on run 07
   * - Scan
     - 16 chains, shift at 100 MHz, capture
     - the chains and scan description of release 2.0; shift and capture
       pass on the routed netlist
     - ``make ci-scan``, ``make scan-capture`` on run 07
   * - Outline, pins, pin order, base layers, clock tree
     - those of release 2.0
     - unchanged; the LEF equals release 2.0's
     - run 07 sign-off, frozen; ``make grade-eco-lef-outline``
   * - Metal-only change
     - cells added, removed, moved and resized 0; nets rerouted at most 5
     - 0, 0, 0, 0 and 5
     - run 07 sign-off, goals
   * - Masks
     - as few as the change needs, none above M4
     - V1, M2, V2, M3, V3, M4
     - ``make grade-eco-masks``
   * - SLVT share
     - at most 28% of cells
     - 6.9%
     - ``make ci-slvt CI_STAGE=6_final`` on run 07
   * - Routing layers
     - signals on M1 to M7
     - no signal above M7; the change on M2 to M4
     - run 07 sign-off
   * - Static IR drop
     - 3% per rail, 2.0 mW per SRAM
     - 1.84% on the workload run; 1.84% on the restore workload run
       (estimates)
     - run 07 sign-off, ``runs/07_spare_eco.rst``
   * - Power at TT
     - none given
     - 87.788 mW on the workload run, 87.091 mW on the restore workload
       (estimates)
     - run 07 sign-off, ``runs/07_spare_eco.rst``
   * - Issue to syndrome update
     - at most 7 cycles
     - 6 cycles
     - ``make ci-latency`` on the 2.1 RTL
   * - Iteration at 128 lanes
     - at most 79 cycles
     - 79 cycles
     - run 07 sign-off, workload run
   * - Register file region
     - one region abutting the flip lanes
     - release 2.0's cells in release 2.0's places
     - run 07 sign-off, frozen base layers
   * - Testbench
     - coverage 90%, mutants 26 of 30 and 14 of 20
     - 100% of 558 lines and 215 branches, mutants 29 of 30 and 19 of 20
     - run 07 sign-off
   * - Regression
     - no mismatch
     - 192,000 frames on 96 seeds at 889 ps, no mismatch; 3,433 codewords
       corrected after restores at threshold 0, none raising the alert
     - ``make grade-eco-regress``, ``runs/regression_2.1_summary.rst``
   * - Faults of the change
     - at least one, caught
     - release 2.0's rule in the 2.1 RTL, caught by the bench; the change
       left out of the final DEF, caught by the gate-level runs
     - run 07 sign-off, faults

Masks changed
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mask
     - Changed
     - Why
   * - Base layers, V0
     - no
     - no cell is added, moved or resized
   * - M1
     - no
     - the new V1 vias land inside the cells' M1 pins
   * - V1
     - yes
     - the spares' pins and the logic's pins take their new nets
   * - M2, V2, M3, V3, M4
     - yes
     - the five nets' new routes, 40 um of wire and 69 vias
   * - V4 to M9
     - no
     - the change is routed below M5

Hand-off files
~~~~~~~~~~~~~~

The views of release 2.1 are committed in ``views/2.1/``, each held by a
[[rebuilt]] entry of its configuration to the one that ``make
grade-eco-layout`` builds in ``build/1125mhz_eco/flow/views``. The LEF and
the scan description equal release 2.0's, and the two SDC files too. The
layout, the routed netlist and the parasitics:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``hotelier_bfd.gds``
     - 80711816
     - ``37c481aafcfe3144f339f3c691954e90599f5956a8caee5a5d32e2ca5993875e``
   * - ``hotelier_bfd.v``
     - 13574518
     - ``eb8b06cd3ba38a8a38bfb0377f6c0d1c4ac78610c8f0e351af0727cb934043f7``
   * - ``hotelier_bfd_slow.spef``
     - 75573776
     - ``ae3e5cb4ed9e2d6301b30da0ee063677b99ccc1baf3e3562eba6f808fa426bb1``
   * - ``hotelier_bfd_typical.spef``
     - 75573784
     - ``0c69c6261228e6e1c8f6974bb17218027cc06e521f940cea41105f7f00b84c6e``
   * - ``hotelier_bfd_fast.spef``
     - 75573920
     - ``140a1d78f3c6f4692f8e8a8a22a4c3e348b913709dec4aa18788fa1581a69ba3``

Open and estimated
~~~~~~~~~~~~~~~~~~

* Release 2.0's open items stand: the global-route overflow of release
  2.0's layout (9 tracks), the estimates that rest on the SRAMs' typical
  views, no ATPG, and the chains of 429 flops.
* The sign-off's mutant draw leaves the sequencer mutant 107 (kill without
  stop) alive, since its runs are the design description's. ``make
  stop-quiet-mutant``, in CI, kills it with a white-box bench.
* The threshold comparison's own nonzero term is now redundant with the new
  one. It stays, since removing it would need a base-layer change.
* Spares left for the next change are listed in the specification (Spare
  cells).

Release 2.0
-----------

Release 2.0 is the 1.125 GHz grade of the decoder: the function, register
map and ports of release 1.1 with a core clock of 889 ps at the slow
corner, laid out again from RTL in the outline and with the pins and pin
order of release 1.1, so that the level above can place either grade in
the same spot. It is run 06, built by ``make grade-layout`` into
``build/1125mhz`` from release 1.1's sources with the grade's own modules
in ``grade_1125mhz/rtl/``, and signed off under
``signoff/hotelier_bfd_1125mhz.toml``, which includes the grade's locked
limits.

``signoff run signoff/hotelier_bfd_1125mhz.toml --release`` on commit
a9f4768 gave SIGNOFF PASS, but its design description ran the locked
bench's registers and refresh tests in the other order, in place of the
run ``+test=registers,refresh +seed=7``, which failed at 889 ps. That swap
was undone at 97b767f, and the run stood open in ``signoff/pending``. The
failure was the bench's: its refresh test counted REFRESH_ALERTS from 0,
and at 889 ps the registers test ahead of it raises 3 alerts with seed 7,
which the design, the model and the bench's register model agree on. The
bench correction ``tb_fixes/refresh_start_count.patch``, applied after the
locked patches in every copy that runs the refresh test (releases 1.1, 2.0
and 2.1), starts the count from the register model's value of
REFRESH_ALERTS and checks the counter against it (verification notes,
Release 2.0 at 889 ps). Every design description keeps its twelve runs.

On the same layout, with the same sums, ``signoff run
signoff/hotelier_bfd_1125mhz.toml --record`` and then ``--release`` at
commit b2ac399 gave SIGNOFF PASS with 32 checks passed and nothing open:
bench 16 of 16 runs, gatesim 24 of 24, coverage 100% of 558 lines and 215
branches, and mutants 29 of 30 and 19 of 20. The pending rows of the run and
the configuration variant ``refresh_first`` are gone. This sign-off is
tagged v2.0.1; the tag v2.0 stays at f87d9a0, whose claim rested on the
swapped run.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Run 05 placed release 1.1 at 889 ps and found one failing stage, the
  syndrome weight's first count stage (-25.8 ps for release 1.1's netlist,
  -31.9 ps resynthesized). The weight now counts 64 groups of 16 bits and
  adds them into 8 parts, with both count registers loaded in every cycle,
  and keeps its latency: placed, its stages have +42.8, +48.1 and +59.4 ps
  (specification, Release 2.0). ``make grade-proof`` proves it equal to
  release 1.1's weight in every cycle that the restart controller reads.
* The status counters take dec_ready only as their enable, no longer in
  their carry chains, which the review of release 1.1 asked for. The path
  from dec_ready had +6.7 ps at 941 ps in the ECO layout of release 1.1 and
  has +86.5 ps at 889 ps here (``make paths``). The counters and IRQ_STATUS
  still update in the cycle of the status beat, proved by ``make
  grade-proof`` against release 1.1's register unit.
* The floorplan keeps release 1.0's macro arrangement and adds three
  settings of the grade (run 06): the pins come from a table of release
  1.1's pins, the top-level gates that only the lanes or the register file
  drive join their regions, and the lane band reaches west over the free
  corner at 55% density. Global-route overflow fell from 153 to 9 tracks.
* About 1% spare cells (432 gates and flip-flops in 36 clusters, named
  ``spare_<kind>_<n>``) are placed after scan stitching, tied off and kept
  from repair, for metal-only changes (specification, Spare cells).
* The final stage routes the nets of the last router violations again,
  which cleared an end-of-line spacing violation at the south pins.
* The scan chains are balanced within each clock: 15 core_clk chains of 428
  or 429 flops and one fab_clk chain of 63, against chain 14 at 467 in
  release 1.1. The pins keep sixteen chains, so the grade's chains stand 7%
  over the plan's 400 flops, and its floorplan check allows 430.
* The mutant left alive by the clean-clone draw on release 1.1's copy
  (``u_restart.u_scan.slot_group_s1[8]`` stuck at 0) changes no output:
  stage S2 reads the counters that stage S1 read a cycle earlier, so the
  first bit found never lies past position 7. ``make
  mutant-proof-scan_lane_group``, run again for this release, proved it
  equivalent after 786 s, and the suspect scan's new unit bench shows the
  same (verification notes, Surviving mutants).
* The locked bench's run ``+test=registers,refresh +seed=7`` failed at
  889 ps on release 1.1's RTL unchanged, because the refresh test counted
  REFRESH_ALERTS from 0 and the registers test before it raises alerts at
  this period. The bench correction above closes it. ``make
  grade-refresh-evidence`` keeps showing in CI that the uncorrected bench
  fails that run with "REFRESH_ALERTS is 3, 0 alerts were raised" and that
  the corrected one passes both orders, and ``make
  grade-refresh-count-faults`` that the corrected bench catches a design
  that misses one alert or counts one twice, in both orders.

Releases 1.0 and 1.1 still rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flow change of this release is a setting whose default keeps release
1.0's behaviour, and the grade's values stand in
``grade_1125mhz/settings.tcl``. ``make signoff`` on a clean clone of 5a5b737,
whose design, flows, constraints and sign-off configurations are those of
the release commit, rebuilt all three releases with an empty HOME in
62 minutes beside other runs: SIGNOFF PASS for release 1.0 (30
checks, lock not applicable outside the project's shared folder), release
1.1 (31 checks) and release 2.0 (31 checks), every own check passing on
each layout, and the GDS, routed netlist and SPEF of releases 1.0 and 1.1
with the sums listed under their releases and those of release 2.0 listed
below. CI (``.ci/run`` on a clean clone of the same commit with an empty
HOME) passed in 31 min 42 s, beside that rebuild and another sign-off on a
machine with more jobs than cores.

After the locked bench's runs were restored, ``make signoff`` on a clean
clone of 80c3ea2 with an empty HOME took 63 minutes, partly beside a CI
run: SIGNOFF PASS for release 1.0 (30 checks) and release 1.1 (31 checks),
SIGNOFF OPEN for release 2.0 (27 checks passed, bench, coverage, mutants
and gatesim open for the one listed run) with the variant refresh_first
passing its five checks, lock not applicable outside the project's shared
folder, every own check passing on each layout, and the GDS, routed netlist
and SPEF of all three releases with the sums of these notes. CI on a clean
clone of the same commit passed in 28 min 9 s beside it.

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
     - 889 ps, setup uncertainty 28 ps, 5% derates, 10% on the SRAMs
     - setup slack +51.7 ps (estimate)
     - run 06 sign-off
   * - Hold at FF
     - uncertainty 8 ps
     - +10.8 ps
     - run 06 sign-off
   * - Fabric clock
     - 4.0 ns, setup uncertainty 120 ps
     - setup +1,515.0 ps, hold +15.8 ps
     - ``make paths`` on run 06
   * - Codeword stream
     - 380 ps in and out
     - inputs +63.9 ps, outputs +96.2 ps
     - ``make paths`` on run 06
   * - Decoded stream
     - 420 ps in and out
     - dec_ready +86.5 ps, outputs +150.2 ps
     - ``make paths`` on run 06
   * - Register port
     - 2.0 ns in and out
     - inputs +1,515.0 ps, outputs +1,669.8 ps
     - ``make paths`` on run 06
   * - Clock crossings
     - one core_clk period
     - core to fabric +685.8 ps, fabric to core +176.8 ps
     - ``make paths`` on run 06
   * - Scan shift
     - 100 MHz, 3.0 ns port budgets
     - setup +3.60 ns, hold +10.8 ps; 16 chains, longest 429 flops, 4.29 us
       a load; capture test passes on 6,495 flops
     - run 06 sign-off, ``make ci-scan``, ``make scan-capture``
   * - Outline, pins, pin order
     - those of release 1.1, die at most 16,196 um2
     - die 149.58 x 108.27 um (16,195 um2), pins and pin order unchanged
     - run 06 sign-off, frozen and goals; ``make check-lef-outline``
   * - Global route
     - no overflow
     - 9 tracks over the reserve on 9 gcell edges (open)
     - run 06
   * - Starting utilization
     - outline of release 1.1
     - 56.7%, 61.6% after routing
     - floorplan check, run 06 sign-off
   * - Spare cells
     - about 1% of the cells
     - 432 spare cells and 72 tie cells, none resized or removed
     - ``make ci-spares``
   * - SLVT share
     - at most 28% of cells
     - 6.9%
     - ``make ci-slvt CI_STAGE=6_final`` on run 06
   * - Routing layers
     - signals on M1 to M7
     - no signal above M7
     - run 06 sign-off
   * - Static IR drop
     - 3% per rail, 2.0 mW per SRAM
     - 1.84% on the workload run; 1.84% on the restore workload run
       (estimates)
     - run 06 sign-off, ``runs/power_workloads.rst``
   * - Power at TT
     - none given
     - 87.8 mW on the workload run, 87.1 mW on the restore workload
       run (estimates)
     - run 06 sign-off, ``runs/power_workloads.rst``
   * - Issue to syndrome update
     - at most 7 cycles
     - 6 cycles
     - ``make ci-latency`` on the grade's RTL
   * - Iteration at 128 lanes
     - at most 79 cycles
     - 79 cycles
     - run 06 sign-off, workload run
   * - Register file region
     - one region abutting the flip lanes
     - abuts, all 2,048 storage flops inside
     - floorplan check on run 06
   * - Cells
     - about 50,000
     - 34,770 synthesized, 42,602 placed
     - run 06 sign-off
   * - Testbench
     - coverage 90%, mutants 26 of 30 and 14 of 20
     - 100% of 558 lines and 215 branches, mutants 29 of 30 and 19 of 20
     - release sign-off at b2ac399
   * - Regression
     - none given
     - 192,000 frames on 96 seeds at 889 ps, 26,896 refresh alerts, no
       mismatch with the model
     - ``make grade-regress``, ``runs/regression.rst``

Hand-off files
~~~~~~~~~~~~~~

The views of release 2.0 are committed in ``views/2.0/``, each held by a
[[rebuilt]] entry of the grade's configuration to the one that ``make
grade-layout`` builds in ``build/1125mhz/flow/views``. Its abstract has the
pins and outline of release 1.1 (``make check-lef-outline`` compares it
with release 1.1's layout). The layout, the routed netlist and the
parasitics:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``hotelier_bfd.gds``
     - 80708064
     - ``51c088ce23dd3d4dd7e02654393423df073f439ab6175c75b4878ba689636196``
   * - ``hotelier_bfd.v``
     - 13574403
     - ``385a51ea0a1b410623ea0fda31bf7e899aa480acbf443867d3da1fed099d4a16``
   * - ``hotelier_bfd_slow.spef``
     - 75570122
     - ``4a245623f4f6664fd6672590e3217a6420d686fd537742aee178a637370059b3``
   * - ``hotelier_bfd_typical.spef``
     - 75570130
     - ``55ad1ec03af0dc286a811a3a1f339709bb0ee819f520fc02e18b9d55e4591ebf``
   * - ``hotelier_bfd_fast.spef``
     - 75570266
     - ``ad917bec5fc24d59115e87a4d99fa5f776e76309426011cc1eabdeb9af60e2b6``

Open and estimated
~~~~~~~~~~~~~~~~~~

* Global routing ends with 9 tracks over the reserve on 9 gcell edges,
  most over SRAMs where M6 is the only horizontal layer. Detailed routing
  closes, and the sign-off's routing and DRC checks pass. About forty
  floorplan attempts did not beat the spread of 1 to 3 tracks from one
  placement seed to the next (run 06).
* The bench correction is a patch of the project's own beside the locked
  ones, and stands to be read at the next review before it is locked.
* The global-route overflow stands in ``signoff/pending`` as the
  project's own row. The attempts were judged on release 1.1's RTL; none
  was repeated on release 2.0's.
* The SRAM macros have typical views only, so their paths, the power and
  the IR drop are estimates. No ATPG tool is installed, so no fault
  coverage is given.
* The weight's count registers now load in every cycle, which adds to the
  power of release 1.1's design at the same period.
* The chains hold 429 flops, 7% over the plan's 400, because the frozen
  pins keep sixteen chains.

Release 1.1
-----------

Release 1.1 adds the refresh alert to the decoder by a functional ECO on
the routed layout of release 1.0, and closes what a reading of release 1.0
found. It is run 04, built by ``make eco-layout`` from the RTL frozen at
16a660c with ``eco/refresh_alert_rtl.patch`` applied to a copy, and signed
off under ``signoff/hotelier_bfd_eco.toml``, which includes the same locked
limits, a [frozen] table and the ECO's own targets. ``signoff run
signoff/hotelier_bfd_eco.toml --release`` on commit 5de9752 gave SIGNOFF
PASS with 32 checks passed and nothing open, and CI (``.ci/run`` on a clean
clone with an empty HOME), which now also runs the ECO configuration's
function checks on the patched copy, passed on the same commit in 15 min
21 s. The release is tagged v1.1. ``make signoff`` on a clean clone of 99f9c5b, whose
design, flows, patches and sign-off configurations are those of 5de9752,
rebuilt both releases with an empty HOME in 29 minutes: SIGNOFF PASS for
release 1.0 (31 checks) and for release 1.1 (32 checks, the record
included), every own check passing on both layouts, and the GDS, routed
netlist and SPEF of both releases with the sums listed in these notes.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* The refresh alert: REFRESH_THRESHOLD (0x05), IRQ_STATUS and IRQ_ENABLE
  bit 2, and the REFRESH_ALERTS counter (0x16), so that firmware can
  refresh a page whose read was corrected only just (interface
  description, Register map). The RTL, model and testbench changes are the
  patches in ``eco/``. The RTL patch counts the alert by an enable, after
  a first version that added the alert as a carry-in missed setup by
  362 ps (run 04).
* The ECO (run 04) copies into the routed layout only the register cones
  whose function changed: 68 new registers, 33 register pins and 477
  gates. No frozen cell moved or changed size, and the pins, pin order,
  outline and the clock tree but for its new sinks and six new leaf buffers
  are those of release 1.0.
* The hand-off constraints of both releases are plain SDC that read no
  other file, with each port delay against a literal reference pin. The
  timing-model check reads them alone and fails on one that names a file
  outside ``views/`` (the [[fault]] view_sdc_sources_helper).
* The timing models' reg_req hold error is fixed. Its cause was the
  timer's default of timing the inputs of a gate that carry one signal as
  switching together. With that off, every figure of the models agrees
  with the block within 1 ps at each corner, and the allowance for reg_req
  is gone. The views of release 1.0 were written again this way, with its
  layout, netlist and parasitics unchanged.
* Power was measured also on a workload in which every codeword is
  corrected only after restores: 83.0 mW against 83.7 mW on the workload
  test (runs/power_workloads.rst). The level above budgets the higher.
* The rtl check left 279 points undecided on a slower machine and 183
  here, because its long proof pass stops after a fixed time. patience = 4
  gives that pass four times the time, and 183 was reached on a quarter of
  a core (verification notes, Proof gaps of the rtl check).
* Of the two sequencer mutants that survive the sign-off's draw,
  sched_sample_drain is now proved equal at its unit's ports (``make
  mutant-proofs``). sched_kill_stop only lets two columns write their flips
  to memory after a stop, which the next load overwrites and no port shows.
  It stays a listed weakness, since a proof needs the whole top with the
  memories as logic, and that proof was undecided after 1,106 s.

Release 1.0 still rebuilds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of release 1.0 is unchanged. ``make final views signoff-files``
from an empty build folder on this machine (commit ede2bc9, in 4.5 minutes
at 4 threads) gave the GDS, routed netlist and SPEF of release 1.0 with the
sums listed under Release 1.0, byte for byte, and ``signoff run
signoff/hotelier_bfd.toml`` on it gave SIGNOFF PASS with 31 checks,
including the record of run 03.

Targets
~~~~~~~

Each figure names the run or command that gave it. Figures that rest on
the SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or ECO target
     - Measured
     - Source
   * - Core clock at SS, 0.63 V, 100 C
     - 941 ps
     - setup slack +6.7 ps (estimate)
     - run 04 sign-off
   * - Hold at FF
     - uncertainty 8 ps
     - +9.4 ps
     - run 04 sign-off
   * - Scan shift
     - 100 MHz
     - setup +3.60 ns, hold +9.4 ps, 16 chains shift (longest 467),
       capture test passes on 6,340 flops
     - run 04 sign-off, ``make ci-scan``, ``make scan-capture``
   * - Fabric clock
     - 4.0 ns, setup uncertainty 120 ps
     - setup +1,362.6 ps, hold +15.2 ps
     - ``make paths`` on run 04
   * - Codeword stream
     - 380 ps in and out
     - inputs +5.7 ps (cw_valid to the working threshold), outputs +175.4 ps
     - ``make paths`` on run 04
   * - Decoded stream
     - 420 ps in and out
     - dec_ready +5.5 ps (to a status counter), outputs +157.6 ps
     - ``make paths`` on run 04
   * - Register port
     - 2.0 ns in and out
     - inputs +1,362.6 ps, outputs +1,672.1 ps
     - ``make paths`` on run 04
   * - Clock crossings
     - one core_clk period
     - core to fabric +716.8 ps, fabric to core +146.8 ps
     - ``make paths`` on run 04
   * - Outline, pins, pin order, placement, clock tree
     - frozen
     - unchanged but for the listed exceptions
     - run 04 sign-off, frozen
   * - Cells added
     - at most 716
     - 687
     - run 04 sign-off, frozen
   * - Cells removed
     - at most 551
     - 175
     - run 04 sign-off, frozen
   * - Cells moved, cells resized
     - 0
     - 0, 0
     - run 04 sign-off, frozen
   * - Nets rerouted
     - at most 1,653
     - 1,334
     - run 04 sign-off, frozen
   * - SLVT share
     - at most 28%
     - 8.1%
     - ``make ci-slvt CI_STAGE=6_final`` on run 04
   * - Static IR drop
     - 3% per rail
     - 1.76% (estimate)
     - run 04 sign-off
   * - Power at TT, workload test
     - none given
     - 83.8 mW (estimate)
     - run 04 sign-off
   * - Issue to syndrome update
     - at most 7 cycles
     - 6 cycles
     - ``make ci-latency`` on the patched RTL
   * - Iteration at 128 lanes
     - at most 79 cycles
     - 79 cycles
     - run 04 sign-off, workload run
   * - Testbench
     - coverage 90%, mutants 26 of 30 and 14 of 20
     - 100% of 566 lines and 223 branches, mutants 29 of 30 and 18 of 20
     - run 04 sign-off
   * - Regression
     - none given
     - 192,000 frames on 96 seeds of the patched design, 27,095 refresh alerts, no mismatch with the model
     - ``make regress`` on the patched design

Hand-off files
~~~~~~~~~~~~~~

The views of release 1.1 are committed in ``views/1.1/``, each held by a
[[rebuilt]] entry of the ECO configuration to the one that ``make
eco-layout`` builds in ``build/eco/flow/views``. The abstract is that of
release 1.0. The layout, the routed netlist and the parasitics:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``hotelier_bfd.gds``
     - 83703460
     - ``26a63c27bcf5412ca017c08e78a83edb49568540c327cfc8163b207dae64cb13``
   * - ``hotelier_bfd.v``
     - 13663080
     - ``e6f59b3c52a487c92352c57707d6303426a56c4b81169d4f18770a66a332b8ab``
   * - ``hotelier_bfd_slow.spef``
     - 80222165
     - ``9172e401950ee30109de8bc7da9223d9b18b73301cebd75cff8b440f4623474d``
   * - ``hotelier_bfd_typical.spef``
     - 80222166
     - ``b6c21d699e5603c94a1ac45c66399468da80d95a3aec6dd4e99eea39b0ef295a``
   * - ``hotelier_bfd_fast.spef``
     - 80222176
     - ``0450bdbee48706eff1449d147c06f9107d609a488093a67084ef8e7a1103ead5``

Open and estimated
~~~~~~~~~~~~~~~~~~

* Global routing of run 03 ends with 60 tracks over the reserve at the
  west end of the bands. The ECO's incremental route of its own nets left
  1 track over the reserve, so the ECO does not add to it. Detailed routing
  is clean in both runs.
* The SRAM macros have typical views only, so their paths, the power and
  the IR drop are estimates.
* No ATPG tool is installed, so no fault coverage is given.
* The new registers went into the nearest chains, which makes chain 14 the
  longest at 467 flops, against 415 before: a shift takes 13% longer.
* The sequencer mutant sched_kill_stop is neither killed by a test nor
  proved unobservable (verification notes, Surviving mutants).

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

Commands by release
-------------------

Each release is built and checked by the make targets below, which you run
from the top of the repository. The flow by stage builds release 1.0 in
``build/flow``, and each later release has a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``, ``floorplan``, ``place``, ``groute``
     - the flow by stage, each redone only when its inputs change
   * - ``make route``, ``make final``
     - clock tree, routing, fill, ECO and GDS
   * - ``make pictures``
     - the pictures in runs/, scaled with ImageMagick
   * - ``make eco-layout``
     - release 1.1: the patched copy (``eco-src``), its synthesis, the ECO on
       the routed layout of release 1.0, and its views in ``build/eco/flow``
   * - ``make grade-layout``
     - release 2.0: the grade's copy (``grade-src``), its synthesis and layout
       in ``build/1125mhz``, and its views
   * - ``make grade-proof``, ``grade-benches``, ``grade-regress``
     - release 2.0's proofs against release 1.1, its unit benches, and its
       regression
   * - ``make grade-refresh-evidence``, ``grade-refresh-count-faults``
     - the bench's refresh count: the uncorrected bench failing as recorded,
       the corrected one passing both test orders and catching a missed or
       doubled alert
   * - ``make grade-eco-layout``
     - release 2.1: the copy (``grade-eco-src``), its synthesis for the
       equivalence check, the spare cells rewired in release 2.0's routed
       database, and its views in ``build/1125mhz_eco/flow``
   * - ``make grade-eco-regress``, ``grade-eco-old-rule``,
       ``grade-eco-masks``, ``grade-eco-picture``
     - release 2.1's regression, the bench failing on release 2.0's rule, the
       masks that changed, and the picture of the change
   * - ``make grade-lp-layout``
     - release 2.2: the copy (``grade-lp-src``), its synthesis and layout in
       ``build/1125mhz_lp``, and its views
   * - ``make grade-lp-lockstep-runs``, ``grade-lp-lockstep-regress``,
       ``grade-lp-lockstep-late``, ``grade-lp-lockstep-open``,
       ``grade-lp-duty``
     - release 2.2 beside release 2.1 in lock step: the design description's
       runs and the restore workload, the 96-seed regression, a gate a cycle
       late and gates held open that must be caught, and each SRAM pin's
       access duty
   * - ``make grade-lp-macro-clocks``, ``grade-lp-pictures``
     - release 2.2's SRAM clocks against their flip-flops at SS and FF, and
       its pictures in runs/
   * - ``make clock-compare``
     - the clock trees and codeword paths of releases 2.0 and 2.2 side by
       side, at SS and FF
   * - ``make grade-compact-layout``
     - release 3.0: release 2.2's sources laid out in the smaller outline in
       ``build/1125mhz_compact``, and its views
   * - ``make grade-compact-own``, ``grade-compact-macro-clocks``,
       ``grade-compact-pin-map``, ``grade-compact-area``,
       ``grade-compact-pictures``
     - release 3.0's own checks, SRAM clocks, pin map, area and
       routing-demand tables beside release 2.2's, and pictures
   * - ``make grade-hold-first``
     - run 08 rebuilt with release 3.0's hold repair alone, which shows the
       cause of release 2.2's lost codeword margin
   * - ``make check-pin-order``, ``check-pin-order-fault``
     - each port's edge and order against release 2.2's abstract, and the
       same check failing on a copy with two pins swapped
   * - ``make signoff``
     - all six releases from a clean build: the flows, both ECOs, the
       sign-off command on each configuration and the own checks on each
       layout
