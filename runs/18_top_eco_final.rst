Top ECO and final database against the routed partition
========================================================

The routed top of run 17 taken through its ECO and final stages at 8
threads, now against the routed partition's views of run 16 (one corner a
session, from constraints without a driving cell), at commit fbdafeb.

The ECO
-------

The stage swapped the routed partition's abstract into the database, in
place of the clock tree checkpoint's. Against the routed views the top read
hold +0.6 ps in the flow's constraints, as it had against the early views.
Each partition's clock pin already had the three delay buffers that the
clock tree stage had placed, the most allowed, and the lane ready inputs
read +55.2 to +58.6 ps, so the round added none.

.. code-block:: text

   eco: setup -177.0 ps, hold 0.6 ps, 2 slew and 0 capacitance violations
   eco: u_port0 clock pin behind 3 buffers, dn0_ready slack 58.6 ps
   eco: u_port3 clock pin behind 3 buffers, dn3_ready slack 55.2 ps
   eco: round 1, 218 new or resized cells
   eco: round 1, 440 nets to reroute
   eco: round 1, 0 router violations
   eco: setup -177.5 ps, hold 4.2 ps, 0 slew and 0 capacitance violations

Repair added 8 buffers for slew, resized 5 cells and inserted 205 hold
buffers (the flow's 15 ps hold margin). The incremental detailed route took
56 minutes (6 h 33 min of CPU time) at a peak of 28.0 GB. Its violations
went from 856 after the first iteration to 74, 6, 4, 4 and 0, and no
DRT-1231 stop occurred. The remaining negative setup slack in the flow is on
``scan_out`` paths, which the flow's constraints time at the link period and
neither sign-off mode does.

The final stage
---------------

The extracted SPEF of the routed top named each partition clock delay
buffer's output net after the buffer itself, so that OpenSTA read the net's
inner nodes (``u_port0_clock_delay_2:12``) as pins of that instance and
dropped them (STA-1652, 576 warnings in the ECO's log). The final stage now
renames each net that shares an instance's name (commit 754a72b). The 12
delay nets were renamed, and the final extraction read without that warning.

.. code-block:: text

   stage 6_final
   cells 56051 (SLVT 0.2%)
   cell area 7764 um2, macro area 72974 um2, core 95202 um2
   utilization 84.8%, of the area outside the macros 34.9%
   worst setup slack -175.1 ps, total negative slack -3406 ps
   worst slack min 4.2

The picture is ``runs/mstb_final.png``.

Sign-off
--------

``signoff run signoff/mstb.toml --record -j 12`` on the final database, with
the partition's run of this record's session (run 19) in
``build/signoff/mstb_port``, first ended FAIL. Apart from the real misses,
it failed on pending rows that described earlier databases (``electrical``,
``gatesim``, ``macros``, ``clocks``, ``goals``, ``record``, each now passing)
and on ``crossings``. The crossing entries still named the count bits that
the earlier synthesis had shared with the FIFOs' Gray pointers. The new
synthesis keeps them apart, so ``read_gray[1]`` of the response FIFO
crossed unlisted. The entry now names the Gray pointers whole, and a
``--only crossings`` run passed 7 of 7. With the pending list updated, a
second full run with ``--record`` (14 jobs, 40 minutes) gave:

.. code-block:: text

   SIGNOFF OPEN mstb (not signed off): 24 passed; open: rtl, power, ir, slack, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - func: setup -77.9 ps at SS from ``up_valid[2]`` to lane 2's pin
       registers (64 of 16,920 endpoints, 2.758 ns in all), +106.6 ps at
       TT; shift: setup +18.9 ps at SS; hold +4.2 ps at FF in both modes
   * - rtl
     - 22 of 7,711 registers unmatched or different, all in the slot
       mapper's tables (``active_table[0]`` to ``[7]``, ``lookup_group[0]``
       to ``[7]``, ``launch[137]`` to ``[142]``); cause not found
   * - power, ir
     - not computed: ``power.macro_mw: fakeram7_256x32 must be a macro of
       the layout`` (signoff 1.6d), as before
   * - levels
     - open, since the partition's own run is OPEN
   * - clocks
     - pass: clock pin slew 52.7 ps at TT, port skew at most 17.3 ps in func
   * - gatesim, bench, coverage, mutants
     - pass: 20 of 20 gate simulations, coverage 99.7% of lines and 99.5%
       of branches, mutants 27 of 30 and 15 of 20
   * - drc, lvs, equiv, routing, electrical, macros, crossings and the rest
     - pass (DRC on 203 of 1,014 windows)

The setup miss has this path at SS:

.. code-block:: text

   0.4500    1.1479 ^ input external delay
   0.0039    1.1518 ^ up_valid[2] (in)
   0.0732    1.2250 ^ hold19171/Y (BUFx2_ASAP7_75t_R)        17.5 fF, slew 144 ps
   0.0882    1.3133 ^ hold17490/Y (BUFx2_ASAP7_75t_R)
   ...
            -0.0779   slack (VIOLATED)

``hold19171`` is one of the ECO's hold buffers. It stands at the port and
drives the port's long net, where the port's driving cell had driven it.
The repair timed the new net without its wire (EST-0027 in the log), and
judged the path's setup slack with the flow's constraints, in which
``scan_out`` at the link period held the worst slack. Two changes to the
top's ECO followed: it reads the func mode's setup cuts on the scan ports
(commit da10cd1), and its hold repair asks for 100 ps of setup slack
(commit a6a8bb3). A trial of the first, in the build folder, showed setup
repair reaching the real paths (-7.3 ps, mended to +14.4 ps) and then the
same 218 new or resized cells. A trial of both, in a scratch folder,
inserted 209 hold buffers and was stopped before routing. Neither trial
reached a routed database, and the trial in the build folder overwrote the
first ECO's log. The figures above come from the final database of commit
754a72b.

A probe in OpenROAD on the routed database of run 17, with both changes,
ran the ECO round's repairs (repair_design, setup repair, hold repair with
100 ps of setup margin) and read the port's net before and after:

