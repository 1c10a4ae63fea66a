Second full build: the partition signed off
===========================================

``make -j2 signoff`` in an empty build folder at commit 9333316, 8 threads
a stage, started at 16:25 UTC. It carries the fixes that run 21 called for
and the RTL of the fabric reset fix (Interface, Resets). Before the top's
sign-off the checkout was moved to commit 8ab4172, which changes no flow,
constraint, RTL or sign-off configuration file: it adds run 21's recorded
figures (``runs/signoff.csv``), the bench's new reset and mutant cases, the
verify fixes and documents. The partition's sign-off ran at 9333316.

What changed
------------

- Scan chains end on a flop of the domain's main clock net. A chain end is
  a port register, and a flop behind a clock gate runs late.
- The partition's flow reads the budgets derived from the top (func's),
  and those budgets were derived again from run 21's top.
- The partition's ECO repairs slew and setup, with 3 ps of hold margin.
  Every ECO runs its first round, and the last of its attempts reroutes
  every signal net.
- The flow's constraints give ``link_rst_n`` through the test bypass the
  shift mode's 5 ns (commit 5fc1f45).

Partition
---------

.. code-block:: text

   scan_stitch: chain end u_port_regs/shadow_table\[46\]$_SDFFE_PN0P_ swapped with u_mtp_builder/active_table\[67\]$_SDFFE_PN0P_, 3 places inward
   stage 5_2_cts   worst setup slack -36.2 ps, worst slack min 14.0, 3989 hold buffers
   stage 5_3_route worst setup slack 22.8 ps, worst slack min 4.2
   eco: setup 22.8 ps, hold 4.2 ps, 16 slew and 0 capacitance violations
   [ERROR DRT-1231] Pin u_lane_tx1/u_beat_buffer.entry_data\[3\]\[1\]$_DFFE_PP_/SE does not have access point
   eco_run: attempt 1 stopped on a pin without an access point; attempt 2 follows
   eco: round 1, 0 router violations
   eco: setup 22.7 ps, hold 4.3 ps, 0 slew and 0 capacitance violations

Detailed routing took 22 minutes (peak 19.0 GB) and ended with 0
violations. The ECO's first round repaired 16 slew pins with 50 new or
resized cells. Its first attempt stopped on DRT-1231 at an untouched flop,
and the second, with that pin's net rerouted, routed clean.

``signoff run signoff/mstb_port.toml`` ended SIGNOFF PASS: 29 passed, none
failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Setup, func SS
     - -1.2 ps
     - +23.9 ps
   * - Hold, FF
     - +3.1 ps
     - +3.9 ps
   * - Slew pins over at SS
     - 2
     - 0
   * - Clock pin slew at TT
     - 53.8 ps
     - 41.1 ps
   * - Port register skew at SS
     - 52.1 ps
     - 9.3 ps
   * - Standard cell area
     - 6,902 um2
     - 6,825 um2
   * - Power (TT, workload)
     - 93.4 mW
     - 93.4 mW
   * - Static drop
     - 0.49%
     - 0.54%

Power and drop rest on the SRAMs' typical-only views and are estimates.
Mutants: 29 of 30 and 19 of 20 caught; the control survivor 106
(``port_capture`` ``last_epoch`` without its reset) needs a test.

Top, stopped in detailed routing
--------------------------------

.. code-block:: text

   cts: u_port1 clock pin behind 2 buffers under the VDD strap at x 153.280, dn1_ready slack 0.3 ps
   stage 5_2_cts           worst setup slack 30.6 ps, worst slack min 14.3
   stage 5_3_global_route  worst setup slack 10.5 ps, total negative slack 0 ps
   violation type: Lef58EolKeepOut
     srcs: net:net8590 net:u_rx_pair0/g_lane\[1\].u_store.read_word\[57\]
     bbox = (135.3570, 9.4320) - (135.3570, 9.4560) on Layer M4
   route: repair 1, 1 router violations, 2 nets routed again
   route: repair 2, 2 router violations, 2 nets routed again

The top's clock tree stage reached +30.6 ps (run 21: +10.8 ps) and global
routing +10.5 ps with no overflow. Detailed routing went from 19,444
violations to 1 by its 7th iteration, and that one end-of-line keep-out, on
M4 at an output pin of a codeword store at the spine's foot, held to the
64th iteration. The stage's repair rerouted only the two nets named in the
marker and held two violations through its own iterations. The run was
stopped at 19:05 UTC, 2 h 40 min in, since it was not converging and could
not have reached sign-off within the session.

Two changes follow (commit 68eb014). The top's detailed route ends at its
20th iteration, so that a stubborn marker goes to the repair early. The
repair also reroutes the nets of every macro pin within a micron of a
marker, where it had skipped macros and so rerouted only the two nets.

A route of the top from this run's clock tree database with those changes
was started outside make (run 23).

Run 23: the same top route with the fix
---------------------------------------

The route stage of commit 68eb014 was run outside make on run 22's clock
tree database, 8 threads. It reproduced run 22's route (19,444 violations
after the first iteration, one from the 7th) and ended at the 20th
iteration. Its repair rerouted 14 nets, the marker's and those of the
store's pins nearby, and held the same marker:

.. code-block:: text

   route: repair 1, 1 router violations, 14 nets routed again
   route: repair 2, 2 router violations, 14 nets routed again
   violation type: Lef58EolKeepOut
     srcs: net:net8590 net:u_rx_pair0/g_lane\[1\].u_store.read_word\[57\]

The run was stopped in its second repair at the session's end. The fix
does not reach the cause. The marker sits at the store's output pin
``read_word[57]`` on M4, next to ``net8590``, so the next step is to read
that pin's neighbourhood (the other net's shape, a cell or a via at the
macro's edge) before the route.
