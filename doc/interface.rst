Interface
=========

This page gives what is seen at the ports and registers of ``mstb`` and of
its port partition ``mstb_port``, fully enough to verify the design from.
All figures are in link clock cycles unless a unit is given.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``link_clk``
     - in
     -
     - link clock, 1.0 GHz
   * - ``link_rst_n``
     - in
     - asynchronous
     - link reset, active low
   * - ``up_data[159:0]``
     - in
     - ``link_clk``
     - upstream lane words, lane n in bits 40n+39 to 40n, bit 40n first in time
   * - ``up_valid[3:0]``
     - in
     - ``link_clk``
     - one bit a lane; at most one word a lane in any two cycles
   * - ``dnP_data[159:0]`` (P = 0 to 3)
     - out
     - ``link_clk``
     - downstream lane words of port P, same bit order as upstream
   * - ``dnP_valid``
     - out
     - ``link_clk``
     - all four lane words of port P are valid
   * - ``dnP_ready``
     - in
     - ``link_clk``
     - the PHY of port P takes the four words in this cycle
   * - ``fabric_clk``
     - in
     -
     - AHB-Lite clock, 250 MHz, asynchronous to ``link_clk``
   * - ``fabric_rst_n``
     - in
     - ``fabric_clk``
     - AHB reset (HRESETn), active low, released on a ``fabric_clk`` edge
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - static in ``func``
     - scan shift enable and test mode (reset synchronizer bypass)
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - per chain
     - chains 0 to 15: four a partition (port P has chains 4P to 4P+3);
       chains 16 to 19: spine, ``link_clk``; chain 20: spine, ``fabric_clk``

The design and its figures are specified for ``link_clk`` at 1.0 GHz and
``fabric_clk`` at 250 MHz.

A transfer on port P takes place in every cycle in which ``dnP_valid`` and
``dnP_ready`` are both high. ``dnP_ready`` may take any pattern, including
high in consecutive cycles. ``dnP_valid`` never falls without a transfer, and
``dnP_data`` is held while ``dnP_valid`` is high and no transfer takes place.
``dnP_data`` is undefined while ``dnP_valid`` is low.

