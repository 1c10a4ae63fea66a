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

Diagnosis and fix
-----------------

The seven markers stood through iterations 6 to 10 unchanged, on the same
two nets, and every one is a spacing to a strap that the double-spacing
rule widens: the router finds no M6 track near the gate whose spacing
to the strap satisfies the rule. The repair now takes the non-default rule
off each net that the report names before it routes the net again, and
each repair pass ends at the same iteration as the first route
(``flow/scripts/session.tcl``). The stage was run again from its own
global route checkpoint (``5_3_global_route.odb``, which a clean run
reproduces) with that repair, so that the route is the one the committed
flow makes.
