Top placement without the routability mode
==========================================

``make place-top`` on the 254.016 x 380.16 um die of run 10, 8 threads. The
placement of run 10 read -918.3 ps (TNS -127 ns) with ideal clocks, and its
worst paths ran inside ``u_rx_pair0``'s solver over ten placement buffers of
50 to 130 ps each:

.. code-block:: text

   [INFO GPL-0051] Inflated area:                1525.524 um^2 (+16.62%)
   [INFO GPL-0052] Placement target density:       0.5635
   ...
   -918.3   slack (VIOLATED)   u_rx_pair0/u_solver.root_9[8] -> u_rx_pair0/u_solver.inside_0

The spine's cells take 58% of the column's free area with their padding, so
a target density of 0.55 already spread them over the column. The
routability mode then read the partitions' obstructions as congestion (a
weighted congestion of 1.36, although run 10's global route overflowed only
over the partitions), inflated the cells by 17% over seven rounds and spread
every unit over the column's height. The picture showed both lane pairs
from the foot to the AHB slave.

The fix places the top at a target density of 0.7 without the routability
mode. The lane ports' buffers are placed beside their pins in the outer
channels and held there through global placement, so that no other cell is
drawn into a channel.

Two attempts failed on the way. A placement blockage over each outer channel
made the placer count the blockages against every fence region, whose target
density fell below zero and never converged:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0300.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

An exclusive region over each channel holding the lane ports' buffers placed,
but read -193.3 ps after repair, against +64.7 ps with the buffers held at
their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Routability off, channels empty
     - Routability off, buffers held
   * - worst slack after repair (ps)
     - -931.4
     - +64.7
     - +92.9
   * - worst slack after legalization (ps)
     - -918.3
     - +58.6
     - +74.5
   * - HPWL after legalization (um)
     - 535,012
     - 447,739
     - n/a
   * - cells
     - 52,211
     - 51,222
     - 51,786

The placement with the buffers held (commit 708c98f) went on to the clock
tree, where the mean ``link_clk`` latency is 626 ps at SS and 346 ps at FF,
and to global routing, which ended with no overflow on any layer (run 13).
Its static drop is 1.31% on VDD and 1.49% on VSS, within the top's 2% (run
10's placement: 4.2% and 2.7%).