Partition ports (``mstb_port``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``link_clk``
     - in
     - link clock
   * - ``link_rst_n``
     - in
     - reset, active low, already synchronized to ``link_clk`` at the top
   * - ``pl_data[127:0]``
     - in
     - payload beat
   * - ``pl_valid``
     - in
     - a beat is on the bus
   * - ``pl_mtp_start``
     - in
     - the beat is slot 0 of an MTP
   * - ``pl_epoch``
     - in
     - table epoch; toggles on the first beat carried by a new allocation table
   * - ``pl_slot[5:0]``
     - in
     - MTP slot number of the beat
   * - ``pl_tag[3:0]``
     - in
     - upstream stream tag of the slot (0 for an unallocated slot)
   * - ``pl_kind[1:0]``
     - in
     - beat kind (see below)
   * - ``pl_poison``
     - in
     - the beat comes from a frame with an uncorrectable codeword
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration command (byte address; bits 1:0 are zero)
   * - ``sts_valid``, ``sts_rdata[31:0]``
     - out
     - read reply, one cycle, for each configuration read
   * - ``sts_flags[3:0]``
     - out
     - status levels: 0 switch pending, 1 overflow seen, 2 underflow seen,
       3 SDP template reload busy
   * - ``dn_data[159:0]``, ``dn_valid``
     - out
     - downstream lane words
   * - ``dn_ready``
     - in
     - downstream PHY ready; the one functional input not captured in a register
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan chains of the partition

Every functional input but ``dn_ready`` is captured in a register at the
pin, and every output is driven by a register.

The spine reads only ``sts_flags[0]`` (switch pending) of each partition.
It ends a table switch on it and shows it in STATUS bits 12:9.
``sts_flags[1]`` to ``sts_flags[3]`` (overflow seen, underflow seen and
reload busy) are spare outputs of the partition with no load at the top.
You read the same flags in PORT_STATUS bits 1 to 3 over the configuration
bus, since PORT_STATUS returns the register that drives ``sts_flags``.

Beat kinds and the payload sideband
-----------------------------------

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Beat
   * - 0
     - data
   * - 1
     - fill (no data; dropped at capture)
   * - 2
     - SDP header beat
   * - 3
     - SDP payload beat

An SDP is exactly three beats of one stream: a header beat and two payload
beats, in successive slots of that stream. An SDP is an audio SDP when bits
15 to 8 of its header beat are 0x02. The spine sends every beat of every MTP
while the link is up, fill included, and drives ``pl_valid`` low while it is
down. A beat in a slot that the active allocation table leaves unallocated
is sent as fill with tag 0, whatever its kind on the link.

Lane format
-----------

Every upstream and downstream lane carries the same format. A lane's FEC
frame is 3,960 bits, sent as 99 words of 40 bits. Frame bit f is bit f mod 40
of frame word f/40.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Content
   * - 132k to 132k+3, k = 0 to 28
     - sync header of block k: bits 1:0 are 01 (bit 132k is 1), bits 3:2 are
       the kind of beat 4k+n, where n is the lane number
   * - 132k+4 to 132k+131, k = 0 to 28
     - payload of block k, scrambled: bits 32j to 32j+31 of it are lane n's
       32 bits of beat 4k+j
   * - 3828 to 3879
     - frame marker, not scrambled: bits 23:0 are 0x5A3C96, bits 29:24 the MTP
       slot of the frame's beat 0, bits 31:30 the lane number, bits 51:32 zero
   * - 3880 to 3959
     - eight RS parity symbols (frame words 97 and 98)

A frame therefore carries beats 0 to 115, and beat b of a frame has MTP slot
(s + b) mod 64, where s is the slot in the marker. Successive frames start
52 slots apart. Beat b's 128 bits are lane 0's 32 bits in bits 31:0 up to
lane 3's in bits 127:96.

Scrambler
~~~~~~~~~

Each lane has its own additive scrambler of 23 bits, loaded at every frame
start with ``0x7F0F0F ^ n`` for lane n and stepped once for every payload bit
of blocks 0 to 28, in the order sent. Sync headers, the marker and parity
are not scrambled. For each payload bit, with state s[22:0]:

* key = s[22], and the bit sent is the data bit XOR key
* s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}

RS(198,194)
~~~~~~~~~~~

Symbols are 10 bits, over GF(2^10) with the primitive polynomial
x^10 + x^3 + 1 and alpha = x. Frame symbol i (i = 0 to 395) is frame bits 10i
to 10i+9, frame bit 10i being the symbol's bit 0. Codeword A is the even
frame symbols and codeword B the odd ones. In each codeword the first symbol
sent is the coefficient of x^197 and the last of x^0, so the parity symbols
are frame symbols 388 to 395. The code is systematic, with the generator
g(x) = (x + alpha)(x + alpha^2)(x + alpha^3)(x + alpha^4), whose first root
is alpha. A codeword with at most two symbol errors is corrected. A
codeword is uncorrectable when its syndromes are not those of at most two
errors at positions 0 to 197.

Link up and lock
----------------

A lane is locked once the marker has been found twice, 99 words apart, at
the same bit offset. It loses lock when the marker is missing in two
successive frames. Lock looks at the marker pattern (bits 23:0) alone. The
link comes up at a frame that every lane holds complete, with the four
lanes' frame ends within 16 words of one another, with equal marker slots
and with no marker missing or bad. A marker is bad when its lane field is
not the lane's number. A lane with bad markers stays locked, but the link
stays down. Marker bits 51:32 are not checked. The MTP slot counter is then
loaded from the marker and runs on from there.

While the link is down, a frame that fails these checks clears every lane's
store, the frame being written included. The link therefore comes up within
two frames of the first frame that passes them, at that frame or, when the
clear took part of it, at the next one.

