Physical design flow
====================

The flow takes each level from RTL to a placed database with the project's
own Yosys and OpenROAD scripts. Each stage is one script that reads the last
checkpoint and writes its own. The top Makefile includes ``flow/flow.mk``.

Running it
----------

Run the stages from the project's root. Each target builds what it needs
first.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Checkpoint
   * - ``make synth-port``
     - synthesis of ``mstb_port``
     - ``build/mstb_port/1_synth.v``
   * - ``make floorplan-port``
     - outline, scan flops, pins, macros, taps
     - ``build/mstb_port/2_floorplan.odb``
   * - ``make pdn-port``
     - power grid
     - ``build/mstb_port/3_pdn.odb``
   * - ``make place-port``
     - placement and the picture
     - ``build/mstb_port/4_place.odb``, ``reports/4_place.png``
   * - ``make abstract-port``
     - views of the placed partition for the top's front end
     - ``build/mstb_port/place_views/``
   * - ``make synth-top``
     - synthesis of ``mstb`` with ``mstb_port`` as a black box
     - ``build/mstb/1_synth.v``
   * - ``make floorplan-top``, ``pdn-top``, ``place-top``
     - the same stages for the top
     - ``build/mstb/2_floorplan.odb`` and on
   * - ``make drop-top``
     - static drop of the placed top
     - ``build/mstb/reports/drop.rpt``

A stage runs again only when the content of one of its inputs changes. Each
stage keeps a stamp file of input hashes beside its checkpoint, which is
rewritten only when a hash changes, so a build folder restored from a cache
stays valid under a fresh checkout. The makefile itself is not an input, so
an edit to it reruns nothing. ``FLOW_THREADS`` (8) sets the threads and
``FLOW_TIME_LIMIT`` (3 hours) stops a stuck tool. Logs go to
``build/LEVEL/logs`` and reports to ``build/LEVEL/reports``.

These targets build this checkout's RTL through placement. Release 1.1's
final top does not come from them: with ``TOP_START = release``, the
default, ``make backend-top`` and ``make signoff`` take release 1.0's routed
top and partition and apply a functional ECO (Back end, Functional ECO of
the top). Only ``make synth-top`` of the stages above feeds that ECO. Set
``TOP_START = full`` to run the whole flow from this checkout.

Settings
--------

Each stage reads ``flow/settings/platform.tcl`` (the ASAP7 views), the level's
own file and the file of its stage, and hashes only those. A change to a
floorplan number therefore reruns the floorplan and the stages after it, never
synthesis. The power grid and placement stages also read the floorplan's file.
Synthesis hashes only its level's RTL, so a change in the spine leaves the
partition alone.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``mstb_port.tcl``, ``mstb.tcl``
     - every stage of the level, the back end too
     - design name, constraints, the routed partition's views
   * - ``synth_mstb_port.tcl``, ``synth_mstb.tcl``
     - synthesis
     - black boxes, clock period, threshold flavours
   * - ``floorplan_mstb_port.tcl``, ``floorplan_mstb.tcl``
     - floorplan, power grid, placement
     - outline, pins, macros, taps, the placed partition's views for the top
   * - ``pdn_mstb_port.tcl``, ``pdn_mstb.tcl``
     - power grid, drop analysis
     - strap widths and pitches, feed pitch, drop budget, macro power
   * - ``place_mstb_port.tcl``, ``place_mstb.tcl``
     - placement
     - density, routing layers, padding

Stages
------

Synthesis reads the RTL with ``read_slang`` and the slow-corner Liberty (SS,
0.63 V, 100 C). Each unit below the level stays a module, so every cell keeps
its unit's name, and ``reports/synth_units.rpt`` counts cells and flops by
unit with the SLVT share. Adders stay in generic gates, ABC maps for delay
over RVT and LVT, and flops map to RVT DFFHQN cells. DFFHQx4 is barred,
because it has no scan twin. SLVT is left to timing repair, so that its share
stays under 32%. State registers are kept as written, without FSM
extraction, because extraction grows exponentially with the inputs of a wide
priority encoder and stopped the top's synthesis. Each unit is its own module
in the netlist, so equal registers in two instances, such as the four
``payload_fanout`` branch registers and the two configuration pipes, stay
separate.

The floorplan stage swaps every DFFHQN for its SDFH twin, with SE on
``scan_en`` and SI held low until the chains are stitched. It then draws the
outline, the tracks, the pins, the macros, the channel blockages and the tap
cells (25 um apart, end caps on every row segment beside a macro).

