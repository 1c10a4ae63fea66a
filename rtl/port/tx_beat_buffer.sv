// Lane transmit beat buffer

module tx_beat_buffer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        beat_ready,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [1:0]  beat_kind,
  input  logic [5:0]  beat_slot,
  input  logic        beat_poison,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [1:0]  head_kind,
  output logic [5:0]  marker_slot,
  output logic        marker_poison
);

  // Up to five beats are still on their way when the count is last seen at
  // the limit (those issued in that cycle and the four before), so three
  // entries plus five fit the eight.
  localparam int DEPTH = 8;
  localparam int READY_LIMIT = 3;

  logic [31:0] entry_data [DEPTH];
  logic [1:0]  entry_kind [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [6:0]  arrival_index;
  logic        arrival_last;
  logic [5:0]  frame_slot;
  logic        frame_poison;

  // Store beats
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry_data[write_pointer] <= beat_data;
      entry_kind[write_pointer] <= beat_kind;
    end
  end

  // Read the head
  assign head_valid = count != '0;
  assign head_data = entry_data[read_pointer];
  assign head_kind = entry_kind[read_pointer];

  // Count entries and grant room
  assign count_next = count + 4'(beat_valid) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      beat_ready <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      beat_ready <= count_next <= 4'(READY_LIMIT);
    end
  end

  // Collect the marker fields as beats arrive. The frame's marker leaves
  // long before the next frame's last beat can arrive, so one copy is enough.
  assign arrival_last = arrival_index == 7'(mstb_pkg::FRAME_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_index <= '0;
    end else if (beat_valid) begin
      arrival_index <= arrival_last ? '0 : arrival_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (arrival_index == '0) begin
        frame_slot <= beat_slot;
        frame_poison <= beat_poison;
      end else begin
        frame_poison <= frame_poison | beat_poison;
      end
      if (arrival_last) begin
        marker_slot <= frame_slot;
        marker_poison <= frame_poison | beat_poison;
      end
    end
  end

  // Check that no beat lands on a full buffer
  // Check only from the first reset on, because the count starts at random
  // before it. The flag feeds only the assertion, so synthesis drops it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(beat_valid && count == 4'(DEPTH)));

endmodule
