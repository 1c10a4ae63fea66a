// Upstream lane source
`timescale 1ns / 1ps
module mstb_tb_source (
  input  logic         clk,
  output logic [159:0] up_data,
  output logic [3:0]   up_valid
);

  import mstb_tb_format::*;
  import mstb_tb_state::*;

  localparam int RING_FRAMES = 4;

  frame_t ring [4][RING_FRAMES];
  longint ring_frame [RING_FRAMES];
  longint lane_frame [4];
  int lane_word [4];
  logic [127:0] lane_bits [4];
  int lane_count [4];
  bit phase;

  beat_t beats [FRAME_BEATS];
  logic [1:0] kinds [FRAME_BEATS];
  int beat_tag [FRAME_BEATS];
  longint beat_index [FRAME_BEATS];

  initial begin
    up_data = '0;
    up_valid = '0;
    phase = 1'b0;
    for (int i = 0; i < RING_FRAMES; i++) begin
      ring_frame[i] = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_frame[lane] = 0;
      lane_word[lane] = 0;
      lane_bits[lane] = '0;
      lane_count[lane] = 0;
    end
  end

  // Apply table changes at an MTP start
  function automatic void mtp_start(longint frame);
    src_mtp++;
    if (window_on && done_request) begin
      for (int s = 0; s < MTP_SLOTS; s++) begin
        src_table[s] = src_next[s];
        slot_mode[s] = WINDOW_NONE;
      end
      window_on = 1'b0;
      done_request = 1'b0;
    end
    if (window_request) begin
      for (int s = 0; s < MTP_SLOTS; s++) begin
        if (src_table[s] == src_next[s]) begin
          slot_mode[s] = WINDOW_NONE;
        end else if (src_table[s] == 0) begin
          slot_mode[s] = WINDOW_ADD;
        end else if (src_next[s] == 0) begin
          slot_mode[s] = WINDOW_REMOVE;
        end else begin
          slot_mode[s] = WINDOW_FILL;
        end
      end
      window_on = 1'b1;
      window_request = 1'b0;
      window_frame = frame;
    end
  endfunction

  // Choose the beat of one slot and record it
  function automatic void slot_beat(int b, int slot, longint frame, bit poison);
    int tag;
    logic [1:0] window;
    longint index;
    int r;

    tag = int'(src_table[slot]);
    window = WINDOW_NONE;
    if (window_on) begin
      case (slot_mode[slot])
        WINDOW_ADD: begin
          tag = int'(src_next[slot]);
          window = WINDOW_ADD;
        end
        WINDOW_REMOVE: begin
          window = WINDOW_REMOVE;
        end
        WINDOW_FILL: begin
          tag = 0;
        end
        default: begin
        end
      endcase
    end

    beat_tag[b] = 0;
    if (tag == 0 || src_index[tag] >= src_limit[tag] ||
        (tag == hole_tag && (frame == hole_frame || (frame * FRAME_BEATS + b >= hole_from &&
                                                     frame * FRAME_BEATS + b < hole_to)))) begin
      beats[b] = fill_beat(slot);
      kinds[b] = KIND_FILL;
      return;
    end

    index = src_index[tag];
    src_index[tag]++;
    scheduled_beat(tag, index, beats[b], kinds[b]);
    beat_tag[b] = tag;
    beat_index[b] = index;

    r = int'(index % RING);
    rec_window[tag][r] = window;
    rec_frame[tag][r] = int'(frame);
    rec_mtp_first[tag][r] = src_tag_mtp[tag] != src_mtp;
    rec_poison[tag][r] = poison;
    rec_corrupt[tag][r] = 1'b0;
    src_tag_mtp[tag] = src_mtp;

    // Note the earliest cycle at which the beat can be in its stream buffer. The frame leaves the source over
    // 2 * FRAME_WORDS cycles from now, and the spine reads it out only after its last word, at most three beats
    // in any five cycles.
    rec_ready[tag][r] = cycle + 2 * FRAME_WORDS + 5 * (b / 3) + b % 3;
  endfunction

  // Compare a reference frame with the bench's own and keep what the
  // design must pass on: errors of uncorrectable codewords only
  function automatic frame_t file_frame(longint frame, int lane, frame_t clean, inout bit changed);
    frame_t received;
    frame_t kept;
    logic [19:0] outcome;
    logic [3:0] status;
    int count;
    int positions [3];
    logic [9:0] magnitudes [3];
    int root_inside;
    int verdict;

    for (int w = 0; w < FRAME_WORDS; w++) begin
      received[40 * w +: 40] = file_words[99 * frame + w][40 * lane +: 40];
    end
    outcome = file_outcome[4 * frame + lane];
    if (outcome[19:12] != 8'(frame) || outcome[11:8] != 4'(lane)) begin
      fail($sformatf("reference outcome line %0d names frame %0d lane %0d", 4 * frame + lane, outcome[19:12],
                     outcome[11:8]));
    end

    kept = clean;
    for (int c = 0; c < 2; c++) begin
      status = (c == 0) ? outcome[3:0] : outcome[7:4];
      count = 0;
      for (int p = 0; p < CODE_LENGTH; p++) begin
        if (received[10 * frame_symbol(c, p) +: 10] != clean[10 * frame_symbol(c, p) +: 10]) begin
          if (count < 3) begin
            positions[count] = p;
            magnitudes[count] = received[10 * frame_symbol(c, p) +: 10] ^ clean[10 * frame_symbol(c, p) +: 10];
          end
          count++;
        end
      end
      if (count > 3 && status != 3) begin
        fail($sformatf("reference frame %0d lane %0d codeword %0d: %0d symbol errors but outcome %0d", frame, lane, c,
                       count, status));
      end
      if (count < 3 && int'(status) != count) begin
        fail($sformatf("reference frame %0d lane %0d codeword %0d: %0d symbol errors but outcome %0d", frame, lane, c,
                       count, status));
      end
      if (count == 3) begin
        verdict = classify_errors(positions, magnitudes, root_inside);
        if (status != 3 || verdict == CLASS_MISCORRECTED) begin
          fail($sformatf("reference frame %0d lane %0d codeword %0d: three errors, outcome %0d, bench class %0d", frame,
                         lane, c, status, verdict));
        end
      end
      if (status == 3) begin
        for (int p = 0; p < CODE_LENGTH; p++) begin
          kept[10 * frame_symbol(c, p) +: 10] = received[10 * frame_symbol(c, p) +: 10];
        end
      end
    end
    if (kept != clean) begin
      changed = 1'b1;
    end
    return kept;
  endfunction

  // Record the content that uncorrectable codewords leave in each data beat
  function automatic void record_corrupt(frame_t kept [4]);
    payload_t payload [4];
    logic [57:0] lane_kinds;
    logic [51:0] marker;
    bit headers_right;
    beat_t beat;

    for (int lane = 0; lane < loop_lanes; lane++) begin
      read_lane(kept[lane], lane, payload[lane], lane_kinds, marker, headers_right);
      for (int k = 0; k < loop_blocks; k++) begin
        if (lane_kinds[2 * k +: 2] != kinds[4 * k + lane] || !headers_right) begin
          fail("reference frame has a sync header error in an uncorrectable codeword");
        end
      end
    end
    for (int b = 0; b < FRAME_BEATS; b++) begin
      beat = {payload[3][32 * b +: 32], payload[2][32 * b +: 32], payload[1][32 * b +: 32], payload[0][32 * b +: 32]};
      if (beat != beats[b]) begin
        if (beat_tag[b] == 0 || kinds[b] != KIND_DATA) begin
          fail($sformatf("reference frame corrupts beat %0d, which is not a data beat", b));
        end
        rec_corrupt[beat_tag[b]][beat_index[b] % RING] = 1'b1;
        corrupt_beat[corrupt_key(beat_tag[b], beat_index[b])] = beat;
      end
    end
  endfunction

  function automatic void generate_frame(longint frame);
    int plan;
    bit poison;
    bit fill_region;
    int slot0;
    int slot;
    payload_t payload;
    logic [57:0] lane_kinds;
    frame_t lanes [4];
    bit changed;

    plan = -1;
    if (fec_base >= 0 && frame >= fec_base && frame < fec_base + PLAN_FRAMES) begin
      plan = int'(frame - fec_base);
    end
    poison = plan >= 0 && fec_uncorrectable[plan];
    fill_region = plan >= 0 && fec_fill[plan];
    if (frame < file_frames) begin
      for (int lane = 0; lane < loop_lanes; lane++) begin
        if (file_outcome[4 * frame + lane][3:0] == 4'd3 || file_outcome[4 * frame + lane][7:4] == 4'd3) begin
          poison = 1'b1;
        end
      end
    end

    for (int t = 0; t < TAGS; t++) begin
      if (sched_request[t]) begin
        sched_on[t] = 1'b1;
        sched_base[t] = src_index[t];
        sched_request[t] = 1'b0;
      end
    end

    // Beats in slot order
    slot0 = int'((start_slot + SLOT_STEP * frame) % MTP_SLOTS);
    for (int b = 0; b < FRAME_BEATS; b++) begin
      slot = (slot0 + b) % MTP_SLOTS;
      if (slot == 0) begin
        if (frame * FRAME_BEATS + b >= table_at) begin
          for (int s = 0; s < MTP_SLOTS; s++) begin
            src_table[s] = src_next[s];
          end
          table_at = NEVER;
        end
        mtp_start(frame);
      end
      if (fill_region && b >= 20 && b < 60) begin
        beats[b] = fill_beat(slot);
        kinds[b] = KIND_FILL;
        beat_tag[b] = 0;
      end else begin
        slot_beat(b, slot, frame, poison);
      end
    end

    // Lanes, then planned symbol errors
    for (int lane = 0; lane < loop_lanes; lane++) begin
      for (int b = 0; b < FRAME_BEATS; b++) begin
        payload[32 * b +: 32] = beats[b][32 * lane +: 32];
      end
      for (int k = 0; k < loop_blocks; k++) begin
        lane_kinds[2 * k +: 2] = kinds[4 * k + lane];
      end
      lanes[lane] = build_lane(lane, payload, lane_kinds, 6'(slot0),
                               marker_corrupt || marker_missing(lane, frame));
      if (plan >= 0) begin
        for (int c = 0; c < 2; c++) begin
          for (int e = 0; e < fec_errors[plan][lane][c]; e++) begin
            lanes[lane][10 * fec_symbol[plan][lane][c][e] +: 10] ^= fec_magnitude[plan][lane][c][e];
          end
        end
      end
    end

    if (frame < file_frames) begin
      changed = 1'b0;
      for (int lane = 0; lane < loop_lanes; lane++) begin
        lanes[lane] = file_frame(frame, lane, lanes[lane], changed);
      end
      if (changed) begin
        record_corrupt(lanes);
      end
      for (int lane = 0; lane < loop_lanes; lane++) begin
        for (int w = 0; w < FRAME_WORDS; w++) begin
          lanes[lane][40 * w +: 40] = file_words[99 * frame + w][40 * lane +: 40];
        end
      end
    end

    for (int lane = 0; lane < loop_lanes; lane++) begin
      ring[lane][frame % RING_FRAMES] = lanes[lane];
    end
    ring_frame[frame % RING_FRAMES] = frame;
    gen_frame = frame + 1;
  endfunction

  function automatic logic [39:0] next_word(int lane);
    longint frame;
    logic [39:0] word;

    frame = lane_frame[lane];
    while (gen_frame <= frame) begin
      generate_frame(gen_frame);
    end
    if (ring_frame[frame % RING_FRAMES] != frame) begin
      fail($sformatf("source lane %0d fell more than %0d frames behind", lane, RING_FRAMES - 1));
    end
    word = ring[lane][frame % RING_FRAMES][40 * lane_word[lane] +: 40];
    lane_word[lane]++;
    if (lane_word[lane] == FRAME_WORDS) begin
      lane_word[lane] = 0;
      lane_frame[lane]++;
    end
    return word;
  endfunction

  // Send one word a lane every other cycle
  always @(posedge clk) begin
    logic [159:0] data;
    logic [3:0] valid;

    data = up_data;
    valid = '0;
    phase = !phase;
    if (src_started && phase) begin
      for (int lane = 0; lane < loop_lanes; lane++) begin
        if (stall_request[lane] > 0) begin
          stall_request[lane]--;
        end else if (lane_word[lane] == pause_word && lane_count[lane] < 40 && !paused[lane]) begin
          paused[lane] = 1'b1;
        end else begin
          paused[lane] = 1'b0;
          if (slip_request[lane] > 0) begin
            lane_bits[lane] = {lane_bits[lane][126:0], 1'b0};
            lane_count[lane]++;
            slip_request[lane]--;
          end
          while (lane_count[lane] < 40) begin
            lane_bits[lane] = lane_bits[lane] | ({88'd0, next_word(lane)} << lane_count[lane]);
            lane_count[lane] += 40;
          end
          data[40 * lane +: 40] = lane_bits[lane][39:0];
          lane_bits[lane] = lane_bits[lane] >> 40;
          lane_count[lane] -= 40;
          valid[lane] = 1'b1;

          // Note when the lane has sent a whole frame
          if (lane_word[lane] == 0) begin
            sent_frame[lane] = lane_frame[lane] - 1;
            sent_cycle[lane] = cycle;
          end
        end
      end
    end
    up_data <= data;
    up_valid <= valid;
  end

endmodule
