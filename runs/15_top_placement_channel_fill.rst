Top placement of the new synthesis: a unit in the outer channel
================================================================

``make place-top`` in a fresh build folder, 8 threads, on the netlist of the
synthesis of commit 6adee5f (keeps each flop matched to its RTL register)
with the lane locked register of commit e12e45b: 53,084 cells at synthesis,
against 53,801 of run 1's netlist. Flow as in run 11 (density 0.7, no
routability mode, the lane ports' buffers held beside their pins).

First trial (commit e12e45b's flow): global placement read -527.1 ps, and the
stage stopped on its own check:

.. code-block:: text

   stage 4_global_place
   worst setup slack -527.1 ps, total negative slack -157724 ps
   Error: place.tcl, 97 place: 381 cells other than port buffers stand in the outer channels

The worst paths ran inside ``u_rx_pair0``'s Galois field inverse
(``u_solver.u_inverse.power_15`` to ``power_255``) over nets of 43 to 54 fF.
A look at the cells in the channels found 381 cells of ``u_rx_pair0``, all
of one connected cluster (XNOR, AO21, NAND gates of that inverse), in the
east channel at x = 250.8 to 252.4 um, beyond the east partitions and 95 um
from the spine column: the placer's spreading had put the overflow of the
column's densest part into the only other free rows. Run 11's netlist had
left the channels empty under the same settings.

Second trial: the cells outside the spine column were moved to its nearer
edge at the same height before legalization (370 cells). Placement then
passed its check only after a second fix for cells that overlapped a
partition's edge, which the legalizer had seated in the channel (11 cells),
and read -193.1 ps (TNS -40.4 ns): the rest of the placement had been built
around the cluster's position. Worst path from ``u_rx_pair1``'s gearbox
count to ``u_lane_merge/scramble_state`` through a fanout of 80 at 254 ps
of slew.

Third trial: the free rows of both outer channels are filled with fixed
decap cells (8,399 cells) through global placement and repair, and deleted
before legalization, which the held port buffers need room for (with the
fill left in, legalization stopped on DPL-0036 at 50 port buffers). The
move into the column stays, for cells over a partition's edge (3 cells).

.. code-block:: text

   place: 648 port buffers held beside their pins
   place: 8399 fixed fill cells in the outer channels
   stage 4_global_place
   worst setup slack 41.3 ps, total negative slack 0 ps
   place: 3 cells moved into the spine column, 99.360 to 154.656 um
   stage 4_place
   cells 52192 (SLVT 0.0%)
   utilization 84.4%, of the area outside the macros 33.3%
   worst setup slack 35.2 ps, total negative slack 0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - First trial
     - Channel fill
   * - setup at global placement (ps)
     - +92.9
     - -527.1
     - +41.3
   * - setup placed (ps)
     - +74.5
     - (stopped)
     - +35.2
   * - cells in the outer channels
     - 0
     - 381
     - 0

The placed top is 39.3 ps below run 11's; its worst paths are the lane
merge's, with ideal clocks.
