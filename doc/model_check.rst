Table switch model check
========================

The table switch protocol of the specification (section "Table switch") is
checked in two Murphi models with the rumur model checker before and beside
its RTL. Each model is built at the smallest size at which requests collide.
A message or beat that a state does not expect fails an assertion.

You run both models from the top of the checkout:

.. code-block:: sh

   make model

The target needs the ``rumur`` command (Debian package ``rumur``) and
``gcc``. It generates C into ``build/murphi/``, compiles it with
``gcc -O2 -mcx16``, runs each verifier with four threads and a limit of five
minutes, and fails on a missing tool, an error, a liveness failure or a time
out. The report of each run is kept in ``build/murphi/NAME.log``.

Messages model
--------------

``model/switch_messages.m`` holds the firmware, the fabric side of the
register block, the command crossing, the link side with the spine, two
partitions, and the resets of both domains.

.. list-table::
   :header-rows: 1

   * - Part
     - What the model does
   * - firmware
     - clears link reset seen, writes up to two shadow tables, requests a
       switch, polls switch busy; a second master writes a shadow table while
       the switch runs
   * - fabric side
     - sets switch busy on SWITCH, answers ERROR to shadow writes and SWITCH
       while busy or while the link domain is in reset, clears busy on the
       synchronized done toggle; keeps a synchronized copy of the link
       side's switch in progress, which crosses together with the toggle
   * - crossing
     - two-entry command FIFO in order, emptied by either reset
   * - link side
     - writes ALLOC, forwards SELECT and OUT_TABLE writes, broadcasts the
       SWITCH command, sets the spine pending bit, swaps the allocation at
       an MTP start and toggles the epoch, toggles switch done
   * - partitions
     - two-entry configuration queue each, pending bit, select swap on the
       epoch change, output table swap later, pending clear
   * - link reset
     - at any time, at most one a run, in a third of the runs; it empties
       every table, the FIFO and the queues, clears every pending bit and
       busy, and sets link reset seen
   * - fabric reset
     - at any time, at most one a run, in another third of the runs; it
       empties the FIFO, clears link reset seen, takes busy from the copy of
       the switch in progress, and restarts the firmware, which then knows
       only the table values that have landed; it is released only once
       that copy has crossed, which the four-edge minimum of the reset gives

Each table holds one value. Firmware writes 1 or 2, alternating from one
attempt to the next, so that a stale write differs from a fresh one. After a
fabric reset, firmware and the second master write a table only while busy
is set, where the write must be refused. Without this limit the tables that
a reset leaves half written multiply the runs after it, and the check takes
more than its time limit.

The model checks that:

* every level takes exactly the shadow that was accepted before the request
  (spine allocation, select and output table of each partition),
* no shadow write lands at a level whose switch is pending,
* switch done reaches the fabric only after every level has swapped,
* firmware never reads busy clear with link reset seen clear after a switch
  was lost to a link reset,
* a level is pending only while busy is set or either domain is in reset,
  so after a fabric reset too,
* the spine never swaps for a SWITCH command that no partition has taken,
* from every state busy can clear again (rumur liveness). The runs without
  a reset make sure that no switch waits on a reset to finish.

The model leaves out the status read path and read replies, the register
addresses, table contents beyond one value a table, a run with both a link
and a fabric reset, and table writes after a fabric reset other than
refused ones.

The fabric side sets busy in the step that takes the SWITCH and clears link
reset seen in the step of the CLEAR, so the model never held the lag of one
transfer that release 1.0 showed in a STATUS read right after either write,
and the change of the STATUS read path at commit d2b53de leaves it as it is.

Pipeline model
--------------

``model/switch_pipeline.m`` steps one partition cycle by cycle together
with the beat stream of the spine.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - MTP slots, input and output
     - 4
   * - local streams
     - 2
   * - upstream tags
     - 2 (A and B), 0 unallocated
   * - stream buffer
     - 8 beats
   * - sequence numbers
     - modulo 4, one counter a tag
   * - rate skew between the spine and the downstream lane
     - 1 beat either way
   * - output MTP phase at reset
     - any of the 4 slots

Each cycle the spine may send a beat and the lane may take one. A captured
beat is written one cycle later, so that the epoch compare, the select swap
and the boundary latch act in the write stage. The builder decides a read
from the fill before this cycle's write, because the plan has no bypass from
the write to the read. The switches below are taken in any order that the
table allows, at any time that no switch is pending.

