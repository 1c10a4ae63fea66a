Verification
============

The top-level testbench ``mstb_tb`` drives only the ports of ``mstb`` and
checks only its outputs. It was written from :doc:`interface` and
:doc:`specification`, and it never refers to the design's internals.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/mstb_tb_format.sv``
     - lane format: GF(2^10), RS(198,194) parity, scrambler keys, frame
       building and parsing, beat patterns, and the outcome of a three-error
       pattern at a decoder for two errors
   * - ``tb/mstb_tb_state.sv``
     - what the source sent and what each port may deliver, and the checks of
       every delivered beat
   * - ``tb/mstb_tb_source.sv``
     - upstream source: one 40-bit word a lane every other cycle, with lane
       stalls, bit slips, missing markers and planned symbol errors
   * - ``tb/mstb_tb_sink.sv``
     - one sink a downstream port: ready pattern, framing, parity, beats
   * - ``tb/mstb_tb.sv``
     - clocks, resets, AHB-Lite master, firmware tasks and the runs

The source builds every frame as the lane format gives it. Each data beat
names its tag ``t`` and its number ``n`` in the tag's sequence
(bits 31:0 are ``n``, 35:32 are ``t``, 39:36 are 0xA, and bits 127:40 repeat
``n`` in three forms). An SDP is a header beat and two payload beats that
carry the tag and the SDP number. A slot that the source's table leaves
empty carries fill. The firmware tasks keep copies of ALLOC, SELECT and
OUT_TABLE and write them through the AHB.

Each sink takes the first transfer after a link reset as word 0 of frame 0.
For every frame it checks the sync headers, the marker (pattern, slot
52f mod 64 and lane number) and the parity of both codewords on all four
lanes. The parity must be right, or inverted on every symbol of every lane.
It then descrambles the lanes and checks each beat. The checks are listed
below.

* A data beat must be a bench pattern, unless it is the recorded content of
  a beat from an uncorrectable codeword. A beat that was recorded as
  uncorrectable must arrive with that content, not corrected.
* The beat's tag must be one that the port selects, in the old or the new
  table while a switch runs.
* For each port and tag, beats arrive in order, none twice and none lost.
  Around a table switch the source sends changed slots in a form that is
  right either way. A slot that goes from empty to a tag carries that tag's
  beats, and those sent before the swap may be dropped. A slot that goes from
  a tag to empty carries the old tag's beats, and those sent after the swap
  may be dropped. A slot that moves from one tag to another carries fill. The
  sink allows a drop only inside these rules, and only at one switch point.
* A tag that a switch adds starts at the first beat of an MTP. A tag that
  moves between ports continues on its new port with the next beat. When a
  local stream changes from tag A to tag B, no beat of A follows the first
  beat of B.
* An inverted frame must carry a beat from an uncorrectable upstream frame.
  Every frame that carries a poisoned data beat must be inverted. Where a
  run lets a poison queue fill (fec, resets and limits runs), an inverted
  frame may instead carry a beat that stood in the buffer ahead of a
  poisoned beat of its tag (at most 128 beats ahead), but never only beats
  that came after the last poisoned one. A queue of four fills whenever
  more than four poisoned beats of a stream stand in its buffer, which an
  uncorrectable frame brings about on every port in steady traffic.
* While the output tables are fixed (sdp run), each beat must lie in an
  output slot of its stream. Each SDP must be whole, with no data beat
  inside it, and in its place in the tag's sequence. A replaced audio SDP
  must equal one whole template. Once the new template has been seen, or
  400 cycles after the reload is seen to end, the old one is refused.
* ``dnP_valid`` must be low from the fourth cycle of a link reset on. It may
  never fall without a transfer. With a PHY ready pattern (UHBR20, UHBR13.5,
  UHBR10), which is never high in two successive cycles, a ready cycle must
  always find a word. With the random pattern the sink counts the ready
  cycles without a word, which the specification allows (Specification,
  Throughput).
* While a port's ready is held low on purpose until its buffer is full, the
  sink counts the beats missing from the tag's sequence. The stream's
  overflow count must then equal that number exactly.

Each run moves every port's local stream by a different amount, so that the
runs together carry traffic through all sixteen stream buffers. Output
allocations are chosen so that data beats take every beat position of a
block on every port.

When a bit slip takes a lane out of lock, the frame in which the lane slipped
is uncorrectable and its content cannot be predicted. While such an outage
lasts, the sinks allow a gap in each sequence, accept beats that are not
bench patterns if their frame is inverted, and record the source frame at
which data resumes.