The power grid has M1 and M2 rails and M5 straps from ``pdngen``. M6 straps
are drawn by the script, since ``pdngen`` builds no via from M5 to a
single-track M6 strap. Each M6 strap is one track wide on a routable track
between two free ones: one VDD and one VSS every 1.152 um over the cells, and
one in every gap over the macros. The M6 straps are the partition's supply
pins. Wider M5 straps over each macro join its M4 supply bars. A check of the
grid fails the stage on any floating part.

Placement removes the synthesis buffers, buffers every port, places the cells with timing driven global placement (and
routability driven in the partition), repairs slew,
capacitance and fanout, and legalises. It reports the worst setup slack at SS
with the constraints' 5% derates and uncertainty, the cells and the
utilization, both over the whole core and over the area outside the macros
and partitions. The top's global placement stops at 20% overflow, where the
partition's stops at 10%. The top's small fenced branch registers reach
their lowest overflow, near 15%, long before the spine does, and at 10% they
rise again while the spine spreads, which the placer takes for divergence.
Legalization closes the remaining overflow. The top places at a target
density of 0.7 without the routability mode. That mode reads the
partitions' obstructions as congestion and inflates the spine's cells, which
then spread every unit over the column's whole height (-918 ps at
placement, against +74.5 ps without it).

The picture, ``reports/4_place.png``, is drawn from the database. Each
1.08 um square is shaded by its cell density, full colour at 80%, in the
colour of the unit that owns its cells. Macros are grey with a black bar on
their pin edge, partitions are beige, fences orange, and ports are marks on
the die's edge (inputs green, outputs red, clocks blue). A legend names the
units.

The partition's views for the top's front end come from the placed block
(``make abstract-port``), so that the top need not wait for the partition's
back end. They are an abstract LEF, a slow-corner timing model with ideal
clocks and the partition's cell power. The LEF blocks M1 to M6 over the rows,
but on M6 only the partition's own tracks, one track wide each, so the
reserved tracks stay open to a level above. The back end writes the routed
partition's views beside its checkpoints with the same script.

Partition floorplan
-------------------

The first synthesis gave 43,500 cells and 5,600 um2 of cell area. Scan flops,
ties, port buffers and repair bring that to about 6,700 um2, and the nine
macros add 2,598 um2. At 54% utilization the core is about 17,400 um2, which
gives the outline below at 1:2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - die
     - 95.04 x 190.08 um
     - 55 x 1.728 um by 22 x 8.64 um, so that both edges stay on every
       layer's track grid and on the reserved M6 pattern in all four copies
   * - core margin
     - 1.08 um
     - four rows
   * - west pin window
     - ``pl_*``, ``cfg_*``, ``sts_*``, ``link_clk``, ``link_rst_n``,
       ``scan_*`` on M4, three tracks apart, centred on the edge
     - faces the spine
   * - east pin window
     - ``dn_*`` on M4, centred on the edge
     - faces the die edge
   * - stream buffers
     - two back-to-back pairs along the north edge (streams 0 and 1) and two
       along the south edge (streams 2 and 3), 12 um channels beside the
       pin edges
     - pins face the channels
   * - SDP store
     - middle band, 38% of the width from the west edge, pins east
     - beside the builder, off the lane path
   * - M6 tracks
     - two patterns at 0.192 um from 0.016 and 0.080 um
     - every third track stays free for buses across the hub

Every macro stands on a multiple of 0.384 um, so that its M4 pins land on
tracks and one macro grid fits all nine.

Top floorplan
-------------