.. code-block:: text

   probe before: up_valid[2] drives hold17490
   u_rx_pair1/g_lane[0].u_lane_rx.pin_data[32]$_SDFFE_PN0P_/D  1561.77 1519.01   42.76 (MET)
   [INFO RSZ-0032] Inserted 209 hold buffers.
   probe after: up_valid[2] drives hold17490
   u_rx_pair1/g_lane[0].u_lane_rx.pin_data[32]$_SDFFE_PN0P_/D  1561.77 1507.94   53.83 (MET)

With the changes, the hold repair leaves the port's net alone and mends the
port's hold at the lane registers (worst from ``up_valid[2]`` +15.2 ps at FF
in the flow's constraints). The path had +42.8 ps before the first ECO,
which its port buffer took to -79.6 ps, 122 ps in all. No routed database
has these changes yet.

The project's own checks
------------------------

On the final netlists of both levels (this top, the partition of run 16),
with the top's and the partition's extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check (``make xcheck-netlist``)
     - pass: no control output unknown after reset, first ``dnP_valid`` 14
       cycles after the release in all four ports
   * - latencies (``make latency-netlist``)
     - pass: payload bus 2 cycles from the launch register to each
       partition's capture register in all four; RS corrections ready 17
       cycles after a frame's last word, last result at most 19
   * - scan shift (``make scan-shift-top``)
     - pass: 21 chains shifted 1,994 cycles
   * - scan data paths (``make scan-paths``)
     - pass on both levels: every scan input reaches only scan inputs that
       ``scan_en`` selects
   * - bus plan (``make bus-plan``)
     - pass: 20 bus instances match the plan's layers and flop counts, no
       feedthrough
   * - flat timing (``make flat-timing``)
     - pass in all four sessions. func at SS: setup +3.7 ps (the slot
       mapper's clock gate enable), hold +24.2 ps. func at FF: hold +2.0 ps
       (inside ``u_port1``). shift: setup +182.9 ps (SS), hold +4.2 ps (FF).
       Payload (review B5): setup +464.9 to +495.1 ps at SS, hold +53.4 to
       +65.1 ps at FF in the four partitions. Port paths, printed as notes:
       up_valid[2] -67.7 ps in func at SS (the sign-off miss below)

``make latency-rtl`` and ``make xcheck-rtl`` passed as well, with the same
latencies.

Static drop, stand-in
---------------------

``signoff`` 1.6d computes neither power nor IR drop at the top (pending).
The stand-in, ``make drop-top-final`` (``flow/scripts/pdn_drop.tcl`` on the
final database, the partitions' power from their placement, 84 mW of cells
and 259 mW of macros and partitions), failed:

.. code-block:: text

   worst drop VDD 78.21 mV, 12.41% of 0.63 V, budget 2.0%
   worst drop VSS 89.42 mV, 14.19% of 0.63 V, budget 2.0%

The worst nodes are the partitions' clock delay buffers
(``u_port0_clock_delay_2`` at 102.7, 115.3 um and its like), which sit on
row ends at the spine's edge, 3 um from each partition's clock pin. Away
from those four sites the worst node reads 8.7 mV on VDD (1.38%, an SRAM in
``u_rx_pair1``) and 9.7 mV on VSS (1.54%), and the mean is under 3 mV. The
placed top had read 1.31% and 1.49% (runs 14), before any clock buffer stood there.
The buffers should stand further inside the spine, under its straps; that
needs the clock tree stage again and has not run.

The ECO with the new settings, in a scratch folder
--------------------------------------------------

The ECO and final stages of commit f7d7058 ran on a copy of the routed
database of run 17 in a scratch folder (12 threads), outside the build
folder, so that the signed-off database above stays in place:

.. code-block:: text

   eco: round 1, 222 new or resized cells
   eco: round 1, 444 nets to reroute
   eco: round 1, 0 router violations
   eco: setup -9.8 ps, hold 4.2 ps, 0 slew and 0 capacitance violations

Detailed routing went from 897 violations after its first iteration to 84,
76, 5 and 0, in 68 minutes. The setup figure is the flow's, with the func
mode's scan cuts; the path behind it was not read. Flat timing in func at SS
on that final database, with the partition of run 16, passed:

.. code-block:: text

   flat_timing: note: worst port setup path 3.7 ps, up_valid[2] -> u_rx_pair1/g_lane[0].u_lane_rx.previous_data[11]$_SDFFE_PN0P_/D
   flat_timing: worst setup 5.2 ps (func, ss), u_rx_pair0/g_lane[0].u_lane_rx.state[1]$_SDFFE_PP0P_/QN -> u_slot_mapper/u_active_gate.u_icg/ENA
   flat_timing: worst hold 24.2 ps (func, ss)

The port note, which counts the budget from both levels' mean arrival, went
from -67.7 ps to +3.7 ps. This database has not been signed off, its other
flat timing sessions and GDS have not run, and its drop hotspots at the
partitions' clock delay buffers are unchanged, since the buffers did not
move.