The FEC run plays the reference vectors of ``tests/cases`` (24 frames) before
the bench's own frames. The source compares each reference frame with its
own encoding of the same beats. The comparison gives the symbol errors of
each codeword, which must agree with the reference outcome. The content that
the uncorrectable codewords leave in each beat is then recorded for the
sinks.

Runs
----

Every run starts with both resets, has a watchdog (40 us, 70 us for lock,
switch, resets and grow) and ends with ``BENCH PASS``. A failed check prints
``BENCH FAIL`` with the cycle, the port and the beat, and stops the run.
Every run prints ``FIGURE cycles``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Covers
     - Link cycles
   * - ``+test=workload``
     - Four tags of 16 slots each fill all 64 slots, one tag a port, at
       UHBR20 on every lane and every port. Data beats delivered at the four
       ports are counted over 10,000 cycles after start-up and printed as
       ``FIGURE throughput_pct``. Each port has 17 output slots. After the
       measurement, port 0's ready is held low for 600 cycles (fill 64 to
       128, started, no overflow), and port 2's for 1,300 cycles (fill 128,
       beats dropped). At the end only port 2 has seen an overflow, its count
       equals the beats lost, the link never went down and FEC_COUNT is zero.
     - sustained workload, power activity, O4 (every store wraps), buffer
       depth and overflow
     - 19,400
   * - ``+test=switch``
     - Switches under traffic. F is added, E removed and B moved between
       ports, and a second SWITCH, writes to ALLOC, SELECT and OUT_TABLE and
       a pipelined pair are refused with ERROR and leave the shadow tables
       unchanged. A local stream is remapped from A to B on one port
       (stream 2) while B goes to A on another (stream 0). This switch is
       requested at a set time, with port 0's SELECT writes in one burst
       with SWITCH, so that the spine arms its swap two cycles before an MTP
       start, the closest that the fabric clock allows. C grows from 2 to 40
       slots while D on the same port is removed. C shrinks, G is added and
       sends only three beats, and H is added with one slot. All but H are
       removed, which must not be blocked by G. H grows from one slot to 64.
       Port 3 is then held until H holds 90 beats, and H shrinks to two
       slots, after which it must still hold more than two. Following the
       firmware rule, H gets 16 output slots, and stream 1 of port 3 is
       remapped from H to I once its fill is at most 16. I then grows to 16
       input slots and moves from stream 1 to streams 3, 2 and 0 of port 3
       in turn, so that every local stream of that port drains a changed
       stream with a standing fill to its boundary. I then moves to stream 3
       of port 2, whose PHY is now always ready, and on to its streams 2, 1
       and 0, each time on one block of 24 adjacent output slots, so that
       the changed stream is read in successive cycles up to its boundary.
       I then takes 20 output slots on port 2's stream 0 while tag L gets
       one upstream slot whose source sends nothing yet. Port 2's ready is
       held low across the next switch, which remaps that stream from I to
       L with one output slot, so that I's held beats are read to the
       boundary during the transition. The stream must then read not
       started with fill 0 and no new underflow, and L's first four beats
       must arrive once its source is released (design review T2).
       No stream overflows. Finally, with the link held down by missing
       markers, a switch is left pending and a link reset clears busy and
       the pending bits and sets link reset seen. Port 1's stream 2 also holds beats of
       a tag with no output slots and is then remapped, which must discard
       those beats at the swap, and every tag may appear only in its
       stream's slots of the old or the new table. After each later switch,
       a changed stream with enough input counts no underflow and a removed
       stream ends empty. A partition read that waits for its
       reply at that reset ends with ERROR.
     - L3, L4, L8 and L9, moved and remapped streams, a stopped stream
       that must not block a switch, growth from 1 to 64 slots, shadow
       writes just ahead of SWITCH, remap after a shrink, a changed stream
       read in successive cycles up to its boundary, the start level after
       a drained stream (T2)
     - 37,700
   * - ``+test=fec``
     - The reference frames (one and two errors at the ends, in adjacent
       symbols and in parity, three-error patterns with one locator root
       inside, both outside and none), then 24 frames of the bench's own.
       These carry random one and two errors on every codeword and five
       three-error frames. In two of them one inner locator root lies in a
       data beat, so that a wrong correction would show. In another the
       error locator that the decoder solves for has a zero coefficient.
       Every beat is checked, FEC_COUNT of each lane must equal the expected
       counts, and poisoned frames must be inverted at every port. Every
       uncorrectable frame fills the poison queues in steady traffic, so
       every port counts overflows and may send spilled frames (see the
       checks above). Port 1's ready is held low while an uncorrectable frame
       and the good beats after it enter its buffer. Nothing is read while
       it is held, so its overflow count must rise by exactly the poisoned
       beats of its tag in that frame less the four that the queue takes,
       and overflow seen must be set.
     - L7, RS(198,194) and scrambler against the reference model, poison,
       poison queue overflow
     - 13,900
   * - ``+test=lock``
     - Lane 2 is delayed 16 words under traffic (the link stays up, nothing
       is lost). One missing marker on each lane in turn keeps the link up
       with nothing lost. Two missing markers in a row on lane 0 take that lane out of
       lock and the link down, and data resumes only after the lane has
       found two markers again. Lane 1 is delayed 17 words (the link goes
       down, lanes stay locked, LINK_DOWN_COUNT counts it). The skew is then
       brought back to 16 while lane 2 misses two markers one frame apart,
       and the link must come up at a frame whose marker is present on
       every lane. Then one-bit slips on each lane in turn make the link
       come up again at every one of the 16 frame phases, and data must
       resume in the right slots each time. During the slips every lane
       pauses for one word time after the marker, so that a hunting lane
       finds the marker in a cycle without a word. On its first slip each
       lane also misses the markers of the first and the third frame after
       the slip, so that it misses one while it confirms the one it found.
       It must then hunt again and lock on two markers after the last
       missing one, so data may resume only from the sixth frame after the
       slip on.
     - L5, lock loss and relock, relock at every frame phase from the
       marker's slot field, gaps in ``up_valid`` during the marker search
     - 37,900
   * - ``+test=resets``
     - Each reset alone under traffic, then an access in the first cycle
       after its release. Before the link reset an upstream frame is made
       uncorrectable, one codeword on another lane gets an error, a link
       outage is caused and SDP_CTRL and an SDP store word are written, so
       that every counter and register that the reset clears holds another
       value. The link reset comes with a write and a link-side read in
       flight (the read ends with ERROR), and ``dnP_valid`` must be low in
       reset. A link-side write whose address phase is the first fabric
       cycle after the release ends with ERROR, because the fabric side
       still shows the link domain in reset (STATUS bit 0), and the store
       keeps its word. ID reads right. Every entry of ALLOC, SELECT and
       OUT_TABLE reads 0, so do SDP_CTRL, LINK_DOWN_COUNT, FEC_COUNT and
       every STREAM_STATUS and PORT_STATUS, and link reset seen is set. A
       CLEAR during the link reset leaves link reset seen set in a STATUS
       read one idle cycle after it, and a CLEAR after the release clears it
       in the read in the transfer right after it. The
       link comes up and the ports send fill only. A second link reset ends
       with a link-side read in the first cycle after it, which ends with
       ERROR. The tables are set again, and new FEC errors are counted. A
       fabric reset then comes with a write and a read in flight. A
       link-side read in the first cycle after its release waits until the
       crossing leaves reset and returns the table entry, and STATUS bits
       2:0 (link reset seen included) read 0, while ALLOC, FEC_COUNT,
       LINK_DOWN_COUNT and the traffic are kept. A second fabric reset ends
       with a link-side write in the first cycle after it, which waits and
       lands, and a switch follows.

       Three table switches then meet a fabric reset of four edges, and
       each is set up to move the tags of all four ports. The first is
       requested while
       missing markers hold the link down, with STATUS read three idle cycles
       after the SWITCH, which must show busy. The reset starts once STATUS
       bit 8 reads 1. The first transfer after the release must read switch
       busy and spine switch pending set, and a SWITCH and writes to ALLOC,
       SELECT and OUT_TABLE in the transfers after it must end with ERROR
       and leave the shadow tables unchanged. Once the link is up, busy
       must clear in a read that shows bits 8 and 12:9 at 0, by which time
       the epoch has toggled and no partition is pending, and every port
       must then deliver only its new tag. A SWITCH written next must be
       accepted and clear busy only after its own epoch change. It is written
       with a STATUS read one idle cycle after it and another in the
       transfer after that (``request_switch``), and both must read busy. The second SWITCH follows the
       shadow writes of ports 0 and 2, and the reset is first sampled low at
       the edge that ends its data phase (n = 0). Busy and the pending bits
       must then read 0 from the first transfer after the release, the
       epoch must not change and the ports keep their tags. The third has
       the shadow writes of ports 1 and 3 queued ahead of it in the same
       burst and the reset first sampled low at edge 5. It must complete on
       every level, with each moved tag continuing on its new port with the
       next beat.

       Five more switches meet a fabric reset at edges 1, 1, 2, 3 and 4,
       where the outcome is free, and each moves every port's tag. At the
       first the reset is driven 0.05 ns after the fabric edge, before the
       next link clock edge, and the design loses the SWITCH. At the others
       it is driven 0.2 ns after the edge, and the design runs the switch.
       The bench accepts either outcome in every case and takes it from the
       epoch once busy reads clear. Busy read in the first transfer after
       the release means that the switch ran, and a first read with busy
       clear allows no later epoch change. A first read that shows the
       spine pending must show every partition pending. If the switch ran,
       every port must deliver its new tag. If it was lost, no port may,
       the shadow entries are written again. In either case the next SWITCH
       must show busy in a STATUS read in the transfer right after it, and
       must complete. Last, four times at different
       phases of the fabric clock, a switch is requested after switch done
       has toggled, and a link reset of three cycles follows at once. Busy
       may read clear only with link reset seen set. Link reset seen is then
       cleared and the switch requested again until the link side takes it.
       Busy must stay set until the spine has swapped, that is until the
       LINK_STATUS epoch has changed. Once STATUS has shown the spine and
       every partition pending, no read may show the spine pending with a
       partition clear, since a partition ends its switch only at the
       output MTP start after the epoch change. For these resets every PHY
       is always ready. The second one comes at epoch 1, and the markers are
       held back until the link comes up with a frame at slot 4, so that the
       spine swaps 60 beats after the link is up and later than every
       partition's next output MTP start.
     - L1, L2, L6, the reset rules of :doc:`interface`, switch done against
       a link reset, a fabric reset during a table switch at edges 0 to 5,
       STATUS in the first read after SWITCH and CLEAR
     - 37,800
   * - ``+test=ready``
     - Port 0 has random ready with back-to-back high cycles, port 1 the
       UHBR10 pattern (25%), port 2 UHBR13.5 (33.75%) and port 3 UHBR20 less
       0.1%. Each port's output allocation covers its input slots at its
       rate. Every word is checked and no stream overflows. The random
       port's ready cycles without a word are counted and printed.
     - O1, O3
     - 12,600
   * - ``+test=sdp``
     - Back-to-back audio and other SDPs on three ports, with 16 input and
       17 output slots on port 0 for more than 6 us. Port 0 replaces audio
       SDPs on a second stream too (its last one, 6 input and 7 output
       slots). Port 0's template bank is changed six times under traffic on
       its first stream and once on its second, and port 2's with SDP store
       writes during the reload. SDPs with replacement off pass unchanged,
       and so do SDPs of a port that turns replacement on before any
       template is loaded.
     - O2, SDP bank change in mid-SDP, store write against reload
     - 14,600
   * - ``+test=limits``
     - Counters and queues at their limits under traffic. Streams 1 and 3
       of port 2 are held full with 24 input slots for 8 output slots each,
       so that beats often arrive in successive cycles at a full buffer.
       Their beats must stay in order and their overflow counts must
       saturate at 255. Port 3 is held while an uncorrectable frame
       arrives, so that its poison queue of four fills, and its overflow
       count must equal the poisoned beats less four. An output frame whose
       only poisoned beat is its first one must be inverted on every lane
       (set up on port 1). Port 0's stream 1 runs dry more than 128 times,
       and each port's underflow count must lie between the sure
       underflows and every slot that carried fill right after a slot that
       carried a beat. An underflow is sure where the stream's next beat is
       data or an SDP header that cannot yet be in its buffer.
     - overflow and underflow counts, beats in successive cycles at a full
       buffer, poison queue full, poison of a frame's first beat
     - 21,500
   * - ``+test=ahb``
     - ID, sizes other than a word, unaligned and unmapped addresses,
       read-back of every RW register kind, ignored writes to read-only
       registers, requests while a switch is busy, a fabric reset
       followed by a link reset that falls in the address phase of the
       first write after it, so that fabric edge 3 comes while the write
       waits for the crossing (the write ends with ERROR), and link-side accesses during
       that link reset, all under traffic on every port.
       PORT_STATUS underflow seen must agree with the stream's underflow
       count, LINK_DOWN_COUNT must be 1 after the outage that holds the
       switch busy, and the tables read empty after the link reset. The
       first STATUS read after each SWITCH and CLEAR is checked as given in
       STATUS after SWITCH and CLEAR, below. For the SWITCH with wait states
       the run takes one more fabric reset, and for the last CLEAR one more
       link reset of 20 cycles.
     - register map, L4, L9, STATUS in the first read after SWITCH and
       CLEAR
     - 8,800
   * - ``+test=sdp_split``
     - Tag 2 has upstream slots 10 and 42 only, and port P gives it 2P + 2
       output slots scattered over its table, with ready in every other
       cycle, so its stream runs dry and starts again often. Three beats in
       ten start an SDP. At every port each SDP header must be followed by
       its two payload beats in the stream's next two slots, with fill only
       before the header or after the second payload beat. Tag 3 has one
       upstream slot and one output slot on port 0's stream 1. In three
       rounds the source holds it back before an SDP header until the
       stream has run dry, then sends ten beats. The stream starts on the
       header alone and must wait for the payload beats without an
       underflow and without stopping, so each round counts exactly one
       underflow. Every stream's underflow count is checked as in the
       limits run.
     - Output MTP: SDPs never split by fill, a waiting header is no
       underflow (design review T1)
     - 16,500
   * - ``+test=grow``
     - On every port stream 0 takes tag 7 (one upstream slot, two output
       slots) and stream 1 tag 9 (40 upstream, 42 output slots), ready in
       every other cycle. Firmware waits until STREAM_STATUS shows each
       stream's fill at most its slot count, which keeps the firmware rule
       with two beats to spare, then switches to tag 7 on all 64 upstream
       and output slots with tag 9 removed, at several phases, and back. No beat may
       be lost or repeated and no overflow counted, and tag 9's last beat
       must leave. ``make grow-probe`` runs it with probes bound in from
       ``tests/grow/``, which steer the epoch change over the output MTP and
       print the growing stream's peak fill (``FIGURE grow_peak_fill``).
     - Table switch, Buffer depth: a kept stream growing into a removed
       stream's slots
     - 61,300
   * - ``+test=sdp_cut``
     - Tag 1 fills all 64 upstream slots and every 25th beat starts an
       audio SDP. Ports 0 and 1 give it all 64 output slots under a PHY
       ready about one cycle in eight, so their buffers stay full and drop
       beats around each one read. Port 0 replaces the SDPs from a
       template, port 1 passes them on. Every data beat must leave as data,
       every SDP beat with its own kind, and every replaced SDP as template
       beats 0, 1 and 2.
     - Stream buffers: SDPs cut by overflow
     - 26,600
   * - ``+test=reset_status``
     - Sign-off runs it ahead of the AHB run, inside ``+test=ahb``, since
       the bench may hold twelve runs. A SWITCH is held pending on a down
       link, then a link reset of 20 to 26 link cycles falls at set times
       after a fabric edge (the first four with link_clk edges 0 to 3 after
       it), and STATUS is read in every transfer across it. No read may
       show bits 12:8 set beside bit 2 at 0. STATUS bit 0 must read 0 in
       the reads whose address phase ends at fabric edges 1 and 2 after the
       fall, 1 from edge 3 to edge 2 after the rise, and 0 from edge 3
       after the rise, and each reset must put a read on edges 1 to 3 after
       the fall and after the rise. A ninth link reset falls 0.13 ns after
       the address phase of a PORT_STATUS read, and HRESP must first rise
       in the cycle that starts at fabric edge 3. In this run and every
       other, a port that was sending must still hold ``dnP_valid`` at the
       third ``link_clk`` edge after ``link_rst_n`` falls, and must drop it
       by the fifth, and every link reset lasts at least 16 ns.
     - STATUS pending bits against busy; the link reset's assertion at a
       ``link_clk`` edge and at fabric edge 3 (Interface, Resets)
     - 1,500

