Integration notes
=================

``mstb`` is the multistream branch data path of the docking hub. It is a
die of 254.016 x 380.16 um that holds a spine of its own logic and four
copies of the hardened partition ``mstb_port``. The partitions, 95.04 x
190.08 um each, fill the die's height in two columns. ``u_port0`` (MY) stands
bottom left, ``u_port1`` (R0) bottom right, ``u_port2`` (MY) top left and
``u_port3`` (R0) top right. The spine runs between them from x = 99.36 to
154.656 um, with the four codeword stores at its foot. Coordinates on this
page are in um from the die's lower left corner.

This page is for the chip integration team that takes ``mstb`` into the hub.
Its figures come from the routed top of run 18 (final database of commit
754a72b, ``runs/18_top_eco_final.rst``) and the routed partition of run 16
that it was built against, unless another run is named. Sign-off left run 18
open, and the README lists what is missing. A new top (run 20) is being
routed without the delay buffers that run 18 put at the partitions' clock
pins, so the clock figures below are those of run 18 and will be updated
from run 20.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The top level and the
port partition each give a GDS, a LEF abstract, Liberty timing views at the
slow, typical and fast corners, the final netlist, SPEF and the SDC of each
mode (``func`` and ``shift``).

Views
~~~~~

You build the views with ``make views``. It writes them from the final
databases of one build folder into ``build/views/mstb_port`` and
``build/views/mstb``, with ``build/views/manifest.txt`` beside them. The
views are not kept in the repository. Each file is named after its level
(``LEVEL`` below is ``mstb_port`` or ``mstb``).

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``LEVEL.gds``
     - layout of the final database
     - a copy of the level's ``6_final.gds``
   * - ``LEVEL.lef``
     - abstract, every used layer blocked except M6, which is blocked only
       on the level's own tracks, so the reserved tracks stay open
     - ``abstract.tcl`` (partition), ``views_top.tcl`` (top)
   * - ``LEVEL.v``
     - netlist of ``6_final.odb``, fill and tap cells included
     - ``abstract.tcl`` (partition), ``views_top.tcl`` (top)
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of each corner
     - ``views.tcl`` (partition), ``views_top.tcl`` (top)
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the level's own nets
     - a copy of the final extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each sign-off mode
     - ``handoff.tcl``

The partition's LEF, netlist and Liberty files are copies of those that
``make views-port`` writes into ``build/mstb_port``, which the top's own back
end reads. Every other view comes from an OpenROAD session of its own, and
the sessions of the top run one at a time.

Each timing model is written in a session that reads one corner alone, with
the extracted wires, propagated clocks and no source latency, so the clock
trees are inside the model. The clock ports have no driving cell there,
because that cell would enter every arc of the model. The partition's SDC
leaves its clock undriven when ``timing_view`` is set. The top's SDC has no
such switch, so its sessions read a copy in which the driving cell covers
``all_inputs -no_clocks`` (``flow/scripts/timing_view_sdc.py``). The SRAM
macros have only a typical Liberty view, which every corner reads with the
10% derate of the SDC, so treat the SRAM paths of the slow and fast models as
estimates.

The ASAP7 platform has a single set of extraction rules
(``rcx_patterns.rules``, one process corner), so each level has exactly one
extraction. Its three SPEF files are identical copies under the corner names,
and no scaling is applied. Extract again with your own rules if you need
parasitics per corner.

Each SDC is written by ``write_sdc`` after the mode's files are read on the
final database at the slow corner, with ``SIGNOFF_MODE`` set to the mode.
The top's ``func`` mode reads ``constraints/mstb_scan_func.sdc`` after
``constraints/mstb.sdc``. The port budgets refer to the register nearest the
mean clock arrival, and the written file names that register
(``-reference_pin``), so it can be read without the sign-off helper that the
source SDC files load. Clock ports keep their driving cell here.

The manifest records the commit of the checkout that wrote it
(``git rev-parse HEAD``, with ``dirty`` when ``git status`` shows any change,
untracked files included), the time, the SPEF note and the SHA-256 of each
level's ``6_final.odb``. It then lists every view with its level, kind,
corner or mode, size in bytes and SHA-256. ``make views`` writes the manifest
again on every run. It writes none, and fails, when a view is missing or
empty or a level's folder holds a file that is not a view.
``make views-test`` runs the tests of the manifest and SDC copy scripts.