The link goes down when a lane loses lock, when the lanes' frame ends are
more than 16 words apart, or on a link reset. While the link is down no beat
is sent on the payload bus, every lane's store pointers clear, and each port
keeps sending its own frames, with the beats that its started streams hold
and then fill.

A downstream port sends frames from the end of reset without a break. Its
first transfer is word 0 of a frame, and its output MTP counter starts at
slot 0. An output frame in which any beat was poisoned has every parity
symbol of every lane inverted.

Registers
---------

Accesses are 32-bit words (``ahb_hsize`` = 2, address bits 1:0 zero).
Any other size, an unaligned address or an unmapped address gets an ERROR
response. The fabric side decodes the whole map, so a partition's SWITCH
offset, a STREAM_STATUS of a stream at or above ``STREAMS`` and any address
from 0x5000 up get ERROR too. Writes to read-only registers are ignored with
OKAY, and CLEAR and SWITCH read 0. Bits outside the fields named below read
0, and writes to them are ignored. A SWITCH write with bit 0 clear requests
nothing.

Spine, fabric side (answered without a crossing):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x4D535442
   * - 0x0004
     - STATUS
     - RO
     - 0 link domain in reset, 1 link reset seen (sticky), 2 switch busy,
       3 link up, 7:4 lane locked, 8 spine switch pending,
       12:9 port switch pending (bits 12:8 read 0 whenever bit 2 reads 0)
   * - 0x0008
     - CLEAR
     - W
     - 1: write 1 clears link reset seen
   * - 0x000C
     - SWITCH
     - W
     - 0: write 1 requests a table switch (ERROR while switch busy)

Spine, link side (reached through the crossing):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0100 + 4n, n = 0 to 63
     - ALLOC[n]
     - RW
     - 3:0 shadow tag of slot n (0 unallocated); ERROR on write while switch busy
   * - 0x0200
     - LINK_STATUS
     - RO
     - 0 link up, 4:1 lane locked, 5 epoch
   * - 0x0204
     - LINK_DOWN_COUNT
     - RO
     - 15:0 times the link went down
   * - 0x0210 + 4L, L = 0 to 3
     - FEC_COUNT[L]
     - RO
     - 15:0 corrected codewords, 31:16 uncorrectable codewords of lane L.
       While the link is down, the codewords of frames that locked lanes
       store may or may not be counted.

Partition P at 0x1000 x (P + 1) plus the offset below (``cfg_addr``):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - PORT_STATUS
     - RO
     - 0 switch pending, 1 overflow seen, 2 underflow seen, 3 reload busy
   * - 0x004
     - SWITCH
     - W
     - sent by the spine only, as a broadcast; sets switch pending
   * - 0x010 + 4s
     - STREAM_STATUS[s]
     - RO
     - 7:0 fill level, 15:8 overflow count, 23:16 underflow count,
       24 started
   * - 0x020
     - SDP_CTRL
     - RW
     - 3:0 audio SDP replacement enable per stream, 11:8 template bank per
       stream (a change starts a reload). The bits of streams at or above
       ``STREAMS`` read 0.
   * - 0x100 + 4n, n = 0 to 63
     - OUT_TABLE[n]
     - RW
     - 2 valid, 1:0 local stream of output slot n (shadow)
   * - 0x200 + 4t, t = 0 to 15
     - SELECT[t]
     - RW
     - 2 valid, 1:0 local stream that takes upstream tag t (shadow)
   * - 0x400 + 4w, w = 0 to 255
     - SDP_STORE[w]
     - RW
     - template word; stream s, bank b, beat k (0 header, 1 and 2 payload),
       word j (bits 32j+31 to 32j of the beat) is at w = 32s + 16b + 4k + j

Writes to OUT_TABLE and SELECT while the switch is busy get ERROR at the
AHB port. Counters saturate. An unmapped offset in a partition's range gets
ERROR at the AHB port. On the ``cfg_`` bus the partition reads 0 there and
ignores the write. A table entry that names a stream at or above ``STREAMS``
counts as unallocated. Overflow and underflow seen stay set while any
stream's counter is not zero, that is until a link reset. A configuration
read is answered on the status bus exactly three cycles after the command is
at the partition's pins.