STATUS after SWITCH and CLEAR
-----------------------------

From release 1.1 a STATUS read in the transfer right after an accepted
SWITCH shows switch busy set, and one right after CLEAR shows link reset
seen as the CLEAR left it. The bench's AHB master can put IDLE cycles ahead
of a queued transfer, so each case is read back to back, where the read's
address phase is the write's last data-phase cycle, and after idle cycles.
``request_switch`` checks the two reads after a SWITCH, and ``status_after``
writes CLEAR or SWITCH and checks the next STATUS read under a mask.

.. list-table::
   :header-rows: 1

   * - Write before the read
     - Idle cycles before the read
     - The read must show
   * - SWITCH, link up
     - resets run 0 and 1
     - bit 2 set
   * - SWITCH, link held down
     - ahb run 0, resets run 3
     - bit 2 set
   * - SWITCH in the first transfer after a fabric reset (2 wait states)
     - ahb run 0
     - bit 2 set
   * - SWITCH with bit 0 clear
     - ahb run 0 and 1
     - bit 2 clear
   * - SWITCH refused while busy
     - ahb run 0
     - bit 2 set, as before
   * - SWITCH refused during a link reset
     - ahb run 0
     - bit 0 set, bit 2 clear
   * - CLEAR
     - resets run 0, ahb run 0, 1 and 3
     - bit 1 clear
   * - CLEAR with bit 1 clear (0xFFFFFFFD)
     - ahb run 0
     - bit 1 set
   * - CLEAR during a link reset
     - resets run 1, ahb run 0 and 3
     - bits 1 and 0 set