The top's synthesis gives 52,400 cells (7,300 um2 after the scan swap)
outside the partitions. The partitions fill the die's height in two rows, and
the spine column holds the rest at 58% of its free area before placement,
with the placer's one-site padding. The outer channels hold only the lane
ports' buffers. Placement puts each beside its pin and holds it there through
global placement. No other cell connects to a channel, but the placer's
spreading still put 381 cells of ``u_rx_pair0`` into the east channel on
the netlist of commit e12e45b (runs 15). The stage therefore fills the rest
of both channels with fixed decap cells through global placement and repair,
and deletes them before legalization, which the port buffers need room for.
A cell left overlapping a partition's edge is moved to the spine column's
nearer edge before legalization. Placement fails if any other cell lands in a
channel, because its nets to the spine would cross a partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - die
     - 254.016 x 380.16 um
     - 147 x 1.728 um by 44 x 8.64 um: two partition rows, two 95.04 um
       partition columns, 4.32 um outer channels for the lane ports' buffers and a
       55.3 um spine; at this width the M7 strap pattern has a VDD and a VSS
       strap over each outer channel
   * - partitions
     - ``u_port0`` MY and ``u_port1`` R0 below, ``u_port2`` MY and
       ``u_port3`` R0 above
     - no vertical mirroring, so that pins and reserved M6 tracks stay on the
       top's tracks
   * - codeword stores
     - two back-to-back pairs at the foot of the spine, lanes 0 and 1 below
       and 2 and 3 above, 70 um tall in all
     - the band above them holds no macro
   * - pins
     - ``link_clk``, ``link_rst_n``, ``up_*`` on the bottom edge under the
       spine; ``fabric_clk``, ``fabric_rst_n``, ``ahb_*`` and scan on the top
       edge; each port's ``dn*`` pins on its partition's outer edge
     - M5 on the top and bottom edges, M4 on the sides
   * - branch registers
     - ``u_fanout0`` to ``u_fanout3`` fenced in a box 12 um wide and 40 um
       tall at each pin window, starting one halo from the partition
     - two cycles from launch to capture in all four; the box lies within
       the rows, so that the placer can spread the registers that the pins
       pull to its edge
   * - launch register
     - ``u_slot_mapper`` fenced in a band across the spine on the die's
       centre line, 34 um tall
     - equal branch lengths; the band's height follows from the unit's cell
       area at 40% fill, below the placer's 55% with its one-site padding

The top's power grid joins the partitions from above. M1 and M2 rails and
M5 straps (0.12 um, 4.32 um pitch) feed the spine's cells, with 0.504 um M5
straps over the codeword stores. One-track M6 straps on the level's own tracks
(one VDD and one VSS every 1.152 um) cross the spine and the outer channels,
one lies in every track gap over the stores, as in the partition, and all stop
0.1 um short of the partitions, so that the reserved tracks stay free. M7 straps of 0.288 um, VDD and VSS 2.56 um apart, run over
the whole core and land on every M6 strap, the partitions' supply pins
included, with four V6 cuts 78 nm apart at each crossing. The M8 and M9
mesh has 1.6 um straps, 10.08 um apart for each net, joined with V8 cuts
114 nm apart. ``pdngen`` draws all but the M6 straps and their vias.

``make drop-top`` solves the static drop of the placed top at SS with one VDD
and one VSS feed point every 30.24 um along the M9 straps, and fails if a
rail drops more than the top's 2%. M8 and M9 take the extraction rules'
resistances (8.4 and 8.9 mohm/um), since the platform gives them none. Each
codeword store draws its required 3.5 mW, and each partition its placed cells'
power plus 3.5 mW for each stream buffer and 2.0 mW for its SDP store.

Results at placement
--------------------

Timing is at SS with ideal clocks, 5% derates and 30 ps of setup
uncertainty. Utilization counts standard cells over the core area outside
the macros and partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Worst slack
     - Total negative slack
   * - ``mstb_port``
     - 41,798
     - 41.0% (49.8% with the macros)
     - +101.4 ps
     - 0 ps
   * - ``mstb``
     - 51,786
     - 33.1%
     - +74.5 ps
     - 0 ps

The top's figures come from the placement of commit 708c98f. The two lane
pairs hold 80% of the spine's cells, more than the foot of the spine can
take, so the placer spreads both pairs over the spine's height, beside their
codeword stores at the foot and up to the AHB slave at the head.

The static drop of the placed top is 8.3 mV on VDD (1.31%) and 9.4 mV on
VSS (1.49%), within the top's 2%, with 300 mW in all. The worst nodes are
the codeword stores at the foot. The integration notes give the table.

Constraints
-----------