Like every target, ``make views`` first brings the flow up to date, so a
stage whose inputs changed since the final database runs again. To write
the views of an existing build as it stands, mark its final files as old:

.. code-block:: sh

   make views -o build/mstb_port/6_final.odb -o build/mstb_port/6_final.gds \
     -o build/mstb_port/views.inputs -o build/mstb/6_final.odb -o build/mstb/6_final.gds

Pins
----

Every signal pin is a 0.024 x 0.24 um rectangle that touches the die edge,
on M5 at the bottom and top edges and on M4 at the sides. Neighbouring pins
stand three routing tracks (0.144 um) apart. The rows are centred, to the
nearest track, on the spine's centre line (x = 127.008 um) at the bottom
and top, and on the middle of each partition (y = 95.04 and 285.12 um) at
the sides, so that each port's lanes leave by its partition's outer edge.
The table gives the position of each pin's centre along its edge, read from
the final database of run 18. ``flow/scripts/floorplan_top.tcl`` places the
pins (``place_edge_pins`` in ``flow/scripts/session.tcl``) with the settings
of ``flow/settings/floorplan_mstb.tcl``.

.. list-table:: Signal pins of run 18
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``link_clk``
     - bottom
     - M5
     - x = 138.876
   * - ``link_rst_n``
     - bottom
     - M5
     - x = 138.732
   * - ``up_valid[3:0]``
     - bottom
     - M5
     - x = 138.588 (bit 0) to 138.156 (bit 3)
   * - ``up_data[159:0]``
     - bottom
     - M5
     - x = 138.012 (bit 0) to 115.116 (bit 159)
   * - ``fabric_clk``
     - top
     - M5
     - x = 136.716
   * - ``fabric_rst_n``
     - top
     - M5
     - x = 136.572
   * - ``ahb_*`` (90 pins)
     - top
     - M5
     - x = 136.428 (``ahb_haddr[0]``) to 123.612 (``ahb_hwrite``), in the
       order ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``,
       ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``, bit 0 first
   * - ``scan_en``, ``test_mode``
     - top
     - M5
     - x = 123.468 and 123.324
   * - ``scan_in[20:0]``
     - top
     - M5
     - x = 123.180 (bit 0) to 120.300 (bit 20)
   * - ``scan_out[20:0]``
     - top
     - M5
     - x = 120.156 (bit 0) to 117.276 (bit 20)
   * - ``dn0_data[159:0]``, ``dn0_ready``, ``dn0_valid``
     - left
     - M4
     - y = 106.620 (``dn0_data[0]``) to 83.724 (``dn0_data[159]``), then
       ``dn0_ready`` at 83.580 and ``dn0_valid`` at 83.436
   * - ``dn1_*``
     - right
     - M4
     - as ``dn0_*``, y = 106.620 to 83.436
   * - ``dn2_*``
     - left
     - M4
     - as ``dn0_*``, 190.08 um higher, y = 296.700 to 273.516
   * - ``dn3_*``
     - right
     - M4
     - as ``dn2_*``, y = 296.700 to 273.516

Supplies and feed points
------------------------

The block's supply pins are its M9 straps, which run from y = 1.071 to
379.089 um. ``VDD`` has 42 straps from x = 2.196 to 251.476 um and ``VSS``
has 41 from x = 5.236 to 248.436 um (centres, run 18).
The chip's bump pads land on these straps. The drop figures on this page
hold for the bump array stated here, so place the block on the chip's bump
grid as the table shows.

.. list-table:: Grid above M7
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - Pitch of each net
     - Gap from VDD to VSS
     - First VDD strap centre
   * - M8
     - horizontal
     - 2.0 um
     - 6.08 um
     - 1.04 um
     - y = 2.196 um
   * - M9
     - vertical
     - 2.0 um
     - 6.08 um
     - 1.04 um
     - x = 2.196 um

Each VSS strap lies 3.04 um above or to the right of a VDD strap. Where a
net's M8 and M9 straps cross, 306 V8 cuts join them at a 114 nm pitch.

