Verification scripts
====================

Six short scripts measure what the sign-off command does not: a
four-state simulation after reset, the two fixed latencies, a scan shift
through every chain, timing across both levels with their parasitics, the
routed top-level buses against the bus plan, and the partition's port
budgets from the routed top. Each script reports its
progress as it runs, ends with a line that says PASS or FAIL, and exits
non-zero on a failure, a missing file or tool, an unreadable report or a
time-out. The three simulation scripts first name each netlist and chain
table that they read with its size, modification time and sha256, and the
bus plan check names its database in the same way. Scratch files go to
``build/verify/`` (``VERIFY_BUILD``).

.. list-table::
   :header-rows: 1

   * - Script
     - Make target
     - Measures
     - Runs on
   * - ``scripts/reset_xcheck.py``
     - ``xcheck``
     - unknown control outputs after reset
     - RTL and both final netlists, Icarus
   * - ``scripts/latency_probe.py``
     - ``latency``
     - payload bus and RS correction latencies
     - RTL and both final netlists, Icarus
   * - ``scripts/scan_shift.py``
     - ``scan-shift``
     - shift through every scan chain
     - final netlist of each level, Icarus
   * - ``scripts/flat_timing.tcl``
     - ``flat-timing``
     - setup and hold across both levels
     - final netlists and SPEF, OpenSTA
   * - ``scripts/bus_plan.py``
     - ``bus-plan``
     - routed buses against the plan
     - routed top database, OpenROAD
   * - ``scripts/port_budgets.py``
     - ``port-budgets``
     - partition port budgets from the routed top
     - final top with the partition's views, final partition netlist and SPEF, OpenSTA

The targets live in ``scripts/verify.mk``. The netlist, SPEF, chain table and
database paths are make variables (``VERIFY_TOP_NETLIST``,
``VERIFY_PORT_NETLIST``, ``VERIFY_TOP_SPEF``, ``VERIFY_PORT_SPEF``,
``VERIFY_TOP_CHAINS``, ``VERIFY_PORT_CHAINS``, ``VERIFY_TOP_DB``), which
default to the final files of each level under ``build/mstb/`` and
``build/mstb_port/``. ``xcheck`` and ``latency`` run the RTL and then the
netlists, and fail when a netlist is missing. ``xcheck-rtl`` and
``latency-rtl`` run the RTL alone.

Simulation models
-----------------

Icarus cannot read the RTL as written, so the RTL is first elaborated by
Yosys (``read_slang``, ``proc``) into plain Verilog with the register names
kept. That elaboration turns every ``if`` into a multiplexer, so an unknown
condition gives an unknown result where an RTL simulator would take the
``else`` branch. The check is therefore as pessimistic as a netlist
simulation. The clock gate ``ICGx1_ASAP7_75t_R`` is simulated from the
platform's cell Verilog, read where it lies. The SRAMs use the project's
models in ``sim/``.

For netlists the scripts write the kit's cell models into the scratch
folder once for each threshold flavour that the netlists use, since the kit
ships RVT models only. Flop and latch outputs get 20 ps of delay there,
because the clock tree has no delay in these simulations and a flop on a
short branch would otherwise change before a flop on a longer branch has
sampled it. No SDF is read.

Four-state reset check
----------------------

``reset_xcheck.py`` starts ``mstb`` from all-X, holds ``link_rst_n`` low
for four ``link_clk`` cycles and ``fabric_rst_n`` for four ``fabric_clk``
rising edges, the minimums of Interface, Resets, releases them and runs 300 link cycles with the inputs idle (``up_valid`` 0, AHB idle,
``dnP_ready`` 1). The bench is ``tests/xcheck/mstb_xcheck_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - ``dnP_valid`` is 0
     - at the end of the reset hold
   * - ``dnP_valid`` is 0 or 1
     - every link cycle after the release
   * - ``ahb_hreadyout`` and ``ahb_hresp`` are 0 or 1
     - at the end of the reset hold and every fabric cycle after it
   * - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0
     - every fabric cycle after the release (idle slave)
   * - ``dnP_valid`` rises
     - within the run, for every port
   * - ``dnP_data`` has no unknown bit
     - every transfer
   * - frame marker, lane number and slot of every frame
     - from the first transfer, which must be word 0 of a frame with slot 0

