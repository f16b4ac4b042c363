Unread-input waiver named bit by bit, seven configurations signed off again
===========================================================================

Run 11 signs off every configuration again after commit d6ecac2, which
names the waived upper write data bits one by one in the structure check's
unread-input waiver: ``reg_wdata[14]`` to ``reg_wdata[31]`` for releases 1.1
to 3.1 and ``reg_wdata[8]`` to ``reg_wdata[31]`` for release 1.0. The
names before it (``reg_wdata[2*]``, ``reg_wdata[3*]`` and, in release 1.0,
``reg_wdata[1*]``) also matched the live bits ``reg_wdata[1]`` to ``[3]``.
No RTL, constraint, flow or layout changed.

How it was run
--------------

A clean clone of d6ecac2 with an empty HOME and the locked limits beside
it, sign-off command 1.6d. The layouts were built from nothing by ``make``,
the 1.0, 1.1 and 2.0 flows inside ``make signoff`` and the 2.1, 2.2, 3.0
and 3.1 flows side by side with it, since ``make -j 2`` over the layout
targets stops at the ECO's dependency on release 1.0's layout. ``make
signoff`` then ran the sign-off command on each configuration and the own
checks on each layout, one after the other, from 15:09 to 18:28
(199 minutes, beside a CI run for its first 26 minutes and the
release run below). Release 3.0's configuration was also run with
``--release`` (``--out build/signoff/release_3.0``, 17.7 minutes) beside it.

Results
-------

The structure check's items are read from each run's report.json:
``unread_input`` says "0 unlisted unread inputs", ``listed`` says "0
[[allow]] names that match no finding", so each waived bit is unread in
that netlist, and the check's note gives the number of listed unread
inputs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Listed unread inputs
   * - ``hotelier_bfd.toml``
     - 1.0
     - SIGNOFF PASS, 31 checks
     - 24 (``reg_wdata[8]`` to ``[31]``)
   * - ``hotelier_bfd_eco.toml``
     - 1.1
     - SIGNOFF PASS, 32 checks
     - 18 (``reg_wdata[14]`` to ``[31]``)
   * - ``hotelier_bfd_1125mhz.toml``
     - 2.0
     - SIGNOFF PASS, 32 checks
     - 18
   * - ``hotelier_bfd_1125mhz_eco.toml``
     - 2.1
     - SIGNOFF PASS, 32 checks
     - 18
   * - ``hotelier_bfd_1125mhz_lp.toml``
     - 2.2
     - SIGNOFF PASS, 32 checks
     - 18
   * - ``hotelier_bfd_1125mhz_compact.toml``
     - 3.0
     - SIGNOFF PASS, 32 checks, and SIGNOFF PASS with ``--release``
     - 18
   * - ``hotelier_bfd_1125mhz_compact_cts.toml``
     - 3.1 attempt
     - SIGNOFF PASS, 32 checks
     - 18

Each verdict is the one recorded before the change. Release 3.0's
``--release`` run gave the figures of run 09 (setup +37.3 ps, hold +10.8 ps,
72.916 mW, 35,079 synthesized cells) and its record check passed. Every own
check passed on each layout. The GDS, routed netlist and three SPEF files
of releases 1.0 to 3.0 equal the 30 sums of the release notes.

Sign-off lines, ``make signoff`` and the ``--release`` run::

   SIGNOFF PASS hotelier_bfd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hotelier_bfd_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hotelier_bfd_1125mhz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hotelier_bfd_1125mhz_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hotelier_bfd_1125mhz_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hotelier_bfd_1125mhz_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hotelier_bfd_1125mhz_compact_cts: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hotelier_bfd_1125mhz_compact: 32 passed; not applicable: antenna, levels

Other wildcards
---------------

The configurations' other names were read for a ``*`` that matches more
than its reason says. The [[inserted]] ports ``scan_in*`` and ``scan_out*``
match only the 16-bit ``scan_in`` and ``scan_out`` buses among the block's
ports, all inserted by the layout flow. The [[crossing]] entries, the ECO's
frozen table and ``signoff/pending`` hold no wildcard. The port budgets
named ``*``, ``cw_*``, ``dec_*`` and ``reg_*`` are in the locked limits and
were not changed.

Not run: ``--release`` on releases 1.0 to 2.2, whose release runs stand at
their own commits; the whole runs above passed on their configurations.
