Back end
========

The back end takes each level from its placed database to GDS. It stitches
the scan chains, builds the clock tree, routes, mends what timing is left in
an ECO round, writes the final database and streams it. For the port
partition it also writes the views that the top reads. You run the partition
first and then the top, because the top takes the partition's abstract,
timing views and GDS.

Stages
------

Each stage is one OpenROAD or KLayout script that reads the previous
checkpoint of its level and writes the next one into ``build/<level>/``. A
stage reruns when the content of one of its inputs changes, as in the rest of
the flow. Settings for the back end of a level are in
``flow/settings/backend_<level>.tcl``.

The top's floorplan reads the placed partition's abstract. Each back-end
stage of the top gives the database the routed partition's abstract as it
opens it: where the shapes differ, it reads the routed LEF as a library of
its own (named after its content), moves the four partition instances to
that master and deletes the placed one. It stops if the size or a pin
differs, since only the obstructions may change between the two. Routing and
the final database therefore see the routed partition's obstructions, and
the final database holds the same abstract as the partition's hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Target (partition, top)
     - Script
     - Reads
     - Writes
   * - ``scan-port``, ``scan-top``
     - ``flow/scripts/scan_stitch.tcl``
     - ``4_place.odb``
     - ``5_1_scan.odb``, ``scan_chains.txt``, ``scan_order.txt``
   * - ``cts-port``, ``cts-top``
     - ``flow/scripts/cts.tcl``
     - ``5_1_scan.odb``
     - ``5_2_cts.odb``
   * - ``route-port``, ``route-top``
     - ``flow/scripts/route.tcl``
     - ``5_2_cts.odb``
     - ``5_3_route.odb``, ``5_3_route.spef``
   * - ``eco-port``, ``eco-top``
     - ``flow/scripts/eco.tcl``
     - ``5_3_route.odb``, ``5_3_route.spef``
     - ``5_4_eco.odb``
   * - ``final-port``, ``final-top``
     - ``flow/scripts/finish.tcl``, ``flow/scripts/gds.py``
     - ``5_4_eco.odb``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``,
       ``6_final.gds``
   * - ``views-port``
     - ``flow/scripts/abstract.tcl``, ``flow/scripts/views.tcl``
     - ``6_final.odb``, ``6_final.spef``
     - ``mstb_port.lef``, ``mstb_port_ss.lib``, ``mstb_port_tt.lib``,
       ``mstb_port_ff.lib``, ``mstb_port.v``, ``mstb_port.spef``

``make backend-port`` builds the partition's final database, GDS and views,
and ``make backend-top`` the top's database and GDS. Each stage logs to
``build/<level>/logs/`` and reports to ``build/<level>/reports/``. Do not
run the views with ``make -j``, since each corner takes its own session and
its own threads.

Every stage after placement loads the slow corner (SS, 0.63 V, 100 C) and the
fast corner (FF, 0.77 V, 25 C) together. Setup is repaired at the slow corner
and hold at the fast one, with a hold margin of 15 ps. The SRAM macros have
only a typical view, which serves both corners with the derate that the
constraints give it.

Scan chains
-----------

Synthesis leaves plain flops, and the floorplan swaps them for SDFH scan
flops with the scan enable on ``scan_en``. The scan stage orders the scan
flops of each clock domain as a snake across the level, in horizontal bands
of 16 rows, and cuts the snake into chains of equal length. Each chain
starts at the end nearer its scan input. A port buffer drives the first flop
from ``scan_in`` and ``scan_out`` from the last flop, in place of the tie
that the RTL puts on the output.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Ports
   * - ``mstb_port``
     - 4
     - ``link_clk``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
   * - ``mstb``
     - 4
     - ``link_clk``
     - ``scan_in[19:16]`` to ``scan_out[19:16]``
   * - ``mstb``
     - 1
     - ``fabric_clk``
     - ``scan_in[20]`` to ``scan_out[20]``

The chains of the four partitions (``scan_in[15:0]``) lie inside the
partitions. A chain never changes clock, so the chains need no lockup
latches. Each synchronizer's first stage is stitched right ahead of its
second stage, so that no chain ends on a first stage and the first stage
drives nothing but its second stage. Both of the link reset's
synchronizers, one in each domain, are such plain pairs. The flops of the
fabric side's crossing reset synchronizer have an asynchronous reset, have
no scan twin and stay off the chains.

The SDFH flop has only an inverting output, so every flop inverts the
chain. ``scan_chains.txt`` gives the length and the number of inversions of
each chain, which the scan shift simulation uses. ``scan_order.txt`` lists
the flops of each chain from scan input to scan output.