.. code-block:: sh

   make xcheck-rtl
   python3 scripts/reset_xcheck.py --netlist build/mstb/6_final.v --netlist build/mstb_port/6_final.v

``--reset-cycles``, ``--fabric-reset-cycles`` and ``--run-cycles`` change
the two holds and the run.
``--plant-fault`` removes the reset of the register behind ``dn0_valid`` in
a copy of the elaborated RTL, and the check must then fail.

``make xcheck-netlist`` on run 18 (the top's ``6_final.v``, sha256
990c9d336570368c, with the partition's, sha256 cbdf231c6072a33f) passed in
181 s of simulation. No control output was unknown, every ``dnP_valid``
first rose 14 cycles after the release, and 242 words of each port were
checked, frames 0 and 1 with their markers.

Latency probe
-------------

``latency_probe.py`` sends the FEC run of the reference model
(``tests/cases/fec_frames.mem``) with one word a lane every other cycle and
records the probed registers at every cycle. It finds them by name: in the
RTL by their hierarchical names, and in a netlist by the flop instances
whose names carry those registers (``u_unit/reg[3]$_DFF_P_``). A netlist
register may come out of an inverting flop, so the script compares each
target bit with its source bit up to a fixed inversion, and takes a reset
register's reset value from the first sample. On a netlist every flop starts
at 0. Synthesis can merge a flop's reset into next-state logic that reads
the flop itself, which is 0 in silicon but never leaves X in four-state
simulation from an unknown start (lane 0's write pointer in run 28's top),
and the four-state reset check, not this probe, covers power-up unknowns.

.. list-table::
   :header-rows: 1

   * - Latency
     - From
     - To
     - Bound
   * - payload bus, each partition
     - ``u_slot_mapper`` ``launch``
     - ``u_portP.u_port_capture`` pin registers (data, valid, epoch,
       tag, kind, poison)
     - 4 cycles, equal in all four
   * - RS corrections, each lane and frame
     - the frame's last word in ``lane_rx`` ``pin_data``
     - the decoder's ``entry_ready`` flag and the last solver result
       written, whichever is later
     - 24 cycles

The payload latency is the one delay at which every probed capture bit
follows its launch bit in every valid beat, with the valid bit compared in
every cycle. A lane's correction latency is the later of the ready flag and
the last solver result, the worst over the frames decoded. For the
corrections the script also counts the solver results of each frame
(``fec_corrected`` and ``fec_uncorrectable`` pulses) against
``tests/cases/fec_expected.mem``, and it notes any result written after the
frame's ready flag.

The script prints one line for each partition copy, with its payload
latency and the delay to its branch register in ``u_fanoutP``, and one line
for each lane, with its correction latency, the range of its ready flag, its
last result and the codewords solved. It fails when any copy is over 4
cycles, when the four copies differ, or when any lane is over 24 cycles
(``--payload-bound`` and ``--correction-bound`` change the bounds only to
show the probe failing). A simulator ``ERROR`` or ``FATAL`` line, a non-zero
exit, an unreadable trace line and a time-out each fail the probe, and the
four-state check alike. On netlists each tool run is limited to 1,500 s
(``VERIFY_NETLIST_TIMEOUT``).

The bench presents zero words during the reset, because the aligner's word
registers have no reset. Without that their unknown values reach the lock
state machine in a four-state simulation.

.. code-block:: sh

   make latency-rtl
   python3 scripts/latency_probe.py --frames 8 --netlist build/mstb/6_final.v --netlist build/mstb_port/6_final.v

On netlists the make target sends 8 frames (``VERIFY_NETLIST_FRAMES``) to
keep the run short. Frame 6 already has two errors in all eight codewords,
which is the solvers' worst case.

``make latency-netlist`` on run 18 (the top's ``6_final.v`` of commit
754a72b, sha256 990c9d336570368c, with the partition's ``6_final.v`` of run
16, sha256 cbdf231c6072a33f) passed. The simulation took 994 s of the
1,500 s limit, at a peak of 3.7 GB, for 1,785 link cycles and 682 beats
launched.

.. code-block:: text

   latency_probe: u_port0 payload latency 2 cycles from the launch register to the capture register (branch register 1), ...
   latency_probe: u_port1 payload latency 2 cycles ... (branch register 1), ...
   latency_probe: u_port2 payload latency 2 cycles ... (branch register 1), ...
   latency_probe: u_port3 payload latency 2 cycles ... (branch register 1), ...
   latency_probe: lane 0 RS correction latency 17 cycles ..., ready flag 17 to 17, last result 17, 6 frames, 4 codewords solved, bound 24
   latency_probe: lane 1 RS correction latency 19 cycles ..., ready flag 17 to 17, last result 19, 6 frames, 3 codewords solved, bound 24
   latency_probe: lane 2 RS correction latency 17 cycles ..., ready flag 17 to 17, last result 17, 6 frames, 4 codewords solved, bound 24
   latency_probe: lane 3 RS correction latency 19 cycles ..., ready flag 17 to 17, last result 19, 6 frames, 3 codewords solved, bound 24
   latency_probe: PASS (payload 2 cycles in every partition, bound 4; corrections at most 19 cycles, bound 24)

Lanes 1 and 3 write their last result of frame 6 two cycles after the ready
flag, which is the solver's worst case and is noted. With ``--plant-fault``
on the RTL the probe measured 3 cycles for ``u_port3`` and 2 for the others
and failed (``payload latency differs between partitions: [2, 3]``).

Scan shift
----------

``scan_shift.py`` holds ``scan_en`` and ``test_mode`` at 1, runs both clocks
at 100 MHz, shifts a random pattern into every ``scan_in`` for the longest
chain plus 64 cycles, and finds the one length and polarity at which each
``scan_out`` repeats its input. Each chain must match its line of the chain
table, which gives chain, length and inversions (``scan_chains.txt`` of
each level). At the top, chains 0 to 15 take the partition's table (chain
``4P + k`` is chain ``k`` of ``u_portP``) and chains 16 to 20 the top's.
``make scan-shift`` runs both levels. ``scan-shift-port`` shifts the
partition's four chains in its own netlist, and ``scan-shift-top`` shifts
the spine's five chains and the four chains of every partition copy through
the top's ports. The script prints one line for each chain with the
instance that owns it, its table entry and the length and polarity that it
measured. A chain fails when no single length fits or when the fit differs
from its table entry.