Resets
------

``link_rst_n`` passes a two-stage synchronizer on both edges, so every
register of the link domain takes the reset at the same ``link_clk`` edge.
The link domain enters reset on the second ``link_clk`` rising edge after
the pin falls and leaves it on the second rising edge after the pin rises,
and the partitions follow one cycle later. The downstream ports drive
``dnP_valid`` low from the fourth rising edge after the pin falls. A link
reset alone empties every table (both copies), clears all counters,
pointers and switch pending bits, takes the link down, and sets link reset
seen.

The fabric side takes both edges of ``link_rst_n`` through its own
two-stage synchronizer on ``fabric_clk``, so every fabric register takes
them at the same edge. Count the ``fabric_clk`` rising edges from the first
one that samples the pin low. In nominal timing that is the first edge after
the fall. When the fall meets that edge's setup or hold window, the
synchronizer can settle either way, and the count starts one edge later.

.. list-table::
   :header-rows: 1

   * - Fabric edge
     - Effect of a falling ``link_rst_n``
   * - 1
     - first synchronizer stage takes the pin
   * - 2
     - STATUS bit 0 reads 1 in every read whose address phase ends at edge 3
       or later
   * - 3
     - a link-side access that waits in its data phase ends with the first
       cycle of ERROR, and a link-side access or SWITCH whose address phase
       ends here gets ERROR; link reset seen sets, switch busy clears, and
       the fabric side of both crossing FIFOs is reset

The release takes the same path: STATUS bit 0 clears on the second
``fabric_clk`` rising edge after ``link_rst_n`` rises, and until then
link-side accesses still get ERROR.

Hold ``link_rst_n`` low for at least 16 ns (four ``fabric_clk`` cycles).
Edge 3 then comes by the rise at the latest, so the fabric side has reset
its side of both crossing FIFOs before the link side leaves reset, and the
link side never reads a stale fabric pointer. The same length covers the
link domain's own need of four ``link_clk`` cycles, after which no
downstream port sends a word once the pin has risen.

``fabric_rst_n`` is sampled on ``fabric_clk`` like the other AHB inputs.
Hold it low for at least four ``fabric_clk`` rising edges. The slave is live
in the first cycle after it is released. A fabric reset alone clears the
fabric registers (link reset seen included) and empties both crossing FIFOs.
Link-side tables, traffic and a table switch that has reached the link side
go on, and switch busy follows that switch, as given below. Both sides of
each crossing FIFO are held in reset while either domain is. The link side
takes the fabric reset on ``link_clk`` edges, through a two-stage
synchronizer, so a command that it has taken from the FIFO is carried out
whole: a SWITCH reaches the spine and all four partitions or none of them,
and a write lands in full or not at all.

When a link reset starts and ends while ``fabric_rst_n`` is low, link reset
seen reads 0 afterwards unless STATUS bit 0 still reads 1 when
``fabric_rst_n`` is released. Write the tables again after such a pair of
resets.

Fabric reset during a table switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset never abandons a switch that has reached the link side. The
spine and every partition swap to the shadow tables that had landed before
the SWITCH command, at the same points in the traffic as without the reset.
While ``fabric_rst_n`` is low the fabric side copies switch busy from the
link side, so after a reset of at least four edges STATUS bit 2 reads 1
from the first transfer after the release for as long as that switch runs.
It clears as after any switch, with bits 8 and 12:9 reading 0 in the same
read. Until then a SWITCH, and a write to ALLOC, SELECT or OUT_TABLE, gets
ERROR and changes nothing, as while any switch is busy. A SWITCH that is
still in the command FIFO when the reset starts is lost with the FIFO, and
no level swaps for it.

Whether a SWITCH has reached the link side depends on the ``fabric_clk``
rising edge n at which ``fabric_rst_n`` is first sampled low, counted from
the edge at which the SWITCH data phase ends (n = 0).