Clock tree
----------

The tree builder uses RVT buffers and costs the clock wires at the
resistance of M5, which carries most of the tree, in place of the platform's
mean figure. The SRAM clock pins are taken off the clock net before the tree
is built. Left on the net, they would get a tree of their own that clocks
the SRAMs well ahead of the registers and costs many hold buffers.
Afterwards each SRAM is hung on the leaf net of its own tree that passes
nearest, through a clock buffer of its own placed at that point, because
its clock pins and the wire to them would break the leaf's slew limit.

At the top, the tree builder gets ``link_clk`` and ``fabric_clk`` whole,
from their ports. It reads each partition's insertion delay from the
partition's timing view and clocks the partition's pin that much earlier
than the spine's registers, so that the partitions' flops, the branch
registers and the spine's flops see the same edge. The branch registers
(``u_fanout0`` to ``u_fanout3``) are ordinary sinks of that tree, clustered
at their partition's pin window.

At the top, the tree stage holds the clock pins' slew to 65 ps at SS
(``cts_clock_slew``), for margin to the 60 ps limit at TT, which the routed
top of run 14 broke by 0.8 ps on two spine capture registers.

A trunk of fixed buffers with the branch registers on tap buffers of their
own was tried first (run 9). The tree builder does not balance the gated
branches behind a listed root, so the slot mapper's two clock gates were
clocked from the partitions' early branch, about 500 ps ahead of the
registers that drive their enables, and the enable paths failed by 62 ps
after repair. Built whole, the same tree met those paths with 303 ps to
spare and kept 100 ps of hold margin on every ``pl_`` input.

Once the tree is built, the stage sources the constraints again with
``clock_tree_built`` set, so that the port budgets count from the mean
clock arrival of the built tree. Every later stage reads the constraints in
that way.

Routing
-------

Global routing must finish without overflow. If it leaves any, the stage
stops and writes ``5_3_route_overflow.odb`` and the congestion report. Slew,
capacitance and timing are then repaired on the routed wire lengths, and the
repaired cells are legalized and rerouted. Fill and decap cells fill every
row before detailed routing, so that no fill cell lands beside a wire.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Clock layers
     - Supply only
   * - ``mstb_port``
     - M2 to M6
     - M4 to M6
     - none
   * - ``mstb``
     - M2 to M7
     - M4 to M7
     - M8, M9

Over the partition's SRAMs the supply grid puts an M6 strap on every track
but the free ones, so the route and ECO stages take the global router's M6
capacity off each macro's area there (``macro_blocked_layers``): the router
had counted capacity over the SRAM store and guided two clock gate root nets
across it on M6, where detailed routing found no legal track and left 7,
then 11 spacing violations to the straps (runs 16).

At the top, the route stage obstructs M3 and M5 along each codeword
store's pin edge before global routing, from the store's own M4
obstruction 0.1 um inside the edge to 0.1 um outside it
(``pin_escape_masters``, ``pin_escape_layers``, ``pin_escape_reach``,
``pin_escape_inset``). The store's pins are 24 nm M4 squares at the edge,
one every third track, and the M4 end-of-line keep-out of each reaches
48 nm beyond the edge onto the tracks beside it. In runs 22 and 23 a spine
net that ran down M5 on the first track outside the edge (0.062 um out)
turned onto M4 there, and its via's M4 end lay 9 nm inside a pin's
keep-out; the router held that violation from its 7th iteration to its
64th and through every repair. With the strip obstructed, the nearest via
to M4 lies about 0.2 um outside the edge, and the pins' own nets leave on
M4, their access layer, and turn beyond the strip. Run 24's top, the first
routed with the strips, reached 0 violations at its 7th iteration.

M1 carries only cell pins. On M6 the floorplan defines two track patterns
of three times the pitch, which leaves every third track (at 0.144 um plus
a multiple of 0.192 um) free for chip buses. After detailed routing the
stage counts the router's violations and every wire on a free track. Where
violations are left, it destroys the wires of each net that the router's
report names and of every net on a cell under a marker, and routes them
again on the guides they keep, three times at most. Since the guides stay,
a repair cannot move a net off a layer that the global router chose badly
(runs 16, where taking the clock nets' non-default rule off did not help
either). The ECO stage does the same after its incremental route. The partition's detailed routing ends after the
router's tenth iteration (``route_end_iteration``), and so does each repair
pass, because on the netlist of commit e12e45b 7 to 9 violations held from
its fourth iteration through its 21st, about 6 minutes a round; each repair
pass runs the router's first iteration over the whole block again (about 15
minutes on the partition). The stage stops on any violation
or free-track wire left, and writes ``5_3_route_failed.odb`` for a look.

