Release 1.1 build: one clean checkout at one commit
===================================================

``make -j2 signoff`` in an empty build folder, in a clean checkout at
commit 42cab7d, 8 threads a stage, started at 20:23 UTC and ended at 01:30
UTC (5 hours 7 minutes). Nothing in the checkout moved while it ran. The
build exported commit 062e951 (release 1.0) with ``git archive``, built its
partition and top from RTL to GDS with that commit's own flow, linked that
partition in unchanged, took that top as the start of the functional ECO,
signed off both levels, wrote the hand-off views and ran ``make verify``.

Beside it ran two bench builds of changed slave copies and a phase probe,
outside the checkout (Verification, STATUS after SWITCH and CLEAR), and
the two release runs below.

Release 1.0, built from its commit
----------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router violations
   * - ``mstb_port``
     - 5_2_cts
     - -36.2
     - -485
     -
     -
   * - ``mstb_port``
     - 5_3_route
     - +22.8
     - 0
     -
     - 0
   * - ``mstb_port``
     - 5_4_eco
     - +22.7
     - 0
     - +4.3
     - 0
   * - ``mstb``
     - 5_2_cts
     - +30.6
     - 0
     -
     -
   * - ``mstb``
     - 5_3_route
     - +12.6
     - 0
     -
     - 0
   * - ``mstb``
     - 5_4_eco
     - +12.3
     - 0
     - +14.2
     - 0

Each figure equals run 25's. The partition's ECO stopped once on DRT-1231
at the same pin as in run 25 and routed clean in its second attempt; the
top's ECO routed in its first. The top's detailed route took 45 minutes
and peaked at 27.2 GB. The release build ended at 23:02.

Functional ECO
--------------

.. code-block:: text

   eco_patch: start build/mstb/start.odb, 159891 instances
   eco_patch: netlist build/mstb/7_0_synth.odb, 53430 instances
   eco_patch: 2 registers, 84 gates in their cones, 54 leaf nets
   eco_patch: 84 gates added, 14 swept, 14 nets removed
   eco_functional: attempt 1 of 3
   eco_functional: start: setup 12.3 ps, hold 14.2 ps, 0 slew and 0 capacitance violations
   eco_functional: 2530 fill cells give way
   eco_functional: patch, 151 nets to reroute
   eco_functional: patched and routed: setup 12.6 ps, hold 12.4 ps, 3 slew and 0 capacitance violations
   eco_functional: round 1, 7 new or resized cells
   eco_functional: repair round 1: setup 12.6 ps, hold 14.2 ps, 0 slew and 0 capacitance violations

The stage ran from 23:03 to 23:55 (52 minutes) and peaked at 28.3 GB. No
attempt stopped on DRT-1231. Its summary, ``build/mstb/reports/7_1_patch.summary``:

.. code-block:: text

   gates added by the patch 84
   gates swept 14
   cells added in all, fill aside 91
   start cells resized 0
   start cells moved 0
   fill cells that gave way 3031

Every line equals run 26's. ``flow/scripts/image.py`` drew the final top
with the cells of ``build/mstb/reports/7_1_patch_cells.txt`` ringed, and
the picture equals ``runs/mstb_eco.png`` (run 26) byte for byte.

Sign-off
--------

Inside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS mstb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mstb: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``frozen`` check (start ``build/mstb/start.odb``, release 1.0's
final top of this build) passed 6 of 6 items and gave these figures:

.. code-block:: text

   cells_added=91 cells_removed=14 cells_resized=0 cells_moved=0 nets_rerouted=262

The top's ``levels`` check read the partition's report of this build.
The ``record`` check passed on both levels against ``runs/signoff.csv``
(the partition's figures from run 24, the top's from run 26); every figure
equals the recorded one within its rounding:

.. code-block:: text

   mstb_port: setup_slack_ns=0.023904 hold_slack_ns=0.003886 cell_area_um2=6825.2
              wire_length_um=2.7964e+05 power_mw=93.398 timed_endpoints=32668
   mstb:      setup_slack_ns=0.012816 hold_slack_ns=0.014222 cell_area_um2=7753.8
              wire_length_um=5.2875e+05 power_mw=432.65 timed_endpoints=35263
              excepted_endpoints=5362 synth_cells=53422

``make verify`` then passed every target on this build's final netlists
and databases:

.. code-block:: text

   reset_xcheck: PASS (no control output unknown, reset hold 3 link and 4 fabric cycles, 300 cycles after release)
   latency_probe: PASS (payload 2 cycles in every partition, bound 4; corrections at most 19 cycles, bound 24)
   scan_shift: PASS (4 chains of the port level shifted 1994 cycles)
   scan_shift: PASS (21 chains of the top level shifted 1994 cycles)
   scan_paths: PASS
   bus_plan: PASS (20 bus instances match the plan's layers and flop counts, no feedthrough)
   bus_plan_test: PASS (bus_plan.py rejects the wrong layer and the wrong flop count)
   flat_timing: worst setup between registers 12.8 ps (func, ss)
   flat_timing: worst setup at a port 19.8 ps (func, ss)
   flat_timing: worst hold between registers 4.4 ps (func, ff)
   flat_timing: worst hold at a port 16.4 ps (func, ff)
   flat_timing: worst setup between registers 163.9 ps (shift, ss)
   tight_budget: PASS (flat timing failed on dn0_valid, exit code 1)
   path_excerpt test: PASS (both cases written, unreadable reports and unwritable files refused)
   drop_sum: u_port0 VSS 1.92% at most, result: PASS (against 3%)

The path excerpt that ``make flat-timing`` wrote,
``build/verify/flat_timing/worst_paths.txt``, equals
``runs/26_worst_paths.txt`` line for line but for its heading and the
SPEF hashes; the two final netlists have the hashes that run 26's excerpt
names (top 69389bc13ba3adbe, partition cb39e5a78d6dff7d). The build ended
with:

.. code-block:: text

   signoff: every level and check passed

Release runs
------------

Each ran into a folder of its own, so that the build's reports stayed in
place.

.. code-block:: text

   signoff run signoff/mstb_port.toml --release -j 4 --out build/signoff/mstb_port_release
   SIGNOFF PASS mstb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mstb.toml --release -j 6 --out build/signoff/mstb_release
   SIGNOFF PASS mstb: 31 passed; not applicable: antenna, rebuilt, faults

The partition's release run started at 22:20, once the release build had
written the partition's final database, GDS and views, and before the
build's own partition sign-off, which started at 23:02. For it the link
``build/mstb_port`` to ``release/src/build/mstb_port`` was made by hand,
the same link that ``flow/release.mk`` then made again. It ended at 23:57,
one minute after the build's own partition sign-off had passed. The top's
release run started at 00:18, beside the build's own top sign-off (started
23:58, passed at 01:02) and read the same final database and the
partition's report of the build; it passed at 01:32, after ``make
verify``. Both gave the same figures as the build's own runs. Commit
42cab7d is release 1.1. The repository carries no tag for it, so the
README names it by its commit.

Not run
-------

CI was not run by hand on commit 42cab7d. ``make model`` was not run.
The partition's port budgets (``make port-budgets``) were not derived
again, since the partition and the top's ports and clock tree are release
1.0's.