.. list-table::
   :header-rows: 1

   * - First edge with ``fabric_rst_n`` low
     - Outcome
   * - n = 0 (low at the end of the data phase)
     - The SWITCH is lost, even if the transfer ends OKAY.
   * - n = 1 to 4
     - Either outcome; which one is free. The epoch (LINK_STATUS bit 5)
       tells you which once STATUS bit 2 reads 0: it has toggled once if the
       switch ran and not at all if the SWITCH was lost.
   * - n = 5 or later
     - The switch has reached the link side and is completed, whatever was
       queued ahead of it in the command FIFO.

In every case the following holds after the release:

* A STATUS read that shows bit 2 at 0 shows bits 8 and 12:9 at 0.
* Either every level swaps for the SWITCH or none does.
* A SWITCH that you write in the first transfers after the release gets
  ERROR while switch busy is set, as at any other time, so it gets ERROR
  while a switch held pending by a down link outlives the reset. Otherwise
  it is accepted and run as usual, and its busy clears only when its own
  swaps are done. An accepted SWITCH or link-side write gets wait states
  until the crossing leaves reset, as given in Register crossing, below. A
  STATUS read in the transfer after an accepted SWITCH shows busy 1 here
  too, since it is sampled in the last cycle of the SWITCH data phase.
* Link reset seen reads 0 until a link reset, since the fabric reset
  clears it. A link reset during the switch acts as given in Shadow tables
  and the table switch, below.

A shorter fabric reset (fewer than four edges low) gives no such guarantee:
busy can then read 0 while a switch runs, and the outcome is free.

The easiest way to hold a switch at the link side across a reset is to
request it while the link is down, where it stays pending, and to wait until
STATUS bit 8 reads 1 before you assert ``fabric_rst_n``.

Concurrent requests
-------------------

The AHB port serves one transfer at a time and in order. The link side of
the crossing issues one command at a time, at most one every four link
cycles and none while a read waits for its reply, and a partition answers a
read three cycles after the command is at its pins. A register read and a
write to the same address therefore never meet in one cycle, neither at the
AHB port, nor on the ``cfg_`` bus, nor inside a partition. The tables below
give the outcome wherever requests can still meet on one resource, or say
that the order is free and what you must do. In the check column a run
(``+test=...``) or task names a check of ``tb/mstb_tb.sv``, and "none"
means that no test covers the row.

AHB port and fabric registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ID and STATUS are answered at once, and STATUS is sampled in the read's
address phase. Link-side writes are posted.

