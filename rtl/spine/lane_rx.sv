// Lane receiver: alignment, lock and store writer

module lane_rx #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clear,
  input  logic [39:0] up_data,
  input  logic        up_valid,
  input  logic [7:0]  read_pointer,
  output logic        lane_locked,
  output logic        locked_status,
  output logic        store_overrun,
  output logic        word_valid,
  output logic [39:0] word_data,
  output logic        word_first,
  output logic        word_last,
  output logic        frame_end,
  output logic [5:0]  frame_slot,
  output logic        frame_mark_ok,
  output logic        store_write,
  output logic [6:0]  store_address,
  output logic [39:0] store_data
);

  import mstb_pkg::*;

  localparam int LAST_WORD = FRAME_WORDS - 1;
  localparam int MARK_WORD = 95;

  typedef enum logic [1:0] {
    HUNT = 2'd0,
    CONFIRM = 2'd1,
    LOCKED = 2'd2
  } lock_t;

  lock_t state;

  // Capture at the pins
  logic [39:0] pin_data;
  logic        pin_valid;
  logic        second_half;
  logic [39:0] previous_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      pin_valid <= up_valid;
      second_half <= pin_valid;
    end
  end

  // Hold the last two words, which stay put for two cycles
  // Cleared in reset, so that the first search after reset sees no unknown
  // word in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_data <= '0;
      previous_data <= '0;
    end else if (up_valid) begin
      pin_data <= up_data;
      previous_data <= pin_data;
    end
  end

  logic [79:0] window;

  assign window = {pin_data, previous_data};

  // Search the marker at offsets 0 to 19, then at 20 to 39 in the next cycle
  logic [42:0] half_window;
  logic [19:0] half_match;
  logic [19:0] low_match;
  logic [39:0] match;
  logic [5:0]  match_position;

  assign half_window = second_half ? window[62:20] : window[42:0];

  always_comb begin
    for (int q = 0; q < 20; q++) begin
      half_match[q] = half_window[q +: 24] == FRAME_MARK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_match <= '0;
    end else if (pin_valid) begin
      low_match <= half_match;
    end
  end

  assign match = {half_match, low_match};

  // Encode by OR rather than by priority to keep the stage short. Two hits in
  // one window only come from data that mimics the marker, and then the
  // confirmation one frame later fails and the hunt goes on.
  always_comb begin
    match_position = '0;
    for (int q = 0; q < 40; q++) begin
      if (match[q]) begin
        match_position = match_position | 6'(q);
      end
    end
  end

  logic       found;
  // Keep FSM extraction off this data register, which would enumerate the match vector
  (* fsm_encoding = "none" *)
  logic [5:0] found_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= second_half && |match && state == HUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      found_position <= match_position;
    end
  end

  // Take the offset and frame position from a new marker
  logic [5:0] offset;
  logic [6:0] window_index;
  logic       found_late;
  logic [6:0] next_index;

  // A marker starting at bit 29 or later lies in word 95, otherwise in word 96.
  // The offset runs from 1 to 40 so that a word is aligned in the window where
  // its last bit arrives. A word arriving in the cycle the marker is taken is
  // counted here and dropped.
  assign found_late = found_position >= 6'd29;
  assign next_index = found_late ? 7'(MARK_WORD + 1) : 7'(MARK_WORD + 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      window_index <= '0;
    end else if (found) begin
      offset <= found_late ? found_position - 6'd28 : found_position + 6'd12;
      window_index <= pin_valid ? next_index + 7'd1 : next_index;
    end else if (pin_valid) begin
      window_index <= (window_index == 7'(LAST_WORD)) ? '0 : window_index + 7'd1;
    end
  end

  // Shift by whole bytes
  logic [46:0] coarse_data;
  logic        coarse_valid;
  logic [6:0]  coarse_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= pin_valid && !found;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      coarse_data <= 47'(window >> {offset[5:3], 3'b000});
      coarse_index <= window_index;
    end
  end

  // Shift by bits
  logic [6:0] word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      word_data <= 40'(coarse_data >> offset[2:0]);
      word_index <= coarse_index;
    end
  end

  assign word_first = word_index == 7'd0;
  assign word_last = word_index == 7'(LAST_WORD);

  // Check the marker of each frame
  logic [11:0] mark_low;
  logic        mark_word;
  logic        mark_pattern;
  logic        mark_lane;
  // Skip the check of word 96 that follows the marker just found in word 95
  logic        confirm_skip;
  logic        missed;
  logic        lock_lost;

  always_ff @(posedge clk) begin
    if (word_valid && word_index == 7'(MARK_WORD)) begin
      mark_low <= word_data[39:28];
    end
  end

  assign mark_word = word_valid && word_index == 7'(MARK_WORD + 1);
  assign mark_pattern = {word_data[11:0], mark_low} == FRAME_MARK;
  assign mark_lane = word_data[19:18] == 2'(LANE);
  assign lock_lost = mark_word && state == LOCKED && !mark_pattern && missed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      confirm_skip <= 1'b0;
      missed <= 1'b0;
    end else if (found) begin
      state <= CONFIRM;
      confirm_skip <= found_late && !pin_valid;
    end else if (mark_word) begin
      case (state)
        CONFIRM: begin
          if (confirm_skip) begin
            confirm_skip <= 1'b0;
          end else begin
            state <= mark_pattern ? LOCKED : HUNT;
            missed <= 1'b0;
          end
        end
        LOCKED: begin
          missed <= !mark_pattern;
          if (lock_lost) begin
            state <= HUNT;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign lane_locked = state == LOCKED;

  // The same decode from a register, for the STATUS register's synchronizer
  // in the fabric domain, so that only a flop's output crosses the clocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_status <= 1'b0;
    end else begin
      locked_status <= state == LOCKED;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_word) begin
      frame_slot <= word_data[17:12];
      frame_mark_ok <= mark_pattern && mark_lane;
    end
  end

  // Write locked frames into the store
  logic       writing;
  logic       write_now;
  logic       full;
  logic [7:0] write_pointer;
  logic [7:0] frame_base;
  logic [7:0] base_now;

  assign full = write_pointer - read_pointer == 8'd128;
  assign write_now = word_first ? state == LOCKED : writing;
  assign base_now = word_first ? write_pointer : frame_base;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      writing <= 1'b0;
      write_pointer <= '0;
      frame_base <= '0;
    end else if (word_valid) begin
      frame_base <= base_now;
      if (write_now && (full || lock_lost)) begin
        writing <= 1'b0;
        write_pointer <= base_now;
      end else begin
        writing <= write_now && !word_last;
        if (write_now) begin
          write_pointer <= write_pointer + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      store_write <= 1'b0;
      store_overrun <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      store_write <= word_valid && write_now && !full && !lock_lost;
      store_overrun <= word_valid && write_now && full;
      frame_end <= word_valid && write_now && !full && word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && write_now) begin
      store_address <= write_pointer[6:0];
      store_data <= word_data;
    end
  end

endmodule