ECO
---

The ECO stage reads the routed database with its extracted parasitics,
before the constraints, because the port budgets count from the mean clock
arrival, which must come from the extracted clock nets as at sign-off. Read
the other way round, the partition's reference pin clocked 8 ps earlier
than sign-off's, and ``pl_data[115]`` read +10.0 ps in the flow where
sign-off read -1.1 ps (run 30). If
setup at the slow corner, hold at the fast corner, slew and capacitance are
all met, it writes the database unchanged. Otherwise it removes the fill,
repairs design and timing, legalizes only the new and resized cells,
destroys the wires of every net on a changed cell, reroutes those nets
globally and in detail, and fills again. The router can stop on a pin of an
untouched net that its old wires leave without access (DRT-1231). The stage
then destroys that net's wires too and routes again, up to five times
(``eco_route_attempts``), each route ending at the level's router iteration
or the tenth. A level that sets ``eco_keep_route_on_failure`` keeps its clean
route when the ECO's route cannot finish clean: the stage then writes the
routed database unchanged, prints ``ECO STOPPED`` with the reason and writes
it to ``reports/5_4_eco.status``, and sign-off judges what is left. The
partition takes this path after one attempt, because on its block each
retry started from the router's state and spread to over 2,000 violations
(runs 16 and 19).

Before repair, the first round moves each register clock pin whose routed
slew at SS is over ``clock_sink_slew`` to the nearest leaf buffer of the
same tree, and reroutes the leaves it changes. The partition sets 70 ps
(about 59 ps at TT).

After the design repair, the driver of each pin still over its slew limit
is sized up to the next drive strength of its cell. The design repair
times a changed net without its wire (EST-0027), and in run 29 it left two
``NAND2x1`` drivers of 17 fF routes at 328 ps against 320 ps through all
three rounds.

The partition's ECO settings (``flow/settings/eco_mstb_port.tcl``, read by
the ECO stage alone) cut setup from ``scan_en``, which both sign-off modes
hold constant (``constraints/mstb_port_eco.sdc``), repair setup in every
round, and let hold repair buffer only paths with 10 ps of setup slack
left. In run 29 the flow's worst setup was a ``scan_en`` path at -60.9 ps,
so only the first round repaired setup, and the later hold rounds left
``pl_data[115]`` at +7.2 ps in the flow, which sign-off read as -1.0 ps.

At the top the flow's constraints bound ``scan_in`` and ``scan_out`` at
the shift mode's 5 ns. At the link period ``scan_out`` held the worst setup
slack (-177 ps), and setup repair never reached the functional paths. The hold repair at the top
also asks for 100 ps of setup slack on the paths it buffers
(``hold_setup_margin``), because it times a new buffer's net without its
wire. In run 18 a ``BUFx2`` that it put on ``up_valid[2]``, driving the
port's long net, took about 120 ps of setup from a path that had 43 ps. A probe of the repairs with that margin left
the port's net alone and read +53.8 ps on the path before routing (run 18).

At the top, the clock tree stage and then the first ECO round delay each
partition's clock pin. The tree builder balances the spine's registers against the latest register
of the partition's view (``max_clock_tree_path``, 403 ps at SS), while the
partition's mean register clocks about 90 ps earlier, and the top's
``dn*_ready`` budget counts from the spine's mean arrival. ``dn_ready`` loads
the partition's output stage directly, so the lane ready path missed its
budget by 25 to 27 ps at global routing. The stage puts one ``BUFx4`` at a
time beside each partition's clock pin until that port's ready path meets
its budget with 15 ps to spare, three at most. One buffer adds about 60 ps
at SS and takes about 30 ps of hold from the ``pl_`` inputs at FF, which kept
about 90 ps (trial on the global route of the top). On the routed top each
pin took two buffers, and the ready inputs then read +38.3 to +44.5 ps
(run 14). The clock tree stage now places these buffers on estimated wires,
after the tree and ahead of its timing repair, so that routing starts from
the delayed pins; the ECO adds to them on the extracted wires, up to the
same three in all. A top ECO needs about 25 GB and the machine to itself.

Final database and stream
-------------------------

The final stage connects the supplies of all added cells and writes
``6_final.odb``, the DEF, the netlist without physical cells and the SPEF
extracted with the platform's rules. It reports setup at the slow corner,
hold at the fast corner, skew and the electrical checks in
``reports/6_final.timing``.

