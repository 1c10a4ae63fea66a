Top rebuild with the flow timed as the sign-off modes
=====================================================

The top rebuilt from synthesis at 10 threads against the routed partition
of run 16, at commit a98a3ca (constraints and ECO settings of commits
923d32c and 01f7f1b, slot mapper RTL of commit 9c9cc6a). The partition's
stages were held (``make -o``), since its views did not change.

What changed
------------

- The slot mapper's active table and lookup group are packed arrays, so
  that synthesis keeps them as registers named by bit. As unpacked arrays,
  Yosys merged each table into a memory of eight 32-bit words, which the
  ``rtl`` check could not match to the RTL's 4-bit words.
- The flow's own constraints bound scan data by the shift mode's 5 ns
  tester budget, where they had timed them at half a link cycle and read
  -175 ps on ``scan_in[3]``, a path that neither sign-off mode has. The ECO
  no longer reads the func mode's scan cuts, and its hold repair keeps
  100 ps of setup slack (commit a6a8bb3).
- The partitions' clock delay buffers, two at most, stand under the spine's
  VDD M5 strap nearest each clock pin, found from the grid in the clock tree
  script, one supply rail apart.

Clock tree
----------

Against the routed partition's views, the lane ready inputs met their budget
with the margin before any delay buffer, so the clock tree stage placed
none:

.. code-block:: text

   cts: link_clk mean latency 636.3 ps at ss
   cts: u_port0 clock pin behind 0 buffers under the VDD strap at x 101.440, dn0_ready slack 32.1 ps
   cts: u_port3 clock pin behind 0 buffers under the VDD strap at x 153.280, dn3_ready slack 31.3 ps
   worst setup slack 10.6 ps, total negative slack 0 ps
   worst slack min 14.7

Routing
-------

Global routing had no overflow. Its repairs inserted 279 buffers for slew
and capacitance, 10 for setup and 156 for hold, and left setup at -0.4 ps
in the flow's constraints. Detailed routing at 10 threads went from 19,751
violations after its first iteration to 3,276, 2,422, 97, 17, 9, 7, 7 and 0
in 88 minutes, at a peak of 28 GB.

.. code-block:: text

   router violations 0
   antenna violations 0
   wires on free M6 tracks 0
   stage 5_3_route
   cells 55161 (SLVT 0.4%)
   worst setup slack -43.6 ps, total negative slack -2256 ps
   worst slack min 5.5

``make modes-top`` on the routed checkpoint gives the figures of each
sign-off mode (setup at SS, hold at FF, on the stage's SPEF):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - func
     - -43.6 ps
     - -495.9 ps
     - 32
     - +5.5 ps
   * - shift
     - +42.0 ps
     - 0
     - 0
     - +5.7 ps

The func miss is a lane receiver's own path (``word_index[2]`` to
``store_data[14]`` in lane 1 of ``u_rx_pair1``), which the ECO repairs. In
the flow's constraints the worst paths are the same; ``link_rst_n`` through
the reset synchronizer's test bypass reads -36.9 ps there against one link
cycle, a bound that the shift mode no longer applies (commit f73ad7b).

The ECO, stopped
----------------

The ECO read the routed database in the flow's constraints at -43.6 ps of
setup, +5.5 ps of hold and 885 slew violations. With the routed views, the
lane ready inputs of ``u_port0`` and ``u_port1`` met their budget with the
margin (+16.6 and +17.2 ps), and ``u_port2`` and ``u_port3`` took one delay
buffer each (+30.0 and +26.3 ps). Its repairs inserted 428 buffers in 261
nets for slew, brought setup to +11.0 ps and then hold repair ran, 732 new
or resized cells and 1,447 nets to reroute in all.

.. code-block:: text

   [ERROR DRT-1231] Pin u_slot_mapper/shadow_table\[10\]\[3\]$_SDFFCE_PN0P_/SE does not have access point
   eco: u_slot_mapper/shadow_table\[10\]\[3\]$_SDFFCE_PN0P_/SE has no access point, rerouting net12223 too
   [INFO DRT-0199]   Number of violations = 27086.
   [INFO DRT-0199]   Number of violations = 10419.
   [INFO DRT-0199]   Number of violations = 9646.
   [INFO DRT-0199]   Number of violations = 7304.
   [INFO DRT-0199]   Number of violations = 7224.

The incremental detailed route stopped 10 minutes in on DRT-1231 at the
scan enable pin of a flop that the ECO had not touched, as the partition's
ECO routes did (runs 19). The retry, with the scan enable net's wires
destroyed as well, spread to 27,086 violations and held 7,224 from its 5th
iteration to its 10th (82 minutes, 28.8 GB). The stage was stopped by hand
before its violation repair, and the routed database was kept as the ECO's
(``reports/5_4_eco.status``). The final stage and the GDS were then made
from it, so the final database has none of the ECO's repairs.

.. code-block:: text

   stage 6_final
   cells 55161 (SLVT 0.4%)
   cell area 7817 um2, macro area 72974 um2, core 95202 um2
   utilization 84.9%, of the area outside the macros 35.2%
   worst setup slack -43.6 ps, total negative slack -2256 ps
   finish: link_clk mean latency 624.0 ps at ss

The picture is ``runs/mstb_final.png``.

What is left
------------

- The final database keeps the route stage's 885 slew violations at SS
  (worst 663 ps against 320 ps) and its func setup miss, which the ECO had
  repaired before its route failed.
- DRT-1231 on an untouched pin now stops incremental routes at both levels.
  The partition's case points at M2 pin ends that reach past their last M3
  track where a gcell line crosses them; a placement rule that keeps gcell
  lines off such pin ends is being tried on the partition and has not yet
  been applied at either level.
- The flow's constraints still bound ``link_rst_n`` through the test bypass
  to one link cycle, tighter than the shift mode's tester budget.

Sign-off of this database: see the section below, added when the run ends.

Sign-off
--------

``signoff run signoff/mstb.toml --record -j 12`` on this final database
ended FAIL (39 minutes): 25 passed; failed clocks; open slack, electrical
and levels. The ``clocks`` miss was not yet listed and is now pending.

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       slew/func/TT: 60.34 ps (at most 60), u_reg_bridge/u_command_fifo.entries[2][26]$_DFFE_PP_/CLK; 1 of 7989 pins over
   OPEN  electrical   slew/func/SS: 859 pins over; worst place12337/A 0.6632 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.043612 ns, lane 1 receiver of u_rx_pair1, word_index[2] to store_data[14]

The ``rtl`` check now matches every register, with the slot mapper's
tables as packed arrays. Power reads 432.1 mW and the static drop 1.36%
against 2%. Hold is +5.5 ps. DRC, LVS, equivalence, gate simulation (20 of
20), coverage, mutants, crossings and routing pass. ``make verify`` was not
run on this database.