.. code-block:: sh

   make scan-shift
   python3 scripts/scan_shift.py --level port --netlist build/mstb_port/6_final.v --chains build/mstb_port/scan_chains.txt

``tests/scan/`` holds the two benches and two small hand-made scan netlists
with their chain tables (``mstb_port_scan_case.v``, ``mstb_scan_case.v``),
which test the script itself. ``tests/scan/scan_chains_bad.txt`` gives one
chain a wrong length, and the script must fail on it.

On run 18 both levels passed with the snapshot's chain tables. The
partition's own netlist (sha256 cbdf231c6072a33f) shifted its four chains
of 1,930 flops in 1,994 cycles (408 s of simulation). The top's netlist
(sha256 990c9d336570368c) with the partition's shifted all 21 chains in
1,994 cycles (1,465 s, peak 3.7 GB).

.. list-table::
   :header-rows: 1

   * - Chains at the top
     - Instance
     - Flops, table and measured
     - Polarity
   * - 0 to 15
     - chains 0 to 3 of ``u_port0`` to ``u_port3``
     - 1,930 each
     - true
   * - 16 to 18
     - spine, ``link_clk``
     - 1,924 each
     - true
   * - 19
     - spine, ``link_clk``
     - 1,923
     - inverted
   * - 20
     - spine, ``fabric_clk``
     - 286
     - true