.. list-table:: Bump model
   :header-rows: 1

   * - Item
     - Value
   * - Bump array
     - square, 40 um pitch, VDD and VSS alternating as on a checkerboard
   * - Bumps of one net
     - 56.6 um apart on the diagonal, 80 um along a row or column
   * - Pad
     - 20 um square
   * - Alignment
     - a VDD bump at (127.008, 10.08) um, so that ten rows of pads fill the
       block's height
   * - Pads over the block
     - 35 VDD and 35 VSS, those of the outer columns in part
   * - Feed points
     - every crossing of a net's M9 and M8 straps under the net's pads,
       367 on VDD and 345 on VSS
   * - Current
     - about 15 mA for each pad on average (339 mW at 0.63 V in the drop
       analysis of run 18)

Sign-off takes these feed points as the ``[power]`` sources of
``signoff/mstb.toml``. ``scripts/power_sources.py`` prints that table from
``flow/settings/floorplan_mstb.tcl`` and ``flow/settings/pdn_mstb.tcl``, and
with ``--check build/mstb/reports`` it holds the table to the points that
``make drop-top`` used. The drop analysis of run 18's final database fed
the same 367 and 345 points. If your bump array differs, the drop figures
no longer hold. Set the array in ``flow/settings/pdn_mstb.tcl``, run ``make
drop-top-final`` again and replace the ``[power]`` table with the printed
one.

Inside the block the top feeds each partition copy only where its M7 straps
(0.288 um wide, a net every 5.12 um, VDD and VSS 2.56 um apart) cross the
partition's M6 straps, through the top's V6 cuts. The partition's own
supply pins are those M6 straps, one VDD and one VSS every 1.152 um (696
VDD and 695 VSS pins on M6, and 25 VDD and 23 VSS on M5 over the macros,
run 16). Its sign-off takes the crossings as its ``[power]`` sources from
``signoff/mstb_port_sources.toml``, 3,714 on VDD and 3,883 on VSS, on M6 in
the partition's own coordinates as they fall in ``u_port1``. The file is
generated. ``make drop-port-final`` finds the crossings of every copy in
the top's grid database (``build/mstb/3_pdn.odb``), and
``scripts/port_power_sources.py`` writes the file from its report:

.. code-block:: sh

   make drop-port-final
   python3 scripts/port_power_sources.py --reports build/mstb_port/reports \
     --out signoff/mstb_port_sources.toml

Static drop budget
~~~~~~~~~~~~~~~~~~

The static drop budget of 3% a rail covers both levels, because their drops
add. The top gets 2% and each partition 1%. ``make drop-sum``
(``scripts/drop_sum.py``) adds, for each partition copy and rail, the top's
worst drop at or over the copy to the copy's own worst drop and fails above
3%. :doc:`backend` (Static drop) gives the figures and what the sum leaves
out. All of them are estimates at SS (0.63 V), since the SRAMs draw their
required power and the top takes the partitions' power from their
placement.

.. list-table:: Static drop of run 18 (top) and run 16 (partition)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - From
   * - top, worst node
     - 2% (12.6 mV)
     - 8.65 mV (1.37%)
     - 9.69 mV (1.54%)
     - ``make drop-top-final``, with the routed partition's abstract
   * - partition, fed at the crossings
     - 1% (6.3 mV)
     - 7.82 mV (1.24%)
     - 7.85 mV (1.25%)
     - ``make drop-port-final``
   * - both levels, worst copy
     - 3% (18.9 mV)
     - 11.83 mV (1.88%, ``u_port3``)
     - 11.77 mV (1.87%, ``u_port0``)
     - ``make drop-sum``

The record of run 18 gives 12.41% for the top, read with the placed
partition's abstract in place of the routed one. The partition's stand-in
reads over its 1% share with OpenSTA's default activity. Sign-off's ``ir``
check of the same partition, fed at the same points, reads 0.49% at TT on
the power of its simulated workload. Sign-off's ``power`` and ``ir`` checks
of run 18's top, with the locked limits that give the codeword stores alone,
read 431.8 mW and a static drop of 1.35% (9.47 mV at TT).

