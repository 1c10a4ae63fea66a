Integration notes
=================

This page is for the chip integration team that takes ``mstb`` into the
docking hub.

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

Placement and routing resources
-------------------------------

The block uses M1 to M7 for signals and M8 and M9 for power. Inside each
partition every third M6 track is left free, so that chip buses can cross
the hub on M6 over the partitions. The top keeps those tracks free too.

Power
-----

The top is fed from the chip's bumps above it. Its grid ends on M9, and the
chip's bump pads land on the M9 straps. The drop figures below hold for the
bump array stated here, so place the block on the chip's bump grid as the
table shows.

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
     - a VDD bump at (127.008, 10.08) um in the block's coordinates, so
       that ten rows of pads fill the block's height
   * - Pads over the block
     - 35 VDD and 35 VSS, those of the outer columns in part
   * - Feed points
     - every crossing of a net's M9 and M8 straps under the net's pads,
       305 on VDD and 314 on VSS
   * - Current
     - about 14 mA for each pad on average

Sign-off takes the feed points as the top's ``[power]`` sources.
``scripts/power_sources.py`` prints that table from the flow settings, and
with ``--check build/mstb/reports`` it holds the table to the points that
``make drop-top`` used.

The static drop budget of 3% a rail is shared out as 2% for the top and 1%
for each partition, because the drops of the two levels add.

