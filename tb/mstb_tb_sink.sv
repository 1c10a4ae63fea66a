// Downstream port sink
`timescale 1ns / 1ps
module mstb_tb_sink #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         link_rst_n,
  input  logic [159:0] dn_data,
  input  logic         dn_valid,
  output logic         dn_ready
);

  import mstb_tb_format::*;
  import mstb_tb_state::*;

  frame_t lane_frame [4];
  longint word_time [FRAME_WORDS];
  int word;
  longint frame_count;
  int reset_edges;
  bit valid_at_fall;
  bit hold;
  bit sending;
  int ready_credit;

  initial begin
    dn_ready = 1'b0;
    word = 0;
    frame_count = 0;
    reset_edges = 0;
    valid_at_fall = 1'b0;
    hold = 1'b0;
    sending = 1'b0;
    ready_credit = 0;
  end

  function automatic bit paced(int numerator, int denominator);
    ready_credit += numerator;
    if (ready_credit >= denominator) begin
      ready_credit -= denominator;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit next_ready();
    if (ready_hold[PORT]) begin
      return 1'b0;
    end
    case (ready_mode[PORT])
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return 1'($urandom_range(1, 0));
      READY_UHBR10: return paced(1, 4);
      READY_UHBR13: return paced(27, 80);
      READY_SLOW: return paced(999, 2000);
      READY_SPARSE: return $urandom_range(7, 0) == 0;
      default: return paced(1, 2);
    endcase
  endfunction

  // Check a whole frame: framing, parity, then every beat
  function automatic void finish_frame();
    payload_t payload [4];
    logic [57:0] lane_kinds [4];
    logic [51:0] marker;
    bit headers_right;
    int parity [4];
    int slot0;
    int slot;
    logic [1:0] kind;
    beat_t beat;
    int poisoned;
    int poisoned_before;
    bit head_poisoned;

    slot0 = int'((SLOT_STEP * frame_count) % MTP_SLOTS);
    for (int lane = 0; lane < loop_lanes; lane++) begin
      read_lane(lane_frame[lane], lane, payload[lane], lane_kinds[lane], marker, headers_right);
      if (!headers_right) begin
        fail($sformatf("port %0d lane %0d frame %0d: sync header is not 01", PORT, lane, frame_count));
      end
      if (marker != expected_marker(lane, slot0)) begin
        fail($sformatf("port %0d lane %0d frame %0d: marker %013h, expected %013h", PORT, lane, frame_count, marker,
                       expected_marker(lane, slot0)));
      end
      parity[lane] = parity_state(lane_frame[lane]);
      if (parity[lane] == 2) begin
        fail($sformatf("port %0d lane %0d frame %0d: RS parity wrong", PORT, lane, frame_count));
      end
      if (parity[lane] != parity[0]) begin
        fail($sformatf("port %0d frame %0d: parity inverted on some lanes only", PORT, frame_count));
      end
    end

    poisoned = 0;
    head_poisoned = 1'b0;
    spill_seen[PORT] = 1'b0;
    frame_inverted = parity[0] == 1;
    for (int b = 0; b < FRAME_BEATS; b++) begin
      kind = lane_kinds[b % 4][2 * (b / 4) +: 2];
      beat = {payload[3][32 * b +: 32], payload[2][32 * b +: 32], payload[1][32 * b +: 32], payload[0][32 * b +: 32]};
      slot = (slot0 + b) % MTP_SLOTS;
      if (slot_tracking && out_view[PORT][slot][2]) begin
        note_slot(PORT, int'(out_view[PORT][slot][1:0]), kind != KIND_FILL, word_time[beat_last_word(b)]);
      end
      poisoned_before = poisoned;
      out_beat[PORT] = sink_frames[PORT] * FRAME_BEATS + b;
      if (cut_check[PORT]) begin
        if (kind == KIND_FILL) begin
          check_cut_fill(PORT, slot);
        end else begin
          check_cut_beat(PORT, slot, kind, beat);
        end
      end else begin
        case (kind)
          KIND_DATA: check_data(PORT, slot, beat, word_time[beat_last_word(b)], poisoned);
          KIND_SDP_HEADER, KIND_SDP_PAYLOAD: check_sdp_beat(PORT, slot, kind, beat, word_time[beat_last_word(b)]);
          default: check_fill(PORT, slot);
        endcase
      end
      if (b == 0 && kind == KIND_DATA) begin
        note_head(PORT, int'(beat[35:32]));
        head_poisoned = poisoned > poisoned_before;
      end
    end
    check_frame_poison(PORT, parity[0] == 1, poisoned, head_poisoned);
    sink_frames[PORT]++;
  endfunction

  always @(posedge clk) begin
    if (!link_rst_n) begin
      reset_edges++;
      if (reset_edges > 4 && dn_valid) begin
        fail($sformatf("port %0d: valid high during link reset", PORT));
      end

      // The link domain takes the reset two link_clk edges after the pin
      // falls and the partition one edge later, so a port that was sending
      // still holds valid at the third edge
      if (reset_edges == 1) begin
        valid_at_fall = sending && dn_valid;
      end
      if (reset_edges == 3 && valid_at_fall && !dn_valid) begin
        fail($sformatf("port %0d: valid fell before the third link_clk edge of the link reset", PORT));
      end
      word = 0;
      frame_count = 0;
      hold = 1'b0;
      sending = 1'b0;
    end else begin
      reset_edges = 0;
      if (hold && !dn_valid) begin
        fail($sformatf("port %0d: valid fell without a transfer", PORT));
      end
      hold = dn_valid && !dn_ready;
      if (sending && dn_ready && !dn_valid) begin
        bubbles[PORT]++;
        if (ready_mode[PORT] != READY_RANDOM && ready_mode[PORT] != READY_ALWAYS &&
            ready_mode[PORT] != READY_SPARSE) begin
          fail($sformatf("port %0d: no word for the PHY while it is ready", PORT));
        end
      end
      if (dn_valid && dn_ready) begin
        sending = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          lane_frame[lane][40 * word +: 40] = dn_data[40 * lane +: 40];
        end
        word_time[word] = cycle;
        word++;
        if (word == FRAME_WORDS) begin
          finish_frame();
          word = 0;
          frame_count++;
        end
      end
    end
    dn_ready <= next_ready();
  end

endmodule
