Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each of them worked concrete cases through it
(ordinary operation, limits and mode changes, budgets) and reported only
faults shown by a failing case. A second round read the plan again later.
The table keeps every finding, the fix now in the design, and the bench run
(``+test=NAME`` of the top-level bench) or flow run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - With ``dn_ready`` registered at the pin and high in two successive
       cycles, the word in the output register goes out twice and the next
       is lost.
     - Two-entry output stage. ``dn_ready`` loads the output register
       directly and the pipeline stalls on a registered copy.
     - ``ready`` (random ready with back-to-back highs, every word checked)
   * - O2
     - serious
     - One staging register per stream, fetched per SDP, is overwritten by a
       second audio SDP before the first has left, and with 16 slots in and
       17 out the fetch does not finish in time.
     - Two template banks per stream, staging register reloaded only when
       firmware selects a bank, fixed SDP length of three beats.
     - ``sdp``
   * - O3
     - serious
     - Without rate adaptation a port at UHBR10, or 300 ppm slower, overflows
       its stream buffer within microseconds.
     - Fill beats dropped at capture, fill sent when a stream is empty,
       overflow counted.
     - ``ready`` (UHBR10 and UHBR13.5 ready patterns)
   * - O4
     - moderate
     - The platform's SRAM models have one port or OR new data onto old, so
       every frame after the first is uncorrectable in netlist simulation.
     - Own models of both macros with the Liberty pin names, write mask and
       overwrite. A read and a write of one entry in one cycle gives X and
       fails an assertion.
     - ``workload`` on RTL and on both netlists (gate simulation)
   * - O5
     - serious
     - A pipelined Peterson solver per codeword is about 15 multipliers, so
       four lanes' decoders and correctors nearly fill the spine's cell plan.
     - One solver shared by each pair of lanes, four codewords in turn, with
       the worst case derived within 24 cycles. Descrambler steps 32 bits a
       beat.
     - first synthesis cell count by unit; latency probe on the netlist
   * - L1
     - serious
     - Crossing FIFO pointers reset on one side only: after a fabric reset the
       link side pops stale commands, and after a link reset a pending read
       never ends.
     - Both sides of each crossing held in reset while either domain is. A
       link-side access during a link reset gets ERROR.
     - ``resets``
   * - L2
     - serious
     - The first AHB access after a fabric reset is lost behind a reset
       synchronizer.
     - ``fabric_rst_n`` is a synchronous AHB input. Only its copy into the
       link domain is synchronized.
     - ``resets`` (access in the first cycle after each reset)
   * - L3
     - serious
     - An output table swap that removes a stream loses its buffered beats,
       or never happens and lets another stream overflow.
     - Boundary counts latched at the switch beat. The output swap waits
       until every changed stream is read to its boundary.
     - Murphi pipeline model; ``switch``
   * - L4
     - serious
     - A second switch or a shadow write during the drain lag overwrites the
       shadow before the builder has taken it.
     - Switch busy and pending bits. Writes and requests while busy get ERROR.
     - Murphi message model; ``switch``, ``ahb``
   * - L5
     - serious
     - A lane that loses lock lets the other lanes' writers overrun their
       spare entries, and beats of different frames go out together.
     - Link down on lost lock or skew past the limit. Read-out stops and the
       pointers clear. Relock at a common frame start.
     - ``lock``
   * - L6
     - moderate
     - A clock gate closed through reset leaves an idle stream's state stale
       or unknown.
     - Every gate's enable includes the local reset.
     - four-state reset simulation; ``resets``
   * - L7
     - serious
     - Correction in step with read-out changes a right symbol when a
       3-error pattern puts one locator root inside the sent symbols and one
       outside, and regenerated parity hides the damage.
     - Decodability decided before read-out. Uncorrectable codewords are
       passed unchanged, counted and poisoned, and the port corrupts that
       frame's parity.
     - ``fec`` with the model's chosen 3-error patterns
   * - L8
     - serious
     - A switch that grows a stream from 2 to 40 slots with 16 beats standing
       overflows during the drain lag.
     - Each stream starts, and stays, at about one MTP of its own slots.
     - Murphi pipeline model; ``switch``
   * - L9
     - moderate
     - A link reset between a switch request and the MTP start clears the
       pending bit, which firmware takes for a completed switch.
     - Sticky link reset seen bit, cleared by firmware.
     - ``switch``
   * - M1
     - moderate
     - ``scan_en`` held at 1 in the flow's SDC hides gated registers from
       shift timing, and the shift SDC lacks the reset and crossing bounds.
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The shift
       SDC keeps the functional bounds. The partition has no ``test_mode``.
     - ``signoff run --early`` in both modes; shift hold at sign-off
   * - B1
     - serious
     - Four codeword stores stacked in a 30 um spine leave no room for the
       launch and branch registers near the bottom pair's windows.
     - Stores in a 2 x 2 block at the foot, spine about 40 um wide, no macro
       above about 75 um.
     - top floorplan check and placement picture
   * - B2
     - serious
     - Single-track M6 straps, forced by the free tracks, drop 2.3% on M6
       alone, counted at neither level.
     - Single-track straps every 1.2 um a rail, wider M5 over macros, top M7
       straps 2 to 3 um apart over macros, partition drop fed at the M7
       crossings.
     - partition IR run with those sources; flat IR estimate
   * - B3
     - moderate
     - The macros alone are 2.3 W/mm2, so feed points 50 um apart use up the
       top's 2% drop.
     - Feed points every 30 um a rail on M9, and M8 and M9 sized from an
       early drop run.
     - top IR run with the stated sources
   * - B4
     - moderate
     - Configuration and status bus lengths and flop counts did not follow
       from the floorplan.
     - Lengths and flops recorded as routed for each partition.
     - bus plan check against the routed buses
   * - B5
     - serious
     - Branch to capture register hold is about 20 ps only with a perfect
       clock match, and the view and tree errors are larger.
     - Views from the routed block, one corner a session. Branch registers
       on the top's one tree, which is balanced against the partitions'
       insertion delay (a listed tap left the clock gates unbalanced, run 9).
       At least 30 ps hold margin on ``pl_`` inside the partition.
     - flat timing at FF across both levels
   * - B6
     - serious
     - Per-entry flags in flops cost about 2,000 cells a stream, and the
       partition does not fit its outline at 54%.
     - No per-entry flags (boundary counts, small SDP and poison queues).
       Outline set from the first synthesis.
     - first synthesis and placement utilization check
   * - B7
     - serious
     - Sign-off adds the required macro power to the SRAMs' own Liberty
       power, so each macro is counted about 2.6 times.
     - Run-time Liberty copies without the placeholder internal power, made
       by a committed script.
     - power check, macro power per instance
   * - B8
     - moderate
     - A double-width M7 clock trunk breaks the M7 width rule.
     - Non-default rule of 0.16 um width and 0.072 um spacing. M6 to M7 power
       vias with a legal cut pitch.
     - DRC of the first full pass
   * - B9
     - serious
     - In mirrored-about-x copies the M4 pins and the reserved M6 tracks
       cannot both land on the top's tracks.
     - No vertical mirroring. R0 on the right, MY on the left, pin window in
       the middle of the spine edge, signal pins on M4 only.
     - top placement and routing; floorplan check of pin tracks

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A frame is 116 beats and an MTP 64, so only one frame start in 16 is
       an MTP start. After a relock that restarts the slot counter at 0,
       every beat gets the wrong slot and tag.
     - Every frame carries a marker with the MTP slot of its beat 0. The
       link comes up only when all lanes' markers agree, and loads the slot
       counter from it. Each port sends its own marker.
     - ``lock`` (relock at all 16 frame phases)
   * - R2
     - serious
     - Bursty read-out and a swap that waits for every stream let a stream
       that grows from 1 to 64 slots reach about 173 beats.
     - Read-out paced at three beats in five cycles, just above the line
       rate. Only removed or remapped streams delay the output swap. Peak
       derived in the specification (Buffer depth).
     - ``switch`` (grow 1 to 64 slots); Murphi pipeline model
   * - R3
     - serious
     - A removed stream that received a few beats and then stopped never
       reaches its start fill, so the output swap waits forever.
     - A changed stream is read to its boundary whatever its fill.
     - ``switch``; Murphi pipeline model
   * - R4
     - serious
     - When source A is replaced by B on one local stream, the old output
       table sends B's first beats in A's remaining slots.
     - A changed stream's reads stop at its boundary and its old slots carry
       fill until the output swap.
     - ``switch``; Murphi pipeline model
   * - R5
     - serious
     - Reloading the only staging register during an SDP mixes the old
       header with the new payload.
     - A shared spare register is loaded first and copied to the stream's
       staging register in one cycle when no SDP of that stream is open.
     - ``sdp``

