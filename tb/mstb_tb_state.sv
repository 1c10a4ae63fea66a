// Bench state and beat checks
package mstb_tb_state;

  import mstb_tb_format::*;

  localparam int PORTS = 4;
  localparam int TAGS = 16;
  localparam int RING = 16384;
  localparam int STREAMS = mstb_pkg::STREAMS;
  localparam int PLAN_FRAMES = 64;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Slot modes while the source waits for a table switch
  localparam logic [1:0] WINDOW_NONE = 2'd0;
  localparam logic [1:0] WINDOW_ADD = 2'd1;
  localparam logic [1:0] WINDOW_REMOVE = 2'd2;
  localparam logic [1:0] WINDOW_FILL = 2'd3;

  // Downstream ready patterns
  localparam int READY_UHBR20 = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_UHBR10 = 3;
  localparam int READY_UHBR13 = 4;
  localparam int READY_SLOW = 5;
  localparam int READY_SPARSE = 6;

  longint cycle;
  bit failed;

  // Source tables and schedules
  int start_slot;
  logic [3:0] src_table [64];
  logic [3:0] src_next [64];
  logic [1:0] slot_mode [64];
  bit window_request;
  bit window_on;
  bit done_request;
  longint window_frame;
  longint src_mtp;
  longint gen_frame;
  int sdp_group [TAGS];
  int data_group [TAGS];
  bit sdp_audio_only [TAGS];
  bit sched_request [TAGS];
  bit sched_on [TAGS];
  longint sched_base [TAGS];
  longint src_index [TAGS];
  longint src_limit [TAGS];
  longint src_tag_mtp [TAGS];

  // A frame, or a range of upstream beats, in which one tag's slots carry fill
  longint hole_frame;
  longint hole_from;
  longint hole_to;
  int hole_tag;
  bit src_started;

  // Upstream beats are numbered frame times FRAME_BEATS plus beat. From the MTP start at or after this one the
  // source takes src_next.
  longint table_at;

  // Records of every beat sent, by tag and schedule position
  logic [1:0] rec_window [TAGS][RING];
  int rec_frame [TAGS][RING];
  bit rec_mtp_first [TAGS][RING];
  bit rec_poison [TAGS][RING];
  bit rec_corrupt [TAGS][RING];
  longint rec_ready [TAGS][RING];
  beat_t corrupt_beat [longint];

  // Lane faults
  int stall_request [4];
  int slip_request [4];
  bit marker_corrupt;
  longint marker_miss_from [4];
  longint marker_miss_to [4];
  int marker_miss_every [4];

  // Skip one word time on every lane before this word of each frame (-1: never)
  int pause_word;
  bit paused [4];

  // Upstream timing: the last frame that each lane has sent whole, and when
  longint sent_frame [4];
  longint sent_cycle [4];

  // Symbol error plan, from frame fec_base on
  longint fec_base;
  int fec_errors [PLAN_FRAMES][4][2];
  int fec_symbol [PLAN_FRAMES][4][2][3];
  logic [9:0] fec_magnitude [PLAN_FRAMES][4][2][3];
  bit fec_fill [PLAN_FRAMES];
  bit fec_uncorrectable [PLAN_FRAMES];

  // Reference vectors played before the source's own frames
  int file_frames;
  logic [159:0] file_words [2376];
  logic [19:0] file_outcome [96];

  // Sink expectations
  bit tag_ok [PORTS][TAGS];
  longint expect_index [PORTS][TAGS];
  longint segment_first [PORTS][TAGS];
  longint segment_last [PORTS][TAGS];
  bit add_delivered [PORTS][TAGS];
  bit remove_skipped [PORTS][TAGS];
  bit first_at_mtp [PORTS][TAGS];
  bit gap_ok;
  bit frame_inverted;
  longint damaged_beats;
  bit gap_seen [PORTS];
  longint relock_frame;
  longint delivered [PORTS];
  longint window_from;
  longint window_to;
  longint window_beats;
  int ready_mode [PORTS];
  bit ready_hold [PORTS];
  bit overflow_ok [PORTS];
  bit spill_ok [PORTS];
  bit spill_seen [PORTS];
  longint overflow_lost [PORTS];
  longint tag_lost [TAGS];
  longint bubbles [PORTS];
  int poisoned_frames [PORTS];
  int spilled_frames [PORTS];
  int head_poison_frames [PORTS];
  longint head_frame [PORTS];
  longint head_index [PORTS];
  longint sink_frames [PORTS];

  // Tables known to the sinks while no switch runs
  bit static_tables;
  logic [2:0] out_view [PORTS][64];
  logic [2:0] sel_view [PORTS][TAGS];

  // Tables before a switch; the views above then hold those after it
  bit slot_rule;
  logic [2:0] out_before [PORTS][64];
  logic [2:0] sel_before [PORTS][TAGS];

  // Changed streams: no old tag after the first new one
  bit order_on [PORTS][4];
  logic [3:0] order_old [PORTS][4];
  logic [3:0] order_new [PORTS][4];
  bit order_seen_new [PORTS][4];

  // Audio SDP templates
  bit replace_on [PORTS][4];
  logic [31:0] template_now [PORTS][4][12];
  logic [31:0] template_next [PORTS][4][12];
  bit template_pending [PORTS][4];
  bit template_none [PORTS][4];
  longint template_deadline [PORTS][4];
  int template_old_hits [PORTS][4];
  int template_new_hits [PORTS][4];
  int sdp_part [PORTS][4];
  beat_t sdp_held [PORTS][4][3];
  longint sdp_stamp [PORTS][4];
  int sdp_done [PORTS];

  // SDPs that fill splits, counted instead of stopping the run when split_count is set
  bit split_count;
  bit sdp_split_open [PORTS][4];
  int sdp_splits [PORTS];
  longint sdp_header_beat [PORTS][4];
  int sdp_header_slot [PORTS][4];
  longint out_beat [PORTS];

  // Ports whose buffer drops beats under SDPs: every beat is checked on its own
  bit cut_check [PORTS];
  longint cut_last [PORTS];
  int cut_part [PORTS];
  longint cut_header [PORTS];
  int cut_replaced_open [PORTS];
  int cut_errors [PORTS];
  int cut_data [PORTS];
  int cut_kept [PORTS];
  int cut_whole [PORTS];
  int cut_payload_data [PORTS];
  int cut_wrong_header [PORTS];

  // Underflows seen at the ports. A stream's slot with fill right after one with a beat is an underflow when the
  // stream's next beat is data, or an SDP header that cannot have reached the buffer yet (underflows_sure). When
  // the header may have arrived, the fill may instead wait for its payload beats (underflows_seen counts both).
  bit slot_tracking;
  bit slot_had_beat [PORTS][4];
  longint underflows_seen [PORTS][4];
  longint underflows_sure [PORTS][4];

  function automatic void fail(string message);
    if (!failed) begin
      $display("[%0d] BENCH FAIL %s", cycle, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void init_state();
    cycle = 0;
    failed = 1'b0;
    start_slot = 0;
    window_request = 1'b0;
    window_on = 1'b0;
    done_request = 1'b0;
    window_frame = 0;
    src_mtp = 0;
    gen_frame = 0;
    src_started = 1'b0;
    hole_frame = NEVER;
    hole_from = NEVER;
    hole_to = NEVER;
    hole_tag = 0;
    table_at = NEVER;
    split_count = 1'b0;
    marker_corrupt = 1'b0;
    pause_word = -1;
    fec_base = -1;
    file_frames = 0;
    gap_ok = 1'b0;
    frame_inverted = 1'b0;
    damaged_beats = 0;
    relock_frame = NEVER;
    window_from = NEVER;
    window_to = NEVER;
    window_beats = 0;
    static_tables = 1'b0;
    slot_tracking = 1'b0;
    slot_rule = 1'b0;
    for (int s = 0; s < 64; s++) begin
      src_table[s] = 0;
      src_next[s] = 0;
      slot_mode[s] = WINDOW_NONE;
    end
    for (int t = 0; t < TAGS; t++) begin
      sdp_group[t] = 0;
      data_group[t] = 1;
      sdp_audio_only[t] = 1'b0;
      sched_request[t] = 1'b0;
      sched_on[t] = 1'b0;
      sched_base[t] = 0;
      src_index[t] = 0;
      src_limit[t] = NEVER;
      src_tag_mtp[t] = -1;
      for (int r = 0; r < RING; r++) begin
        rec_window[t][r] = WINDOW_NONE;
        rec_frame[t][r] = 0;
        rec_mtp_first[t][r] = 1'b0;
        rec_poison[t][r] = 1'b0;
        rec_corrupt[t][r] = 1'b0;
        rec_ready[t][r] = 0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      stall_request[lane] = 0;
      slip_request[lane] = 0;
      paused[lane] = 1'b0;
      sent_frame[lane] = -1;
      sent_cycle[lane] = 0;
      marker_miss_from[lane] = NEVER;
      marker_miss_to[lane] = NEVER;
      marker_miss_every[lane] = 1;
    end
    for (int f = 0; f < PLAN_FRAMES; f++) begin
      fec_fill[f] = 1'b0;
      fec_uncorrectable[f] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int c = 0; c < 2; c++) begin
          fec_errors[f][lane][c] = 0;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      gap_seen[p] = 1'b0;
      delivered[p] = 0;
      ready_mode[p] = READY_UHBR20;
      ready_hold[p] = 1'b0;
      overflow_ok[p] = 1'b0;
      spill_ok[p] = 1'b0;
      spill_seen[p] = 1'b0;
      overflow_lost[p] = 0;
      bubbles[p] = 0;
      poisoned_frames[p] = 0;
      spilled_frames[p] = 0;
      head_poison_frames[p] = 0;
      head_frame[p] = -1;
      head_index[p] = -1;
      sink_frames[p] = 0;
      sdp_done[p] = 0;
      sdp_splits[p] = 0;
      out_beat[p] = 0;
      cut_check[p] = 1'b0;
      cut_last[p] = -1;
      cut_part[p] = 0;
      cut_header[p] = -1;
      cut_replaced_open[p] = 0;
      cut_errors[p] = 0;
      cut_data[p] = 0;
      cut_kept[p] = 0;
      cut_whole[p] = 0;
      cut_payload_data[p] = 0;
      cut_wrong_header[p] = 0;
      for (int t = 0; t < TAGS; t++) begin
        tag_lost[t] = 0;
        tag_ok[p][t] = 1'b0;
        expect_index[p][t] = -1;
        segment_first[p][t] = -1;
        segment_last[p][t] = -1;
        add_delivered[p][t] = 1'b0;
        remove_skipped[p][t] = 1'b0;
        first_at_mtp[p][t] = 1'b0;
        sel_view[p][t] = 3'b000;
        sel_before[p][t] = 3'b000;
      end
      for (int s = 0; s < 64; s++) begin
        out_view[p][s] = 3'b000;
        out_before[p][s] = 3'b000;
      end
      for (int s = 0; s < 4; s++) begin
        order_on[p][s] = 1'b0;
        order_old[p][s] = 0;
        order_new[p][s] = 0;
        order_seen_new[p][s] = 1'b0;
        replace_on[p][s] = 1'b0;
        slot_had_beat[p][s] = 1'b0;
        underflows_seen[p][s] = 0;
        underflows_sure[p][s] = 0;
        template_pending[p][s] = 1'b0;
        template_none[p][s] = 1'b0;
        template_deadline[p][s] = NEVER;
        template_old_hits[p][s] = 0;
        template_new_hits[p][s] = 0;
        sdp_part[p][s] = 0;
        sdp_split_open[p][s] = 1'b0;
        sdp_header_beat[p][s] = -1;
        sdp_header_slot[p][s] = -1;
        for (int w = 0; w < 12; w++) begin
          template_now[p][s][w] = 0;
          template_next[p][s][w] = 0;
        end
      end
    end
  endfunction

  // Planned missing markers of a lane
  function automatic bit marker_missing(int lane, longint frame);
    if (frame < marker_miss_from[lane] || frame >= marker_miss_to[lane]) begin
      return 1'b0;
    end
    return (frame - marker_miss_from[lane]) % marker_miss_every[lane] == 0;
  endfunction

  function automatic longint corrupt_key(int tag, longint index);
    return (longint'(tag) << 40) | index;
  endfunction

  // Schedule of a tag: before sched_base every beat is data; after it, units of
  // data_group data beats followed by sdp_group SDPs of three beats
  function automatic longint unit_length(int tag);
    return longint'(data_group[tag] + 3 * sdp_group[tag]);
  endfunction

  function automatic longint data_position(int tag, longint n);
    longint offset;

    if (!sched_on[tag] || n < sched_base[tag]) begin
      return n;
    end
    offset = n - sched_base[tag];
    return sched_base[tag] + (offset / data_group[tag]) * unit_length(tag) + offset % data_group[tag];
  endfunction

  function automatic void position_content(int tag, longint index, output bit is_sdp, output longint number,
                                           output int part);
    longint offset;
    longint unit;
    longint unit_offset;

    is_sdp = 1'b0;
    number = index;
    part = 0;
    if (!sched_on[tag] || index < sched_base[tag]) begin
      return;
    end
    offset = index - sched_base[tag];
    unit = offset / unit_length(tag);
    unit_offset = offset % unit_length(tag);
    if (unit_offset < data_group[tag]) begin
      number = sched_base[tag] + unit * data_group[tag] + unit_offset;
    end else begin
      is_sdp = 1'b1;
      number = unit * sdp_group[tag] + (unit_offset - data_group[tag]) / 3;
      part = int'((unit_offset - data_group[tag]) % 3);
    end
  endfunction

  function automatic logic [7:0] sdp_type(int tag, longint number);
    return (number % 4 == 3 && !sdp_audio_only[tag]) ? 8'h05 : 8'h02;
  endfunction

  // Content and kind of a tag's beat at a schedule position
  function automatic void scheduled_beat(int tag, longint index, output beat_t beat, output logic [1:0] kind);
    bit is_sdp;
    longint number;
    int part;

    position_content(tag, index, is_sdp, number, part);
    if (is_sdp) begin
      beat = sdp_beat(4'(tag), 32'(number), part, sdp_type(tag, number));
      kind = (part == 0) ? KIND_SDP_HEADER : KIND_SDP_PAYLOAD;
    end else begin
      beat = data_beat(4'(tag), 32'(number));
      kind = KIND_DATA;
    end
  endfunction

  function automatic int stream_tag(int port, int stream);
    for (int t = 1; t < TAGS; t++) begin
      if (sel_view[port][t] == {1'b1, 2'(stream)}) begin
        return t;
      end
    end
    return 0;
  endfunction

  function automatic bit skip_allowed(int port, int tag, longint index);
    logic [1:0] window;

    window = rec_window[tag][index % RING];
    if (window == WINDOW_ADD) begin
      return !add_delivered[port][tag];
    end
    if (window == WINDOW_REMOVE) begin
      remove_skipped[port][tag] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Account for a delivered beat at its schedule position
  function automatic void take_position(int port, int tag, longint index, inout int poisoned);
    int r;

    r = int'(index % RING);
    if (index >= src_index[tag]) begin
      fail($sformatf("port %0d tag %0d: beat %0d delivered but never sent", port, tag, index));
    end
    if (src_index[tag] - index > RING - 256) begin
      fail($sformatf("port %0d tag %0d: beat %0d is older than the bench keeps", port, tag, index));
    end

    if (expect_index[port][tag] < 0) begin
      if (first_at_mtp[port][tag] && !rec_mtp_first[tag][r]) begin
        fail($sformatf("port %0d tag %0d: first beat %0d of an added stream is not its first in the MTP", port,
                       tag, index));
      end
      first_at_mtp[port][tag] = 1'b0;
      segment_first[port][tag] = index;
    end else if (index < expect_index[port][tag]) begin
      fail($sformatf("port %0d tag %0d: beat %0d repeated or out of order (expected %0d)", port, tag, index,
                     expect_index[port][tag]));
    end else if (index > expect_index[port][tag]) begin
      if (overflow_ok[port]) begin
        overflow_lost[port] += index - expect_index[port][tag];
        tag_lost[tag] += index - expect_index[port][tag];
      end else if (gap_ok) begin
        gap_seen[port] = 1'b1;
        if (rec_frame[tag][r] < relock_frame) begin
          relock_frame = rec_frame[tag][r];
        end
      end else begin
        for (longint q = expect_index[port][tag]; q < index; q++) begin
          if (!skip_allowed(port, tag, q)) begin
            fail($sformatf("port %0d tag %0d: beat %0d lost (next delivered is %0d)", port, tag, q, index));
          end
        end
      end
    end

    if (rec_window[tag][r] == WINDOW_ADD) begin
      add_delivered[port][tag] = 1'b1;
    end
    if (rec_window[tag][r] == WINDOW_REMOVE && remove_skipped[port][tag]) begin
      fail($sformatf("port %0d tag %0d: beat %0d delivered after an earlier beat of its removed slots was dropped",
                     port, tag, index));
    end
    if (rec_poison[tag][r]) begin
      poisoned++;
    end

    // A full poison queue may send a beat poisoned if a poisoned beat of its tag stood behind it in the buffer
    if (spill_ok[port] && !rec_poison[tag][r]) begin
      for (longint q = index + 1; q <= index + 128 && q < src_index[tag]; q++) begin
        if (rec_poison[tag][q % RING]) begin
          spill_seen[port] = 1'b1;
          break;
        end
      end
    end
    expect_index[port][tag] = index + 1;
    segment_last[port][tag] = index;
  endfunction

  function automatic void check_order(int port, int tag);
    for (int s = 0; s < 4; s++) begin
      if (order_on[port][s]) begin
        if (tag == int'(order_new[port][s])) begin
          order_seen_new[port][s] = 1'b1;
        end else if (tag == int'(order_old[port][s]) && order_seen_new[port][s]) begin
          fail($sformatf("port %0d stream %0d: beat of old tag %0d after the first beat of new tag %0d", port, s,
                         tag, order_new[port][s]));
        end
      end
    end
  endfunction

  function automatic int slot_stream(int port, int slot);
    if (!out_view[port][slot][2]) begin
      fail($sformatf("port %0d: beat in output slot %0d, which has no stream", port, slot));
    end
    return int'(out_view[port][slot][1:0]);
  endfunction

  // A tag's beat takes a slot of its stream in the tables before or after a switch
  function automatic bit slot_allowed(int port, int slot, int tag);
    return (sel_before[port][tag][2] && out_before[port][slot] == sel_before[port][tag]) ||
           (sel_view[port][tag][2] && out_view[port][slot] == sel_view[port][tag]);
  endfunction

  function automatic void check_data(int port, int slot, beat_t beat, longint stamp, inout int poisoned);
    int tag;
    logic [31:0] n;
    longint index;
    bit pattern;
    int stream;

    tag = int'(beat[35:32]);
    n = beat[31:0];
    pattern = beat[39:36] == 4'hA && beat == data_beat(4'(tag), n);
    if (pattern) begin
      index = data_position(tag, longint'(n));
    end else begin
      index = -1;
      for (int t = 1; t < TAGS; t++) begin
        if (tag_ok[port][t] && expect_index[port][t] >= 0) begin
          if (corrupt_beat.exists(corrupt_key(t, expect_index[port][t]))) begin
            if (corrupt_beat[corrupt_key(t, expect_index[port][t])] == beat) begin
              tag = t;
              index = expect_index[port][t];
            end
          end
        end
      end
      // A lane that slipped a bit damages its frame, which then arrives poisoned
      if (index < 0 && gap_ok && frame_inverted) begin
        damaged_beats++;
        return;
      end
      if (index < 0) begin
        fail($sformatf("port %0d slot %0d: data beat %032h is neither a bench pattern nor an expected uncorrectable one",
                       port, slot, beat));
      end
    end

    if (tag == 0 || !tag_ok[port][tag]) begin
      fail($sformatf("port %0d slot %0d: beat %0d of tag %0d, which this port does not take", port, slot,
                     longint'(n), tag));
    end
    if (slot_rule && !slot_allowed(port, slot, tag)) begin
      fail($sformatf("port %0d slot %0d: beat %0d of tag %0d in a slot of neither its old nor its new stream", port,
                     slot, index, tag));
    end
    if (pattern && rec_corrupt[tag][index % RING] && index < src_index[tag]) begin
      fail($sformatf("port %0d tag %0d: beat %0d of an uncorrectable codeword arrived changed", port, tag, index));
    end
    if (static_tables) begin
      stream = slot_stream(port, slot);
      if (sel_view[port][tag] != {1'b1, 2'(stream)}) begin
        fail($sformatf("port %0d slot %0d: tag %0d in a slot of stream %0d", port, slot, tag, stream));
      end
      if (sdp_part[port][stream] != 0) begin
        fail($sformatf("port %0d stream %0d: data beat inside an SDP", port, stream));
      end
    end

    check_order(port, tag);
    take_position(port, tag, index, poisoned);
    delivered[port]++;
    if (stamp >= window_from && stamp < window_to) begin
      window_beats++;
    end
  endfunction

  function automatic bit template_match(int port, int stream, bit next, int beat_number, beat_t beat);
    beat_t expected;

    for (int j = 0; j < 4; j++) begin
      if (next) begin
        expected[32 * j +: 32] = template_next[port][stream][4 * beat_number + j];
      end else begin
        expected[32 * j +: 32] = template_now[port][stream][4 * beat_number + j];
      end
    end
    return beat == expected;
  endfunction

  function automatic void finish_sdp(int port, int stream, int tag);
    longint index;
    bit is_sdp;
    longint number;
    int part;
    bit now_match;
    bit next_match;
    int poisoned;

    index = expect_index[port][tag];
    if (index < 0) begin
      fail($sformatf("port %0d tag %0d: SDP before the first data beat", port, tag));
    end
    position_content(tag, index, is_sdp, number, part);
    if (!is_sdp || part != 0) begin
      fail($sformatf("port %0d tag %0d: SDP where beat %0d should be data", port, tag, index));
    end

    if (sdp_type(tag, number) == 8'h02 && replace_on[port][stream]) begin
      now_match = 1'b1;
      next_match = template_pending[port][stream];
      for (int k = 0; k < 3; k++) begin
        // Before the first template is loaded, an audio SDP leaves as it came
        if (template_none[port][stream]) begin
          now_match = now_match &&
                      sdp_held[port][stream][k] == sdp_beat(4'(tag), 32'(number), k, sdp_type(tag, number));
        end else begin
          now_match = now_match && template_match(port, stream, 1'b0, k, sdp_held[port][stream][k]);
        end
        next_match = next_match && template_match(port, stream, 1'b1, k, sdp_held[port][stream][k]);
      end
      if (next_match) begin
        template_now[port][stream] = template_next[port][stream];
        template_pending[port][stream] = 1'b0;
        template_none[port][stream] = 1'b0;
        template_new_hits[port][stream]++;
      end else if (now_match) begin
        if (template_pending[port][stream] && sdp_stamp[port][stream] > template_deadline[port][stream]) begin
          fail($sformatf("port %0d stream %0d: audio SDP %0d still has the old template after the reload", port,
                         stream, number));
        end
        template_old_hits[port][stream]++;
      end else begin
        fail($sformatf("port %0d stream %0d: audio SDP %0d matches no single template (%032h %032h %032h)", port,
                       stream, number, sdp_held[port][stream][0], sdp_held[port][stream][1],
                       sdp_held[port][stream][2]));
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (sdp_held[port][stream][k] != sdp_beat(4'(tag), 32'(number), k, sdp_type(tag, number))) begin
          fail($sformatf("port %0d tag %0d: beat %0d of SDP %0d changed to %032h", port, tag, k, number,
                         sdp_held[port][stream][k]));
        end
      end
    end

    poisoned = 0;
    for (int k = 0; k < 3; k++) begin
      take_position(port, tag, index + k, poisoned);
    end
    sdp_done[port]++;
  endfunction

  function automatic void check_sdp_beat(int port, int slot, logic [1:0] kind, beat_t beat, longint stamp);
    int stream;
    int tag;
    int part;

    if (!static_tables && gap_ok && frame_inverted) begin
      damaged_beats++;
      return;
    end
    if (!static_tables) begin
      fail($sformatf("port %0d slot %0d: SDP beat while no SDP is sent", port, slot));
    end
    stream = slot_stream(port, slot);
    tag = stream_tag(port, stream);
    if (tag == 0) begin
      fail($sformatf("port %0d slot %0d: SDP beat in stream %0d, which takes no tag", port, slot, stream));
    end
    part = sdp_part[port][stream];
    if (kind == KIND_SDP_HEADER && part != 0) begin
      fail($sformatf("port %0d stream %0d: SDP header inside an SDP", port, stream));
    end
    if (kind == KIND_SDP_PAYLOAD && part == 0) begin
      fail($sformatf("port %0d stream %0d: SDP payload beat without a header", port, stream));
    end
    if (part == 0) begin
      sdp_stamp[port][stream] = stamp;
      sdp_header_beat[port][stream] = out_beat[port];
      sdp_header_slot[port][stream] = slot;
    end
    sdp_held[port][stream][part] = beat;
    part++;
    if (part == 3) begin
      finish_sdp(port, stream, tag);
      part = 0;
      if (sdp_split_open[port][stream]) begin
        sdp_splits[port]++;
        sdp_split_open[port][stream] = 1'b0;
      end
    end
    sdp_part[port][stream] = part;
  endfunction

  // Fill in a stream's slot between an SDP header and its second payload beat splits the SDP
  function automatic void check_fill(int port, int slot);
    int stream;
    string message;

    if (!static_tables || !out_view[port][slot][2]) begin
      return;
    end
    stream = int'(out_view[port][slot][1:0]);
    if (sdp_part[port][stream] == 0 || sdp_split_open[port][stream]) begin
      return;
    end
    message = $sformatf("port %0d stream %0d: fill at output beat %0d (slot %0d) splits the SDP of beat %0d (slot %0d)",
                        port, stream, out_beat[port], slot, sdp_header_beat[port][stream],
                        sdp_header_slot[port][stream]);
    if (!split_count) begin
      fail(message);
    end
    if (sdp_splits[port] < 3) begin
      $display("[%0d] %s", cycle, message);
    end
    sdp_split_open[port][stream] = 1'b1;
  endfunction

  // Schedule position of an SDP's beat
  function automatic longint sdp_position(int tag, longint number, int part);
    return sched_base[tag] + (number / sdp_group[tag]) * unit_length(tag) + data_group[tag] +
           3 * (number % sdp_group[tag]) + part;
  endfunction

  // Schedule position of a bench beat of a tag, -1 for any other content; part is -1 for a data beat
  function automatic longint bench_position(int tag, beat_t beat, output int part);
    logic [31:0] number;

    part = -1;
    if (beat[35:32] != 4'(tag)) begin
      return -1;
    end
    if (beat[39:36] == 4'hA) begin
      return beat == data_beat(4'(tag), beat[31:0]) ? data_position(tag, longint'(beat[31:0])) : -1;
    end
    if (beat[39:36] < 4'hB || beat[39:36] > 4'hD) begin
      return -1;
    end
    number = ~beat[119:88];
    if (beat != sdp_beat(4'(tag), number, int'(beat[39:36] - 4'hB), sdp_type(tag, longint'(number)))) begin
      return -1;
    end
    part = int'(beat[39:36] - 4'hB);
    return sdp_position(tag, longint'(number), part);
  endfunction

  function automatic string beat_name(longint index, int part);
    if (index < 0) begin
      return "no beat of the tag";
    end
    if (part < 0) begin
      return $sformatf("data beat %0d", index);
    end
    return $sformatf("beat %0d of the SDP at %0d", part, index - part);
  endfunction

  function automatic void cut_error(int port, string message);
    if (cut_errors[port] < 5) begin
      $display("[%0d] port %0d: %s", cycle, port, message);
    end
    cut_errors[port]++;
  endfunction

  // Take a beat in order. Replaced SDPs since the last known beat must each fit whole in the gap before this one.
  function automatic void take_cut(int port, int tag, longint index);
    int room;
    bit is_sdp;
    longint number;
    int part;

    if (index <= cut_last[port]) begin
      cut_error(port, $sformatf("tag %0d beat %0d repeated or out of order after %0d", tag, index, cut_last[port]));
    end
    if (cut_replaced_open[port] > 0) begin
      room = 0;
      for (longint q = cut_last[port] + 1; q + 2 < index; q++) begin
        position_content(tag, q, is_sdp, number, part);
        if (is_sdp && part == 0) begin
          room++;
        end
      end
      if (room < cut_replaced_open[port]) begin
        cut_error(port, $sformatf("%0d replaced SDPs between beats %0d and %0d of tag %0d, where %0d whole SDPs fit",
                                  cut_replaced_open[port], cut_last[port], index, tag, room));
      end
      cut_replaced_open[port] = 0;
    end
    cut_last[port] = index;
  endfunction

  // A beat of a port that drops beats under SDPs: data leaves as data, an SDP leaves whole and in its own kinds,
  // and a replaced SDP as template beats 0, 1 and 2
  function automatic void check_cut_beat(int port, int slot, logic [1:0] kind, beat_t beat);
    int stream;
    int tag;
    bit replacing;
    longint index;
    int part;
    int template_part;

    stream = slot_stream(port, slot);
    tag = stream_tag(port, stream);
    replacing = replace_on[port][stream];
    index = bench_position(tag, beat, part);
    template_part = -1;
    for (int k = 0; k < 3; k++) begin
      if (template_match(port, stream, 1'b0, k, beat)) begin
        template_part = k;
      end
    end

    case (kind)
      KIND_DATA: begin
        if (cut_part[port] != 0) begin
          cut_error(port, $sformatf("data beat in slot %0d inside an SDP", slot));
          cut_part[port] = 0;
        end
        if (index < 0) begin
          cut_error(port, $sformatf("data beat %032h in slot %0d is %s", beat, slot,
                                    template_part >= 0 ? "a template beat" : "no beat of the tag"));
          return;
        end
        take_cut(port, tag, index);
        delivered[port]++;
        if (part < 0) begin
          cut_data[port]++;
        end else begin
          cut_kept[port]++;
        end
      end
      KIND_SDP_HEADER: begin
        if (cut_part[port] != 0) begin
          cut_error(port, $sformatf("SDP header in slot %0d inside an SDP", slot));
        end
        cut_part[port] = 1;
        cut_header[port] = -1;
        if (replacing) begin
          if (template_part != 0) begin
            if (template_part > 0) begin
              cut_wrong_header[port]++;
            end
            cut_error(port, $sformatf("replaced SDP header in slot %0d is %s", slot,
                                      template_part > 0 ? $sformatf("template beat %0d", template_part) :
                                                          beat_name(index, part)));
          end
        end else if (index < 0 || part != 0) begin
          cut_error(port, $sformatf("SDP header in slot %0d is %s", slot, beat_name(index, part)));
          if (index >= 0) begin
            take_cut(port, tag, index);
          end
        end else begin
          take_cut(port, tag, index);
          cut_header[port] = index;
        end
      end
      default: begin
        if (index >= 0 && part < 0) begin
          cut_payload_data[port]++;
        end
        if (cut_part[port] == 0) begin
          cut_error(port, $sformatf("SDP payload beat in slot %0d without a header, %s", slot, beat_name(index, part)));
          if (index >= 0) begin
            take_cut(port, tag, index);
          end
          return;
        end
        if (replacing) begin
          if (template_part != cut_part[port]) begin
            cut_error(port, $sformatf("replaced SDP payload beat %0d in slot %0d is %s", cut_part[port], slot,
                                      template_part >= 0 ? $sformatf("template beat %0d", template_part) :
                                                           beat_name(index, part)));
          end
        end else begin
          if (index < 0 || part != cut_part[port] || cut_header[port] < 0 || index != cut_header[port] + part) begin
            cut_error(port, $sformatf("SDP payload beat %0d in slot %0d is %s", cut_part[port], slot,
                                      beat_name(index, part)));
          end
          if (index >= 0) begin
            take_cut(port, tag, index);
          end
        end
        cut_part[port]++;
        if (cut_part[port] == 3) begin
          cut_part[port] = 0;
          cut_whole[port]++;
          if (replacing) begin
            cut_replaced_open[port]++;
          end
        end
      end
    endcase
  endfunction

  // Fill inside an SDP on such a port
  function automatic void check_cut_fill(int port, int slot);
    if (out_view[port][slot][2] && cut_part[port] != 0) begin
      cut_error(port, $sformatf("fill in slot %0d inside an SDP", slot));
      cut_part[port] = 0;
    end
  endfunction

  // Note the beat that a frame of a port carries first
  function automatic void note_head(int port, int tag);
    if (tag != 0 && expect_index[port][tag] > 0) begin
      head_frame[port] = sink_frames[port];
      head_index[port] = expect_index[port][tag] - 1;
    end
  endfunction

  // Tell whether a fill seen at a sink at a cycle may be an SDP header of the stream waiting for its payload
  function automatic bit header_may_wait(int port, int stream, longint stamp);
    int tag;
    longint index;
    bit is_sdp;
    longint number;
    int part;

    tag = stream_tag(port, stream);
    if (tag == 0 || expect_index[port][tag] < 0) begin
      return 1'b0;
    end
    index = expect_index[port][tag];
    position_content(tag, index, is_sdp, number, part);
    if (!is_sdp || part != 0 || index >= src_index[tag]) begin
      return 1'b0;
    end
    return stamp > rec_ready[tag][index % RING];
  endfunction

  // Count the underflows that a stream's fill after a beat may be
  function automatic void note_slot(int port, int stream, bit has_beat, longint stamp);
    if (slot_had_beat[port][stream] && !has_beat) begin
      underflows_seen[port][stream]++;
      if (!header_may_wait(port, stream, stamp)) begin
        underflows_sure[port][stream]++;
      end
    end
    slot_had_beat[port][stream] = has_beat;
  endfunction

  // Parity of a frame against the poisoned data beats it carried; note frames poisoned by their first beat alone
  function automatic void check_frame_poison(int port, bit inverted, int poisoned, bit head_poisoned);
    if (inverted) begin
      poisoned_frames[port]++;
      if (poisoned == 0 && !gap_ok && !(spill_ok[port] && spill_seen[port])) begin
        fail($sformatf("port %0d: frame %0d has inverted parity but carries no poisoned beat", port,
                       sink_frames[port]));
      end
      if (poisoned == 0 && !gap_ok) begin
        spilled_frames[port]++;
      end
      if (poisoned == 1 && head_poisoned) begin
        head_poison_frames[port]++;
      end
    end else if (poisoned != 0) begin
      fail($sformatf("port %0d: frame %0d carries %0d beats of uncorrectable frames but its parity is right", port,
                     sink_frames[port], poisoned));
    end
  endfunction

endpackage
