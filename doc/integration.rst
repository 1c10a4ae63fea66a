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