A transfer's address phase is the data phase of the transfer before it. A
STATUS read right after a SWITCH or CLEAR is therefore sampled in the last
cycle of the write's data phase, the cycle in which ``ahb_hreadyout`` is
high, and STATUS already shows switch busy and link reset seen as that write
leaves them. Wait states on the write hold the read's address phase until
that cycle. With idle cycles between the two, the write has taken effect
before the read starts. Up to release 1.0 a read back to back with the
write showed both bits as they were before it. A read after idle cycles
shows the same as it did then.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Register or signal
     - Check
   * - write, then read of the same link-side register in the next transfer
     - The read returns the written value, because it is queued behind the
       write and answered after it.
     - ALLOC, SELECT, OUT_TABLE, SDP_CTRL, SDP_STORE
     - ``+test=ahb``, read and write registers (not back to back)
   * - read, then write of the same register in the next transfer
     - The read returns the old value. The write's address phase is taken
       only in the cycle in which the read ends.
     - any RW register
     - none
   * - two writes to the same register
     - Both land in order, so the later write wins.
     - any RW register
     - none
   * - link-side write, then a read of ID or STATUS
     - The read does not wait for the write to land. To know that a write
       has landed, read back a link-side register.
     - ID, STATUS
     - none
   * - SWITCH, then STATUS read in the next transfer
     - The read shows switch busy 1 when the SWITCH is accepted. Back to
       back, the read's address phase is the SWITCH data phase. With wait
       states on the SWITCH (command FIFO full), it is sampled in the last
       cycle of that data phase. With idle cycles between, busy is already
       set. You may poll busy from the first transfer after SWITCH on. If
       the SWITCH data phase ends at fabric edge 3 after a link reset's
       fall (Resets), the SWITCH ends OKAY but is lost, and the read shows
       busy 0 with bit 0 set.
     - STATUS bit 2
     - ``+test=resets`` and ``+test=ahb``, first STATUS read after SWITCH
   * - refused SWITCH, then STATUS read in the next transfer
     - The SWITCH gets the two-cycle ERROR response and changes nothing. If
       the master goes on with the read, its address phase is the second
       ERROR cycle, and it shows busy as if the SWITCH had not been written.
       That is 1 while the switch that caused the refusal runs, and 0 while
       the link domain is in reset.
     - STATUS bits 0 and 2
     - ``+test=resets`` and ``+test=ahb``, first STATUS read after a refused
       SWITCH
   * - SWITCH with bit 0 clear, then STATUS read in the next transfer
     - The SWITCH ends OKAY and requests nothing, so the read shows busy as
       it was. While a switch is busy the SWITCH is refused instead, as in
       the row above.
     - STATUS bit 2
     - ``+test=ahb``, first STATUS read after a SWITCH with bit 0 clear
   * - CLEAR, then STATUS read in the next transfer
     - The read shows link reset seen as the CLEAR leaves it, 0 after a
       CLEAR with bit 1 set unless the link domain is in reset (next row).
       A CLEAR has no wait states, so back to back the read's address phase
       is always the CLEAR data phase. With idle cycles between, the CLEAR
       has already taken effect.
     - STATUS bit 1
     - ``+test=resets`` and ``+test=ahb``, first STATUS read after CLEAR
   * - CLEAR while the link domain is in reset
     - The CLEAR ends OKAY but link reset seen stays set, since the reset
       wins. This holds when the fabric side sees the link domain in reset
       (STATUS bit 0) in the CLEAR data phase, and the read in the next
       transfer then shows bits 0 and 1 set. Write CLEAR again once bit 0
       reads 0.
     - STATUS bits 0 and 1
     - ``+test=resets`` and ``+test=ahb``, first STATUS read after CLEAR during a link reset

Register crossing
~~~~~~~~~~~~~~~~~

The command FIFO holds four commands and the response FIFO two replies.
Their full and empty flags come from Gray pointers through two-stage
synchronizers, so each side sees the other's progress two of its own cycles
late. One read is outstanding at most, so the response FIFO never fills.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Register or signal
     - Check
   * - posted write while the command FIFO is full
     - Wait states (``ahb_hreadyout`` low) until an entry is free, then
       OKAY. A full FIFO never gives ERROR and never drops a write. A burst
       of posted writes sees none: the link side takes each command within
       three link cycles, so the freed entry reaches the fabric side two
       fabric cycles after the write, and the fabric side never counts the
       three entries that make a write wait.
       Only the crossing's reset after a fabric reset fills the FIFO there.
     - ``ahb_hreadyout``
     - ``+test=switch``, shadow table bursts end OKAY; ``+test=ahb``, SWITCH
       with wait states after a fabric reset
   * - link-side read behind queued writes
     - Wait states until the reply is back. The read is served after every
       command queued ahead of it.
     - ``ahb_hreadyout``
     - ``+test=ahb``, read and write registers
   * - link-side access in the first cycles after a fabric reset
     - Wait states until the fabric side of the crossing leaves reset, on
       the second ``fabric_clk`` edge after the release, then served.
     - ``fabric_rst_n``
     - ``+test=resets``, link-side read and write in the first cycle after
       each fabric reset