``constraints/mstb_port.sdc`` and ``constraints/mstb.sdc`` serve the flow and
sign-off. With ``SIGNOFF_MODE`` unset (the flow), ``scan_en`` and
``test_mode`` are left free, so that shift paths through the clock gates are
timed and repaired. ``func`` holds them at 0 and ``shift`` at 1 by case
analysis, and ``shift`` runs both clocks at 10 ns. Times are in ps and loads
in fF. Uncertainty is 30 ps for setup and 8 ps for hold, derates are 5% on
cells and nets, and 10% on the SRAM macros, which have only a typical view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the level
     - Derivation
   * - partition ``pl_*``, ``cfg_*``, ``link_rst_n`` in
     - 650 ps, hold -30 ps on ``pl_*``
     - the partition captures each in its first register, so the top's wire
       takes most of the cycle; ``pl_*`` keep 30 ps of hold margin inside
   * - partition ``sts_*`` out
     - 650 ps
     - driven by a register, the top's wire takes the rest
   * - partition ``dn_data``, ``dn_valid`` out
     - 450 ps
     - 400 ps at the die edge and 50 ps for the top's buffer
   * - partition ``dn_ready`` in
     - 450 ps
     - as the lane outputs; it loads the output stage directly
   * - ``scan_en``
     - 400 ps (partition), 200 ps (top)
     - the tester's share and the top's tree
   * - ``scan_in``, ``scan_out``
     - half the period
     - the tester and the top's wires take the outside half
   * - top ``up_*`` in
     - 450 ps
     - required
   * - top ``dn*_data``, ``dn*_valid`` out
     - 400 ps
     - required
   * - top ``dn*_ready`` in
     - 400 ps
     - the PHY drives it from a register, like the lane outputs
   * - top ``ahb_*``, ``fabric_rst_n``
     - 1,800 ps
     - required; HRESETn is timed as an AHB input

Each budget counts from the mean clock arrival (``at_mean_arrival``). Inputs
are driven by BUFx4f and outputs see 2 fF in the partition and 5 fF at the
top. Crossings between ``link_clk`` and ``fabric_clk`` are bounded to 800 ps
with ``-ignore_clock_latency``, below one link cycle, so that Gray pointer
steps stay in order, and take no hold check. ``link_rst_n`` at the top is
bounded to one link cycle the same way. ``fabric_rst_n`` reaches the link
domain only through the crossing's two-flop synchronizer (and its test
bypass), so its paths there get its AHB budget plus one link cycle,
2,800 ps, in place of the crossing bound.

In the flow, the top's ``scan_en`` and ``test_mode`` paths are bounded to one
shift period (10 link cycles) into either clock domain. Both change only
between the tester's 100 MHz cycles, and sign-off holds them constant in both
modes, so a link cycle would ask more of their trees than any mode needs. At
the first placement that bound was the cause of 5,500 of the 6,450 failing
endpoints, since the pins sit at the head of the die and 4,300 of the loads
at its foot.

The partition's views for the top are written in a session with the slow
corner alone, from the SDC without a driving cell on the clock.

Timing by sign-off mode
-----------------------

The stage reports give the worst setup slack in the flow's own mode, in
which ``scan_en`` and ``test_mode`` are free. Sign-off times the ``func``
and ``shift`` modes instead, setup at SS and hold at FF, with the SDC's 5%
OCV. The mode report times a checkpoint the same way, so you can follow
each mode through the back end:

.. code-block:: sh

   make modes-port
   make modes-top

Each target reports every checkpoint that its level has of ``4_place``,
``5_2_cts``, ``5_3_route``, ``5_4_eco`` and ``6_final``, and writes
``build/LEVEL/reports/STAGE_modes.rpt``. A report is remade when its
checkpoint, SPEF, block views, settings or constraints change. Each report
depends on its checkpoint, so make first brings that stage up to date, unless
you hold the checkpoint as it stands with ``-o``. To report one checkpoint
without make, run the script from the project's root with the stage's
settings (the placement settings for ``4_place``):

.. code-block:: sh

   FLOW_SETTINGS="flow/settings/mstb.tcl flow/settings/floorplan_mstb.tcl flow/settings/backend_mstb.tcl" \
     FLOW_OUT=build/mstb FLOW_THREADS=2 MODE_CHECKPOINT=6_final.odb \
     openroad -no_splash -no_init -exit flow/scripts/mode_report.tcl

The script starts an OpenROAD session for each mode, because the port
budgets of a built tree cannot be read twice in one session. With
``MODE_NAME`` set (``func``, ``shift`` or ``flow``) it times that mode alone
and writes ``STAGE_MODE.rpt``. The top's ``func`` mode also reads
``constraints/mstb_scan_func.sdc``, as sign-off does. A report holds three
lines for each mode:

