Top scan, clock tree and route against the partition's early views
====================================================================

The top of run 15 (placement reproduced in an empty build folder at
commit 7c7a001: 52,192 cells, +35.2 ps) taken through scan, clock tree and
route while the partition routed, against views of the partition's clock
tree checkpoint (``flow/scripts/cts_views.tcl``; Back end, "Early
partition views"): the abstract of the unrouted partition and timing views
with wires estimated from placement, one corner a session. Scan and clock
tree ran at 7 threads, the route at 8, beside the partition's route.

Scan and clock tree
-------------------

Four link chains of 1,923 to 1,924 flops and the fabric chain of 286.

.. code-block:: text

   cts: link_clk mean latency 672.8 ps at ss
   cts: fabric_clk mean latency 191.5 ps at ss
   cts: u_port0 clock pin behind 3 buffers, dn0_ready slack 25.6 ps
   cts: u_port1 clock pin behind 3 buffers, dn1_ready slack 14.4 ps
   cts: u_port2 clock pin behind 3 buffers, dn2_ready slack 25.8 ps
   cts: u_port3 clock pin behind 3 buffers, dn3_ready slack 14.7 ps
   stage 5_2_cts
   cells 55761 (SLVT 0.1%)
   worst setup slack -148.7 ps, total negative slack -693 ps
   worst slack min 12.4

All of the negative slack is on ``scan_out`` paths, which the flow's
constraints time at the link period and neither sign-off mode does (see the
README's open problems).

Route
-----

Global routing left no overflow; repair at global route added 12 buffers
and 63 hold buffers. Detailed routing took 109 minutes (12 h 45 min of CPU
time) at a peak of 27.5 GB, beside the partition's detailed route (19 GB);
a 16 GB swap file was added to the machine for the overlap, and showed
no use at each look during the run. Its violations fell from 18,436 after the first iteration to 2,859,
1,944, 74 and 0.

.. code-block:: text

   router violations 0
   antenna violations 0
   wires on free M6 tracks 0
   stage 5_3_route
   cells 55838 (SLVT 0.2%)
   cell area 7749 um2, macro area 72974 um2, core 95202 um2
   utilization 84.8%, of the area outside the macros 34.9%
   worst setup slack -184.6 ps, total negative slack -856 ps
   worst slack min 0.6

An OpenSTA session on the routed top with its extracted wires and the early
views, in the func mode's constraints at SS (``scan_en`` and ``test_mode``
held at 0), read the worst link path at -7.3 ps (the slot mapper's clock
gate enable, ``u_slot_mapper/u_active_gate.u_icg/ENA``), then +5.3 and
+8.9 ps; the worst fabric path +1,604.6 ps. These rest on the early views
and are estimates: the ECO against the routed partition's views has not
run.

The routed database is not the top's final one: its ECO and final stages
wait for the routed partition's views (runs 16).