The SRAM macros are counted at 3.5 mW for each fakeregfile_128x64 and
2.0 mW for each fakeram7_256x32. The kit's SRAM Liberty views carry
placeholder internal power, so the flow hands sign-off run-time copies
without it (``scripts/macro_liberty.py``). Use the same copies, or remove
that power yourself, when you add the macros' power at the chip level.

Routing layers and free tracks
------------------------------

The top routes signals on M2 to M7, and M8 and M9 carry only its supply
grid. The partitions route signals on M2 to M6. M1 carries only cell pins. Every third M6 track is left free
for your chip buses, inside every partition and over the whole top.

M6 runs horizontally. The free tracks lie at y = 0.144 um plus a multiple
of 0.192 um, 1,980 tracks from y = 0.144 to 380.112 um, 990 in each row of
partitions. Each level defines its own M6 tracks as two patterns of
0.192 um pitch at y = 0.016 and 0.080 um (``make_level_tracks`` in
``flow/scripts/session.tcl``), so its router never uses the third track.
``free_track_offset`` (0.144 um) and ``free_track_pitch`` (0.192 um) in
``flow/settings/backend_mstb.tcl`` and ``flow/settings/backend_mstb_port.tcl``
give the same tracks to the route stage's count. Since no partition copy is
mirrored about the horizontal axis and each row of copies starts at a
multiple of 0.192 um, the partitions' free tracks are the top's.

After detailed routing, ``flow/scripts/route.tcl`` counts every signal wire
on a free track and stops the stage on any. Both levels read 0 (run 16 and
run 18, ``reports/5_3_route.summary``). The ECO stage does not count again,
so the same count was run for these notes on both final databases. It found
no signal or supply wire on a free track at either level, and the
partition's abstract has no M6 obstruction on one. The LEF abstracts leave
the free tracks open (see `Views`_).

A chip bus crosses the block on M6 alone, because M5 and M7 over it belong
to the levels. Draw it at the minimum M6 width (0.032 um), since its
neighbours 0.064 um away are the levels' own signal wires and one-track
supply straps.

Clocks
------

``link_clk`` enters at the bottom edge and runs up the spine to its centre,
where it splits to the spine's registers, the branch registers and the four
partitions' clock pins. ``fabric_clk`` enters at the top edge and clocks
only the spine's upper half. The two clocks are asynchronous. Every path
between them passes a two-flop synchronizer or an asynchronous FIFO and is
bounded to 800 ps. The block's trees are inside its timing views, which are
written with propagated clocks and no source latency. The top's port
budgets count from the mean clock arrival at the registers (from the
register nearest it, named by ``-reference_pin`` in the SDC), so that mean
is the insertion delay to balance your tree against.

The table gives each clock's arrival at the rising edge from its port, at
SS with the 5% OCV derate (earliest early, latest late) and at FF, in ps.
The mean is the finish stage's (``finish: link_clk mean latency 656.0 ps at
ss`` and its like in ``logs/6_final.log``). Partition registers count their
copy's clock pin arrival plus the partition view's insertion below.

