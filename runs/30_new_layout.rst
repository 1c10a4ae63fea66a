Builder and link reset fixes: both levels laid out again
========================================================

Two faults left by the repairs of run 28 were mended. In the builder, an
SDP header that waits for its payload beats counted an underflow and
stopped its stream, and a changed stream read to its boundary started one
beat early (Design review T1 and T2, commit c4ac111). On the fabric side,
the link reset asserted at once, so the flops of one ``fabric_clk`` edge
could take it differently (commit a520918). Both levels were laid out
again in the main checkout, 8 threads a stage: the partition from run 29's
routed database, whose RTL already held the builder fix, and the top from
synthesis.

Partition ECO
-------------

Run 29's partition had missed sign-off by -1.0 ps on ``pl_data[115]`` and
the slew limit on two pins. Its ECO repaired setup only in the first
round, because the flow's worst setup path started at ``scan_en``, which
neither sign-off mode times, and the design repair left the two
``NAND2x1`` drivers of 17 fF routes at 328 ps against 320 ps. The ECO now
sizes such drivers up, and the partition's own ECO settings cut setup from
``scan_en`` and repair setup in every round (commit 5daad64). That ECO
ended after one round at setup +10.0 ps and no slew violation, but
sign-off's timing groups still read -1.1 ps on ``pl_data[115]``.

The path was unchanged. Its input delay counts from the mean clock arrival,
and the ECO had read its constraints before its parasitics, so the
reference pin came from unextracted clock nets and clocked 8 ps earlier
than sign-off's (``u_mtp_builder/active_table[113]`` at 376.0 ps against
``u_lane_tx3/u_beat_buffer.entry_data[7][25]`` at 384.3 ps). With the
wires read first (commit a2dabe7) the flow read the path as sign-off did,
and the hold slack on it at FF was +33.5 ps.

.. code-block:: text

   eco: setup -13.2 ps, hold -15.7 ps, 2 slew and 0 capacitance violations
   eco: slew driver u_mtp_builder/_13316_ resized from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R
   eco: slew driver u_mtp_builder/_13388_ resized from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R
   eco: round 1, 164 new or resized cells
   eco: round 1, 0 router violations
   eco: setup 10.1 ps, hold 2.5 ps, 0 slew and 0 capacitance violations

Sign-off's timing and electrical groups on that partition
(``--only timing,electrical``) then passed: setup +8.5 ps, hold +2.7 ps.

Top
---

The top was built from synthesis with the fabric side's new synchronizer,
against the partition's final views after that ECO. An earlier start of
its back end, against the views of the first partition ECO, was stopped
in routing when the partition was run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Router violations
     - Run 28
   * - 4_place
     - +73.6
     -
     -
     - +84.2
   * - 5_2_cts
     - +9.6
     - +15.0
     -
     - +10.5, hold +24.7
   * - 5_3_global_route
     - +0.8
     -
     - 0 overflow
     - +5.2
   * - 5_3_route
     - +13.1
     - +6.8
     - 0
     - +4.3, hold +8.5

Routing left two fabric-clock syncs of ``u_ahb_slave`` and two command
FIFO entries 67 to 92 um from their leaf buffer, at 88 to 92 ps of clock
pin slew at TT, which put the eight ``lane_locked`` syncs on the same leaf
at 66 to 70 ps against the 60 ps limit. The ECO's first round moved the
four far pins to nearer leaves. A probe on the routed database with
placement-estimated wires read the eight syncs at 59 to 61 ps before the
move and 41 to 44 ps after it.

The ECO's first round ended at setup +15.3 ps and hold +14.3 ps with no
slew violation. Its route needed three attempts: the first two stopped on
DRT-1231, at ``u_rx_pair1/u_solver.twist_d[13]`` (SI) and at
``u_rx_pair1/g_lane[0].u_lane_rx.window_index[2]`` (SE), and the third
rerouted every signal net (about 45 minutes) and ended with 0 violations.

Sign-off
--------

SIGNOFF PASS mstb_port at commit 97ad4c6 (``signoff run
signoff/mstb_port.toml --record -j 6``, 85 minutes, 28 checks): setup
+8.5 ps (func, SS), hold +2.7 ps (FF), clock pin slew 44.9 ps at TT, port
register skew 15.8 ps, IR drop VDD 0.94% and VSS 0.42% against 1%, power
93.6 mW (estimate), coverage 99.5% of lines and 98.9% of branches, 29 of
30 and 17 of 20 mutants caught (one proved equivalent), gate simulation
20 of 20 items.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 4915 s
   PASS  drc          3 of 3 items passed, 4932 s
   PASS  mutants      2 of 2 items passed, 5042 s
   PASS  ir           2 of 2 items passed, 5081 s
   SIGNOFF PASS mstb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top was signed off at the same commit in a run of its own after the
partition's (``signoff run signoff/mstb.toml --record -j 8``, 98 minutes):
SIGNOFF PASS mstb, 29 checks (levels included), setup +15.2 ps (func, SS),
hold +13.5 ps (FF), clock pin slew 48.8 ps at TT, IR drop VDD 1.18% and VSS
1.36% at TT with the workload's activity, power 433.5 mW (estimate),
coverage 99.5% of lines and 99.0% of branches, 27 of 30 and 16 of 20
mutants caught, gate simulation 24 of 24 items, and the crossings check
passed with the new synchronizer.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 375 s
   PASS  crossings    7 of 7 items passed, 3140 s
   PASS  mutants      2 of 2 items passed, 5592 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mstb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make verify`` on the final netlists (commit c93e7e1) passed every target:
xcheck, latencies (payload 2 cycles, corrections at most 19), scan shift,
scan paths, flat timing (func SS +21.1 ps between registers, +3.3 ps at a
port on ``dn3_ready``; FF hold +2.7 ps and +13.5 ps), bus plan, and the
top's static drop stand-in at VDD 1.41% and VSS 1.57% against its 2% share,
so the ``drop_top`` row left ``signoff/pending``. The drop sum of both
levels is at most 1.96% against 3%. ``make model`` passed both models.

Not run
-------

``signoff run --release``, ``make port-budgets`` on run 30's databases, and
``.ci/run`` by hand. The route stage still reads its constraints before any
wire parasitics, as the ECO did before commit a2dabe7.
