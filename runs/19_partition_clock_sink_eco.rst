Partition ECO for the clock pin slew, stopped
=============================================

The partition's sign-off of run 16 left one clock pin over the 60 ps slew
limit at TT: ``u_mtp_builder/mux_template[45]`` at 77.5 ps. A second full
``signoff run signoff/mstb_port.toml --record -j 6`` on the same final
database, with the pending list of commit cb3843b, gave:

.. code-block:: text

   SIGNOFF OPEN mstb_port (not signed off): 26 passed; open: clocks

Cause
-----

The flop sits 17.8 um from the buffer of its leaf
(``clknet_leaf_24_link_clk_regs``, 21 sinks), at the far end of the
cluster. The tree builder's estimate gave that pin 29.9 ps at TT, and no pin
of the tree over 38.9 ps. The routed leaf carries 16.7 fF of wire, and the
extracted path from the buffer to that pin has 2,894 ohm against at most
834 ohm to the other sinks. A clock tree stage run again with a clock slew
limit of 65 ps at SS, as the top has, built the same leaf and the same
estimate (29.9 ps), so that limit is not the cause, as the pending row had
said. At SS the routed block reads 91.9 ps on that pin and 71.4 ps on the
next (``mux_replace``, on the same leaf).

The ECO
-------

The ECO stage now moves each register clock pin over a level's limit at SS
to the nearest leaf buffer of the same tree (commit 03bb0a6). The partition
takes only these moves, at 70 ps, without timing repair, since its routed
block meets sign-off's setup and hold. Both pins moved:

.. code-block:: text

   eco: u_mtp_builder/mux_replace$_DFF_P_/CLK at 71.4 ps moved from clknet_leaf_24_link_clk_regs (8.6 um) to clknet_leaf_25_link_clk_regs (4.9 um)
   eco: u_mtp_builder/mux_template[45]$_DFF_P_/CLK at 91.9 ps moved from clknet_leaf_24_link_clk_regs (17.8 um) to clknet_leaf_168_link_clk_regs (10.5 um)
   eco: round 1, 3 nets to reroute

The incremental detailed route (12 threads) swept the whole block in each
iteration: 162 violations after the first (16 minutes), 148 after the
second (13 minutes). In the third it stopped on the same pin as the ECO of
run 16, on a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sdp_replacer/g_spare\[4\].word\[7\]$_DFF_P_/SI does not have access point

The stage destroyed that net's wires and routed again. As in run 16, the
retry started from the router's state and spread to 2,335 violations at 30%
of its first iteration. It was stopped there.

Result
------

The partition's final database, views and GDS are still those of run 16,
which both sign-off runs judged, and the clock pin stays pending with the
cause above. Since this block's ECO route stopped the same way twice, the
partition now tries its route once, and the stage keeps the clean route
when the ECO's route cannot finish clean, writing the stop to its log and
to ``reports/5_4_eco.status`` (commit ec6aede). That keeps a rebuild from
an empty folder going through the partition's back end. The new path has
been run only on a test with stub commands, not on the block.

Not tried: finding why the router loses that pin's access point in an
incremental route, and routing the moved leaves alone from the router's
guides.
