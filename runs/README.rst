Runs
====

One row for each run that decided something. Slack is the worst at SS
(0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, in ps. Clocks are
ideal before the clock tree stage. Area is the standard cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 5,563 (partition), 6,892 (top)
     - :doc:`01_trial_synthesis`
   * - 2
     - ``mstb_port``
     - detailed placement
     - +61.7
     - 0
     - not timed
     - not routed
     - not routed
     - 6,074
     - :doc:`02_partition_placement`
   * - 3
     - ``mstb``
     - detailed placement
     - +54.7
     - 0
     - not timed
     - not routed
     - not routed
     - 7,488
     - :doc:`03_top_placement`
   * - 4
     - ``mstb_port``
     - detailed route (ECO stopped)
     - -18.0
     - -18
     - -3.3
     - 0
     - 0
     - 6,676
     - :doc:`04_partition_route`
   * - 5
     - ``mstb_port``
     - detailed placement, channels 11.88 um
     - +87.6
     - 0
     - not timed
     - not routed
     - not routed
     - 6,094
     - :doc:`02_partition_placement`
   * - 6
     - ``mstb``
     - mutation check
     -
     -
     -
     -
     -
     -
     - :doc:`06_mutation_check`
   * - 7
     - ``mstb_port``
     - detailed route, extracted
     - +14.2
     - 0
     - -0.8
     - 0
     - 0
     - 6,717
     - :doc:`07_partition_route_2`
   * - 8
     - ``mstb_port``
     - ECO, final checkpoint, GDS, views, two full sign-offs
     - +16.7
     - 0
     - +12.1
     - 0
     - 0
     - 6,764
     - :doc:`08_partition_eco`
   * - 9
     - ``mstb``
     - clock tree, two trials
     - -62.9
     - -1,987
     - +14.9
     - not routed
     - not routed
     - 7,908
     - :doc:`09_top_clock_tree_trial`
   * - 10
     - ``mstb``
     - global route, stopped on overflow
     - -67.6
     - -480
     - +14.7
     - 66,278
     - not routed
     - 7,908
     - :doc:`10_top_route_overflow`
   * - 11
     - ``mstb``
     - placement, three trials
     - +74.5
     - 0
     -
     -
     -
     - 7,351
     - :doc:`11_top_placement_density`
   * - 12
     - ``mstb_port``
     - synthesis, ``signoff --only rtl``, six trials
     -
     -
     -
     -
     -
     - 8,200 at synthesis
     - :doc:`12_partition_rtl_check`
   * - 13
     - ``mstb``
     - detailed route
     - -153.7
     - -632
     - +5.2
     - 0
     - 0
     - 7,679
     - :doc:`13_top_route`
   * - 14
     - ``mstb``
     - ECO stopped; sign-off of the routed database
     - -13.8
     - -42.9
     - +8.5
     - 0
     - 0
     - 7,679
     - :doc:`14_top_signoff`
   * - 15
     - ``mstb``
     - placement, three trials
     - +35.2
     - 0
     -
     -
     -
     - 7,411
     - :doc:`15_top_placement_channel_fill`
   * - 16
     - ``mstb_port``
     - final database without ECO, sign-off (FAIL: one clock pin slew)
     - +11.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 7, then 11, then 0
     - 6,775
     - :doc:`16_partition_backend`
   * - 17
     - ``mstb``
     - detailed route against early partition views
     - -184.6 (``scan_out``, flow constraints only)
     - -856
     - +0.6
     - 0
     - 0
     - 7,749
     - :doc:`17_top_route_early_views`
   * - 18
     - ``mstb``
     - ECO, final database and sign-off against the routed partition
     - -77.9 (sign-off, ``up_valid[2]`` input)
     - -2,758
     - +4.2 (sign-off)
     - 0
     - 0
     - 7,781
     - :doc:`18_top_eco_final`
   * - 19
     - ``mstb_port``
     - clock pin ECO, stopped in detailed routing
     - +11.8 (sign-off, unchanged)
     - 0
     - +2.0
     - 0
     - 148 when stopped
     - 6,775
     - :doc:`19_partition_clock_sink_eco`
   * - 20
     - ``mstb``
     - rebuild from synthesis with the flow timed as the sign-off modes; ECO route stopped on DRT-1231, final from the route
     - -43.6 (flow, lane 1 receiver)
     - -2,256
     - +5.5
     - 0
     - 0
     - 7,817
     - :doc:`20_top_rebuild_mode_timing`
   * - 21
     - both
     - full build from a clean checkout: partition FAIL on three items of a few ps, top FAIL on setup
     - -1.2 (partition), -4.7 (top), sign-off
     - -2 (partition), -6 (top)
     - +3.1, +10.6
     - 0
     - 0
     - 6,902 and 7,887
     - :doc:`21_clean_build`
   * - 22
     - both
     - full build from a clean checkout: partition SIGNOFF PASS; top stopped in detailed routing (one marker held 57 iterations)
     - +23.9 (partition, sign-off)
     - 0
     - +3.9
     - 0
     - 0
     - 6,825
     - :doc:`22_clean_build`
   * - 23
     - ``mstb``
     - detailed route of run 22's clock tree with the route fix of commit 68eb014, outside make; stopped, the marker held
     - +10.5 (global route)
     - 0
     - -14.4 (global route, before repair)
     - 0
     - 2 when stopped
     - 
     - :doc:`22_clean_build`
   * - 24
     - ``mstb_port``
     - sign-off, the same partition as run 22
     - +23.9
     - 0
     - +3.9
     - 0
     - 0
     - 6,825
     - :doc:`24_clean_build`
   * - 24
     - ``mstb``
     - sign-off, with the pin edge obstructions of commit bd33cd7
     - +12.3
     - 0
     - +14.2
     - 0
     - 0
     - 7,747
     - :doc:`24_clean_build`
   * - 25
     - ``mstb_port``
     - sign-off and release, clean checkout at commit 062e951
     - +23.9
     - 0
     - +3.9
     - 0
     - 0
     - 6,825
     - :doc:`25_clean_build`
   * - 25
     - ``mstb``
     - sign-off and release, clean checkout at commit 062e951 (release 1.0)
     - +12.3
     - 0
     - +14.2
     - 0
     - 0
     - 7,747
     - :doc:`25_clean_build`
   * - 26
     - ``mstb``
     - functional ECO on release 1.0's routed top (STATUS read path), sign-off; layout at commit 07bff8f, record at 465b23f
     - +12.8
     - 0
     - +14.2
     - 0
     - 0
     - 7,754
     - :doc:`26_functional_eco`
   * - 27
     - ``mstb_port``
     - sign-off and release, clean checkout at commit 42cab7d (release 1.0's partition, built from commit 062e951's files)
     - +23.9
     - 0
     - +3.9
     - 0
     - 0
     - 6,825
     - :doc:`27_clean_build`
   * - 27
     - ``mstb``
     - sign-off and release, clean checkout at commit 42cab7d (release 1.1: functional ECO on release 1.0's top built from commit 062e951's files)
     - +12.8
     - 0
     - +14.2
     - 0
     - 0
     - 7,754
     - :doc:`27_clean_build`
   * - 28
     - ``mstb_port``
     - new layout of the mended RTL (commit d52fa6d), sign-off with ``--record`` at commit d02373f: SIGNOFF PASS
     - +2.7
     - 0
     - +6.9
     - 0
     - 0
     - 7,082
     - :doc:`28_new_layout`
   * - 28
     - ``mstb``
     - new layout of the mended RTL, sign-off with ``--record`` at commit 2f784ec after the partition's: SIGNOFF PASS (29 checks); drop stand-in VDD 2.32%
     - +9.4
     - 0
     - +6.3
     - 0
     - 0
     - 7,785
     - :doc:`28_new_layout`
   * - 29
     - ``mstb_port``
     - layout of the waiting-header and start-level fixes (``runs/29_fill_wait.patch``), partition only, sign-off without ``--record``: setup and slew failed
     - -1.0
     - -1.7
     - +3.1
     - 0
     - 0
     - 7,132 (global route)
     - :doc:`29_fill_wait_trial`
   * - 30
     - ``mstb_port``
     - ECO of run 29's routed partition with the wires read before the constraints (commit a2dabe7), sign-off with ``--record`` at commit 97ad4c6: SIGNOFF PASS (28 checks)
     - +8.5
     - 0
     - +2.7
     - 0
     - 0
     - 7,164
     - :doc:`30_new_layout`
   * - 30
     - ``mstb``
     - new layout with the fabric side's link reset synchronizer, sign-off with ``--record`` at commit 97ad4c6 after the partition's: SIGNOFF PASS (29 checks)
     - +15.2
     - 0
     - +13.5
     - 0
     - 0
     - 7,764
     - :doc:`30_new_layout`