The 58 SRAM model messages of the top run (4 in the partition's) come from
scan data on the SRAM enables while shifting, and do not touch the chains.

Scan data paths
---------------

The func mode cuts the setup check from ``scan_in`` and to ``scan_out``
(``constraints/mstb_scan_func.sdc``), because the partitions' timing views
are written with ``scan_en`` free and still carry arcs from their scan
inputs. ``scan_paths.tcl`` proves the premise on each level's netlist: every
endpoint that a ``scan_in`` port reaches is the ``SI`` pin of a scan flop
whose ``SE`` pin ``scan_en`` drives, or at the top a partition's
``scan_in`` pin. It fails on any other endpoint and on a missing input. With
``SI`` and ``D`` swapped on every flop of the partition's netlist it fails
on the first port.

.. code-block:: sh

   make scan-paths

Flat timing
-----------

``flat_timing.tcl`` reads the corner's ASAP7 Liberty (RVT, LVT and SLVT)
and the SRAM Liberty copies of ``scripts/macro_liberty.py``, links both
final netlists under ``mstb``, reads the top's SPEF and the partition's SPEF
once for each copy (``read_spef -path u_portP``), and reads
``constraints/mstb.sdc`` for the mode (and ``constraints/mstb_scan_func.sdc``
in func) with clocks propagated. Each session loads one corner.

Every timed path is judged against zero slack, setup and hold at both
corners: paths between registers and macros, the bounded crossings and
resets, and the paths from and to the top-level ports against the budgets
that sign-off's modes apply. The script fails on any negative slack, on a
register that gets no clock edge and on a missing or unreadable input. It
prints the worst path of each path group, the worst setup and hold path
from or to each port bus, and the payload paths through each partition's
``pl_`` pins (setup, and at FF also hold). It also writes the worst setup
and hold path as a short excerpt, described below.

.. code-block:: sh

   make flat-timing
   FLAT_MODE=func FLAT_CORNER=ff sta -no_splash -exit scripts/flat_timing.tcl

The environment variables ``FLAT_TOP_NETLIST``, ``FLAT_PORT_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_PORT_SPEF``, ``FLAT_SDC`` and ``FLAT_MACRO_LIBS``
give the inputs. A session of the top takes about 6 minutes and 3.2 GB.

The budgets of ``constraints/mstb.sdc`` count from the clock pin of the
register whose latency is nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off SDC helper), which is the clock
reference. The top's sign-off sees each partition and each SRAM as one
Liberty cell, so its mean covers the spine's registers alone. In the flat
session the partitions' registers are ordinary registers. While it reads
the constraints, the script hides them and the SRAM clock pins from the
mean, so that every port budget counts from the spine's mean as in
sign-off. The log names the reference and gives the mean over both levels
beside it:

.. code-block:: text

   flat_timing: link_clk reference u_rx_pair1/g_lane[1].u_lane_rx.word_data[12]$_DFFE_PP_/CLK, latency 656.0 ps; spine mean 656.0 ps over 7699 registers, as the top's sign-off counts it
   flat_timing: link_clk mean over both levels' 38579 registers 645.0 ps, -11.0 ps from the spine's mean (not taken)

The mean over both levels is not taken because it is not stricter in every
check. At SS it is 11.0 ps earlier than the spine's. Counted from it, input
data would arrive 11 ps earlier and output data would be required 11 ps
earlier, so input setup and output hold would gain 11 ps and input hold and
output setup would lose them. At FF it is 3.6 ps later, and the signs turn.
With the spine's reference every port budget is sign-off's own, and the
flat run adds what sign-off cannot see, the port paths through the
partitions' netlists and parasitics. ``fabric_clk`` reaches no partition
register, so its two means agree.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Spine mean (reference latency)
     - Mean over both levels
     - Difference
   * - SS
     - ``link_clk``
     - 656.0 ps (656.0 ps)
     - 645.0 ps
     - -11.0 ps
   * - FF
     - ``link_clk``
     - 367.5 ps (367.5 ps)
     - 371.1 ps
     - +3.6 ps
   * - SS
     - ``fabric_clk``
     - 167.1 ps (167.0 ps)
     - 167.1 ps
     - 0.0 ps
   * - FF
     - ``fabric_clk``
     - 89.9 ps (89.9 ps)
     - 89.9 ps
     - 0.0 ps

