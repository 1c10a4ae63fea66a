Release build: one clean checkout at one commit
===============================================

``make -j2 signoff`` in an empty build folder, in a clean checkout at
commit 062e951, 8 threads a stage, started at 04:02 UTC and left alone
until it ended. Nothing in the checkout moved while it ran. Both levels
were built from RTL to GDS, signed off inside the build, given their
hand-off views and checked by ``make verify``.

Stages
------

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
     - +14.0
     -
   * - ``mstb_port``
     - 5_3_global_route
     - +2.8
     - 0
     -
     - 0 overflow
   * - ``mstb_port``
     - 5_3_route
     - +22.8
     - 0
     - +4.2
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
     - +14.3
     -
   * - ``mstb``
     - 5_3_global_route
     - +10.2
     - 0
     -
     - 0 overflow
   * - ``mstb``
     - 5_3_route
     - +12.6
     - 0
     - +8.8
     - 0
   * - ``mstb``
     - 5_4_eco
     - +12.3
     - 0
     - +14.2
     - 0

The flow's figures are func at SS (setup) and FF (hold). The top's
detailed route took 43 minutes (peak 27.1 GB) and reached 0 violations at
its 7th iteration, as in run 24. The top's ECO routed in its first
attempt.

The partition's ECO stopped once on DRT-1231 and routed clean in its
second attempt, which reroutes the stopping pin's net too:

.. code-block:: text

   eco: round 1, 50 new or resized cells
   [ERROR DRT-1231] Pin u_lane_tx1/u_beat_buffer.entry_data\[3\]\[1\]$_DFFE_PP_/SE does not have access point
   eco_run: attempt 1 stopped on a pin without an access point; attempt 2 follows
   eco: attempt 2 of 3, 1 pins' nets rerouted besides the repair's
   eco: round 1, 0 router violations
   eco: setup 22.7 ps, hold 4.3 ps, 0 slew and 0 capacitance violations

The cause of DRT-1231 is still not known (README, Open problems).

Sign-off
--------

Inside ``make signoff``, each level's ``signoff run`` passed every check,
``record`` included, against the figures recorded from run 24:

.. code-block:: text

   SIGNOFF PASS mstb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mstb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the two reports equals run 24's within the record's
rounding:

.. code-block:: text

   mstb_port: setup_slack_ns=0.023904 hold_slack_ns=0.003886 cell_area_um2=6825.2
              wire_length_um=2.7964e+05 power_mw=93.398 timed_endpoints=32668
   mstb:      setup_slack_ns=0.012333 hold_slack_ns=0.014211 cell_area_um2=7746.9
              wire_length_um=5.2777e+05 power_mw=432.64 timed_endpoints=35261
              excepted_endpoints=5358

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
   flat_timing: worst setup between registers 12.3 ps (func, ss)
   flat_timing: worst setup at a port 20.8 ps (func, ss)
   flat_timing: worst hold between registers 4.4 ps (func, ff)
   flat_timing: worst hold at a port 16.1 ps (func, ff)
   flat_timing: worst setup between registers 164.0 ps (shift, ss)
   tight_budget: PASS (flat timing failed on dn0_valid, exit code 1)
   drop_sum: u_port0 VSS 1.92% at most, result: PASS (against 3%)

In func, the payload paths from each branch register to its partition's
capture register have 470.4 to 503.4 ps of setup slack at SS and 49.4 to
60.7 ps of hold slack at FF, as in run 24. The build ended with:

.. code-block:: text

   signoff: every level and check passed

It took 3 hours 48 minutes (04:02 to 07:50 UTC).

Release runs
------------

``signoff run --release`` ran on this build after each level's own
sign-off had passed, each into a folder of its own so that the build's
reports stayed in place. The top's ``levels`` check read the partition's
report from ``make signoff``.

.. code-block:: text

   signoff run signoff/mstb_port.toml --release -j 8 --out build/signoff/mstb_port_release
   SIGNOFF PASS mstb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mstb.toml --release -j 8 --out build/signoff/mstb_release
   SIGNOFF PASS mstb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run took 28 minutes beside the top's route and
ECO, the top's 35 minutes beside ``make verify``. Commit 062e951 is
release 1.0. The repository carries no tag for it, so the README names
it by its commit.

The placed cell counts of the final databases, fillers, taps and macros
aside, were read from the databases after the build: 50,319 in the
partition (103 SLVT, 0.2%) and 56,023 in the top (40 SLVT, 0.1%), as in
run 24.

Not run
-------

``flow/scripts/image.py`` drew both levels' final databases after the
build, and the pictures equal ``runs/mstb_final.png`` and
``runs/mstb_port_route.png`` (drawn from run 24) byte for byte. CI was not run on commit 062e951 itself. It ran by hand at commit
914f235 (the release plus the bench change that followed it) with an empty
HOME and passed all 11 steps in 41 minutes (README, Open problems).

Port budgets
------------

``make port-budgets BUDGETS_RUN=run25`` ran on this build after the
release runs and passed. The signed-off partition meets the budgets
derived from this top in every copy, mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Ports timed
     - Worst slack (ps)
     - Port
   * - func, SS
     - 778
     - +23.7
     - ``pl_data[89]``
   * - func, FF
     - 778
     - +4.0
     - ``pl_data[0]``
   * - shift, SS
     - 780
     - +196.1
     - ``sts_flags[1]``
   * - shift, FF
     - 780
     - +4.0
     - ``pl_data[0]``

The integration table that it wrote differs from run 24's only in its
heading, which now names this run. The derived constraints were not
committed, since the partition was built against run 21's budgets and new
constraints would need a new build.

The bus plan table of ``make verify`` read a top database whose sha256
(c0206a91f45993ec) equals run 24's.
