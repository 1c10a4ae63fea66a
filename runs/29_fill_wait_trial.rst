Partition layout for the waiting-header and start-level fixes
=============================================================

The change in ``runs/29_fill_wait.patch`` (RTL, testbench and documents,
against commit 2f784ec; no makefile applies it, ``git apply`` does) fixes the output MTP
builder's design review findings T1 and T2. A header that waits for its
payload sends fill without an underflow, and a stream starts at its slot
count less a read that the fill level does not show yet. The testbench's
``sdp_split`` run then adds a one-slot stream whose header waits for its
payload, which fails on this checkout's RTL (an underflow count of 4 where
the port showed 2) and passed with the patch, as did the other eleven runs
(31.2 s in all). The partition was laid out again from that RTL by the flow of
run 28, 8 threads a stage, starting from run 28's build folder so that only
the stages whose inputs changed ran. The top was placed again and waited
for the partition.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Run 28
   * - 4_place
     - +96.7
     - 0
     -
     - +79.4
   * - 5_2_cts
     - -74.7
     - -3,384
     - +13.9
     - -72.1, hold +14.5
   * - 5_3_global_route (after repair)
     - -4.9
     - -10
     - -8.6 against a 15 ps margin
     - -1.7
   * - 5_3_route
     - -2.8
     - -5
     - -15.7
     - +0.8, hold -0.4
   * - 5_4_eco, round 1 and 2
     - -60.9
     - 
     - +3.1
     - +9.5, hold +4.7

Before repair at global route the partition had 1,887 hold violations,
worst -71.5 ps at FF, on the SDP staging registers of stream 3 (D from the
shared spare register, SI from the scan chain), against -28.2 ps in run 28.
Hold repair inserted about 2,600 buffers there and took cell area from
+0.0% to +3.0% (7,132 um2 at global route). The ECO's first round fixed
hold and left the flow's setup at -60.8 ps after its reroute; the
following rounds repair hold only, so it stayed at -60.9 ps.

The run was stopped in the ECO's third round on that figure, which was a
wrong reading. The path, read afterwards on the second round's database
and extraction, runs from ``scan_en`` through three hold buffers and a
slew buffer of fanout 57 to the SE pins of ``u_lane_tx1``'s gearbox
(-63.8 ps). The flow times ``scan_en`` at the link period, which neither
sign-off mode does (func holds it at 0, shift at 1), and with ``scan_en``
at 0 the same database had +7.2 ps of setup (``pl_data[115]`` to its
capture register). The partition had therefore most likely closed.

The partition was then run again from its routed database
(``make backend-port views-port``). Its ECO ended as before, three rounds
with 0 router violations, hold +3.1 ps and the flow's setup at -60.9 ps on
the same ``scan_en`` paths, and the final database, stream and views were
written. Sign-off of that partition (``signoff run
signoff/mstb_port.toml -j 12``, without ``--record``, on the patched
checkout) then failed two checks, so the layout needs another ECO round:

.. code-block:: text

   fail setup/func/SS: -0.000969 ns (at least 0), pl_data[115] to u_port_capture/pin_data[115]$_DFF_P_/D; 4 of 16206 endpoints miss, by 0.001723 ns in all
   fail slew/func/SS: 2 pins over; worst u_mtp_builder/_13389_/B 0.3284 ns (at most 0.32), u_mtp_builder/_13317_/B 0.3262 ns (at most 0.32)

The two slew misses are the ECO's own "2 slew" violations, which its hold-only
later rounds left. Of the 21 checks that had ended when the run was stopped
for the session's end, the other 19 passed, among them bench (13 of 13
items, the patched testbench on the patched RTL), coverage, equiv, lvs and
routing. Gatesim, mutants, ir, drc and power had not ended. Not run: the top's back end, the top's sign-off, ``make
verify``.

.. code-block:: text

   eco: setup -2.8 ps, hold -15.7 ps, 2 slew and 0 capacitance violations
   eco: round 1, 120 new or resized cells
   eco: round 1, 0 router violations
   eco: setup -60.8 ps, hold 2.3 ps, 2 slew and 0 capacitance violations
   eco: round 2, 0 router violations
   eco: setup -60.9 ps, hold 3.1 ps, 2 slew and 0 capacitance violations
