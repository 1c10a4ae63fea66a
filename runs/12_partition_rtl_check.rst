Partition registers unmatched to the RTL
========================================

The partition's second full sign-off (run 8) failed its ``rtl`` item:

.. code-block:: text

   1444 of 7681 registers' next states differ from the RTL:
   g_stream[0].u_stream_buffer.u_poison_queue.head, ...
   49 registers of the RTL have no partner: u_lane_tx3.u_block_builder.unit_data[0], ...,
   u_mtp_builder.read_previous[2] and 44 more
   51 registers of the final netlist have no partner: ...u_poison_queue.head[0], ...

The check pairs the netlist's registers with the RTL's by name and starts
both from matching states. Synthesis had used the unknown start value of a
register without reset as a don't-care in three ways:

- It merged registers with equal next states: the MTP builder's
  ``read_previous`` into ``read_select``, ``swap_late`` into ``settle[0]``,
  and each stream buffer's ``fill_level[7]`` into ``fill_full``.
- It tied each lane's ``unit_data[0]`` (a constant sync header bit, no
  reset) to its constant.
- It copied each lane's read pointer into the memory read port as an
  unnamed register.

Each flop then carried a name whose RTL register it did not match, and the
difference spread from ``read``, ``swap_late`` and the queue heads to 1,444
registers. The synthesized and final netlists were equivalent and passed
gate simulation, since the design starts from reset.

Each cause was shown with ``signoff run --only rtl`` on a synthesized
partition netlist linked into an unplaced database (a scratch configuration
with the partition's own settings and the netlist under test):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - RTL registers without a partner
     - Netlist registers without a partner
     - Result
   * - as in run 8
     - 49
     - 48
     - 1,453 differ
   * - memory read ports without registers
     - 49
     - 36
     - fails
   * - no flop merged
     - 4
     - 0
     - fails on ``unit_data[0]`` and 64 gearbox bits
   * - don't-care values kept
     - 0
     - 0
     - passes, 4 points on random cycles
   * - both, and unused unit outputs dropped (commit 6adee5f)
     - 0
     - 0
     - passes, 7,720 of 7,720 registers proved, 45 s

The change costs 45 cells and 10.4 um2 (0.13%) at synthesis, within the run
to run spread of the mapping. Synthesis now runs its generic steps one by
one with ``-keepdc`` and ``memory -nordff``, since ``synth`` passes neither.
The partition is rebuilt from synthesis with it; the top's routed database
of this pass predates it, so the top's own ``rtl`` item is expected to fail
for the same reasons until the top is synthesized again.
