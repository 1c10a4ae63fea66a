// Payload capture and stream select
module port_capture
  import mstb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [127:0]            pl_data,
  input  logic                    pl_valid,
  input  logic                    pl_epoch,
  input  logic [3:0]              pl_tag,
  input  logic [1:0]              pl_kind,
  input  logic                    pl_poison,

  input  logic [15:0][2:0]        shadow_select,

  output logic [STREAMS-1:0]      beat_valid,
  output logic [127:0]            beat_data,
  output logic                    beat_header,
  output logic                    beat_payload,
  output logic                    beat_audio,
  output logic                    beat_poison,
  output logic                    switch_strobe,
  output logic [STREAMS-1:0]      switch_changed
);

  logic [127:0]        pin_data;
  logic                pin_valid;
  logic                pin_epoch;
  logic [3:0]          pin_tag;
  logic [1:0]          pin_kind;
  logic                pin_poison;
  logic                last_epoch;
  logic [15:0][2:0]    active_select;
  logic                epoch_change;
  logic [2:0]          active_entry;
  logic [2:0]          shadow_entry;
  logic [2:0]          entry;
  logic                keep;
  logic [STREAMS-1:0]  changed;

  // Capture at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pl_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pl_data;
    pin_epoch <= pl_epoch;
    pin_tag <= pl_tag;
    pin_kind <= pl_kind;
    pin_poison <= pl_poison;
  end

  // Detect the first beat of a new allocation table
  assign epoch_change = pin_valid && pin_epoch != last_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_epoch <= 1'b0;
    end else if (pin_valid) begin
      last_epoch <= pin_epoch;
    end
  end

  // Swap the select on that beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_select <= '0;
    end else if (epoch_change) begin
      active_select <= shadow_select;
    end
  end

  // Look up the tag, in the new select on the first beat of a new table
  assign active_entry = active_select[pin_tag];
  assign shadow_entry = shadow_select[pin_tag];
  assign entry = epoch_change ? shadow_entry : active_entry;
  assign keep = pin_valid && pin_kind != KIND_FILL && entry[2] && 32'(entry[1:0]) < STREAMS;

  // Mark streams whose tag is removed, added or moved
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      changed[s] = 1'b0;
      for (int t = 0; t < 16; t++) begin
        if ((active_select[t] == {1'b1, 2'(s)}) != (shadow_select[t] == {1'b1, 2'(s)})) begin
          changed[s] = 1'b1;
        end
      end
    end
  end

  // Register the beat for the stream buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      switch_strobe <= 1'b0;
      switch_changed <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        beat_valid[s] <= keep && entry[1:0] == 2'(s);
      end
      switch_strobe <= epoch_change;
      switch_changed <= epoch_change ? changed : '0;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pin_data;
    beat_header <= pin_kind == KIND_SDP_HEADER;
    beat_payload <= pin_kind == KIND_SDP_PAYLOAD;
    beat_audio <= pin_data[15:8] == 8'h02;
    beat_poison <= pin_poison;
  end

endmodule