.. code-block:: text

   func parasitics SPEF 6_final.spef at ss and ff, clocks propagated, 0 drivers partially annotated
   func setup ss wns -79.6 ps tns -2864.8 ps failing 65
   func hold ff wns 4.2 ps tns 0.0 ps failing 0

WNS is the worst slack, positive where every path passes. TNS and the
failing count take each endpoint once, at its worst slack over the path
groups. A missing checkpoint, Liberty file, SDC or SPEF stops the script
with an error, and so does a driver with loads but no parasitics, as a SPEF
cut short or written for another database leaves.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Parasitics
     - Clocks
   * - ``4_place``
     - placement estimate (``estimate_parasitics -placement``)
     - ideal
   * - ``5_2_cts``
     - placement estimate, clock wires costed as M5, as the clock tree stage
       costs them
     - propagated
   * - ``5_3_route``, ``5_4_eco``, ``6_final``
     - the stage's own extracted SPEF at both corners
     - propagated

The route stage times with a global-route estimate, which cannot be made
again from a checkpoint, so the routed stages read their SPEF. At
``5_3_route`` and ``5_4_eco`` of the top, the nets of the partitions' clock
delay buffers carry their buffers' names, and OpenSTA drops part of their
parasitics (STA-1652). The report counts them as 12 partially annotated
drivers. The final stage renames these nets, so ``6_final`` reads them whole.

The placed partition's views have only the slow corner. At the top's
``4_place`` the slow view stands in for the partitions at FF as well, and a
note in the report says so, so those hold figures are estimates. The SRAMs
have only a typical view, and the top reads each partition through its
timing model, so every figure through them is an estimate too.

The table gives the mode report on the databases of run 18 (the top,
final database of commit 754a72b) and run 16 (the partition), with the
constraints of commit f680d78. Each cell gives WNS, TNS and the failing
endpoints. The last column is the flow mode's worst setup slack from the
stage's own report.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
     - Stage report
   * - ``mstb`` ``4_place``
     - +36.1 ps, 0, 0
     - -9.2 ps, -205.6 ps, 65 (estimate)
     - +78.0 ps, 0, 0
     - -9.2 ps, -205.6 ps, 65 (estimate)
     - +35.2 ps
   * - ``mstb`` ``5_2_cts``
     - +9.8 ps, 0, 0
     - +15.1 ps, 0, 0
     - +62.8 ps, 0, 0
     - +15.1 ps, 0, 0
     - -148.7 ps
   * - ``mstb`` ``5_3_route``
     - -7.3 ps, -7.3 ps, 1
     - +0.6 ps, 0, 0
     - +19.1 ps, 0, 0
     - +0.6 ps, 0, 0
     - -184.6 ps
   * - ``mstb`` ``5_4_eco``
     - -79.6 ps, -2,864.8 ps, 65
     - +4.2 ps, 0, 0
     - +18.9 ps, 0, 0
     - +4.2 ps, 0, 0
     - -177.5 ps
   * - ``mstb`` ``6_final``
     - -79.6 ps, -2,864.8 ps, 65
     - +4.2 ps, 0, 0
     - +18.9 ps, 0, 0
     - +4.2 ps, 0, 0
     - -175.1 ps
   * - ``mstb_port`` ``6_final``
     - +5.9 ps, 0, 0
     - +2.0 ps, 0, 0
     - +4,690.2 ps, 0, 0
     - +10.6 ps, 0, 0
     - +5.9 ps

The stage reports of run 18 are worse than either mode from the clock tree
on, because the flow's constraints of that run timed the scan data ports
against half a link cycle, which neither mode does. With the constraints as they stand,
the flow mode on the top's ``6_final`` reads what ``func`` reads. The
setup miss is on ``up_valid[2]`` into lane 2's pin registers in both modes.
The top's 5_2_cts and 5_3_route checkpoints were built against early
partition views, and the report times them against the routed ones. The 65
hold failures at ``4_place`` come before any hold repair, with ideal clocks.

Sign-off of run 18 read -77.9 ps over 64 endpoints (-2,758 ps) in ``func``,
+18.9 ps in ``shift`` and +4.2 ps of hold, against -79.6 ps over 65 here.
Sign-off times each corner in a session of its own and extracts the layout
again. With the slow corner alone, the partition's port budgets count from
another register, and its worst setup slack reads +7.4 ps in place of
+5.9 ps. The rest of the difference to the partition's sign-off (+11.8 ps,
run 16) has not been traced.
