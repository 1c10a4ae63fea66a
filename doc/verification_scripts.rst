Verification scripts
====================

Five short scripts measure what the sign-off command does not: a
four-state simulation after reset, the two fixed latencies, a scan shift
through every chain, timing across both levels with their parasitics, and
the routed top-level buses against the bus plan. Each script reports its
progress as it runs, ends with a line that says PASS or FAIL, and exits
non-zero on a failure, a missing file or tool, an unreadable report or a
time-out. Scratch files go to ``build/verify/``.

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

``reset_xcheck.py`` starts ``mstb`` from all-X, holds ``link_rst_n`` and
``fabric_rst_n`` low for three cycles of their clocks, releases them and
runs 300 link cycles with the inputs idle (``up_valid`` 0, AHB idle,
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

``--reset-cycles`` and ``--run-cycles`` change the hold and the run.
``--plant-fault`` removes the reset of the register behind ``dn0_valid`` in
a copy of the elaborated RTL, and the check must then fail.

Latency probe
-------------

``latency_probe.py`` sends the FEC run of the reference model
(``tests/cases/fec_frames.mem``) with one word a lane every other cycle and
records the probed registers at every cycle. It finds them by name: in the
RTL by their hierarchical names, and in a netlist by the flop instances
whose names carry those registers (``u_unit/reg[3]$_DFF_P_``). A netlist
register may come out of an inverting flop, so the script compares each
target bit with its source bit up to a fixed inversion, and takes a reset
register's reset value from the first sample.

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
every cycle. The script also prints the delay to each branch register in
``u_fanoutP``. For the corrections it counts the solver results of each
frame (``fec_corrected`` and ``fec_uncorrectable`` pulses) against
``tests/cases/fec_expected.mem``. It notes any result written after the
frame's ready flag. The bounds are the requirements' 4 and 24 cycles
(``--payload-bound`` and ``--correction-bound`` change them only to show the
probe failing). A simulator ``ERROR`` or ``FATAL`` line, a non-zero exit, an
unreadable trace line and a time-out each fail the probe, and the four-state
check alike. On netlists each tool run is limited to 1,500 s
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

Scan shift
----------

``scan_shift.py`` holds ``scan_en`` and ``test_mode`` at 1, runs both clocks
at 100 MHz, shifts a random pattern into every ``scan_in`` for the longest
chain plus 64 cycles, and finds the one length and polarity at which each
``scan_out`` repeats its input. Each chain must match its line of the chain
table, which gives chain, length and inversions (``scan_chains.txt`` of
each level). At the top, chains 0 to 15 take the partition's table (chain
``4P + k`` is chain ``k`` of ``u_portP``) and chains 16 to 20 the top's.

.. code-block:: sh

   make scan-shift
   python3 scripts/scan_shift.py --level port --netlist build/mstb_port/6_final.v --chains build/mstb_port/scan_chains.txt

``tests/scan/`` holds the two benches and two small hand-made scan netlists
with their chain tables (``mstb_port_scan_case.v``, ``mstb_scan_case.v``),
which test the script itself. ``tests/scan/scan_chains_bad.txt`` gives one
chain a wrong length, and the script must fail on it.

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
once for each copy (``read_spef -path u_portP``), reads
``constraints/mstb.sdc`` for the mode (and ``constraints/mstb_scan_func.sdc``
in func) with clocks propagated, and reports
the worst setup and hold paths and the payload paths through each
partition's ``pl_`` pins (setup, and at FF also hold). Each session loads
one corner.

.. code-block:: sh

   make flat-timing
   FLAT_MODE=func FLAT_CORNER=ff sta -no_splash -exit scripts/flat_timing.tcl

It fails when setup at SS or hold at either corner is below zero, and on a
missing or unreadable input. The environment variables ``FLAT_TOP_NETLIST``,
``FLAT_PORT_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_PORT_SPEF``, ``FLAT_SDC`` and
``FLAT_MACRO_LIBS`` give the inputs.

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

For each bus instance it reports the routed length of each bit (the sum of
the routed lengths of the nets on its path, so a net shared by several
branches counts whole), the layers used, the flops and repeaters on the
path, and the wire that lies over other partitions. The planned figures are
written into the script. It fails when a bit's flop count differs from the
plan, when a bus is routed on a layer above M3 that the plan does not name,
when wire runs over another partition, or when a bit cannot be traced. A
length over 1.5 times the plan's and partition outputs that nothing at the
top reads (``sts_flags[3:1]``) are printed as notes.

.. code-block:: sh

   make bus-plan
   openroad -python -no_splash -exit scripts/bus_plan.py --db build/mstb/6_final.odb

Static drop of the top
----------------------

``signoff`` does not compute power or IR drop at the top (see
``signoff/pending``), so ``make drop-top-final`` stands in for it. It runs
``flow/scripts/pdn_drop.tcl``, the placement stage's drop analysis, on the
top's final database: cells draw the power that OpenSTA estimates at SS with
its default activity, each SRAM the required figure, and each partition its
cells' power from its placement plus its SRAMs. Sources sit where the supply bumps meet
the M9 and M8 straps. The target writes ``reports/drop_6_final.rpt`` with
the worst drop of each rail and fails when either is over the top's 2%
share. It is part of ``make verify``.