Review of the table switch transition
-------------------------------------

The slot-by-slot output table transition (specification, Table switch,
step 6), the SDP header rule of the builder and the synchronous link reset
assertion were read by a reviewer who had no part in them, with the same
brief. Switches that add, remove, remap, move, grow and shrink streams, two
changed streams at once, a kept stream growing into held slots, the SDP
queue's withdrawal and the reset timing held. The two findings below were
fixed in the builder.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - moderate
     - A stream of one or two output slots starts at a fill of one or two
       beats. When an SDP header reaches its read position, the header rule
       sends fill, counts an underflow and stops the stream, until the
       standing fill reaches three beats. The stream then stands up to two
       beats above its slot count at matched rates, so a firmware rule that
       allows no fill above the slot count never lets firmware remove it,
       and a source that stops inside an SDP leaves the stream counting an
       underflow in every MTP.
     - A header that waits for its payload sends fill without an underflow,
       and the stream stays started (specification, Output MTP). The wait
       itself still leaves such a stream up to two beats above its slot
       count, so the firmware rule allows a fill of at most two beats above
       the slot count (specification, Table switch, Buffer depth).
     - ``sdp_split`` (a one-slot stream's header waits for its payload in
       three rounds)
   * - T2
     - minor
     - A changed stream that has just been read to its boundary is started
       one beat early, because its start level reads a fill that still
       counts the last beat read, and can then underflow once.
     - The start level is compared with the fill less a read that the
       level does not show yet, which also covers a restart after an
       underflow.
     - ``switch`` (a stream read to its boundary during the transition is
       remapped to a one-slot tag that sends nothing yet, and must neither
       start nor count an underflow)

