Functional ECO on release 1.0's top, first build
================================================

The first build of release 1.1's top. Its start is release 1.0's routed
top: the final database that run 25 built in a clean checkout at commit
062e951, copied with that build's partition into ``build/release/src/``
of this build, where the release's own flow found every stage up to date.
This run is therefore not the clean build that release 1.1 needs, in which
``make signoff`` builds the start from commit 062e951's files itself. The
new RTL is commit d2b53de's. The flow's scripts are commit 07bff8f's, 8
threads a stage.

Patch
-----

``flow/scripts/eco_patch.py`` took the fan-in cones of
``u_ahb_slave/ahb_hrdata[1]`` and ``[2]`` from the new netlist. The cones
reach back through the register crossing's reset logic to the input ports
``ahb_*``, ``fabric_rst_n``, ``link_rst_n`` and ``test_mode``, and to the outputs of 26
registers.

.. code-block:: text

   eco_patch: 2 registers, 84 gates in their cones, 54 leaf nets
   eco_patch: 84 gates added, 14 swept, 14 nets removed
   eco_functional: start: setup 12.3 ps, hold 14.2 ps, 0 slew and 0 capacitance violations
   eco_functional: 2530 fill cells give way
   eco_functional: patch, 151 nets to reroute
   eco_functional: patched and routed: setup 12.6 ps, hold 12.4 ps, 3 slew and 0 capacitance violations
   eco_functional: round 1, 7 new or resized cells
   eco_functional: repair round 1: setup 12.6 ps, hold 14.2 ps, 0 slew and 0 capacitance violations

The patch's detailed route went from 554 violations to 0 in four
iterations, and the repair round's from 183 to 0 in three. The repair put
in four buffers for the slew of the new long net from ``link_rst_n`` and
``fabric_rst_n`` and three hold buffers on the new cone. The stage took
about 47 minutes and peaked at 27.3 GB. No attempt stopped on DRT-1231.

An earlier build of the same patch repaired hold to the flow's 15 ps margin
and so also put a hold buffer in ``u_slot_mapper``, on a path that the patch
does not reach. Commit 07bff8f stops the repair's margins at the start's
own worst slack, and this build is the one after that change.

Sign-off
--------

The partition is release 1.0's database, GDS and views, unchanged.
``signoff run signoff/mstb_port.toml`` judged it at commit 7ec7ada, with the
new bench:

.. code-block:: text

   SIGNOFF PASS mstb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first ``signoff run``, beside the partition's, at commit 7ec7ada:

.. code-block:: text

   SIGNOFF FAIL mstb (not signed off): 28 passed; failed: frozen, levels, record; not applicable: antenna, rebuilt, faults

* frozen: the except list held ``FILLER_*``, which matches no change,
  since the check does not count fill cells. Commit e406b97 takes it out.
* levels: the partition's run had not yet written its report. With no
  partition run, power counted no partition either (59.1 mW against the
  recorded 432.6 mW). Commit 4c627a7 makes the top's sign-off wait for the
  partition's in ``make signoff``.
* record: besides power, 5,362 excepted endpoints against the recorded
  5,358. Release 1.1's figures need a new record.

Every other check passed, equiv (the patched netlist against the new
netlist) and rtl (against the new RTL) included. [frozen] reported:

.. code-block:: text

   cells_added=91 cells_removed=14 cells_resized=0 cells_moved=0 nets_rerouted=262

The top's second ``signoff run``, with ``--record`` and after the
partition's, at commit 465b23f (the configuration of e406b97):

.. code-block:: text

   SIGNOFF PASS mstb: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=53422 cell_area_um2=7753.8 wire_length_um=5.2875e+05 power_mw=432.65
            setup_slack_ns=0.012816 hold_slack_ns=0.014222 timed_endpoints=35263
            excepted_endpoints=5362

It wrote these figures into ``runs/signoff.csv`` in place of release 1.0's
(cell area +6.9 um2, setup +0.5 ps, hold +0.0 ps, two more timed and four
more excepted endpoints). [frozen] passed with the 14 swept gates as its
only exceptions. The record takes no figure of [frozen], so they stand
above. This run does not sign off release 1.1: its start was copied from
run 25's build, not built by this checkout's ``make signoff``, and
``--release`` was not run.

Checks of the project
---------------------

``make verify VERIFY_RUN="run 26"`` passed every target on the patched top
and release 1.0's partition: the four-state reset check on RTL and
netlists, payload latency 2 cycles in all four copies and RS correction at
most 19 cycles, scan shift of 4 and 21 chains, scan paths, flat timing of
func and shift at SS and FF with ports, the bus plan (20 bus instances on
the plan's layers and flop counts) and the drop sum.

The worst setup and hold paths of the flat timing, one of each for each
mode and corner, are in ``runs/26_worst_paths.txt``. None of them runs
through the patch. The patched registers' own worst paths, from the
top's final database with its extraction (propagated clocks):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - Slack (ps)
   * - ``ahb_hrdata[2]`` D, from the response FIFO (link to fabric, max delay)
     - setup, SS
     - +466.6
   * - ``ahb_hrdata[2]`` D, from ``fabric_rst_n``
     - setup, SS
     - +1,469.1
   * - ``ahb_hrdata[1]`` D
     - hold, FF
     - +40.3

``runs/mstb_eco.png`` shows the patched top with each of the 91 added cells
ringed. Most sit beside ``u_ahb_slave`` and ``u_reg_bridge`` at the top
edge. The buffers on the new nets from the reset inputs lie along the spine,
toward those ports' pins.