``flow/scripts/gds.py`` streams the DEF with KLayout and the platform's
layer map, and merges the cell GDS of each threshold flavour. It gives the
reader the LEF files by absolute path, because the technology file's own
paths count from the DEF's folder and the vias would be lost with only a
warning. It stops if a via cell is empty. The fake SRAMs have no layout and
stay empty cells. At the top, each partition's own GDS takes the place of
its abstract.

Functional ECO of the top
-------------------------

Release 1.1 changes the STATUS read path of the fabric side (Interface,
Concurrent requests). The top is not synthesized or placed again. Its
start is release 1.0's routed top, and a functional ECO gives it the new
RTL's logic. With ``TOP_START = release``, the default, the build runs in
this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Script or rule
     - Reads
     - Writes
   * - export and build release 1.0
     - ``flow/release.mk``
     - commit 062e951 (``git archive``)
     - ``build/release/src/``, its own build of both levels
   * - start
     - ``flow/release.mk``
     - the release's ``mstb/6_final.odb``, its SPEF and scan chains
     - ``build/mstb/start.odb``, ``start.spef``, ``scan_chains.txt``
   * - new netlist
     - ``flow/scripts/synth.tcl``, ``flow/scripts/eco_link.tcl``
     - the new RTL
     - ``1_synth.v``, ``7_0_synth.odb``
   * - patch
     - ``flow/scripts/eco_patch.py``
     - ``start.odb``, ``7_0_synth.odb``, ``flow/settings/eco_mstb.txt``
     - ``reports/7_patch.tcl``, ``reports/7_patch.txt``
   * - place, route and repair
     - ``flow/scripts/eco_functional.tcl``
     - ``start.odb``, ``start.spef``, ``reports/7_patch.tcl``
     - ``7_1_patch.odb``, ``7_1_patch.spef``, ``reports/7_1_patch.summary``,
       ``reports/7_1_patch_cells.txt``
   * - final database and stream
     - ``flow/scripts/finish.tcl``, ``flow/scripts/gds.py``
     - ``7_1_patch.odb``
     - ``6_final.*``

``build/mstb_port`` is a link to the release's partition, so the
partition's database, GDS and views are release 1.0's files, byte for byte.
``TOP_START = full`` builds both levels from this checkout's flow instead.

The patch takes the fan-in cone of each register that
``flow/settings/eco_mstb.txt`` names, from the register's D pin back to
register outputs and input ports, out of the new netlist. It creates the
cone's gates and inner nets in the start database, connects the cone's
leaves to the same registers' outputs there (an input port after its port
buffer), moves the register's D pin onto the new cone and then sweeps every
gate of the old cone that is left without a load. Register names match
between the two netlists. Gate and net names do not, so the new objects are
named ``<unit>/eco11_<name>``. Sign-off's equivalence check then proves the
patched netlist equal to the new netlist register by register.

``eco_functional.tcl`` applies the patch inside an incremental global
route. It takes the fill cells within 3 um and 6 rows of each new gate,
locks every start cell, legalizes the new gates, fills the gaps again and
routes the touched nets in detail. After extraction it repairs only what
the patch made worse than the start: slew and capacitance, setup and hold,
with buffers as new cells and with a start cell resized only within its own
footprint. It fails if a start cell moved. A stop on a pin without an
access point ends the session for a fresh attempt, as in the timing ECO.

Static drop
-----------

The static drop budget of 3% a rail covers both levels, 2% for the top and
1% for each partition. The top feeds a partition only where its M7 straps
cross the partition's M6 straps, through one via array at each crossing.
``make drop-port-final`` solves the partition's final database with a source
at each of those crossings and nowhere else. It reads the M7 straps from the
top's grid database (``build/mstb/3_pdn.odb``) and maps them into each
copy's own coordinates. It stops unless every crossing carries the top's M6
to M7 vias and every such via lies on a crossing. The straps fall 32 nm
apart on the mirrored (MY) and the unmirrored copies, so both patterns are
solved. Cells draw the power that OpenSTA gives at SS with its default
activity, each fakeregfile_128x64 3.5 mW and the fakeram7_256x32 2.0 mW.
``reports/drop_port_6_final.rpt`` gives the worst drop of each copy and rail
with its node beside the 1% share. The target does not fail on the share,
because sign-off's ``ir`` check judges it with the same feed points
(``signoff/mstb_port_sources.toml``, written from this report's feed points
by ``scripts/port_power_sources.py``) at its own corner and workload. It
fails on a missing input or a crossing without the top's vias.

