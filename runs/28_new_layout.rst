New layout of both levels for the mended RTL
============================================

Five faults of release 1.1 were mended in the RTL (commit d52fa6d), and
``make -j2 signoff`` then laid out both levels anew from that commit in a
clean worktree with an empty build folder, 8 threads a stage, from 18:15
UTC. No stage script or setting changed: the partition and the top were
built by the same flow as run 25. The testbench changed during the build
(commits 8e7bccc and bf3a9e5), which no stage reads, and the sign-off runs
below used it.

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
     - 4_place
     - +79.4
     - 0
     -
     -
   * - ``mstb_port``
     - 5_2_cts
     - -72.1
     - -3,072
     - +14.5
     -
   * - ``mstb_port``
     - 5_3_global_route
     - -1.7
     - -2
     -
     - 0 overflow
   * - ``mstb_port``
     - 5_3_route
     - +0.8
     - 0
     - -0.4
     - 0
   * - ``mstb_port``
     - 5_4_eco
     - +9.5
     - 0
     - +4.7
     - 0
   * - ``mstb``
     - 4_place
     - +84.2
     - 0
     -
     -
   * - ``mstb``
     - 5_2_cts
     - +10.5
     - 0
     - +24.7
     -
   * - ``mstb``
     - 5_3_global_route
     - +5.2
     - 0
     -
     - 0 overflow
   * - ``mstb``
     - 5_3_route
     - +4.3
     - 0
     - +8.5
     - 0
   * - ``mstb``
     - 5_4_eco
     - +9.4
     - 0
     - +8.8
     - 0

The flow's figures are func at SS (setup) and FF (hold). The partition's
worst paths are the ``pl_`` inputs to the capture registers, each behind
the chain of hold buffers that keeps 30 ps of hold margin on the payload
inputs (Specification, Port budgets): after the clock tree their capture
clock arrives 37.5 ps before the budget's reference, as in run 25, and the
placement of this RTL left them 22 ps less setup margin than run 25's. The
ECO stage resized 13 of them and took the worst to +9.5 ps:

.. code-block:: text

   eco: setup 0.8 ps, hold -0.4 ps, 15 slew and 0 capacitance violations
   [ERROR DRT-1231] Pin u_sdp_replacer/g_staging\[3\].staging\[49\]$_DFF_P_/SI does not have access point
   eco_run: attempt 1 stopped on a pin without an access point; attempt 2 follows
   eco: round 1, 0 router violations
   eco: setup 9.5 ps, hold 4.7 ps, 0 slew and 0 capacitance violations

The mended builder's paths kept at least 150 ps of setup slack at
placement. The top's detailed route took 45 minutes (peak 27.3 GB) and
ended with 0 violations; its ECO routed in the first attempt.

Sign-off
--------

SIGNOFF PASS mstb_port (28 checks, `--record`; setup +2.7 ps, hold +6.9 ps, cell area 7,081.8 um2, power 93.6 mW estimate). The top passed 28 checks (setup +9.4 ps, hold +6.3 ps) and failed `levels`: "no run of its own has judged this GDS", read before the partition run, started beside it, had ended. After the partition's run had ended, the top was signed off in a run of its own at commit 2f784ec (`signoff run signoff/mstb.toml --record -j 6`, 107 minutes): SIGNOFF PASS mstb, 29 checks (levels included; setup +9.4 ps, hold +6.3 ps, cell area 7,784.9 um2, power 433.5 mW estimate, IR drop VDD 1.44% and VSS 1.36% at TT with the workload's activity). An earlier attempt at a commit with one comment changed in `rtl/spine/reg_bridge.sv` failed `levels` ("changed since: rtl/spine/reg_bridge.sv"), because the partition's report names the top bench's RTL, and that commit was dropped. `make verify`: xcheck, latencies (after the probe started flops known, commit d02373f; payload 2 cycles, corrections at most 19), scan shift, scan paths, flat timing (func SS +9.4 ps registers, +18.0 ps ports; FF hold +7.0 and +6.3 ps), bus plan passed; drop-top-final failed at VDD 2.32% (2% share); drop sum at most 2.12% (3%).

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 5314 s
   PASS  drc          3 of 3 items passed, 6172 s
   PASS  mutants      2 of 2 items passed, 6202 s
   SIGNOFF PASS mstb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not run
-------

`signoff run --release`. `make port-budgets` ran afterwards on the final databases (commit 2f784ec) and passed: the partition meets the budgets derived from run 28's top in all four copies, at least +12.9 ps hold (FF, `dn_ready` in shift) and +26.3 ps setup (SS, `dn_ready` in func). Its budgets file and table were not committed, because the partition was built with run 21's.
