Third full build: both levels laid out and timed
================================================

``make -j2 signoff`` in an empty build folder at commit 688ad54, 8 threads
a stage, started at 21:21 UTC. The checkout was moved forward three times
while it ran, each time before the stage that the change could reach:

.. list-table::
   :header-rows: 1

   * - Commit
     - Moved in before
     - Change
   * - bd33cd7
     - the top's clock tree stage ended; its route stage had not started
     - the route fix below (``route.tcl`` and the top's back-end settings)
   * - 8ef0f67
     - the top's route
     - run 21's setup row taken off ``signoff/pending``
   * - c1d823b
     - the top's route
     - the four-state reset check holds ``fabric_rst_n`` four cycles

The top's scan and clock tree stages ran at commit 688ad54. They read the
back-end settings file that bd33cd7 extends, but only the route stage
reads the new settings, so those two stages are the ones a build at
bd33cd7 makes. The partition's back end also ran at 688ad54, and its
route stage does not take the new step, which applies only to the level
that names the stores.

Cause and fix of the top's route marker
---------------------------------------

A detailed route of run 22's global route database, outside make, 10
iterations, held one marker, now at a neighbouring pin of the same store:

.. code-block:: text

   violation type: Lef58EolKeepOut
     srcs: net:net8584 net:u_rx_pair0/g_lane\[1\].u_store.read_word\[52\]
     bbox = (135.3570, 8.6640) - (135.3570, 8.6880) on Layer M4

   net8584 wire near the store's pin edge (x 135.358):
     M5    135.408  6.404  135.432  8.664
     VIA45 135.397  8.629  135.443  8.675
     M4    135.408  8.640  136.569  8.664

The store (``fakeregfile_128x64``, mirrored) has its pins on its right edge
at x 135.358, 24 nm squares on M4 every third track. The M4 end-of-line
keep-out of each pin reaches 48 nm beyond the edge onto the tracks beside
it. The net ran down M5 along the store's edge on the first track outside
it and turned onto M4 there; its via's M4 end lay at x 135.397, within the
keep-out that ends at 135.406. The router had no rule to move the via and
held the marker.

The route stage now obstructs M3 and M5 along each store's pin edge, from
the store's own M4 obstruction 0.1 um inside to 0.1 um outside (commit
bd33cd7, Back end, Routing). The same detailed route with the obstruction
added to the database and the 314 nets that touched it rerouted held one
marker of another kind (M3 spacing at a store's bottom edge, an
incremental-route artefact), and none at the pin edges.

Partition
---------

The partition is the same as run 22's (the same netlist, database
pictures and sign-off figures). ``signoff run signoff/mstb_port.toml`` in
``make signoff`` passed every check but ``record``, whose setup figure was
still run 21's (-1.2 ps, against +23.9 ps now). After
``signoff run signoff/mstb_port.toml --record`` on this build (commit
017fd90), the release run below passed.

Top
---

.. code-block:: text

   stage 5_2_cts           worst setup slack 30.6 ps, worst slack min 14.3
   route: M3 M5 obstructed along the pin edges of 4 macros, 0.100 um outside
   stage 5_3_global_route  worst setup slack 10.2 ps, total negative slack 0 ps
   [INFO DRT-0199]   Number of violations = 19324.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   router violations 0
   antenna violations 0
   wires on free M6 tracks 0
   stage 5_3_route         worst setup slack 12.6 ps, worst slack min 8.8
   eco: round 1, 86 new or resized cells
   eco: round 1, 0 router violations
   eco: setup 12.3 ps, hold 14.2 ps, 0 slew and 0 capacitance violations

Detailed routing took 43 minutes (22:34 to 23:17 UTC, peak 26.0 GB) and
reached 0 violations at its 7th iteration. The ECO routed clean in its
first attempt, with no DRT-1231.

