Partition back end on the new synthesis: clock root spacing at M6
====================================================================

``make backend-port views-port`` in an empty build folder, 8 threads, on
commit d3fa42f's flow and the synthesis of commit 6adee5f (each flop kept
matched to its RTL register) with the lane locked register of commit
e12e45b. The partition's front end reproduced the earlier figures: 43,768
cells at synthesis, 41,860 placed at +97.5 ps (ideal clocks).

Clock tree and global route
---------------------------

.. code-block:: text

   cts: link_clk mean latency 334.1 ps at ss
   [INFO RSZ-0032] Inserted 5429 hold buffers.
   stage 5_2_cts
   worst setup slack -36.2 ps, total negative slack -390 ps
   worst slack min 13.6
   [INFO RSZ-0094] Found 142 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1621 hold buffers.
   stage 5_3_global_route
   cells 49601 (SLVT 0.2%)
   utilization 53.6%, of the area outside the macros 45.5%
   worst setup slack 0.0 ps, total negative slack 0 ps

Global routing left no overflow.

First detailed route
--------------------

The router's violations after each iteration, with its end at the tenth
(``route_end_iteration``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4, 5
     - 6 to 10
   * - Violations
     - 11,945
     - 1,202
     - 632
     - 17
     - 8
     - 7
   * - Minutes
     - 24
     - 26
     - 11
     - 4
     - 0.6 each
     - 0 to 6.5 each

Peak memory 19.4 GB. All seven violations left were M6 spacing between
the supply straps and the root nets of two clock gates of the SDP replacer,
which the tree builder gives a non-default rule at double spacing:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_sdp_replacer\/g_staging\[0\].staging_clk
        bbox = (36.2290, 81.6320) - (39.5390, 81.6640) on Layer M6
   route: repair 1, 7 router violations, 2 nets routed again

The route stage's repair then destroyed the two nets' wires and ran the
router again with the rule kept. That pass swept the whole block from its
first iteration (18.8 GB, 23 violations at 80% of it after 12 minutes), and
with no iteration limit it could have run the router's 64 iterations on
the same seven markers. It was stopped.

Second trial: the rule taken off
--------------------------------

The first reading was that the double-spacing rule left the nets no legal
track beside a strap. The repair was changed to take the non-default rule
off each net that the report names and to end each pass at the level's
router iteration, and the stage was run again from its global route
checkpoint (``5_3_global_route.odb``) with that repair, at 8 threads beside
the top's route. The first route repeated the first trial's iterations and
ended with the same seven markers. The repair pass then routed the two nets
again without the rule:

.. code-block:: text

   route: repair 1, 7 router violations, 2 nets routed again, 2 of them without their non-default rule
   route: repair 2, 11 router violations, 2 nets routed again, 0 of them without their non-default rule

Between the two lines the router's counts were 22, 15, 19, 19, and then 11
four times. All eleven markers were again M6 spacing between the same two nets and the
supply straps. The pass took 46 minutes, because the router sweeps the
whole block again in its first three iterations. The trial was stopped.

Diagnosis and fix
-----------------

Every marker of both trials lies inside ``u_sdp_replacer/u_sdp_store.u_ram``
(x 32.184 to 40.544 um, y 74.112 to 116.112 um). Over the partition's
macros the power grid script draws an M6 strap on every track between the
free tracks, so no M6 track there is open to a signal; the global router
still counted capacity there and guided the two root nets, which connect
clock gates on both sides of the SRAM, across it on M6. Dropping the rule
kept the guides, so the nets came back to the same place.

The route and ECO stages now take the global router's M6 capacity off each
macro's area (``block_macro_layers``, ``macro_blocked_layers = {M6}`` in
the partition's back-end settings), so that no guide crosses a macro on M6.
The route stage was run again from the clock tree checkpoint at 14 threads
(``make route-port``), alone on the machine but for short jobs.

Third trial: no M6 guides over the macros
-----------------------------------------

.. code-block:: text

   session: no global routing on M6 over 9 macros
   [INFO RSZ-0032] Inserted 1532 hold buffers.
   router violations 0
   antenna violations 0
   wires on free M6 tracks 0
   stage 5_3_route
   cells 49519 (SLVT 0.2%)
   cell area 6752 um2, macro area 2598 um2, core 17454 um2
   utilization 53.6%, of the area outside the macros 45.4%
   worst setup slack 7.9 ps, total negative slack 0 ps
   worst slack min -3.1

Global routing left no overflow. Detailed routing took 32 minutes at 14
threads (6 h 28 min of CPU time, peak 21.4 GB); its violations fell from
12,082 to 1,118, 547, 1 and 0 in five iterations, so the repair did not run.
The flow's own setup figure includes the ``scan_en`` paths that the flow's
constraints time at the link period.

ECO, stopped
------------

.. code-block:: text

   eco: setup 5.9 ps, hold -1.7 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 66 buffers in 37 nets.
   [INFO RSZ-0032] Inserted 469 hold buffers.
   eco: round 1, 536 new or resized cells
   eco: round 1, 1033 nets to reroute
   [INFO DRT-0199]   Number of violations = 1564.
   [INFO DRT-0199]   Number of violations = 229.
   eco: u_sdp_replacer/g_spare\[4\].word\[7\]$_DFF_P_/SI has no access point, rerouting net15954 too
   [INFO DRT-0199]   Number of violations = 12188.
   eco: repair 1, 227 router violations, 333 nets routed again, 41 of them without their non-default rule

The incremental route stopped on a pin without an access point (DRT-1231)
on a scan input that the repair had not touched. The stage destroyed that
net's wires and routed again, as it is written to do. That second route
started over the whole block: 12,188 violations after its first iteration,
about as many as the first route's, then 1,430, 837, 244, and 227 in each
of the router's 61 later iterations. The 227 markers were 155 metal
spacing, 49 shorts and 23 cut and end-of-line rules, mostly on M1 and M2
(206 of them), among the new hold buffers' nets and their neighbours. The
repair's first pass, which would sweep the block again, was stopped, since
the session had no time left for it. The ECO process had read the flow of
commit 139289c, whose repair still took the non-default rule off the nets
that it named.

Final database without the ECO
------------------------------

As in run 14 for the top, the clean routed database was taken as the ECO's
output unchanged (``5_3_route.odb`` and its SPEF as ``5_4_eco.odb`` and
``5_4_eco.spef``), and ``make final-port views-port`` wrote the final
database, the GDS and the views from it, at 14 threads.

.. code-block:: text

   stage 6_final
   worst setup slack 5.9 ps, total negative slack 0 ps
   worst slack min -1.7

These are the flow's own figures, with the ``scan_en`` paths at the link
period and hold at FF with both corners loaded. ``make scan-shift-port`` on
the final netlist passed:

.. code-block:: text

   scan_shift: PASS (4 chains of the port level shifted 1994 cycles)

Sign-off
--------

``signoff run signoff/mstb_port.toml --record -j 12`` on that final
database (flow of commit ab3e051), both modes, SS, TT and FF:

.. code-block:: text

   SIGNOFF FAIL mstb_port (not signed off): 25 passed; failed: rtl, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - every register of the final netlist matched to the RTL; the item
       failed only because the pending row for the earlier netlist's
       unmatched registers was still listed, and that row was then removed
   * - clocks
     - clock pin slew 77.5 ps at TT (limit 60 ps) on one of 7,720 pins,
       ``u_mtp_builder/mux_template[45]``, in both modes; latency 321 ps,
       skew 52 ps
   * - slack
     - 36 of 36: setup +11.8 ps, hold +2.0 ps (worst over modes and corners)
   * - electrical, lvs, equiv, macros, drc (40 of 200 windows), routing
     - pass
   * - bench, coverage, gatesim, mutants
     - pass: throughput 58.64, lines 100%, branches 99.6%, 20 of 20 gate
       simulation runs
   * - ir, power
     - 0.47% (3.3 mV) against 1%, 93.2 mW; both estimates, since the SRAMs'
       views are typical only

Hold passed at sign-off without the ECO's hold buffers, although the
flow's own view read -1.7 ps at FF with both corners loaded. The clock pin
slew is the one item left besides the pending list.

With the pending list updated, ``signoff run signoff/mstb_port.toml --only
clocks,rtl`` on the same database read rtl passed and clocks open on that
row (``SIGNOFF PARTIAL``, 1 passed, open: clocks). Every other check had
passed in the full run, so the full run would now end OPEN; it was not
repeated.