.. list-table::
   :header-rows: 1

   * - Switch
     - Allocation before
     - Allocation after
   * - add
     - nothing
     - A in slot 0
   * - grow to every slot
     - A in slot 0
     - A in all 4 slots
   * - shrink
     - A in all 4 slots
     - A in slots 0 and 1
   * - add B
     - A in slots 0 and 1
     - A in slots 0 and 1, B in slots 2 and 3 on stream 1
   * - remove B
     - A in slots 0 and 1, B in slots 2 and 3
     - A in slots 0 and 1
   * - remap A to B
     - A in slots 0 and 1 on stream 0
     - B in slots 0 and 1 on stream 0
   * - move A
     - A on stream 0
     - A on stream 1
   * - add B in three slots
     - A in slot 0
     - A in slot 0, B in slots 1 to 3 on stream 1
   * - add B in two slots
     - A in slot 0
     - A in slot 0, B in slots 1 and 2 on stream 1, slot 3 unallocated
   * - remove B and grow A
     - A in slot 0, B in slots 1 to 3 or in slots 1 and 2
     - A in all 4 slots
   * - remove
     - A in slot 0, B on stream 0 or A on stream 1
     - nothing

A source can stop at any time, after which its slots carry fill until its tag
is removed, so a stream can be left partly filled and then removed.

The output side changes tables as the builder does. From the epoch change to
the next output MTP start the old table applies. A changed stream is read in
its old slots only while it has beats before its boundary, and its slots
carry fill after that. At that MTP start the whole table swaps if every
changed stream has been read to its boundary or had no old slot. Otherwise a
transition starts, in which each slot is resolved as it is issued:

* A slot whose old owner is a changed stream with beats still before its
  boundary is held. It carries that stream's next beat (a drain read).
* Every other slot follows the new table. It carries fill if its new owner
  is a changed stream that is still draining, and is read by the normal
  rules otherwise.

A draining stream therefore keeps the earliest of its old slots that it
still needs, and each slot passes to its new owner once, at an output MTP
start. The transition ends with a whole-table swap at the first later MTP
start at which every changed stream is drained. That swap clears the pending
bit. The model takes each of these decisions at slot 0, with every read of
the MTP before it counted.

A changed stream with no old slot has its beats before the boundary
discarded when the transition starts or at a direct swap. A kept stream is
read in its old slots until the first output MTP start after the epoch
change and in the slots that the transition gives it from then on.

The model checks that:

* the beat in a slot belongs to the tag of the stream that owns the slot in
  the table the slot follows at that moment (the old table for a held slot,
  the new table otherwise),
* every tag's beats leave in sequence with none lost or repeated across the
  switch (a moved tag included), and a removed tag's last beat has left
  before the swap,
* a drain read never finds its stream empty, so the owner of each slot is
  fixed for a whole output MTP at its start,
* no buffer overflows,
* from every state the pending bits can clear (rumur liveness).

The model leaves out SDPs, poisoned beats, the SDP and poison position
queues, underflow and overflow counters, the lane transmitter, the other
three partitions, the link reset, and a source that sends fill in some of
its own slots while it runs. It also leaves out the builder's two-slot table
lookahead, the settling cycles before a start, and the lag of the builder's
registered drained flag at the decision.

A kept stream waits for held slots only when B is removed and A grows into
its slots. In every switch at most one changed stream has old slots, so two
changed streams that drain at the same time are not explored.

Run figures
-----------

The figures come from ``make model`` with its default of four threads. With
``BUSY_FROM_LINK`` or ``WHOLE_COMMANDS`` set to false the messages model
fails in under a second (1,557 and 1,291 states in a four-thread run, a
count that varies with the thread schedule).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - messages
     - 24,057,812
     - 91,828,475
     - 180
     - no error
   * - pipeline
     - 2,809,888
     - 11,347,840
     - 53
     - no error, peak fill 8 beats

The pipeline model gives the same state count with a 9-beat buffer and
overflows with a 7-beat buffer, so the peak fill is 8 beats, the whole
buffer. Stream 0 reaches it when B is removed and A grows into its slots,
with either number of B slots. A then receives a beat in every slot but is
read only in slot 0 and in the slots that B has given up. The other
switches reach at most 7 beats: the slot count of the all-slot stream (4),
twice the rate skew (2), and the beat written in the cycle of a read (1).

To see the pipeline checks fail, a copy of the model was run that swaps the
whole table at the first output MTP start even while a changed stream still
drains. It fails in under a second (988 states) with ``beat of a removed tag
lost``, after A is removed while one of its beats still lies before the
boundary of stream 0. A second copy passes a held slot to its new owner at
once when that owner is a kept stream. It fails the liveness check after
2,706,440 states in 112 seconds, because B is never read to its boundary
when A takes all of its slots. Without the switch that removes B and grows
A, the same copy passes.

Findings
--------

Each finding below was a failing trace of the model. The rule that removed
it is now in the model. The first three and the last two come back when you
set ``RESET_SEEN_FIRST``, ``COMMAND_BEFORE_SPINE``, ``DRAIN_UNSTARTED``,
``BUSY_FROM_LINK`` or ``WHOLE_COMMANDS`` to false in the model. The bench
case column names the run of the testbench that covers each, or says that
none does yet.

