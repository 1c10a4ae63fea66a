smew-mstb specification
=======================

smew-mstb is the DisplayPort 2.1 multistream branch data path of a docking
hub. One upstream link of four UHBR20 lanes (128b/132b with RS(198,194)
forward error correction) enters at the foot of a vertical spine. The spine
corrects and descrambles each lane, splits the 64-slot MTP into tagged
streams, and sends one 128-bit beat a cycle at most on a 144-bit payload bus
to four port partitions. Each partition selects its own streams, buffers
them, replaces audio SDPs, rebuilds its own MTP, scrambles, regenerates FEC
parity and drives one downstream link of four lanes. The design is built in
ASAP7 for a 1.0 GHz link clock at SS, 0.63 V, 100 C.

Ports, registers, the lane format and the reset behaviour are given in
:doc:`interface`.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - top, holding the spine
     - ``mstb``
     - 1
     - 4 fakeregfile_128x64 (codeword stores)
   * - port partition, hardened
     - ``mstb_port``
     - ``u_port0`` to ``u_port3``
     - 2 x ``STREAMS`` fakeregfile_128x64 (stream buffers),
       1 fakeram7_256x32 (SDP store)

``STREAMS`` (2 to 4) is set in ``mstb_pkg`` so that the top never overrides
a parameter of the hardened partition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``link_clk``
     - 1.0 ns
     - every PHY interface, the data path, all partitions
   * - ``fabric_clk``
     - 4.0 ns, asynchronous
     - AHB-Lite slave and the fabric side of the crossings

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, ``scan_en`` and ``test_mode`` are 1, and every chain holds flops of
one clock domain. Every register has a synchronous reset, because the scan
flops (SDFH) have no asynchronous one. The link domain's reset therefore
passes a plain two-flop synchronizer on both edges (``test_mode`` bypasses
it), so that all its registers take it at one ``link_clk`` edge. The
fabric side takes the link reset through a second plain two-flop
synchronizer on ``fabric_clk`` (Interface, Resets). Clock gates, synchronizers and SRAMs
sit behind wrapper modules (``clock_gate``, ``sync_2ff``,
``codeword_store``, ``stream_ram``, ``sdp_store``). A clock gate is enabled
by its enable, by its domain's local reset and by ``scan_en``.

Spine data path
---------------