.. list-table:: Static drop of the placed top, commit 708c98f
   :header-rows: 1

   * - Region
     - VDD
     - VSS
   * - Partitions' supply pins
     - 4.0 mV
     - 3.9 mV
   * - Spine cells
     - 7.3 mV
     - 6.8 mV
   * - Outer channels (lane ports' buffers)
     - 0.4 mV
     - 0.6 mV
   * - Codeword stores
     - 8.3 mV
     - 9.4 mV
   * - Worst, as a share of 0.63 V
     - 1.31%
     - 1.49%

These figures are an estimate from the placed top at the slow corner
(0.63 V), from ``make drop-top``. They take the vectorless power of the
top's cells (40.3 mW) and the required power of the macros and partitions
(259.8 mW), and the routed design will differ. The worst nodes are the
codeword stores' supply pins at the foot of the spine. When the placer
spread spine cells and repair buffers into the outer channels, they dropped
17.5 mV on VDD and 22.3 mV on VSS there.

The SRAM macros are counted at 3.5 mW for each fakeregfile_128x64 and
2.0 mW for each fakeram7_256x32. The kit's SRAM Liberty views carry
placeholder internal power, so the flow hands sign-off run-time copies
without it (``scripts/macro_liberty.py``). Use the same copies, or remove
that power yourself, when you add the macros' power at the chip level.

Clocks and resets
-----------------

``link_clk`` enters at the foot of the spine and ``fabric_clk`` at its head.
The two clocks are asynchronous. ``link_rst_n`` is asserted asynchronously
and released by the block's own synchronizer. ``fabric_rst_n`` is an AHB
reset and must be released on a ``fabric_clk`` edge.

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
the view's checks and arcs. ``constraints/mstb_port.sdc`` does not read the
generated file, so its budgets are those in the SDC column.

.. port budgets begin

From the routed top and partition of run18, derived at commit 2108890 with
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
     - 200
     - 188
     - 183
     - 164
     - 200
     - 650
     - 450
     - 461
   * - ``pl_*`` in
     - hold (FF)
     - 15
     - 19
     - 18
     - 7
     - 7
     - -30
     - 37
     - 42
   * - ``cfg_*`` in
     - setup (SS)
     - 365
     - 382
     - 411
     - 400
     - 411
     - 650
     - 239
     - 288
   * - ``cfg_*`` in
     - hold (FF)
     - 27
     - 25
     - 28
     - 44
     - 25
     - 0
     - 25
     - 40
   * - ``link_rst_n`` in
     - setup (SS)
     - 661
     - 587
     - 490
     - 480
     - 661
     - 650
     - -11
     - 66
   * - ``link_rst_n`` in
     - hold (FF)
     - 279
     - 255
     - 164
     - 154
     - 154
     - 0
     - 154
     - 184
   * - ``dn_ready`` in
     - setup (SS)
     - 480
     - 481
     - 482
     - 483
     - 483
     - 450
     - -33
     - 51
   * - ``dn_ready`` in
     - hold (FF)
     - -14
     - -14
     - -12
     - -12
     - -14
     - 0
     - -14
     - 7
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
     - 174
     - 94
     - 7
     - 2
     - 2
     - 0
     - 2
     - 10
   * - ``sts_*`` out
     - setup (SS)
     - 302
     - 347
     - 572
     - 559
     - 572
     - 650
     - 78
     - 213
   * - ``sts_*`` out
     - hold (FF)
     - -40
     - -40
     - -10
     - -11
     - -40
     - 0
     - -40
     - 12
   * - ``dn_data``, ``dn_valid`` out
     - setup (SS)
     - 448
     - 448
     - 446
     - 446
     - 448
     - 450
     - 2
     - 268
   * - ``dn_data``, ``dn_valid`` out
     - hold (FF)
     - 24
     - 23
     - 22
     - 21
     - 21
     - 0
     - 21
     - 74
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
     - 101
     - 98
     - 41
     - 37
     - 37
     - 0
     - 37
     - 116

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
     - 201
     - 189
     - 185
     - 166
     - 201
     - 650
     - 449
     - 9,461
   * - ``pl_*`` in
     - hold (FF)
     - 14
     - 18
     - 17
     - 6
     - 6
     - -30
     - 36
     - 42
   * - ``cfg_*`` in
     - setup (SS)
     - 366
     - 383
     - 412
     - 401
     - 412
     - 650
     - 238
     - 9,288
   * - ``cfg_*`` in
     - hold (FF)
     - 26
     - 24
     - 27
     - 43
     - 24
     - 0
     - 24
     - 40
   * - ``link_rst_n`` in
     - setup (SS)
     - 450
     - 382
     - 279
     - 268
     - 450
     - 650
     - 200
     - 9,278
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
     - 477
     - 478
     - 480
     - 481
     - 481
     - 450
     - -31
     - 9,054
   * - ``dn_ready`` in
     - hold (FF)
     - -16
     - -16
     - -14
     - -14
     - -16
     - 0
     - -16
     - 6
   * - ``scan_en`` in
     - setup (SS)
     - 584
     - 652
     - 362
     - 371
     - 652
     - 400
     - -252
     - 8,797
   * - ``scan_en`` in
     - hold (FF)
     - 148
     - 181
     - 28
     - 36
     - 28
     - 0
     - 28
     - 34
   * - ``scan_in`` in
     - setup (SS)
     - 5,441
     - 5,301
     - 5,126
     - 5,139
     - 5,441
     - 5,000
     - -441
     - 4,287
   * - ``scan_in`` in
     - hold (FF)
     - 172
     - 92
     - 5
     - 0
     - 0
     - 0
     - 0
     - 23
   * - ``sts_*`` out
     - setup (SS)
     - 301
     - 346
     - 9,571
     - 9,558
     - 9,571
     - 650
     - -8,921
     - 213
   * - ``sts_*`` out
     - hold (FF)
     - -39
     - -39
     - -9
     - -10
     - -39
     - 0
     - -39
     - 12
   * - ``dn_data``, ``dn_valid`` out
     - setup (SS)
     - 451
     - 451
     - 448
     - 448
     - 451
     - 450
     - -1
     - 9,263
   * - ``dn_data``, ``dn_valid`` out
     - hold (FF)
     - 26
     - 26
     - 24
     - 24
     - 24
     - 0
     - 24
     - 76
   * - ``scan_out`` out
     - setup (SS)
     - 5,186
     - 5,213
     - 5,085
     - 5,085
     - 5,213
     - 5,000
     - -213
     - 4,471
   * - ``scan_out`` out
     - hold (FF)
     - 103
     - 100
     - 43
     - 39
     - 39
     - 0
     - 39
     - 128

No path behind these figures starts or ends at an SRAM macro.

In shift, the partition times no path at ``scan_in[3]`` and ``scan_out[2]``,
which the top times, so the partition slack does not cover these ports.
``scan_in[3]`` sets the setup budget of ``u_port0``. ``scan_out[2]`` sets
the setup budget of ``u_port0`` and ``u_port1``.

.. port budgets end