The figures are the same in func and shift. A port bus with no timed path
in a check fails the script unless the script lists it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Check
     - Reason
   * - ``scan_en``, ``test_mode``
     - both
     - setup and hold
     - held by case analysis (0 in func, 1 in shift)
   * - ``scan_in``, ``scan_out``
     - func
     - setup
     - cut by ``constraints/mstb_scan_func.sdc``
   * - ``link_rst_n``
     - both
     - hold
     - asynchronous, false path for hold

Two differences from sign-off need care. First, a bound set with
``-ignore_clock_latency`` (``link_rst_n``, ``fabric_rst_n`` into the link
domain, the crossings) ends in the flat run at the register inside the
partition and counts no clock latency there, while the partition's timing
view folds the partition's own clock insertion into the setup of its pin.
The flat check is therefore the stricter one. Second, in shift the case
analysis holds the ``SE`` pin of every clock gate at 1, and OpenSTA then
disables the gate's rising ``CLK`` to ``GCLK`` arc, so that the registers
behind the 74 gates got no clock edge and went untimed (9,152 registers at
the routed top of run 18). The script marks those ``SE`` pins as don't care
in shift, which lets the clock through as ``SE`` at 1 does, and checks that
every register is clocked (38,869).

``tests/flat_timing/tight_budget.sh`` runs the script in func at SS with
``tests/cases/flat_timing_tight.sdc``, which reads the top's constraints and
cuts the ``dn0_valid`` output budget to 10 ps of the cycle. The test passes
only when the script fails with ``dn0_valid`` among the ports below zero.
It takes the same ``FLAT_*`` inputs.

.. code-block:: sh

   tests/flat_timing/tight_budget.sh

Worst path excerpt
~~~~~~~~~~~~~~~~~~

For each mode and corner the script writes the worst setup path and the
worst hold path, the two paths that the zero-slack judgement takes, to the
file that ``FLAT_PATHS_FILE`` names. ``make flat-timing`` gives each mode and
corner its own file (``build/verify/flat_timing/func_ss_paths.txt`` and so
on) and joins the four into ``build/verify/flat_timing/worst_paths.txt``
(``VERIFY_PATHS``). The joined file holds the eight paths under a header
that names the two netlists and the two SPEF files with the first 16 digits
of their sha256, and it is small enough to commit with a run.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - title
     - mode, corner, setup or hold, and the slack in ps
   * - ``check``
     - the check that OpenSTA applies at the endpoint, such as setup, hold,
       recovery or removal
   * - ``path group``
     - the path group that ``report_checks`` names
   * - ``clocks``
     - the launching and the capturing clock, ``none`` for an unclocked side
   * - ``startpoint``, ``endpoint``
     - the first and the last pin of the data path
   * - stage rows
     - position on the path, delay in ps, pin and cell of the three stages
       of largest delay

A stage is a point that ``report_checks`` prints on the data path when it
leaves out input pins: the startpoint, each cell output and the endpoint.
Its delay is the increment printed beside it. A cell output therefore
carries the wire into its cell as well as the cell's arc, a register's
output carries the clock-to-output delay, and the endpoint carries the wire
into it. A path of fewer than three stages lists all of them. Release
1.0's worst hold path is one of these in both modes at both corners, a flop
output in ``u_port2`` wired straight to the next flop's scan input. ``FLAT_PATH_STAGES`` sets the number
of stages, 3 by default.