.. list-table:: Clock arrival of run 18 (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - Mean, SS
     - Earliest to latest, SS
     - Mean, FF
     - Earliest to latest, FF
   * - ``link_clk``
     - spine registers (7,699)
     - 656.0
     - 589.2 to 760.8
     - 367.5
     - 329.8 to 418.2
   * - ``link_clk``
     - the four partitions' registers
     -
     - 578.9 to 755.8
     -
     - 332.3 to 456.4
   * - ``link_clk``
     - codeword store clock pins
     -
     - 683.4 to 794.2
     -
     - 380.7 to 443.3
   * - ``link_clk``
     - partition clock pins
     -
     - 312.1 to 354.0
     -
     - 189.0 to 214.9
   * - ``fabric_clk``
     - spine registers (290)
     - 167.1
     - 150.4 to 190.0
     - 89.9
     - 80.3 to 102.1

The partition's insertion delay, from its clock pin to its registers, is in
its timing views (``build/mstb_port/mstb_port_ss.lib`` and its TT and FF
twins) as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``link_clk``. The mean is the partition's finish stage figure.

.. list-table:: Partition clock pin insertion of run 16, rising edge (ps)
   :header-rows: 1

   * - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
     - Mean
   * - SS
     - 266.7
     - 401.8
     - 321.2
   * - TT
     - 188.4
     - 299.8
     -
   * - FF
     - 143.2
     - 241.5
     - 175.2

In run 18 each partition clock pin is driven through three BUFx4 delay
buffers beside it, which the clock tree stage added so that the lane ready
inputs meet their budget (:doc:`backend`, ECO). Run 20 removes them, so the
arrivals at the partitions and the top's tree will change, and every figure
of this section with them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Inside the block
     - Timing at the port
   * - ``link_rst_n``
     - asynchronous, active low
     - two-stage synchronizer in each clock domain: the link domain is
       released on the second ``link_clk`` rising edge after the pin rises,
       the partitions one cycle later, and the fabric side acts on the
       third ``fabric_clk`` edge after the pin changes; ``test_mode``
       bypasses the synchronizers
     - a bound of 1 ns from the pin in ``func`` and 5 ns in ``shift``,
       through the synchronizers or their bypass, with no hold check
   * - ``fabric_rst_n``
     - synchronous AHB reset (HRESETn), active low
     - sampled on ``fabric_clk`` like the other AHB inputs, and the slave
       is live in the first cycle after release; its copy into the link
       domain passes a synchronizer
     - 1,800 ps input budget, as the AHB inputs

Hold ``link_rst_n`` low for at least 16 ns (four ``fabric_clk`` cycles), and hold
``fabric_rst_n`` low for at least four ``fabric_clk`` cycles and release it
on a ``fabric_clk`` edge. Either reset can be asserted alone. A link reset
alone empties every table, clears the counters, takes the link down and sets
link reset seen, and from the third ``fabric_clk`` edge after the fall
until the release reaches the fabric side, every access to a link-side
register ends with ERROR. A fabric reset alone clears the fabric registers
and both crossing FIFOs, while link-side tables, traffic and a running table
switch go on, and switch busy stays set until that switch is done.
:doc:`interface` (Resets) gives the full rules.

Scan
----

The block has full scan of SDFH flops with 21 chains, each on one clock, so
no chain needs a lockup latch. In the ``shift`` mode you drive both clocks
at 100 MHz and hold ``scan_en`` and ``test_mode`` at 1. In ``func`` both
are held at 0. ``test_mode`` also bypasses the reset synchronizers, so that
the tester drives ``link_rst_n`` directly. The scan data ports have half the
shift period (5 ns) each side for the tester, and ``scan_en`` and
``test_mode`` have 200 ps.

Chains 0 to 15 are the partitions' own chains, which the top passes from its
ports to each copy's ``scan_in`` and ``scan_out`` pins through buffers,
with no flop of the top on them. The chain tables are
``build/mstb/scan_chains.txt`` and ``build/mstb_port/scan_chains.txt``, and
``scan_order.txt`` beside each lists the flops in order. Every SDFH flop
inverts, so a chain with an odd number of flops gives its data back
inverted.

.. list-table:: Scan chains of run 18 (top) and run 16 (partition)
   :header-rows: 1

   * - Chains (``scan_in`` to ``scan_out``)
     - Instance
     - Clock
     - Flops
     - Polarity
   * - 4P to 4P+3 (P = 0 to 3)
     - chains 0 to 3 of ``u_portP``
     - ``link_clk``
     - 1,930 each
     - true
   * - 16 to 18
     - spine
     - ``link_clk``
     - 1,924 each
     - true
   * - 19
     - spine
     - ``link_clk``
     - 1,923
     - inverted
   * - 20
     - spine
     - ``fabric_clk``
     - 286
     - true

``make scan-shift`` shifts a random pattern through every chain of both
final netlists for the longest chain plus 64 cycles and holds each chain's
length and polarity to its table (:doc:`verification_scripts`, Scan shift).
On run 18 all 21 chains passed in 1,994 cycles.

When a partition is hardened again
----------------------------------

Everything that the top took from the partition must be redone. Run steps 1
to 4 by hand and commit the files that they generate. ``make signoff`` then
runs steps 5 to 7, and it finds steps 1 and 3 up to date on its way, but it
writes neither the partition's feed points nor its budgets.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Command
     - What it renews
   * - 1
     - Partition and its views
     - ``make backend-port``
     - final database, GDS, LEF, Liberty at SS, TT and FF, netlist and
       SPEF in ``build/mstb_port``
   * - 2
     - Partition feed points
     - ``make drop-port-final``, then ``scripts/port_power_sources.py`` as
       under `Supplies and feed points`_
     - ``signoff/mstb_port_sources.toml`` for the partition's ``ir`` check
   * - 3
     - Top's back end
     - ``make backend-top``
     - the top from its clock tree stage on, balanced against the new
       insertion delay, routed around the new abstract and streamed with
       the new GDS
   * - 4
     - Port budgets
     - ``make port-budgets``
     - ``constraints/mstb_port_budgets.tcl`` and the tables under
       `Partition port budgets`_, with the partition timed alone against
       them
   * - 5
     - Both sign-offs
     - ``make signoff-port signoff-top``
     - the partition's sign-off against the new budgets and feed points,
       and the top's, which reads the partition's result
   * - 6
     - Drop sum, flat timing, bus plan and netlist checks
     - ``make verify``
     - ``drop-top-final`` and ``drop-sum`` on both levels, ``flat-timing``,
       ``bus-plan`` (set ``VERIFY_RUN`` to name the run in the
       specification's table), scan shift, latencies and the reset check
   * - 7
     - Hand-off views
     - ``make views``
     - every view and the manifest (`Views`_)

Each back-end stage of the top names the partition's LEF and its SS and FF
views among its inputs, so ``make backend-top`` also runs the top's short
scan stage again before the clock tree stage. If the partition's pins,
outline or placement change, its placed views change too, and the top is
rebuilt from its floorplan. Update the clock figures on this page from the
new finish logs and views.

Partition port budgets
----------------------

The four copies of ``mstb_port`` share one netlist and one constraint set,
so each port budget in ``constraints/mstb_port.sdc`` must cover the worst of
the four places where the top drives or samples the port. ``make
port-budgets`` derives these budgets from the routed top, checks the routed
partition against them, and writes them to
``constraints/mstb_port_budgets.tcl`` as Tcl variables
(``port_budget(MODE,BUS,max)`` for setup and ``port_budget(MODE,BUS,min)``
for hold, in ps) and to the tables below. Point ``BUDGETS_TOP_DIR`` and
``BUDGETS_PORT_DIR`` at the build folders of the two levels (the defaults
are ``build/mstb`` and ``build/mstb_port``). The scratch files go to
``build/verify/budgets``.

The top is timed as sign-off times it, with each copy as the partition's
timing view, in one session for each mode and corner, setup at SS and hold
at FF. Each measurement takes the worst path through the pin and counts
from the clock at the copy's ``link_clk`` pin in the same path:

* An input gets its data arrival less the capture clock's arrival at the
  clock pin, where that arrival includes the top's clock reconvergence
  credit. A bound set with ``-ignore_clock_latency`` (``link_rst_n`` in
  ``shift``, through the reset's test bypass) counts from the edge itself.
* An output gets its required time (the arrival plus the setup slack, or
  less the hold slack) less the launch clock's arrival at the clock pin.

The partition's SDC counts every budget from the register that
``at_mean_arrival`` picks, the one nearest the mean clock arrival, and the
timer takes that register's late clock arrival for setup and its early one
for hold. An input budget is therefore the input's time less that
register's arrival in the partition alone. An output budget is the
partition's own required time at the port with a zero output delay (the
register's arrival plus the period, less the setup uncertainty, or plus the
hold uncertainty) less the output's time. A copy's budget is the worst over
the pins of the bus, and the budget of all four is the largest copy for
setup and the smallest for hold, rounded outward to 1 ps. The margin is the
SDC's budget less the derived one for setup, and the derived budget less
the SDC's for hold, so a negative margin means that the top asks for more
than the partition's SDC gave it.

The script then times the routed partition alone in each mode and corner,
reads its SDC, sets each bus's derived budget from the generated file with
the SDC's reference register, and reports the worst slack of each bus. It
fails when any slack is negative or any input is missing. The slack holds
for the copy with the worst budget, and a copy's own margin is that slack
plus the distance between its budget and the budget of the four.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` at both levels.
In ``shift`` its case analysis is released for its own bus at both levels,
so that its tree is timed from ``link_clk`` at the 10 ns period, and every
other bus is timed with ``scan_en`` held. The ``func`` mode cuts setup from
``scan_in`` and to ``scan_out`` at the top, so those buses have only a hold
budget there, and the top's reset has no hold check in ``shift``.

Some pins get no figure at the top. The partition loads no ``pl_slot``,
``pl_mtp_start`` or ``cfg_addr[1:0]``, so its view has no check on them, and
the top reads no ``sts_flags[3:1]``. The ``sts_*`` budget of ``u_port2`` and
``u_port3`` comes from ``sts_flags[0]``, which the top samples in the
``fabric_clk`` domain under the 800 ps crossing bound. That bound counts from
the partition's clock pin and keeps its value at the 10 ns shift period, so
in ``shift`` it takes most of the period as an output budget.

Three kinds of figures rest on different data. The copy columns and the
budgets come from the top's netlist and SPEF, and from the partition's
timing view only through its pin capacitances and output drive, because
they are taken at the pins and not at the view's checks. The reference
register's arrival and the partition slack come from the partition's
netlist and SPEF. The top's own slack at the pins, which the script writes
beside each copy's budget in ``build/verify/budgets/budgets.tsv``, rests on
the view's checks and arcs. In the sign-off modes
``constraints/mstb_port.sdc`` reads the generated file, and each bus takes
the tighter of its SDC budget and the derived one. The flow's own mode
reads the SDC column alone.

The partition of run 24 was built and signed off against the budgets
derived from run 21's top, which ``constraints/mstb_port_budgets.tcl``
holds at that build. The table below is derived from the same build
(run 24). Its budgets differ from run 21's by up to 60 ps on ``cfg_*`` and
26 ps on ``pl_*``, and by more on ``link_rst_n``, whose path runs through
the test bypass. The partition slack columns show that the signed-off
partition meets run 24's budgets in every copy. A partition that is
hardened again should be built against the budgets of the top that it
will meet, so run ``make port-budgets`` on that top first.

.. port budgets begin

From the routed top and partition of run25, derived at commit 062e951 with
``make port-budgets``.

.. list-table:: Partition budgets, func mode (ps)
   :header-rows: 1

   * - Ports
     - Check
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - Budget
     - SDC
     - Margin
     - Partition slack
   * - ``pl_*`` in
     - setup (SS)
     - 175
     - 187
     - 203
     - 184
     - 203
     - 650
     - 447
     - 471
   * - ``pl_*`` in
     - hold (FF)
     - 8
     - 15
     - 14
     - 18
     - 8
     - -30
     - 38
     - 42
   * - ``cfg_*`` in
     - setup (SS)
     - 313
     - 324
     - 347
     - 349
     - 349
     - 650
     - 301
     - 373
   * - ``cfg_*`` in
     - hold (FF)
     - 20
     - 24
     - 30
     - 36
     - 20
     - 0
     - 20
     - 38
   * - ``link_rst_n`` in
     - setup (SS)
     - 466
     - 659
     - 495
     - 420
     - 659
     - 650
     - -9
     - 67
   * - ``link_rst_n`` in
     - hold (FF)
     - 176
     - 259
     - 170
     - 143
     - 143
     - 0
     - 143
     - 172
   * - ``dn_ready`` in
     - setup (SS)
     - 447
     - 445
     - 461
     - 463
     - 463
     - 450
     - -13
     - 33
   * - ``dn_ready`` in
     - hold (FF)
     - -32
     - -33
     - -21
     - -20
     - -33
     - 0
     - -33
     - 22
   * - ``scan_en`` in
     - setup (SS)
     - held at 0 in func
     -
     -
     -
     -
     -
     -
     -
   * - ``scan_en`` in
     - hold (FF)
     - held at 0 in func
     -
     -
     -
     -
     -
     -
     -
   * - ``scan_in`` in
     - setup (SS)
     - setup cut in func (scan data)
     -
     -
     -
     -
     - 500
     -
     -
   * - ``scan_in`` in
     - hold (FF)
     - 72
     - 105
     - 11
     - 9
     - 9
     - 0
     - 9
     - 36
   * - ``sts_*`` out
     - setup (SS)
     - 353
     - 357
     - 577
     - 590
     - 590
     - 650
     - 60
     - 196
   * - ``sts_*`` out
     - hold (FF)
     - -8
     - -11
     - 10
     - 5
     - -11
     - 0
     - -11
     - 40
   * - ``dn_data``, ``dn_valid`` out
     - setup (SS)
     - 465
     - 467
     - 449
     - 448
     - 467
     - 450
     - -17
     - 231
   * - ``dn_data``, ``dn_valid`` out
     - hold (FF)
     - 33
     - 34
     - 23
     - 22
     - 22
     - 0
     - 22
     - 77
   * - ``scan_out`` out
     - setup (SS)
     - setup cut in func (scan data)
     -
     -
     -
     -
     - 500
     -
     -
   * - ``scan_out`` out
     - hold (FF)
     - 125
     - 129
     - 49
     - 42
     - 42
     - 0
     - 42
     - 117

.. list-table:: Partition budgets, shift mode (ps)
   :header-rows: 1

   * - Ports
     - Check
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - Budget
     - SDC
     - Margin
     - Partition slack
   * - ``pl_*`` in
     - setup (SS)
     - 178
     - 189
     - 205
     - 186
     - 205
     - 650
     - 445
     - 9,471
   * - ``pl_*`` in
     - hold (FF)
     - 8
     - 15
     - 14
     - 18
     - 8
     - -30
     - 38
     - 42
   * - ``cfg_*`` in
     - setup (SS)
     - 315
     - 326
     - 350
     - 351
     - 351
     - 650
     - 299
     - 9,374
   * - ``cfg_*`` in
     - hold (FF)
     - 20
     - 25
     - 30
     - 36
     - 20
     - 0
     - 20
     - 38
   * - ``link_rst_n`` in
     - setup (SS)
     - 293
     - 486
     - 306
     - 231
     - 486
     - 650
     - 164
     - 9,242
   * - ``link_rst_n`` in
     - hold (FF)
     - no hold check from the top's asynchronous reset
     -
     -
     -
     -
     - 0
     -
     -
   * - ``dn_ready`` in
     - setup (SS)
     - 445
     - 443
     - 459
     - 461
     - 461
     - 450
     - -11
     - 9,037
   * - ``dn_ready`` in
     - hold (FF)
     - -34
     - -35
     - -23
     - -21
     - -35
     - 0
     - -35
     - 20
   * - ``scan_en`` in
     - setup (SS)
     - 641
     - 617
     - 420
     - 340
     - 641
     - 400
     - -241
     - 8,822
   * - ``scan_en`` in
     - hold (FF)
     - 175
     - 162
     - 72
     - 26
     - 26
     - 0
     - 26
     - 38
   * - ``scan_in`` in
     - setup (SS)
     - 5,355
     - 5,353
     - 5,127
     - 5,128
     - 5,355
     - 5,000
     - -355
     - 4,380
   * - ``scan_in`` in
     - hold (FF)
     - 70
     - 103
     - 9
     - 7
     - 7
     - 0
     - 7
     - 34
   * - ``sts_*`` out
     - setup (SS)
     - 351
     - 354
     - 9,575
     - 9,588
     - 9,588
     - 650
     - -8,938
     - 196
   * - ``sts_*`` out
     - hold (FF)
     - -8
     - -11
     - 10
     - 5
     - -11
     - 0
     - -11
     - 40
   * - ``dn_data``, ``dn_valid`` out
     - setup (SS)
     - 467
     - 469
     - 451
     - 450
     - 469
     - 450
     - -19
     - 9,227
   * - ``dn_data``, ``dn_valid`` out
     - hold (FF)
     - 35
     - 36
     - 25
     - 24
     - 24
     - 0
     - 24
     - 79
   * - ``scan_out`` out
     - setup (SS)
     - 5,264
     - 5,291
     - 5,117
     - 5,115
     - 5,291
     - 5,000
     - -291
     - 4,398
   * - ``scan_out`` out
     - hold (FF)
     - 127
     - 131
     - 51
     - 44
     - 44
     - 0
     - 44
     - 119

No path behind these figures starts or ends at an SRAM macro.

.. port budgets end
