// Queue of buffer positions
module position_queue #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [7:0] push_position,
  input  logic       push_flag,
  input  logic       withdraw,
  output logic       full,

  input  logic       match_valid,
  input  logic [7:0] match_position,
  output logic       hit,
  output logic       hit_flag,
  output logic       head_valid,
  output logic [7:0] head_position,

  input  logic       mark,
  input  logic       discard
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][7:0] positions;
  logic [DEPTH-1:0]      flags;
  logic [PW:0]           head;
  logic [PW:0]           tail;
  logic [PW:0]           mark_pointer;
  logic [PW:0]           kept_tail;
  logic                  empty;

  assign empty = head == tail;
  assign full = (tail - head) == (PW + 1)'(DEPTH);

  // Match the oldest entry against the position being read
  assign hit = match_valid && !empty && positions[head[PW-1:0]] == match_position;
  assign hit_flag = flags[head[PW-1:0]];
  assign head_valid = !empty;
  assign head_position = positions[head[PW-1:0]];

  // Withdraw the youngest entry, which a push in the same cycle replaces
  assign kept_tail = withdraw ? tail - 1'b1 : tail;

  // Store entries
  always_ff @(posedge clk) begin
    if (push) begin
      positions[kept_tail[PW-1:0]] <= push_position;
      flags[kept_tail[PW-1:0]] <= push_flag;
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      mark_pointer <= '0;
    end else begin
      tail <= push ? kept_tail + 1'b1 : kept_tail;
      if (discard) begin
        head <= mark_pointer;
      end else if (hit) begin
        head <= head + 1'b1;
      end
      if (mark) begin
        mark_pointer <= kept_tail;
      end
    end
  end

endmodule
