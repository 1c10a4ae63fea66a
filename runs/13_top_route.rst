Top routing
===========

``make route-top`` on the placement of run 11 (commit 708c98f), with the
partition views of run 8, 8 threads: scan stitching, the whole clock tree of
run 9, global routing, repair, fill and detailed routing. Global routing
ended with no overflow on any layer, against 66,278 overflowing gcells in
run 10:

.. code-block:: text

   Total          3246082        813866           25.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 581952 um

Detailed routing took 92 minutes (10 h 53 min of CPU time, 26.3 GB at its
peak). Its violations fell from 9,821 after the first pass to 1,613, 1,078,
52, 10 and 0, with no antenna violation and no wire on the reserved M6
tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold at FF (ps)
   * - clock tree, after repair
     - -125.4
     - -505
     - +14.4
   * - global route, after repair
     - -105.4
     - -628
     - n/a
   * - detailed route, extracted
     - -153.7
     - -632
     - +5.2

The failing setup paths at global routing were the partitions' chain inputs
(``u_portP/scan_in``, up to -105 ps), which run from the scan pins on the
die's top edge to the lower partitions within one link period in the flow's
own constraints. Sign-off times them at the shift period and cuts their
setup check in ``func`` (``constraints/mstb_scan_func.sdc``). The one
functional miss was the lane ready input of every partition, -25 to -27 ps,
which the ECO (run 14) addresses by delaying the partitions' clock pins. The
payload inputs kept 415 ps of setup, and the lane pins' input registers 11
to 20 ps.

The trial of the same flow on the placement with empty outer channels
(commit 5c56643) also routed globally without overflow and was stopped in
detailed routing, since sign-off asks for a buffer at each switching port.