Shadow tables and the table switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted SWITCH sets switch busy (STATUS bit 2) at the end of its data
phase, and a STATUS read whose address phase is that data phase already
shows it, as given in AHB port and fabric registers, above. Busy clears once
the spine and every partition have swapped. Reads of ALLOC, SELECT and
OUT_TABLE are served while a switch runs and return the shadow.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Register or signal
     - Check
   * - shadow write accepted before SWITCH
     - The write lands before the SWITCH command reaches the partitions and
       before the spine arms, so it takes effect at that switch.
     - ALLOC, SELECT, OUT_TABLE
     - ``+test=switch``, the timed switch with SELECT writes in one burst
       with SWITCH; messages model (:doc:`model_check`)
   * - shadow write while switch busy, from any master
     - ERROR, and the shadow is unchanged. Write it again after busy
       clears, and it takes effect at the next switch.
     - ALLOC, SELECT, OUT_TABLE, STATUS bit 2
     - ``+test=switch`` and ``+test=ahb``, ``busy_refusals`` and
       ``check_refused_entries``; messages model
   * - second SWITCH while switch busy
     - ERROR, whatever its bit 0. The first switch goes on.
     - SWITCH
     - as above
   * - SWITCH while the link domain is in reset
     - ERROR, and busy stays clear.
     - SWITCH, STATUS bit 0
     - none
   * - other writes while switch busy
     - Accepted, and they land at once.
     - SDP_CTRL, SDP_STORE, CLEAR
     - ``+test=ahb``, SDP_CTRL and SDP_STORE written while busy
   * - shadow write while traffic flows and no switch runs
     - Only the shadow changes. Beats follow the active tables until the
       next switch.
     - ALLOC, SELECT, OUT_TABLE
     - ``+test=switch``, every switch is written under traffic and each
       delivered beat is checked
   * - shadow write and a swap in one cycle (spine copy at slot 0, select
       swap on the epoch-change beat, output swap at slot 0)
     - Never issued. Besides the ERROR at the AHB port, the link side holds
       shadow writes and SWITCH at the head of the command FIFO from the
       SWITCH command until every pending bit is clear.
     - ``u_reg_bridge.command_pop``
     - none beyond ``busy_refusals``
   * - read-back of a table entry in the cycle of its write
     - The read-back registers (``shadow_read_tag`` in the spine,
       ``reply_table`` in a partition) take the old entry in the write
       cycle, but no read is answered in that cycle. A read after the write
       returns the new entry.
     - ALLOC, SELECT, OUT_TABLE
     - ``+test=ahb``, read and write registers
   * - spine pending bit set at the edge at which the slot counter moves
       to 0
     - The swap waits for the next MTP start, one MTP later.
     - STATUS bit 8, LINK_STATUS bit 5
     - none
   * - SWITCH while the link is down
     - The switch stays pending, with busy set and shadow writes refused,
       until the link is up and the slot counter reaches 0. A link that
       comes up with its first beat at slot 0 swaps at that beat. A beat
       lost to the link going down does not swap.
     - STATUS bits 2, 3 and 8
     - ``+test=ahb``, requests while the switch is busy
   * - link reset while a switch is pending
     - The switch is lost. Every table is empty, busy and every pending
       bit clear, and link reset seen is set. Busy never reads clear with
       link reset seen clear after a lost switch. When busy clears, check
       link reset seen, and if it is set, write CLEAR, write the tables
       again and request the switch again.
     - STATUS bits 1, 2, 8 and 12:9
     - ``+test=switch``, link reset while a switch is pending;
       ``+test=resets``, ``done_against_reset``; messages model
   * - fabric reset while a switch is pending
     - A switch that has reached the link side is completed, and busy reads
       1 from the first transfer after the release until it ends, so shadow
       writes and a new SWITCH get ERROR meanwhile. A SWITCH still in the
       command FIFO is lost. Resets, Fabric reset during a table switch,
       gives the timing.
     - STATUS bits 2, 8 and 12:9, SWITCH
     - ``+test=resets``, a switch pending on a down link, and a reset at
       n = 0 to 5, at n = 1 with either outcome; messages model
       (:doc:`model_check`)

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The ``pl_`` and ``cfg_`` inputs of a partition are independent, so
configuration writes can arrive while payload flows. SELECT and OUT_TABLE
writes change only the shadow, as given above.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Register or signal
     - Check
   * - replacement enable change while an SDP of that stream is sent
     - The SDP is replaced or passed whole, as decided at its header beat.
       The change applies from the next header beat read.
     - SDP_CTRL bits 3:0
     - none
   * - bank change while an SDP of that stream is sent
     - The SDP finishes with the old template. The new one applies from the
       next SDP that starts after the copy.
     - SDP_CTRL bits 11:8
     - ``+test=sdp``, bank change in mid-SDP
   * - bank change during that stream's reload
     - Another reload is queued, which takes the bank bit as it is when it
       starts. Reload busy stays set until both are done.
     - SDP_CTRL bits 11:8, PORT_STATUS bit 3
     - none
   * - configuration access to the SDP store and a reload read in one cycle
     - The configuration access wins the port, and the reload waits a
       cycle.
     - SDP_STORE
     - ``+test=sdp``, store writes during a reload
   * - SDP_STORE write to the bank that a reload is reading
     - The order is free. Each of the 12 words is loaded old or new,
       depending on whether the reload has read it yet. Write only the bank
       that SDP_CTRL does not select for the stream, and change SDP_CTRL
       again only once reload busy has cleared.
     - SDP_STORE, PORT_STATUS bit 3
     - none
   * - PORT_STATUS, STREAM_STATUS, FEC_COUNT or LINK_DOWN_COUNT read while
       the values change
     - Every field of one reply comes from the same cycle. PORT_STATUS bits
       and the STREAM_STATUS fill level lag their events by one cycle. An
       increment in that cycle shows in the next read.
     - ``sts_flags``, ``sts_rdata``
     - ``+test=ahb``, underflow seen against the stream's count
   * - STATUS read while link-side levels change
     - Each bit crosses through its own synchronizer, so bits that change
       together may show one fabric cycle apart. When busy reads clear, the
       pending bits read 0 in the same read.
     - STATUS bits 3 to 12
     - ``+test=switch``, STATUS bits 12:8 after every switch