The wait states do not come from a full command FIFO. The link side drains
one command every fabric cycle, and a burst of 64 shadow writes ended
without a wait state. The SWITCH therefore waits for the crossing, which
leaves reset on the second fabric edge after a fabric reset.

A run stops at its first failure. With ``ahb_slave.sv`` of release 1.0
(commit 062e951) and the bench of commit 20f5b7b, ``signoff run --only
bench`` passed 12 of 14 items and failed these two.

.. list-table::
   :header-rows: 1

   * - Run
     - First failure with the release 1.0 slave
   * - ``+test=resets``
     - cycle 15,369, ``resets: CLEAR: STATUS 0x000000fa in the transfer right
       after the write of 0x00000002 to 0x0008, expected 0x00000000 under
       mask 0x00000003``
   * - ``+test=ahb``
     - cycle 6,345, ``ahb: SWITCH in the first transfer after a fabric
       reset: STATUS 0x000000f8 in the transfer right after SWITCH (2 wait
       states), expected busy set``

At commit 20f5b7b the same command passed 14 of 14 items. The cases that
the release slave does not reach were seen to fail on changed copies of
``ahb_slave.sv``, kept outside the checkout and built by hand with Verilator
and the bench of commit 20f5b7b, in the resets and ahb runs.

.. list-table::
   :header-rows: 1

   * - Change to the slave
     - First failure
   * - STATUS bit 2 from the busy register alone
     - resets, cycle 28,981, the read right after the SWITCH that follows
       a reset at edge 1
   * - STATUS bit 1 from the link reset seen register alone
     - ahb, cycle 8,753, the CLEAR read back to back after the short link
       reset
   * - CLEAR shown in STATUS during a link reset
     - ahb, cycle 8,521, CLEAR during a link reset, read back to back
   * - CLEAR shown in STATUS whatever its bit 1
     - ahb, cycle 8,693, CLEAR with bit 1 clear
   * - SWITCH shown busy whatever its bit 0
     - ahb, cycle 2,429, SWITCH with bit 0 clear, read back to back
   * - SWITCH shown busy in the data phase of a refused SWITCH
     - ahb, cycle 8,509, SWITCH refused during a link reset
   * - STATUS bit 2 from the SWITCH in its data phase, whether accepted or
       not
     - ahb, cycle 7,261, SWITCH refused while busy
   * - SWITCH shown busy in the first cycle of its data phase only
     - ahb, cycle 6,345, SWITCH with wait states
   * - SWITCH data phase without wait states
     - ahb, cycle 6,337, the bench's own check that the SWITCH waited
   * - link reset seen cleared one cycle after CLEAR
     - ahb, cycle 8,709, CLEAR read one idle cycle later
   * - link reset seen cleared three cycles after CLEAR
     - ahb, cycle 69, CLEAR read three idle cycles later
   * - busy register copied one cycle late into STATUS
     - resets, cycle 25,573, SWITCH read one idle cycle later
   * - busy register copied three cycles late into STATUS
     - resets, cycle 22,837, SWITCH on a down link read three idle cycles
       later
   * - busy register set by a SWITCH with bit 0 clear
     - ahb, cycle 2,417, SWITCH with bit 0 clear, read one idle cycle later
   * - CLEAR wins over the link reset, which sets the bit only as it starts
     - resets, cycle 4,533, CLEAR during a link reset read one idle cycle
       later. ahb, cycle 8,545, the same read three idle cycles later

