// Output MTP builder
module mtp_builder
  import mstb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [63:0][2:0]               shadow_table,
  input  logic [STREAMS-1:0][6:0]        shadow_slots,
  input  logic                           switch_strobe,
  input  logic [STREAMS-1:0]             switch_changed,

  input  logic [STREAMS-1:0][7:0]        fill_level,
  input  logic [STREAMS-1:0]             fill_one_or_more,
  input  logic [STREAMS-1:0]             fill_two_or_more,
  input  logic [STREAMS-1:0]             fill_three_or_more,
  input  logic [STREAMS-1:0]             fill_four_or_more,
  input  logic [STREAMS-1:0]             header_at_read,
  input  logic [STREAMS-1:0]             header_after_read,
  input  logic [STREAMS-1:0]             drain_zero,
  input  logic [STREAMS-1:0]             drain_one,
  output logic [STREAMS-1:0]             read,
  output logic [STREAMS-1:0]             discard,

  input  logic [STREAMS-1:0]             read_header,
  input  logic [STREAMS-1:0]             read_audio,
  input  logic [STREAMS-1:0]             read_poison,
  input  logic [STREAMS-1:0][127:0]      read_data,

  input  logic [STREAMS-1:0]             sdp_enable,
  input  logic [STREAMS-1:0]             template_loaded,
  input  logic [STREAMS-1:0][2:0][127:0] template_beats,
  output logic [STREAMS-1:0]             sdp_open,

  output logic                           swap_done,
  output logic [STREAMS-1:0]             started,
  output logic [STREAMS-1:0][7:0]        underflow_count,

  input  logic                           beat_ready,
  output logic                           beat_valid,
  output logic [127:0]                   beat_data,
  output logic [1:0]                     beat_kind,
  output logic [5:0]                     beat_slot,
  output logic                           beat_poison
);

  logic [63:0][2:0]          active_table;
  logic [STREAMS-1:0][6:0]   active_slots;
  logic [5:0]                slot;
  logic [5:0]                lookup_slot;
  logic [2:0]                entry_now;
  logic [2:0]                entry_next;
  logic [2:0]                new_entry_now;
  logic [2:0]                new_entry_next;
  logic [STREAMS-1:0]        old_owner;
  logic [STREAMS-1:0]        new_owner;

  logic [STREAMS-1:0]        changed;
  logic                      switched;
  logic                      transition;
  logic [STREAMS-1:0]        drained;
  logic [STREAMS-1:0]        read_previous;
  logic [STREAMS-1:0]        reached;
  logic [STREAMS-1:0][7:0]   start_slots;
  logic [2:0]                settle;
  logic [STREAMS-1:0]        fill_ok;
  logic [STREAMS-1:0]        header_ok;
  logic [STREAMS-1:0]        drain_ok;
  logic [STREAMS-1:0]        draining;
  logic                      slot_held;
  logic [STREAMS-1:0]        take_old;
  logic [STREAMS-1:0]        take_new;
  logic [STREAMS-1:0]        supply_ok;
  logic [STREAMS-1:0]        underflow;
  logic [STREAMS-1:0]        done;
  logic                      decide;
  logic                      swap;
  logic                      enter;
  logic                      restart;
  logic                      restart_late;
  logic                      swap_late;
  logic [STREAMS-1:0]        changed_late;
  logic [STREAMS-1:0]        empty_late;

  logic                      read_valid;
  logic                      read_any;
  logic [STREAMS-1:0]        read_select;
  logic [1:0]                read_stream;
  logic [5:0]                read_slot;
  logic [STREAMS-1:0][1:0]   sdp_phase;
  logic [STREAMS-1:0]        sdp_replacing;
  logic                      header;
  logic                      audio;
  logic                      poison;
  logic [1:0]                phase_now;
  logic                      replacing_now;
  logic                      enable_now;
  logic                      replace_now;
  logic [1:0]                template_index;
  logic [1:0]                kind_now;
  logic [2:0][127:0]         stream_template;
  logic [127:0]              stream_data;

  logic                      mux_valid;
  logic                      mux_read;
  logic [1:0]                mux_stream;
  logic [5:0]                mux_slot;
  logic [1:0]                mux_kind;
  logic                      mux_poison;
  logic                      mux_replace;
  logic [127:0]              mux_template;

  // Decode the slot's owner in the old and the new output table
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      old_owner[s] = entry_now[2] && entry_now[1:0] == 2'(s);
      new_owner[s] = new_entry_now[2] && new_entry_now[1:0] == 2'(s);
    end
  end

  // Decide at issue
  // From the first output MTP start after the epoch change until the swap,
  // a changed stream keeps those of its old slots that it still needs for
  // beats before its boundary, and every other slot follows the new table.
  always_comb begin
    slot_held = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      fill_ok[s] = fill_one_or_more[s] && (!read_previous[s] || fill_two_or_more[s]);
      drain_ok[s] = !drain_zero[s] && (!read_previous[s] || !drain_one[s]);
      draining[s] = changed[s] && !drained[s] && drain_ok[s];
      slot_held = slot_held || (old_owner[s] && draining[s]);
    end
    for (int s = 0; s < STREAMS; s++) begin
      // Read an SDP header only with both its payload beats behind it
      if (read_previous[s] ? header_after_read[s] : header_at_read[s]) begin
        header_ok[s] = read_previous[s] ? fill_four_or_more[s] : fill_three_or_more[s];
      end else begin
        header_ok[s] = 1'b1;
      end
      supply_ok[s] = fill_ok[s] && header_ok[s];
      take_old[s] = beat_ready && old_owner[s] && (transition ? draining[s] : !changed[s] || draining[s]);
      take_new[s] = beat_ready && transition && new_owner[s] && !slot_held && !draining[s];
      read[s] = (take_old[s] && draining[s]) || ((take_old[s] || take_new[s]) && !draining[s] && started[s] && supply_ok[s]);
      // A header that waits for its payload sends fill but is no underflow, so the stream stays started
      underflow[s] = (take_old[s] || take_new[s]) && !draining[s] && started[s] && !fill_ok[s];
      done[s] = !changed[s] || drained[s] || active_slots[s] == 7'd0;
    end
  end

  // Swap the output table at an MTP start once every changed stream is read
  // to its boundary, and start the transition at the first one otherwise
  assign decide = beat_ready && slot == 6'd63 && switched;
  assign swap = decide && &done;
  assign enter = decide && !transition && !(&done);
  assign restart = enter || (swap && !transition);

  // Step the slot and look up both tables two slots ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      lookup_slot <= 6'd2;
      entry_now <= '0;
      entry_next <= '0;
      new_entry_now <= '0;
      new_entry_next <= '0;
    end else if (beat_ready) begin
      slot <= slot + 1'b1;
      lookup_slot <= lookup_slot + 1'b1;
      new_entry_now <= new_entry_next;
      new_entry_next <= shadow_table[lookup_slot];
      // Take slots 0 and 1 straight from the shadow table, since the lookahead read the old one
      if (swap) begin
        entry_now <= shadow_table[0];
        entry_next <= shadow_table[1];
      end else begin
        entry_now <= entry_next;
        entry_next <= active_table[lookup_slot];
      end
    end
  end

  // Swap the output table at the MTP start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table <= '0;
      active_slots <= '0;
    end else if (swap) begin
      active_table <= shadow_table;
      active_slots <= shadow_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= '0;
      switched <= 1'b0;
      transition <= 1'b0;
    end else if (switch_strobe) begin
      changed <= switch_changed;
      switched <= 1'b1;
      transition <= 1'b0;
    end else if (swap) begin
      changed <= '0;
      switched <= 1'b0;
      transition <= 1'b0;
    end else if (enter) begin
      transition <= 1'b1;
    end
  end

  // Mark each changed stream once it has been read or discarded to its boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else if (switch_strobe) begin
      drained <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (changed[s] && !drain_ok[s]) begin
          drained[s] <= 1'b1;
        end
      end
    end
  end

  // Finish the swap one cycle later, when no read of a changed stream is left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_late <= 1'b0;
      restart_late <= 1'b0;
      changed_late <= '0;
      empty_late <= '0;
      settle <= '0;
    end else begin
      swap_late <= swap;
      restart_late <= restart;
      for (int s = 0; s < STREAMS; s++) begin
        changed_late[s] <= changed[s];
        empty_late[s] <= active_slots[s] == 7'd0;
      end
      settle <= {settle[1:0], restart || swap};
    end
  end

  assign swap_done = swap_late;

  // Discard the beats before the boundary of a changed stream that had no old slot
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      discard[s] = restart_late && changed_late[s] && empty_late[s];
    end
  end

  // Pick each stream's start level from the table it follows
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      start_slots[s] = {1'b0, transition ? shadow_slots[s] : active_slots[s]};
    end
  end

  // Start a stream at one MTP of its own slots
  // Starts wait three cycles after a swap, until the levels show the new table and any discard.
  // A changed stream starts again from empty, once read to its boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_previous <= '0;
      reached <= '0;
      started <= '0;
      underflow_count <= '0;
    end else begin
      read_previous <= read;
      for (int s = 0; s < STREAMS; s++) begin
        // Leave out a read that the level does not show yet
        reached[s] <= read_previous[s] ? fill_level[s] > start_slots[s] : fill_level[s] >= start_slots[s];
        if ((restart && changed[s]) || underflow[s]) begin
          started[s] <= 1'b0;
        end else if (reached[s] && settle == 3'd0 && (!changed[s] || (transition && drained[s]))) begin
          started[s] <= 1'b1;
        end
        if (underflow[s] && underflow_count[s] != 8'hFF) begin
          underflow_count[s] <= underflow_count[s] + 1'b1;
        end
      end
    end
  end

  // Pass the decision to the classify stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_any <= 1'b0;
      read_select <= '0;
    end else begin
      read_valid <= beat_ready;
      read_any <= |read;
      read_select <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_stream <= '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (read[s]) begin
        read_stream <= 2'(s);
      end
    end
    read_slot <= slot;
  end

  // Classify the beat from the stream's queues
  assign header = |read_header;
  assign audio = |(read_header & read_audio);
  assign poison = |read_poison;

  always_comb begin
    phase_now = '0;
    replacing_now = 1'b0;
    enable_now = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (read_select[s]) begin
        phase_now = phase_now | sdp_phase[s];
        replacing_now = replacing_now | sdp_replacing[s];
        enable_now = enable_now | (sdp_enable[s] && template_loaded[s]);
      end
    end
  end

  always_comb begin
    replace_now = 1'b0;
    kind_now = KIND_FILL;
    if (read_any) begin
      if (header) begin
        kind_now = KIND_SDP_HEADER;
        replace_now = audio && enable_now;
      end else if (phase_now != 2'd0) begin
        kind_now = KIND_SDP_PAYLOAD;
        replace_now = replacing_now;
      end else begin
        kind_now = KIND_DATA;
      end
    end
  end

  // Track each stream's open SDP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdp_phase <= '0;
      sdp_replacing <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (read_select[s]) begin
          if (header) begin
            sdp_phase[s] <= 2'd2;
            sdp_replacing[s] <= replace_now;
          end else if (sdp_phase[s] != 2'd0) begin
            sdp_phase[s] <= sdp_phase[s] - 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      sdp_open[s] = sdp_phase[s] != 2'd0 || read_select[s];
    end
  end

  // Pick the template beat from the phase alone, so that the queue match stays off this path
  assign stream_template = template_beats[read_stream];

  always_comb begin
    case (phase_now)
      2'd2: template_index = 2'd1;
      2'd1: template_index = 2'd2;
      default: template_index = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    mux_stream <= read_stream;
    mux_read <= read_any;
    mux_slot <= read_slot;
    mux_kind <= kind_now;
    mux_poison <= read_any && poison;
    mux_replace <= replace_now;
    mux_template <= stream_template[template_index];
  end

  // Select the stream's RAM word
  assign stream_data = read_data[mux_stream];

  // Register the beat for the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mux_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= mux_kind;
    beat_slot <= mux_slot;
    beat_poison <= mux_poison;
    if (!mux_read) begin
      beat_data <= '0;
    end else if (mux_replace) begin
      beat_data <= mux_template;
    end else begin
      beat_data <= stream_data;
    end
  end

endmodule