SRAM ports
~~~~~~~~~~

The register file model in ``sim/`` (``fakeregfile_128x64``) gives X and
reports an error when a read and a write meet on one entry. The four-state
reset check and the latency probe use it and fail on that error
(:doc:`verification_scripts`).

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Register or signal
     - Check
   * - codeword store write and read-out on one entry
     - Never issued. A word that would be 128 entries ahead of the read
       pointer is refused, its frame is dropped and the link goes down, and
       read-out takes only complete frames.
     - LINK_DOWN_COUNT
     - assertion in ``rtl/spine/rx_lane_pair.sv``; model error in the
       latency probe
   * - stream buffer write and read on one entry
     - Never issued. A beat is refused as overflow when the fill level,
       which lags by a cycle, is 128, or is 127 and a beat was written in
       the cycle before.
     - STREAM_STATUS bits 15:8
     - none

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Register or signal
     - Check
   * - link reset while posted writes are in the command FIFO
     - The writes are lost although they ended OKAY. An access that ends
       before fabric edge 3 after the fall (Resets), or a write with no wait
       state whose data phase ends at that edge, also ends OKAY, and a
       write among them is lost too. A write that the link side has already taken from the FIFO
       when the link domain enters reset lands whole or is lost whole, so
       no register or SDP_STORE word takes part of a command. Link reset
       seen tells you to write the tables again.
     - STATUS bit 1
     - ``+test=resets``, link reset with a write and a read in flight
   * - link reset during an SDP reload
     - The reload stops, SDP_CTRL reads 0, and no stream replaces SDPs until
       its bank bit changes again. SDP_STORE keeps its words.
     - SDP_CTRL, SDP_STORE
     - none
   * - fabric reset while commands are in the crossing
     - A posted write lands or is lost, whole, and a read's reply is
       dropped. Read back what you wrote. Link-side tables and traffic go
       on.
     - any link-side register
     - ``+test=resets``, SDP store word written across the fabric reset