Lane receiver (``lane_rx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane word is captured at the pin. A 40-position aligner over the last
two words finds the frame marker, which gives both the bit offset and the
frame position. After lock the aligned words of each frame are written to
the lane's codeword store, one entry a word, and the four syndromes of each
of the two codewords are accumulated as the words arrive (two symbols of
each codeword a word). The raw marker of each frame (slot and lane fields)
is kept beside the store for link-up. The marker is searched in every
frame, and lock is lost after two missing markers in a row.

RS decoder (``rs_decoder``, ``rs_solver``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a frame's last word each lane hands its two codewords' syndromes to a
solver shared with its neighbour (lanes 0 and 1, lanes 2 and 3). A solver
takes one codeword a cycle and is pipelined with one or two GF(2^10)
multipliers a stage. For two errors it solves the key equation in closed
form (Peterson), finds the two locator roots by the trace test and a
quadratic table, and checks that both positions lie in 0 to 197. For one
error it checks S2^2 = S1 S3 and S3^2 = S2 S4. Because the generator's first
root is alpha, each magnitude is Omega(X^-1) / Lambda1, one inverse a
codeword, computed by an Itoh-Tsujii chain. The decoder therefore decides
decodability before the frame is read out; an uncorrectable codeword is
passed on unchanged and counted, and every beat of that frame is poisoned.

Worst case: the four codewords of a solver enter in four successive cycles
when all lanes end their frame together, so the last one is ready
3 cycles after the first. A codeword whose syndromes are all zero is not
sent to the solver. The decoder reports a frame ready a fixed time after its
last word, two cycles before the worst case's last result lands, because the
corrector uses its first correction three cycles after read-out starts. The
latency probe (``make latency-rtl`` and ``make latency-netlist`` on the top's
placed netlist with the routed partition, commit 6adee5f) measures the frame
ready 17 cycles after the frame's last word at the pin register, and the
last correction result at most 19 cycles after it, against the bound of 24.

When one codeword of a frame is uncorrectable, the other is still
corrected, and the whole frame's beats on that lane are poisoned. A frame
whose marker is missing once while the lane stays locked is still stored,
and it cannot bring the link up. A frame that would overrun the store is
dropped, and writing resumes at the next frame start.

Read-out (``rs_corrector``, ``rx_gearbox``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read-out of a frame starts for all four lanes together once every lane's
frame is complete and decoded. The corrector reads the frame's 99 words in
order and applies at most two corrections to each codeword as the words go
by (position and magnitude from the decoder). The gearbox turns the words
into blocks, drops the marker and parity, and gives 32 bits of a beat with
the beat's kind from the block's sync header. Read-out is paced by
``lane_merge`` at three beats in any five cycles at most. A frame is 116
beats, so it is read in about 193 cycles, just above the line rate of one
frame every 198 cycles. The writer (one word in two cycles) therefore never
overtakes the reader, and the 29 spare entries of each store bound the skew
between lanes: a frame can start read-out only once its last lane is
complete, so an early lane writes at most 20 words of the next frame, plus
the decoding time, before the reader frees its first entry.

Lane merge and slot mapper
~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_merge`` holds the link-up state, measures lane skew from the frame
completions, paces read-out, descrambles each lane (32 bits a beat), joins
the four lanes into a 128-bit beat, and counts the MTP slot. The beat's kind
is taken from the lane whose number is the beat's index in its block. A
beat is poisoned when any codeword of its frame, on any lane, was
uncorrectable.

``slot_mapper`` looks up each beat's slot in the active allocation table
(64 entries of a 4-bit tag), forces unallocated slots to fill with tag 0,
and owns the payload launch register. The spine swaps its table when the slot counter moves to 0 while its
pending bit is set; if the bit is set while the counter already sits at 0,
the swap waits one MTP. Skew is measured between the lanes' frame
completions, and 32 cycles (16 words) are accepted. While the link is down,
unequal marker slots or a bad marker also discard the stored frames. A
marker is bad when its lane field is not the lane's number. ``lane_rx``
locks on the marker pattern alone, so bad markers leave a lane locked.

The payload bus carries the beat in this order, from the launch register
through each branch register:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - ``pl_data``
   * - 128
     - ``pl_valid``
   * - 129
     - ``pl_mtp_start``
   * - 130
     - ``pl_epoch``
   * - 136:131
     - ``pl_slot``
   * - 140:137
     - ``pl_tag``
   * - 142:141
     - ``pl_kind``
   * - 143
     - ``pl_poison``

``payload_fanout`` holds one branch
register a partition, placed at that partition's pin window. From the launch
register to every partition's capture register is two cycles (launch,
branch, capture), the same in all four, against the bound of four.

Port partition
--------------

Capture and stream select (``port_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``pl_`` input is captured at the pin. Fill beats are dropped. Each
other beat's tag is looked up in the active stream select (16 entries of
valid and local stream), and the beat is written to that local stream's
buffer. A beat whose tag is not selected is dropped. Each local stream
takes at most one tag; firmware keeps the select one to one.

Stream buffers (``stream_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each local stream has 128 beats of 128 bits in two fakeregfile_128x64 side
by side, a write count and a read count (8 bits each, so that fill is their
difference), overflow and underflow counters (one count for every beat
dropped or queue entry refused), and two small queues of write
counts: the start positions of SDPs (8 entries, with an audio flag) and the
positions of poisoned beats (4 entries). A beat written to a full buffer is
dropped and counted as overflow. An SDP is queued when its header is
written, and it leaves the queue again when one of its beats is dropped,
when the next beat written to the stream is not its next payload beat, or
when a table switch changes the stream before its last beat. The kept beats
of such a cut SDP leave as data. An SDP whose queue is full is passed as
data and counted as overflow. A poisoned beat whose queue is full is counted
as overflow too, and the buffer then sends every beat up to that one
poisoned, so that damaged data never leaves under good parity.

Output MTP (``mtp_builder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder runs the output MTP counter and, for each output beat that the
lanes ask for, looks up the active output table (64 entries of valid and
local stream). An unallocated slot carries fill. A slot of stream s carries
s's next beat when s is started and can supply it: the buffer holds that
beat and, when it is an SDP header, both its payload beats too. Otherwise
the slot carries fill. A started stream whose buffer is empty counts an
underflow and stops being started. A header that waits for its payload
beats counts nothing, and the stream stays started. A source that stops
inside an SDP therefore leaves the stream sending fill with no underflow,
and only its fill level in STREAM_STATUS shows the wait. The builder sees a beat
one cycle after it is written, so a started stream whose next beat is
still being written sends fill in that slot and counts an underflow. An SDP
therefore leaves in three successive slots of its stream, and fill can come
before its header or after its second payload beat, never between them. A
stream is started once its fill, less a read that the level does not show
yet, reaches the number of output slots that the output table gives it. A
stream is read from its read count onwards, so the buffer never holds beats
out of order.

SDP replacement (``sdp_replacer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDP store (fakeram7_256x32, one port) holds two template banks of three
beats for each stream. Firmware writes the idle bank, then changes the
stream's bank bit in SDP_CTRL. The replacer then loads the whole template
(12 words) from the store into one spare template register, shared by all
streams, with configuration writes winning the port. Once the spare
register is full and no SDP of that stream is open on the read side, it is
copied into the stream's staging register in one cycle. Every audio SDP of
a stream whose replacement is enabled leaves with its three beats taken
from the staging register, so an SDP never carries a mix of two templates.
Streams that ask for a reload together are served in stream order. The
bank is taken when a stream's reload starts, and a bank change during a
reload queues another one. A stream's audio SDPs are replaced only once a
template has been loaded for it since reset.

Lane transmitter (``lane_tx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane splits the beat, frames blocks (sync header with the beat kind),
scrambles, inserts the frame marker with the output slot of the frame's
beat 0, regenerates the RS parity of both codewords (two symbols of each
codeword a word), and leaves through a two-entry output stage. The four
lanes run in step and share ``dn_valid`` and ``dn_ready``. ``dn_ready``
loads the output register directly, and the rest of the pipeline stalls on
a registered copy of it, with the second entry holding the word already in
flight. Rate matching works on whole beats: fill beats are dropped at
capture and sent when a stream is empty, so a downstream link at a lower
rate or a clock offset neither overflows nor underflows while each stream's
output allocation covers its data rate.

Table switch
------------

Tables change only at MTP boundaries, under live traffic, and no slot is
lost or repeated.

1. Firmware writes the shadow tables: ALLOC in the spine, SELECT and
   OUT_TABLE in each partition.
2. Firmware writes SWITCH. The fabric side sets switch busy; from then on,
   shadow writes and another SWITCH get ERROR until busy clears. A STATUS
   read in the next transfer already shows busy, so firmware polls from
   there on.
3. The link side sends a SWITCH command to all four partitions at once, each
   of which sets its switch pending bit, and four cycles later sets the
   spine's pending bit.
4. At the next MTP start the spine copies its shadow allocation table to the
   active one, uses it from that beat on, toggles the epoch bit from that
   beat on, and clears its pending bit.
5. Each partition, on the first beat whose epoch differs from the last,
   copies its shadow select to the active one (that beat already uses it)
   and, for each local stream, latches its write count as the stream's
   boundary. A local stream whose set of tags changes (added, removed or
   remapped) is a changed stream. A changed stream's reads stop at its
   boundary, whatever its fill, and once it has been read up to its
   boundary its old slots carry fill. Streams whose tag does not change go
   on as before.
6. At the first output MTP start after the epoch change, the output table
   starts to change slot by slot. From then on a slot keeps its old stream
   while that stream is a changed stream with beats before its boundary,
   and every other slot follows the new table, carrying fill while its new
   stream is a changed stream with beats before its boundary. A changed
   stream with b such beats at an output MTP start therefore keeps its
   first b old slots of that MTP, and each slot passes to its new stream at
   an output MTP start. A changed stream stops being started at that first
   output MTP start, and once read up to its boundary it starts again from
   empty, at the fill of its new slot count. A changed stream that has no
   slot in the old output table has its beats before the boundary
   discarded there. The whole table swaps at the first output MTP start at
   which every changed stream has been read up to its boundary, which can
   be the first one after the epoch change. The decision is taken as slot
   63 is issued and applies from slot 0, and a read in the last two cycles
   before it counts only at the next MTP start. The swap clears the
   partition's pending bit.
7. Switch busy clears once the spine's pending bit and, from eight cycles
   after the command, every partition's pending bit read clear.

A link reset clears every pending bit and switch busy, empties both copies
of every table, and sets link reset seen, so that a switch lost to a reset
is never taken for a completed one. The fabric side takes a link reset
through its own synchronizer (Interface, Resets) and holds switch busy clear and its
copy of the done toggle at its reset value until the link domain has left
reset, so a toggle that a reset puts back is never taken for a completion.
A SWITCH request while the link domain is in reset gets ERROR.

A fabric reset lets a switch that the link side has started run to its end.
While ``fabric_rst_n`` is low, switch busy is loaded in every cycle from a
synchronized copy of the link side's switch in progress, unless the done
toggle changes in that cycle, so a switch that outlives the reset keeps busy
set and its own done toggle clears it. The link side takes the fabric reset
through a two-flop synchronizer and takes no command in a cycle in which its
side of the crossing is in reset, so a SWITCH reaches the spine and every
partition or none of them.

Ordering rules that the switch depends on:

* The configuration path to every partition has a fixed latency of at most
  four cycles and never holds a command back, so a partition always sees
  the SWITCH command, and every shadow write queued ahead of it, before the
  epoch change.
* Fill beats carry the epoch and are compared, so the select swaps even when
  the first beat under the new table is fill.
* The boundary is the write count before the epoch-change beat. A changed
  stream keeps the beats written after its boundary and sends them in its
  new slots only. Fill sent in its old slots while it waits counts no
  underflow. An SDP that a switch cuts at a changed stream's boundary
  leaves as data.

Firmware rule: remove, remap or move a stream only while its fill
(STREAM_STATUS) is at most two beats above its number of output slots. The
two beats are an SDP header's two payload beats. The header leaves only with
both of them in the buffer (Output MTP), and while it waits the stream's
slots carry fill and its input goes on, so at matched input and output
rates a stream that carries SDPs can stand up to two beats above its slot
count for as long as its source runs. The fill also moves within an MTP as
beats are written and read, so a stream that reads above the rule in one
read can read within it in the next. The buffer depth argument below holds
only under this rule. A stream that has grown and then shrunk keeps its
standing fill, and remapping it at once would let its new beats pile up
behind the old ones.

The table switch is model-checked in Murphi; the models and what they leave
out are described in :doc:`model_check`.

Buffer depth
~~~~~~~~~~~~

A stream that keeps its tag is read on across a switch, so only the time
until it gets its new output slots counts. Take the epoch change at output
slot p, a kept stream k with fill F\ :sub:`k` and N\ :sub:`k` old slots, and
the changed streams c whose old slots the new table gives to k, with fills
F\ :sub:`c` and N\ :sub:`c` old slots, all at the epoch change. Up to the
first output MTP start k is read in its old slots from p on, r\ :sub:`k` of
them, while each c is read in its r\ :sub:`c` old slots. In the next MTP
the changed streams hold H = sum(F\ :sub:`c` - r\ :sub:`c`) slots, and k
is read in every other slot of its new allocation. In the worst case the
new table gives k all 64 slots and the input gives it a beat in every slot
time (64 upstream slots at UHBR20, the slot rate of a UHBR20 port). Up to
the last held slot, at h, k then receives at most 64 - p + h beats and
sends at least r\ :sub:`k` + h - H, so its fill stays within
F\ :sub:`k` - r\ :sub:`k` + sum(F\ :sub:`c` - r\ :sub:`c`) + 64 - p. At
most p of the old slots of k and of the c lie before slot p, so the peak is
at most 64 + (F\ :sub:`k` - N\ :sub:`k`) + sum(F\ :sub:`c` -
N\ :sub:`c`): 64 beats plus the amount by which these fills exceed their
old slot counts at the epoch change. After the last held slot k is read in
every slot and its fill no longer rises.

Under the firmware rule no changed stream stands more than two beats above
its slot count when firmware reads it. The changed streams, at most the
three other streams of the partition, then add at most six beats to the 64,
and a stream's fill moves by only a few beats within an MTP, so the peak
stays well within the 128 beats of a stream buffer. The testbench's grow
run, a stream that grows from 1 to 64 upstream slots while a stream of 40
upstream and 42 output slots is removed, measures it (:doc:`verification`).

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Design
   * - payload launch register to every partition's capture register
     - 4 cycles, equal in all four
     - 2 cycles
   * - a codeword pair's last symbol to its corrections ready
     - 24 cycles
     - 17 cycles (plan)

Throughput
----------

Four UHBR20 lanes give one word a lane every other cycle. With 128 payload
bits in 132 and 29 data blocks in 30, beats fill
0.5 x 160 x (128/132) x (29/30) / 128 = 58.6% of link cycles. The bench
measures data beats delivered at the four downstream ports per 100 link
cycles with every slot allocated (figure ``throughput_pct``).

A port builds at most one beat a cycle for its lanes, and a lane frame of 99
words carries 116 beats, so over a long run a port can send a word in at most
99 of every 116 cycles (85%). Its output stage advances on the registered
``dnP_ready`` and holds one word in reserve. A PHY whose ready is never high
in two successive cycles, as at UHBR20 and every lower rate, finds a word in
every ready cycle. A PHY that raises ready in successive cycles can take
words faster than the port builds them. After such a burst has used up the
reserve, ``dnP_valid`` can be low in a ready cycle, and no transfer takes
place in it. This is allowed: no beat is lost, and the stream buffers and the
fill beats absorb the delay as they do for a slower link. A random ready at
50% met two such cycles in about 5,000 ready cycles in the bench's ready run.

Floorplan
---------

Two mirrored pairs of partitions stand on either side of a vertical spine.
Each partition is 95.04 x 190.08 um (1:2), with its long side on the spine,
and one netlist and one constraint set serve all four copies: ``u_port1`` R0
bottom right, ``u_port0`` MY bottom left, ``u_port3`` R0 top right and
``u_port2`` MY top left. No copy is mirrored about the horizontal axis, so
the M4 pins and the reserved M6 tracks of every copy land on the top's
tracks. The die is 254.016 x 380.16 um. The first synthesis set these
outlines, since the planned 78 x 156 um partition would have been 93% full,
and the first top routing widened the spine to 55.3 um (see the run
records). The derivations are in :doc:`flow`.

Upstream lanes enter at the spine's foot on the bottom edge, where the four
codeword stores stand as a 2 x 2 block of back-to-back pairs. AHB-Lite, the
fabric clock and the scan ports enter at the head. The band above the stores
holds no macro: its lower part the gearboxes and ``lane_merge``, its middle
(on the die's centre line) ``slot_mapper`` and the launch register, its upper
part the AHB slave and the crossings. Each branch register stands at its
partition's pin window, a quarter and three quarters up the die. Each port's
lanes leave its partition's outer edge.

Inside a partition the pin window for ``pl_``, ``cfg_``, ``sts_``, clock,
reset and scan is the middle of the west (spine) edge, and the lane pins are
the middle of the east edge, all on M4. The eight stream buffers stand in
back-to-back pairs along the north and south edges, pins facing 12 um
channels, and the SDP store in the middle band.

Sizes and margins
-----------------

The plan counted 24,000 cells a partition and 18,000 in the spine, about
114,000 in all. Synthesis gave far more: in a partition the four lane
transmitters take 24,300 cells and the MTP builder 6,800, and in the spine
the two lane receiver pairs take 42,700. The outlines above were sized from
synthesis. The table gives the sizes of the full
build at commit 80a61b5 (run 21), from its sign-off reports. The top's
counts hold its own cells only.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells at synthesis
     - Cells routed
     - Standard cell area
     - Utilization
     - Outline
   * - ``mstb_port``
     - 24,000
     - 43,759
     - 51,378
     - 6,902 um2
     - 55.0%
     - 95.04 x 190.08 um
   * - ``mstb``
     - 18,000
     - 53,354
     - 55,958
     - 7,887 um2
     - 85.7%
     - 254.016 x 380.16 um

With four partitions the design holds about 261,000 cells and 40 SRAM
macros. The top's utilization counts the macros and the partitions, and
its cells fill 35% of the area outside them.

The margins of the same run at the sign-off corners (setup at SS, hold at
FF, both modes, 5% OCV) are given below. Power is at TT with the bench's
workload activity, and the drops are static, each level fed at its own
supply points. The partition's figures rest on the SRAMs' typical-only
views and are estimates where those views enter.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Clock pin slew (TT)
     - Power
     - Static drop
   * - ``mstb_port``
     - -1.2 ps
     - +3.1 ps
     - 53.8 ps
     - 93.4 mW
     - 0.49%
   * - ``mstb``
     - -4.7 ps
     - +10.6 ps
     - 49.6 ps
     - 433.1 mW
     - 1.36%

Layers, power and clocks
------------------------

Partitions route on M1 to M6 and leave every third M6 track free for chip
buses crossing the hub. The top routes on M1 to M7, and M8 and M9 carry
power. The static drop budget of 3% a rail is shared out as 1% for each
partition and 2% for the top, because the drops of the two levels add. The
partition's M6 straps are single-track wires between the free tracks, one
VDD and one VSS every 1.152 um, with wider M5 straps over every macro. The
top joins them with M7 straps and feeds a mesh on M8 and M9 from one VDD and
one VSS point every 30 um along the M9 straps.

``link_clk`` enters at the foot and runs up the spine to its centre, where it
splits to the four partition clock pins and the spine's own registers. The
top's tree is balanced against each partition's insertion delay from its
timing view, so that the branch registers and the partition capture
registers see the same edge. Each ``pl_`` input keeps at least 30 ps of hold
margin inside the partition. SRAM clock pins hang on the register tree.
``fabric_clk`` enters at the head and has a local tree in the spine's upper
half.

Port budgets
------------

Each partition input is captured in its first register and each output
leaves from a register, so most of each cycle is given to the top's wire.
The budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the level
   * - partition ``pl_*``, ``cfg_*``, ``link_rst_n`` in
     - 650 ps; ``pl_*`` may change 30 ps before the edge
   * - partition ``sts_*`` out
     - 650 ps
   * - partition ``dn_data``, ``dn_valid`` out, ``dn_ready`` in
     - 450 ps (400 ps outside the die and 50 ps for the top's buffer)
   * - top ``up_*`` in
     - 450 ps
   * - top ``dn*_data``, ``dn*_valid`` out, ``dn*_ready`` in
     - 400 ps
   * - top ``ahb_*`` in and out, ``fabric_rst_n`` in
     - 1,800 ps
   * - ``scan_en``, ``test_mode``
     - 200 ps at the top, 400 ps at the partition
   * - ``scan_in``, ``scan_out``
     - half the period

Crossings between ``link_clk`` and ``fabric_clk`` are bounded to 800 ps,
below one link cycle, so that Gray pointer steps arrive in order.

Bus plan
--------

The buses follow the Architecture, section Bus plan. The lengths and flops
of the configuration and status buses come from the floorplan with the pin
windows in the middle of each spine edge (Design review, B4 and B9).

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Path
     - Length
     - Layers
     - Pipeline flops
     - Repeaters
     - Feedthrough
   * - lanes in
     - 164
     - bottom pins to ``lane_rx`` input registers
     - about 10 um (lanes 0 and 1), 70 um (lanes 2 and 3)
     - M4 to M7
     - input register only
     - as placed
     - none
   * - payload, each partition
     - 144
     - launch register (centre) to branch register to partition capture
     - about 95 um a branch, the same for all four
     - M5 and M7 vertical, M4 and M6 across, M4 into the pin window
     - 1 branch register, 2 cycles in all
     - as placed
     - none
   * - configuration, each partition
     - 46
     - ``reg_bridge`` to partition
     - about 250 um (``u_port0``, ``u_port1``), 100 um (``u_port2``,
       ``u_port3``)
     - as payload
     - 1 for ``u_port0`` and ``u_port1``, 0 for ``u_port2`` and ``u_port3``
     - as placed
     - none
   * - status, each partition
     - 37
     - partition to ``reg_bridge``
     - as configuration
     - as configuration
     - as configuration
     - as placed
     - none
   * - lanes out, each partition
     - 162
     - partition east pins to die edge
     - about 4 um
     - M4
     - partition output register only
     - one port buffer a bit
     - none
   * - chip buses
     - none in this design
     - across partitions
     -
     - every third M6 track
     - reserved
     -
     - reserved

Inside the spine a bus may take any of M4 to M7. On M6 the top routes only
on the two thirds of the tracks that the partitions leave to it, which the
route stage checks. The lanes of the upper pair run about 70 um up the spine
and take M7 where M5 is full.

The routed buses are measured on the top's final database with
``make bus-plan`` (see :doc:`verification_scripts`). A bit's length is the
routed wire from its driver to the partition pin or port, through repeaters
and pipeline registers. Flops count only the registers between the ends of a
bus, so the lane receiver's input registers and the partition's own pin
registers do not count. Repeaters are the buffers and inverters that the
flow inserted. Feedthrough is top-level wire inside a partition's outline,
the free M6 tracks included, beyond the wire that lands on its pins.

.. begin bus_plan.py table

The table below is generated by ``make bus-plan`` (``scripts/bus_plan.py``)
from ``6_final.odb`` of 2026-12-25 15:29 UTC (sha256 69d41aaa2c27815c).
Rerun the target to change it. Of the 57,381 routed top-level signal nets,
none has wire or a via inside a partition's outline beyond its pin landings.
The status pins ``sts_flags[1]``, ``sts_flags[2]``, ``sts_flags[3]`` of
``u_port0``, ``u_port1``, ``u_port2``, ``u_port3`` have no load at the top
and are not traced.

.. list-table:: Routed top-level buses against the plan
   :header-rows: 1

   * - Bus
     - Instance
     - Bits traced
     - Length (um)
     - Plan length (um)
     - Layers (share of wire)
     - Plan layers
     - Flops a bit (plan)
     - Repeaters a bit
     - Plan repeaters
     - Feedthrough (um)
   * - lanes in
     - lane  0
     - 41
     - 10 to 31, mean 20
     - 10
     - M2 23%, M3 35%, M4 27%, M5 9%, M6 5%, M7 1%
     - M4 to M7
     - 0 (0)
     - 3 to 4, 162 in all
     - as placed
     - 0.0
   * - lanes in
     - lane  1
     - 41
     - 26 to 98, mean 39
     - 10
     - M2 16%, M3 33%, M4 9%, M5 32%, M6 6%, M7 4%
     - M4 to M7
     - 0 (0)
     - 2 to 3, 87 in all
     - as placed
     - 0.0
   * - lanes in
     - lane  2
     - 41
     - 15 to 144, mean 50
     - 70
     - M2 16%, M3 17%, M4 12%, M5 39%, M6 9%, M7 7%
     - M4 to M7
     - 0 (0)
     - 2 to 4, 114 in all
     - as placed
     - 0.0
   * - lanes in
     - lane  3
     - 41
     - 18 to 77, mean 35
     - 70
     - M2 10%, M3 29%, M4 11%, M5 46%, M6 1%, M7 2%
     - M4 to M7
     - 0 (0)
     - 1 to 3, 114 in all
     - as placed
     - 0.0
   * - payload
     - ``u_port0``
     - 144
     - 99 to 168, mean 139
     - 95
     - M2 3%, M3 11%, M4 21%, M5 58%, M6 1%, M7 5%
     - M4 to M7
     - 1 (1)
     - 0 to 2, 134 in all
     - as placed
     - 0.0
   * - payload
     - ``u_port1``
     - 144
     - 107 to 155, mean 128
     - 95
     - M2 5%, M3 12%, M4 13%, M5 64%, M6 1%, M7 5%
     - M4 to M7
     - 1 (1)
     - 0 to 1, 108 in all
     - as placed
     - 0.0
   * - payload
     - ``u_port2``
     - 144
     - 99 to 150, mean 125
     - 95
     - M2 4%, M3 12%, M4 24%, M5 58%, M6 <1%, M7 2%
     - M4 to M7
     - 1 (1)
     - 0 to 1, 137 in all
     - as placed
     - 0.0
   * - payload
     - ``u_port3``
     - 144
     - 85 to 152, mean 113
     - 95
     - M2 5%, M3 12%, M4 17%, M5 64%, M6 <1%, M7 2%
     - M4 to M7
     - 1 (1)
     - 0 to 1, 108 in all
     - as placed
     - 0.0
   * - configuration
     - ``u_port0``
     - 46
     - 200 to 355, mean 299
     - 250
     - M2 5%, M3 23%, M4 13%, M5 56%, M6 <1%, M7 2%
     - M4 to M7
     - 1 (1)
     - 1 to 4, 100 in all
     - as placed
     - 0.0
   * - configuration
     - ``u_port1``
     - 46
     - 196 to 324, mean 281
     - 250
     - M2 4%, M3 25%, M4 9%, M5 59%, M6 <1%, M7 2%
     - M4 to M7
     - 1 (1)
     - 1 to 4, 100 in all
     - as placed
     - 0.0
   * - configuration
     - ``u_port2``
     - 46
     - 28 to 91, mean 77
     - 100
     - M2 2%, M3 23%, M4 35%, M5 39%, M6 <1%
     - M4 to M7
     - 0 (0)
     - 0 to 2, 26 in all
     - as placed
     - 0.0
   * - configuration
     - ``u_port3``
     - 46
     - 36 to 98, mean 77
     - 100
     - M2 3%, M3 20%, M4 33%, M5 44%
     - M4 to M7
     - 0 (0)
     - 0 to 2, 30 in all
     - as placed
     - 0.0
   * - status
     - ``u_port0``
     - 34 of 37
     - 27 to 269, mean 51
     - 250
     - M2 27%, M3 34%, M4 32%, M5 7%, M6 <1%
     - M4 to M7
     - 1 (1)
     - 0 to 1, 23 in all
     - as placed
     - 0.0
   * - status
     - ``u_port1``
     - 34 of 37
     - 21 to 262, mean 48
     - 250
     - M2 21%, M3 38%, M4 33%, M5 8%
     - M4 to M7
     - 1 (1)
     - 0 to 2, 9 in all
     - as placed
     - 0.0
   * - status
     - ``u_port2``
     - 34 of 37
     - 21 to 77, mean 34
     - 100
     - M2 2%, M3 7%, M4 91%, M5 <1%
     - M4 to M7
     - 0 (0)
     - 0, 0 in all
     - as placed
     - 0.0
   * - status
     - ``u_port3``
     - 34 of 37
     - 14 to 77, mean 26
     - 100
     - M2 15%, M3 8%, M4 76%, M5 <1%
     - M4 to M7
     - 0 (0)
     - 0, 0 in all
     - as placed
     - 0.0
   * - lanes out
     - ``u_port0``
     - 162
     - 4 to 5, mean 5
     - 4
     - M2 32%, M3 9%, M4 58%
     - M4
     - 0 (0)
     - 1, 162 in all
     - 1
     - 0.0
   * - lanes out
     - ``u_port1``
     - 162
     - 4 to 5, mean 4
     - 4
     - M2 20%, M3 8%, M4 72%
     - M4
     - 0 (0)
     - 1, 162 in all
     - 1
     - 0.0
   * - lanes out
     - ``u_port2``
     - 162
     - 4 to 6, mean 5
     - 4
     - M2 38%, M3 7%, M4 55%
     - M4
     - 0 (0)
     - 1, 162 in all
     - 1
     - 0.0
   * - lanes out
     - ``u_port3``
     - 162
     - 4 to 5, mean 4
     - 4
     - M2 36%, M3 5%, M4 59%
     - M4
     - 0 (0)
     - 1, 162 in all
     - 1
     - 0.0

.. end bus_plan.py table