Two parts failed on none of these copies: the ahb run's read right after
the SWITCH on a down link, and the read before the last CLEAR, which must
show link reset seen set after the ahb run's short link reset. Two more
copies, built the same way from the design and bench of commit 42cab7d
(Verilator 5.046, with a latch model of the clock gate cell in place of the
kit's), made each of them the first failure in the ahb run. On the same
build without a change, the ahb and resets runs passed.

.. list-table::
   :header-rows: 1

   * - Change to the slave
     - First failure
   * - STATUS bit 2 folds in the accepted SWITCH only while the link is up
     - ahb, cycle 7,161, ``ahb: switch on a down link: STATUS 0x00000000 in
       the transfer right after SWITCH (0 wait states), expected busy set``.
       The resets run passed, since it reads three idle cycles after its
       SWITCH on a down link.
   * - link reset seen set only by a link reset of six fabric cycles or
       more
     - ahb, cycle 8,741, ``register 0x0004 reads 0x00000000, expected
       0x00000002 under mask 0x00000002``, the read after the short link
       reset. The resets run failed first at cycle 18,729, after a fabric
       reset with a write and a read in flight.

No run of the bench fills the command FIFO with posted writes, and at the
1.0 GHz link clock none can (Interface, Register crossing). A copy of the
bench of commit 42cab7d, built the same way, with a probe that printed
every wait state while the crossing was out of reset, ran ``+test=switch``
with the fabric clock started at 16 phases, 0.13 to 3.87 ns in steps of
0.25 ns: every run passed and no posted write waited; all wait states were
link-side reads. With ``+period_ns=1.5`` posted writes waited (71 to 407
wait states a run), but two of the four phases then failed other checks of
the bench, which is written for the 1.0 GHz link clock. The wait on a full
FIFO is therefore reached only through the crossing's reset, in the ahb
run's SWITCH after a fabric reset.

Running the bench
-----------------

The sign-off command builds the bench with Verilator (``--binary --timing``)
from the design's files and ``tb/*.sv``, and runs it from the top of the
checkout once for each run above, with ``+period_ns=1`` added. You can add
``+seed=N`` to draw other tables, templates and error patterns. The ten
runs together take about 26 seconds of simulation on RTL (25.8 s,
sign-off's ``rtl_simulation_s`` in the partition's run, and 30.1 s in an
earlier run of the bench on a loaded machine), against the 40 seconds that
``design.json`` allows. With the fabric resets at edges 1 to 4 added to the
resets run, the top's bench group gave 25.0 s (commit 0ec4dd7), and with
the checks of STATUS after SWITCH and CLEAR 26.3 s (commit 20f5b7b, and
28.1 s in the run with coverage and mutants).

Mutants that survive
--------------------

Sign-off's mutation check draws 30 mutants over the whole top and 20 more in
its control logic. In run 30 (the top's sign-off at commit 97ad4c6) this
bench caught 27 and 16 of them, with coverage at 99.5% of lines and 99.0%
of branches. In the partition, which the same bench reaches through
``u_port1``, it caught 29 of 30 and 17 of 20, one of them proved
equivalent. The survivors are listed below with what was found about
each. Four of them show weaknesses of the bench that no run yet covers
(25, 93, 101 and 108). The draw follows the RTL, so a number names
another mutant than in run 28's draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not catch it
   * - 2
     - ``rs_solver.sv``, the silent flag of the solver of lanes 2 and 3 is
       never set
     - A codeword whose syndromes are all zero is never sent to the solver
       (Specification, RS decoder), so every codeword that the solver
       decides has the flag clear anyway. No input reaches the change.
   * - 13
     - ``reg_bridge.sv``, LINK_DOWN_COUNT counts on past 0xFFFF
     - The change shows only after 65,535 outages. Each outage and relock
       takes at least one frame (198 cycles), so a test needs about 13
       million cycles, some 25 minutes of RTL simulation.
   * - 106 (control)
     - ``rs_decoder.sv``, lane 2's frame entry takes the marker check in
       every cycle but the frame end
     - Equivalent. The lane registers a frame's marker check at word 96,
       and the frame end is registered from word 98, so the entry that the
       frame end fills was written with the frame's own check in the cycle
       before. The other writes land in an entry that holds no frame, or
       in the second entry while the link is up. The check is read only
       while the link is down, to bring it up or drop the frame, and then a
       lane holds at most one frame, because a frame waits at most 13
       cycles for its results and 32 for the other lanes. A link loss
       empties both entries before any of them is compared.
   * - 25
     - ``sync_2ff.sv``, the first stage of port 1's pending level in
       STATUS stuck at 1
     - Weakness. STATUS bit 10 then reads 1 whenever busy reads 1, since
       bits 12:8 are shown only beside busy. The runs check that no
       pending bit reads 1 with busy clear and that every level reads
       pending after a SWITCH, but not that a port's bit clears once that
       partition has swapped while another level is still pending.
   * - 93 (control)
     - ``stream_buffer.sv``, port 3's stream 3 counts three beats or more
       whenever it holds any
     - Weakness. The header rule then reads an SDP header before its
       payload beats, which splits the SDP by fill. Only stream 0
       (``sdp_split``) carries SDPs at a standing fill below three beats.
   * - 98 (control)
     - ``stream_buffer.sv``, port 2's stream 1 resets its three-beat flag
       to 1
     - Not visible. The flag is rewritten at the first edge after reset,
       and in that cycle the one-beat flag, also reset, is 0, so no read
       can be decided on it.
   * - 108 (control)
     - ``stream_buffer.sv``, port 0's stream 2 resets its drain-empty flag
       to 0
     - Not visible. The flag is rewritten at the first edge after reset,
       and it is read only for a stream changed by a switch, while the
       changed bits reset to 0 and are set only by an epoch change, which
       comes many cycles after reset.
   * - 92 (partition, control)
     - ``stream_buffer.sv``, bit 1 of stream 2's decremented SDP payload
       count stuck at 0
     - Equivalent, though not proved by sign-off. The count is loaded with
       2 at a header and decremented only from 2 or 1, so bit 1 of the
       decremented value is always 0.
   * - 101 (partition, control)
     - ``stream_buffer.sv``, stream 0 cuts an SDP when the next beat is
       its payload beat, not when it is not
     - Weakness. Every SDP of the mutated partition's stream 0 then leaves the SDP
       queue at its first payload beat and leaves as data. Which check
       should catch this was not found; the bench accepts an SDP's beats
       as data where an SDP is cut.
   * - 108 (partition, control)
     - ``mtp_builder.sv``, the held-slot test leaves out stream 2
     - Weakness. A slot that a draining stream 2 still holds is then also
       given to the stream that the new table names. No switch run drains
       stream 2 in old slots that the new table gives to another stream.
   * - 14 (partition)
     - ``sdp_store.sv``, the store's enable (``ce_in``) held at 1, so that
       the macro reads in every cycle
     - Not visible at the top's pins. Writes are unchanged, because the
       write enable already requires a configuration access. The read data
       is used in two modules. The reload (``sdp_replacer``) loads a spare
       template word from it in the cycle after it reads that word, so the
       design reads there too and both give the same word. During a link
       reset the spare and staging registers load in every cycle and the
       mutant gives them another word, but SDPs of a stream are replaced
       only once a template has been loaded for it since reset, and the
       copy that loads its staging register takes 12 spare words that this
       reload read. ``port_regs`` registers the read data as ``sts_rdata``
       in every cycle while ``reply_class`` is the store's. In the reply,
       three cycles after the command, it holds the word of the command's
       own access, which the design reads too. ``reply_class`` follows
       ``cfg_addr`` in every cycle and the spine holds ``cfg_addr`` after a
       command, so after an SDP_STORE access ``sts_rdata`` goes on showing
       the store's output. The design keeps the accessed word there until
       the store's next read, and the mutant shows the word at the reload's
       address from the cycle after the reply, with ``sts_valid`` low. The
       spine masks ``sts_rdata`` with ``sts_valid`` (``reg_bridge``) and
       the interface defines it only in the reply, so the difference
       reaches no pin of the top, and a check of it would test behaviour
       that the interface leaves open. Sign-off does not set the mutant
       aside, because these reads reach an output. In a simulation of the
       ten runs with and without the mutant, the top's pins matched in
       every cycle, and ``sts_rdata`` differed in 7,275 cycles, summed over
       the partitions, of the sdp, ahb and resets runs, all with
       ``sts_valid`` low. With ``scan_en`` high the spare and staging
       registers load in every cycle, so a replaced SDP would follow the
       store's output, but ``scan_en`` is 0 in ``func``. The design itself
       fails the sdp run with ``scan_en`` tied high (cycle 1,411, a beat of
       a tag that the port does not select), and that case was not
       simulated further.