.. code-block:: text

   func SS setup: slack 12.3 ps
     check       setup
     path group  link_clk
     clocks      link_clk launches, link_clk captures
     startpoint  u_rx_pair0/g_lane[1].u_lane_rx.state[0]$_SDFFE_PN0P_/QN
     endpoint    u_slot_mapper/u_active_gate.u_icg/ENA
     stage  delay_ps  pin (cell), 3 largest of 14 stages
         1     131.6  u_rx_pair0/g_lane[1].u_lane_rx.state[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
         2      76.8  u_rx_pair0/_36491_/Y (AND2x2_ASAP7_75t_L)
         3      74.6  u_lane_merge/_1650_/Y (AND4x1_ASAP7_75t_L)

The script takes the path end from ``find_timing_paths`` with its points
and their arrivals, and reports the same path end in the full format to
three decimals (``scripts/path_excerpt.tcl``). The path group and the cells
come from that report, which is parsed strictly. Every pin of the report
from the startpoint on must match a point of the path. Every time of the
report must sit at one offset from the arrival within 0.002 ps, and every
increment must agree with the times. The offset is zero but for a bound
that ignores clock latency, where the report counts from the launching
clock pin. An input port's own time is not compared, because the report
moves the delay of the port's driving cell from the wire onto the port. The
slack must agree with the path end's and with the slack that the judgement
uses. A report line of an
unknown form, a path group, path type or slack line that is missing or
repeated, a time unit other than 1 ps, and a file that cannot be opened or
written each fail the session. The script opens the file before it reads
the Liberty, so a path into a missing folder fails at once. ``make
flat-timing`` also fails when a file holds fewer than its two paths, and
then writes no joined file.

``tests/flat_timing/path_excerpt.sh`` (``make path-excerpt-test``) runs the
excerpt on a netlist of three flops (``tests/cases/path_excerpt_case.v``),
which takes about a second. It passes only when the paths of both case
constraints are written with their stages, among them a hold path from a
driven input port, a hold path of two stages and a setup path in the
``path delay`` group. A stored report of the case must be read, a report
whose pin line lacks its cell and one that lacks its slack must be
refused, and a file in a missing folder and a file on ``/dev/full`` must
fail.

.. code-block:: sh

   make path-excerpt-test

Routed top of run 18
~~~~~~~~~~~~~~~~~~~~

The figures below come from the routed top of run 18 (its ``6_final.v`` and
``6_final.spef``) with the routed partition it was built against (run 16),
timed by the script of this section on commit f80db39. Func fails at SS on
``up_valid[2]`` (-77.9 ps, the miss that sign-off reports). Shift fails at
SS on ``link_rst_n`` through the test bypass to ``u_port0``'s reset
register (-27.8 ps), whose 998.4 ps of data path, five hold buffers inside
the partition among it, exceed the 1,000 ps bound less the register's
29.4 ps setup. Both FF sessions pass. The worst slack from or to each bus, setup
then hold, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``up_data``
     - +148.9, +63.8
     - +332.7, +12.4
     - +9148.9, +63.8
     - +9332.7, +12.4
   * - ``up_valid``
     - -77.9, +87.0
     - +198.1, +25.9
     - +8922.1, +87.0
     - +9198.1, +25.9
   * - ``dnP_ready``
     - +41.0, +47.5
     - +261.9, +12.4
     - +9041.0, +47.5
     - +9261.9, +12.4
   * - ``dnP_data``
     - +294.9, +129.7
     - +433.8, +68.5
     - +9294.9, +129.7
     - +9433.8, +68.5
   * - ``dnP_valid``
     - +318.6, +202.0
     - +435.4, +105.7
     - +9318.6, +202.0
     - +9435.4, +105.7
   * - AHB inputs
     - +1615.1, +26.1
     - +1887.9, +10.6
     - +7615.1, +26.1
     - +7887.9, +10.6
   * - AHB outputs
     - +1899.4, +161.2
     - +2050.1, +74.0
     - +7899.4, +161.2
     - +8050.1, +74.0
   * - ``fabric_rst_n``
     - +711.7, +50.9
     - +839.9, +26.8
     - +7434.8, +50.9
     - +7780.7, +26.8
   * - ``link_rst_n``
     - +675.9, untimed
     - +778.7, untimed
     - -27.8, untimed
     - +353.6, untimed
   * - ``scan_in``
     - untimed, +25.3
     - untimed, +20.8
     - +4149.4, +25.3
     - +4355.7, +20.8
   * - ``scan_out``
     - untimed, +181.6
     - untimed, +87.8
     - +4511.9, +181.6
     - +4660.9, +87.8

Between registers and macros the worst setup is +3.7 ps (func SS, the slot
mapper's clock gate enable) and the worst hold +2.0 ps (FF, inside
``u_port1``). Counted from the mean over both levels, as the script's port
notes did before, ``up_valid[2]`` read -67.7 ps. Before the clock gates'
``SE`` pins were marked, the shift sessions took their reference from 7,187
spine registers (652.7 ps at SS, 3.3 ps earlier than sign-off's).

Bus plan
--------

``bus_plan.py`` runs in ``openroad -python`` on the routed top database and
traces every bit of every top-level bus through repeaters and pipeline
registers to its other end.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Pipeline units passed
   * - lanes in
     - ``up_data``, ``up_valid`` ports
     - first cell of ``u_rx_pair0`` or ``u_rx_pair1``
     - none
   * - payload
     - ``u_slot_mapper`` launch register
     - ``u_portP`` ``pl_`` pins
     - ``u_fanoutP``
   * - configuration
     - ``u_reg_bridge``
     - ``u_portP`` ``cfg_`` pins
     - ``u_cfg_pipeP``
   * - status
     - ``u_portP`` ``sts_`` pins
     - first cell of ``u_reg_bridge`` or ``u_ahb_slave``
     - ``u_sts_pipeP``
   * - lanes out
     - ``u_portP`` ``dn_`` pins
     - ``dnP_`` ports
     - none

For each of the 20 bus instances it measures the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - How it is measured
   * - length
     - routed wire of each bit from its driver to the partition pin or port,
       net by net along the shortest way through the net's wire, so that a
       fanout's other branches are left out
   * - layers
     - each layer's share of the instance's wire on those paths
   * - flops
     - registers on each bit's path, not counting the registers that end
       the bus
   * - repeaters
     - buffers and inverters on each bit's path that the flow inserted (the
       synthesized inverters of the pipeline units, named ``_123_``, do not
       count), and their number in the instance
   * - feedthrough
     - wire and vias of the instance's nets inside any partition's outline,
       with each partition pin's shape widened by 0.05 um for the wire that
       lands on it

The same feedthrough measure is then taken over every routed top-level
signal net. A partition blocks M1 to M5 and its own M6 tracks, so wire
inside an outline can only be on the free M6 tracks or on M7 over it.

The plan is built into the script. ``--print-plan`` prints it as a table
(bus, instance, width, length, layers, flops, repeaters), and ``--plan``
reads such a table in its place. The check fails when a bit's flop count
differs from the plan, when a bus uses a layer above M3 that the plan does
not name, when any top-level net has feedthrough, when an instance has a
different pin count, or when a bit cannot be traced. A length over 1.5 times
the plan's, a repeater count other than a numeric plan figure and partition
outputs that nothing at the top reads (``sts_flags[3:1]``) are printed as
notes, because the plan's lengths are floorplan estimates.

With ``--spec`` the script rewrites the lines between ``.. begin
bus_plan.py table`` and ``.. end bus_plan.py table`` in the given file with
a table of every instance beside its plan figures, after a paragraph that
names the command, the run (``--run``) and the database's date and sha256.
It does so only when the check passes, and it fails when the markers are
missing. ``make bus-plan`` writes the table into the Bus plan section of
:doc:`specification`, and ``VERIFY_RUN`` names the run.

.. code-block:: sh

   make bus-plan VERIFY_RUN="run 18 (final database of commit 754a72b)"
   openroad -python -no_splash -exit scripts/bus_plan.py --db build/mstb/6_final.odb
   make bus-plan-test

``make bus-plan-test`` runs ``tests/bus_plan/bad_plan.sh``. It gives the
check ``tests/cases/bus_plan_bad.txt``, the built-in plan with the lanes out
of ``u_port1`` planned on M5 and the payload of ``u_port2`` with two flops,
and passes only when the check fails on exactly those two rows.

On run 18 (final database of commit 754a72b, ``6_final.odb`` sha256
b650c4c863f56703) the check passed in about a minute. Every instance's flop
count matches the plan, every bus stays on its planned layers above M3 (the
lanes out on M4 alone), and none of the 57,422 routed signal nets has wire
inside a partition's outline. The figures of each instance are in the
specification's table. In short:

.. list-table::
   :header-rows: 1

   * - Bus
     - Length of a bit (um)
     - Plan (um)
     - Flops
     - Repeaters a bit
   * - lanes in
     - 9 to 136
     - 10 (lanes 0, 1), 70 (lanes 2, 3)
     - 0
     - 1 to 4
   * - payload
     - 80 to 173
     - 95
     - 1
     - 0 to 1
   * - configuration, ``u_port0`` and ``u_port1``
     - 216 to 315
     - 250
     - 1
     - 0 to 2
   * - configuration, ``u_port2`` and ``u_port3``
     - 14 to 87
     - 100
     - 0
     - 0 to 2
   * - status, ``u_port0`` and ``u_port1``
     - 26 to 253
     - 250
     - 1
     - 0 to 1
   * - status, ``u_port2`` and ``u_port3``
     - 23 to 67
     - 100
     - 0
     - 0
   * - lanes out
     - 4 to 6
     - 4
     - 0
     - 1 to 2

The longest payload bits (146 to 173 um against about 95 um) and the
longest lane input bits of lanes 0 to 2 are noted as over 1.5 times the
plan. On the bad plan table the check failed as it must:

.. code-block:: text

   bus_plan: payload u_port2: 1 flops a bit, plan 2
   bus_plan: lanes out u_port1: M4 476.7 um of 665 um wire in all bits, plan M5
   bus_plan: FAIL (2 differences from the plan)

Static drop of the top
----------------------

Sign-off's ``ir`` check judges the top at TT with the workload's power.
``make drop-top-final`` adds a stand-in at SS with default activity. It runs
``flow/scripts/pdn_drop.tcl``, the placement stage's drop analysis, on the
top's final database: cells draw the power that OpenSTA estimates at SS with
its default activity, each SRAM the required figure, and each partition its
cells' power from its placement plus its SRAMs. Sources sit where the supply bumps meet
the M9 and M8 straps. The target writes ``reports/drop_6_final.rpt`` with
the worst drop of each rail and fails when either is over the top's 2%
share. It is part of ``make verify``.

``make drop-port-final`` runs ``flow/scripts/pdn_drop_port.tcl`` on the
partition's final database in the same way, fed only where the top's M7
straps cross its M6 straps, and reports each copy's worst drop beside the
partition's 1% share, which sign-off's ``ir`` check judges with the same
feed points (``signoff/mstb_port_sources.toml``). It takes the crossings of each copy from the top's grid
database (``build/mstb/3_pdn.odb``) and stops unless they match the top's M6
to M7 vias over that copy. ``build/mstb_port/reports/drop_port_6_final.rpt``
gives each copy's box in the top and its worst drop and node on each rail.

``make drop-sum`` runs ``scripts/drop_sum.py`` on that report and on the
top's voltage files (``reports/drop_6_final_VDD.csv`` and ``_VSS.csv``). For
each copy and rail it adds the worst top node at or inside the copy's box to
the copy's worst drop and compares the sum with 3%. It exits with 1 when a
sum is over and with 2 on a missing or unreadable input, and the target
writes ``build/mstb/reports/drop_sum.rpt`` only when the sum passes. Back
end, Static drop says what the sum leaves out.

``make drop-sum-test`` (``tests/drop/drop_sum_test.sh``) runs the sum on
small inputs written by hand in ``tests/cases/``. ``drop_sum_port.rpt`` with
``drop_sum_top_VDD.csv`` and ``drop_sum_top_VSS.csv`` must pass.
``drop_sum_port_over.rpt``, on which ``u_port1`` sums to 3.03% on VSS, must
fail on that copy and rail alone. ``drop_sum_port_bad.rpt`` and
``drop_sum_top_bad_VDD.csv``, each with one unreadable line, and missing
files must fail as unreadable inputs.

.. code-block:: sh

   make drop-port-final drop-sum
   make drop-sum-test

On the routed top of run 18 and the partition of run 16, ``make
drop-port-final`` reads 1.24% on the partition at SS with OpenSTA's default
activity, where sign-off reads 0.49% at TT on its workload, and every sum
passes (Back end, Static drop gives the figures). The test passed:

.. code-block:: text

   drop sum test: a copy over 3%: ok (exit status 1)
   drop sum test: unreadable partition report: ok (exit status 2)
   drop sum test: PASS (the sum passes good inputs and fails on the bad ones)
