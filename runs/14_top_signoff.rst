Top ECO and first sign-off
==========================

The ECO
-------

``make final-top`` on the routed top of run 13, 8 threads. The first round
delayed each partition's clock pin by two ``BUFx4`` cells, after which the
lane ready inputs read +38.3 to +44.5 ps (from -25 to -27 ps), and repaired
14 slew violations and hold:

.. code-block:: text

   eco: setup -153.7 ps, hold 5.2 ps, 14 slew and 0 capacitance violations
   eco: u_port0 clock pin behind 2 buffers, dn0_ready slack 44.5 ps
   eco: round 1, 133 new or resized cells
   eco: round 1, 263 nets to reroute

The incremental detailed route left 887, then 89 violations, and then
stopped on a pin without an access point on a net that the repair had not
touched (DRT-1231, ``u_reg_bridge/u_command_fifo.entries[2][1]/SE``). The
stage destroyed that net's wires and routed again, as it is written to do.
The second route reached 26 GB, and with the partition's rebuild (17 GB,
started beside it) the machine ran out of memory: the kernel killed the ECO
twice (``Out of memory: Killed process ... (openroad.bin) anon-rss:25608520kB``).
The partition's rebuild with the synthesis of run 12 was stopped for the
second attempt, which was then killed with a sign-off beside it.

A top ECO needs the whole machine: about 25 GB and about an hour, most of it
in a second detailed route when DRT-1231 strikes. The ECO is not part of this
record's sign-off.

The sign-off
------------

With the ECO not finished, the routed database of run 13 was written as the
final database (``finish.tcl`` on the route stage's checkpoint, GDS by
``gds.py``) and signed off in two runs side by side: every group but
``drc``, and ``drc`` alone. The figures below are from that database
(placement of commit 708c98f, sign-off configuration of commit d2d19ae, partition views of run 8).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, grid, equiv, lvs
     - pass
   * - structure
     - failed on ``ahb_htrans[0]``, which the slave does not read; listed
       under ``[[allow]]`` with its reason, and a later ``--only structure``
       run passed 7 of 7
   * - crossings
     - failed on 3,943 unlisted crossings (no ``[[crossing]]`` entry yet);
       with the entries of commit 0e99e09 a later ``--only crossings`` run
       passed 8 of 8
   * - slack
     - 47 of 48 items pass. Setup at SS in func misses by 13.8 ps on the
       four lane ready inputs (42.9 ps in all), which the ECO mends; shift
       +35.8 ps at SS. Hold +22.7 ps at SS and +8.5 ps at FF (an SRAM
       input) in both modes
   * - electrical
     - 14 pins over the 320 ps slew limit at SS (worst 480 ps at a
       placement buffer), one at TT and FF; the ECO's first round repairs
       them
   * - corners, parasitics, routing
     - pass
   * - macros
     - the partition's master in the top's database differs from the routed
       partition's LEF in 12 places (obstructions on the threshold layers, M1
       and more): the top's floorplan reads the placed partition's abstract
       and the back end keeps it
   * - gatesim
     - 0 of 20: every run fails from the seed-3 and all-ones starts on the
       beat buffer assertion (``tx_beat_buffer.sv:99``) in ``u_port2``'s
       lane 0, which the random start reaches before the reset acts
   * - rtl
     - 336 of 7,687 registers and 2 SRAM read enables differ, from the
       response FIFO's entries on: the top's netlist predates the synthesis
       change of run 12
   * - bench, coverage, mutants (RTL, run beside)
     - pass: ten bench runs, 99.7% of lines and 99.5% of branches, 27 of 30
       and 15 of 20 mutants

Further items of the same run: sdc, constrained and exceptions pass.
clocks fails on the clock pin slew at TT (60.8 ps against 60 ps on two of
7,965 pins). power and ir were not computed: the locked limits give
``power.macro_mw`` for the 256x32 SRAM at the top, where it lies only inside
the partitions, and the check needs every listed macro in the top's layout.
levels, goals and record fail on the split of the run (no partition run in
the second checkout's build folder, the bench in a run of its own, no
``--record``). The ``drc`` run had not ended when this was written. The
verdict line:

.. code-block:: text

   SIGNOFF FAIL mstb (not signed off): 12 passed; failed: gatesim, rtl, structure,
   crossings, macros, power, ir, slack, clocks, electrical, levels, goals, record

The project's own checks on the same final netlist, with the routed partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check (``make xcheck-netlist``)
     - pass: no control output unknown after reset, first ``dnP_valid`` 14
       cycles after release
   * - bus plan (``make bus-plan``)
     - pass: 20 bus instances match the plan's layers and flop counts, no
       feedthrough; the longest payload bit is 168 um against the plan's 95
   * - flat timing, func at SS (``make flat-timing``)
     - setup +10.5 ps (``u_rx_pair0`` lane state to the slot mapper's clock
       gate); hold -6.4 ps on ``scan_in[17]`` to a slot mapper flop's SI,
       whose budget counts from the mean arrival of both levels' registers
       (567.4 ps) where the top's own counts from the spine's (626 ps)
   * - scan shift (``make scan-shift-top``)
     - pass: 21 chains shifted 1,992 cycles
   * - latencies (``make latency-netlist``)
     - pass: payload 2 cycles in all four partitions, corrections at most
       19 cycles after a frame's last word
   * - flat timing, FF and shift
     - func FF hold +5.7 ps; shift SS setup +35.8 ps and hold +3.1 ps
   * - payload paths, flat, SS
     - setup +432.9 to +452.4 ps from each branch register to its
       partition's capture registers