.. list-table::
   :header-rows: 1

   * - Trace
     - Rule that fixes it
     - Bench case
   * - A switch completes and switch done toggles to 1. A link reset
       returns the toggle to 0 before the fabric side sees the reset. The
       fabric side takes the change as a second switch done, so a switch
       requested in that window reads as complete with link reset seen
       clear.
     - The fabric side takes the link reset from ``link_rst_n`` through its
       own two-flop synchronizer, so it sees the reset no later than any
       link flop that the reset changes, whose change takes two or three
       link cycles more and a synchronizer of the same length. While it sees the link
       domain in reset it holds busy clear, its copy of the done toggle at
       the reset value, and the fabric side of the crossing in reset. It
       releases only after the synchronized toggle has settled.
     - ``+test=resets``, its last part: a link reset after switch done,
       at four phases of the fabric clock
   * - A SELECT write is queued to partition 0 ahead of the SWITCH command.
       The spine sets its pending bit four cycles after the broadcast,
       swaps at the next MTP start, and the epoch change reaches partition 0
       before the SWITCH command does, so the partition swaps with no switch
       pending.
     - The configuration path to every partition has a fixed latency of at
       most four cycles and never holds a command back, so that the command
       and every write ahead of it land before the spine sets its pending
       bit.
     - ``+test=switch``, the remap of A and B between port 0 and port 3,
       with the SELECT writes and SWITCH in one burst
   * - Stream 0 holds one beat of A in two slots and is not started. A is
       moved to stream 1. Stream 0 is never read, because it is not started
       and takes no more beats, so the output swap never comes, and
       stream 1 fills with A's new beats until it overflows.
     - A changed stream with old slots is read up to its boundary whether
       or not it is started.
     - ``+test=switch``, removal of a stopped, partly filled stream
   * - A grows to every slot, settles at a fill of about 7, shrinks to two
       slots and keeps that fill, and is then moved or remapped. Its
       new beats pile up for as long as the old ones take to leave through
       two slots, and the buffer overflows.
     - Firmware removes, remaps or moves a stream only while its fill level
       (``STREAM_STATUS``) is at most its slot count. The model has no SDPs,
       so it takes the firmware rule without the two beats that the
       specification allows for an SDP header that waits for its payload. A
       kept stream keeps the fill that it had before a shrink, so the depth
       argument of the specification holds only under this rule.
     - ``+test=switch``, after H grows to 64 slots: a shrink to two
       slots, a wait until the fill is within 16 slots, then a remap
   * - Firmware requests a switch and the link side takes the command. A
       fabric reset clears busy and empties the FIFO, and after its release
       busy reads 0 while both partitions and the spine are pending. With
       this invariant left out and the link side holding the next SWITCH at
       the head of the FIFO, as the RTL does, firmware's next SWITCH is
       accepted, and the old switch's done toggle clears its busy before
       the new switch has swapped (in simulation STATUS read 0x19F8).
     - While the fabric reset lasts, the fabric side takes switch busy from
       its synchronized copy of the link side's switch in progress, so a
       switch that outlives the reset keeps busy set and a new SWITCH gets
       ERROR until its own done toggle clears busy. The reset is held for
       at least four fabric edges so that the copy has crossed.
     - ``+test=resets``, a switch pending on a down link across a fabric
       reset
   * - A fabric reset reaches the link side in the cycle in which it takes
       a SWITCH command. The spine arms, but the command registers take the
       reset and no partition gets the command, so the partitions see an
       epoch change with no switch pending.
     - The link side takes the fabric reset through a two-flop synchronizer
       on ``link_clk`` and takes no command in a cycle in which its side of
       the crossing is in reset, so a command is carried out whole or not
       at all.
     - ``+test=resets``, a fabric reset at edge 1 after SWITCH, driven
       0.2 ns after the fabric edge, where the link side takes the SWITCH
       after ``fabric_rst_n`` has fallen and before its synchronizer passes
       the reset on

Decisions
---------

The following points are not settled by the specification and were decided
for the models.

* A SWITCH request while the link domain is in reset gets ERROR, like a
  link-side access.
* Link-side writes are posted, and a write lost to a link reset is reported
  only by link reset seen.
* A changed stream keeps the beats written after its boundary. It stops
  being started when the transition starts or at a direct swap.
* During the transition every stream starts at its slot count in the new
  table. A changed stream starts again only there, once it is drained.
* An empty started stream stops being started and counts an underflow,
  whether kept or changed.
* Before the transition a changed stream that has been read to its boundary
  sends fill in its old slots, and during the transition a slot whose new
  owner still drains sends fill. Neither counts an underflow.
* The boundary is latched when the epoch-change beat reaches the write
  stage, from the write count before that beat, so that every older beat
  lies before it.
* Fill beats carry the epoch and are compared like data beats, so the
  select swaps even when the first beat of the new table is fill.