``make drop-sum`` adds, for each copy and rail, the top's worst drop at or
over the copy (from ``make drop-top-final``) to the copy's own worst drop,
and fails above 3%. The sum is conservative, because it adds two worst cases
wherever they lie. Note that the top's voltage file holds instance pins only.
Over a copy it holds just the copy's supply pin, which the top's solver ties
to all of the copy's M6 pins, so the top's figure is the drop at that pin and
not at the worst M7 node over the copy. The report also adds the top's worst
node anywhere to the partition's worst, as a bound.

.. list-table:: Static drop at SS (0.63 V), the routed top of run 18 and the partition of run 16 (estimates)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Partition, fed at its 3,714 VDD and 3,883 VSS crossings
     - 7.82 mV (1.24%)
     - 7.85 mV (1.25%)
   * - Partition, fed along all of its M6 pins, for comparison
     - 5.21 mV (0.83%)
     - 5.38 mV (0.85%)
   * - Top, at the partitions' supply pins
     - 3.10 to 4.01 mV
     - 2.71 to 3.92 mV
   * - Both levels, worst copy
     - 11.83 mV (1.88%, ``u_port3``)
     - 11.77 mV (1.87%, ``u_port0``)
   * - Bound, the top's worst node anywhere plus the partition
     - 16.47 mV (2.62%)
     - 17.54 mV (2.78%)

At SS with OpenSTA's default activity, fed only at the crossings, the
partition reads 1.24% against its 1% share. Both levels together stay within
3% on every copy, with 1.1% to spare. The worst partition nodes are a cell of
``u_lane_tx2`` at (78.1, 90.5) um on VDD and one of ``u_lane_tx3`` at (93.3,
28.1) um on VSS, near the east edge of the core. The figures are estimates,
since the SRAMs draw their required power and the top takes each
partition's power from its placement. Sign-off's ``ir`` check of the same
partition, fed at the same 3,714 VDD and 3,883 VSS crossings, reads 0.49%
(3.43 mV at TT, 0.7 V, on the power of its simulated workload, 93.2 mW).

Partition views
---------------

The views come from the routed partition. ``mstb_port.lef`` blocks every
layer that the partition uses over its whole area, except M6, where it
blocks only the partition's own tracks and leaves the free tracks open to
the top. Each Liberty view is written in a session that loads its corner
alone, because with several corners loaded every view would take the slow
corner's clock to output. The constraints are read without a driving cell
on ``link_clk``, since ``write_timing_model`` would add that cell's delay
into every arc. ``scan_en`` is left free, so the views keep its arcs.

Early partition views
---------------------

The top's scan, clock tree and route may start before the partition is
routed, from views of the partition's clock tree checkpoint. This shortens
the time to a routed top; a clean build (``make signoff``) never takes this
path.
``flow/scripts/cts_views.tcl`` writes the partition's ``5_2_cts.odb`` with
its constraints as ``6_final.odb`` of another folder (``EARLY_OUT``), beside
a SPEF estimated from placement. ``make views-port`` with that folder's
parent as ``FLOW_BUILD`` then writes the early views, one corner a session,
and the top's stages run against them with ``build/<early>/mstb`` a link to
the top's folder. Make's ``-o`` holds the early ``6_final.odb`` as given,
and the top's placement as it stands, since the stamps name their inputs'
paths::

   mkdir -p build/early/mstb_port
   ln -s ../mstb build/early/mstb
   ln -s ../../mstb_port/place_views build/early/mstb_port/place_views
   FLOW_SETTINGS="flow/settings/mstb_port.tcl flow/settings/floorplan_mstb_port.tcl \
     flow/settings/backend_mstb_port.tcl" FLOW_OUT=build/mstb_port FLOW_THREADS=8 \
     EARLY_OUT=build/early/mstb_port openroad -no_splash -no_init -exit flow/scripts/cts_views.tcl
   make FLOW_BUILD=build/early -o build/early/mstb_port/6_final.odb views-port
   make FLOW_BUILD=build/early -o build/early/mstb_port/6_final.odb \
     -o build/early/mstb/synth.inputs -o build/early/mstb/floorplan.inputs \
     -o build/early/mstb/pdn.inputs -o build/early/mstb/place.inputs route-top

The early abstract has the obstructions of the unrouted partition, and its
timing views estimated wires, so the tree balances the top against an
insertion delay that routing changes. The top's ECO then runs in the main
folder with ``-o`` on the top's scan, tree and route inputs: it opens the
routed partition's abstract in place of the early one (see Stages), repairs
against the routed views, and continues the partitions' clock pin delays.