``signoff run signoff/mstb.toml`` in ``make signoff`` passed every physical
and functional check: slack 48 of 48, electrical, clocks, power, IR, DRC,
LVS, routing, gate simulation, mutants. It failed ``levels``, which read
the partition's report of the same build (failed on ``record`` only), and
``record``, since the wire length (527,765 against 555,752 um) and the
excepted endpoint count (5,358 against 5,362) had moved from run 21's
record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 24
   * - Setup, func SS
     - -4.7 ps
     - +12.3 ps
   * - Setup, shift SS
     -
     - +164.0 ps
   * - Hold, FF
     - +10.6 ps
     - +14.2 ps
   * - Clock pin slew at TT
     - 49.6 ps
     - 47.2 ps
   * - Port register skew
     -
     - 23.1 ps
   * - Standard cell area
     - 7,833 um2
     - 7,747 um2
   * - Wire length
     - 555,752 um
     - 527,765 um
   * - Power (TT, workload)
     - 433.1 mW
     - 432.6 mW
   * - Static drop (sign-off)
     - 1.36%
     - 1.48%

Power and drop rest on the SRAMs' typical-only views and are estimates.

make verify
-----------

``make verify`` ran inside ``make signoff`` at commit c1d823b. Its drop
targets depend on the partition's final database, and the partition's
route stage had been stamped before the checkout took ``route.tcl`` of
commit bd33cd7, so make started that route again at 00:50 UTC. It was
stopped six minutes in, before it wrote a database, which ended
``make signoff`` with FAIL. The partition's route log of this build was
overwritten by the stopped run. The two drop steps and the sum then ran by
hand with the recipes' commands and settings (``pdn_drop_port.tcl`` with
the top's grid database, ``pdn_drop.tcl`` on ``6_final.odb``,
``drop_sum.py``). Every other target of ``make verify`` had passed before.

.. code-block:: text

   reset_xcheck: PASS (no control output unknown, reset hold 3 link and 4 fabric cycles, 300 cycles after release)
   latency_probe: PASS (payload 2 cycles in every partition, bound 4; corrections at most 19 cycles, bound 24)
   scan_shift: PASS (4 chains of the port level shifted 1994 cycles)
   bus_plan: PASS (20 bus instances match the plan's layers and flop counts, no feedthrough)
   flat_timing: worst setup between registers 12.3 ps (func, ss)
   flat_timing: worst setup at a port 20.8 ps (func, ss)
   flat_timing: worst hold between registers 4.4 ps (func, ff)
   flat_timing: worst hold at a port 16.1 ps (func, ff)

Flat timing now reports the payload paths, from each branch register to its
partition's capture register: at SS their setup slack is 470.4 to 503.4
ps, and at FF their hold slack is 49.4 to 60.7 ps.
   worst drop VDD 9.64 mV, 1.53% of 0.63 V, budget 2.0%     (top, SS, stand-in)
   worst drop u_port3 VSS 8.21 mV, 1.304% of 0.63 V          (partition at SS, feeds the sum)
   drop_sum: u_port0 VSS 1.92% at most, result: PASS          (against 3%)

Record and release
------------------

``signoff run signoff/mstb_port.toml --record`` (SIGNOFF PASS) and
``signoff run signoff/mstb.toml --record`` on this build wrote their
figures to ``runs/signoff.csv`` (commits 017fd90 and ccb833e). With them,
``signoff run --release`` ran on each level, the partition first, since the
top's ``levels`` check reads its report:

.. code-block:: text

   SIGNOFF PASS mstb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mstb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make port-budgets BUDGETS_RUN=run24`` passed: the signed-off partition
meets the budgets derived from this top in every copy. It wrote new budget
constraints, which were not committed, since this build's
partition was made against run 21's (Integration, port budgets).

Both levels of this build are signed off under the release bars. The
build does not yet stand for a release: its checkout moved three times,
and its own ``make signoff`` ended FAIL on the stale record and on the
stopped partition route. Not run: a build from a clean checkout at one
commit (the record now holds this build's figures, so such a build is
judged against them), and CI by hand.
