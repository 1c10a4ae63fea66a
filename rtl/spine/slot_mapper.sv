// Slot mapper and payload launch register
module slot_mapper
  import mstb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [5:3]   lookup_slot,
  input  logic         lookup_wrap,
  input  logic         merged_valid,
  input  logic [127:0] merged_data,
  input  logic [1:0]   merged_kind,
  input  logic [5:0]   merged_slot,
  input  logic         merged_poison,

  input  logic         switch_arm,
  output logic         switch_pending,
  output logic         epoch,
  input  logic         shadow_write,
  input  logic [5:0]   shadow_index,
  input  logic [3:0]   shadow_tag,
  output logic [3:0]   shadow_read_tag,

  output logic [143:0] launch
);

  logic [3:0]       shadow_table [64];
  logic [63:0][3:0] active_table;
  logic             shadow_clk;
  logic             active_clk;
  logic             table_swap;
  logic [7:0][3:0]  lookup_group;
  logic             lookup_epoch;
  logic [3:0]       slot_tag;

  // Swap at the first slot 0 after the switch is armed
  assign table_swap = switch_pending && lookup_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
      epoch <= 1'b0;
    end else begin
      switch_pending <= switch_arm || (switch_pending && !table_swap);
      epoch <= epoch ^ table_swap;
    end
  end

  // Write the shadow table
  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int n = 0; n < 64; n++) begin
      if (!rst_n) begin
        shadow_table[n] <= '0;
      end else if (shadow_write && shadow_index == 6'(n)) begin
        shadow_table[n] <= shadow_tag;
      end
    end
  end

  // Read the shadow table back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_read_tag <= '0;
    end else begin
      shadow_read_tag <= shadow_table[shadow_index];
    end
  end

  // Copy the shadow table to the active one
  clock_gate u_active_gate (
    .clk(clk),
    .enable(table_swap || !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int n = 0; n < 64; n++) begin
      if (!rst_n) begin
        active_table[n] <= '0;
      end else if (table_swap) begin
        active_table[n] <= shadow_table[n];
      end
    end
  end

  // Look up the next slot's group of eight a cycle ahead
  // The group and epoch are taken in the cycle that takes the beat, before a
  // swap at that edge can change them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        lookup_group[k] <= '0;
      end else begin
        lookup_group[k] <= active_table[{lookup_slot[5:3], 3'(k)}];
      end
    end
    if (!rst_n) begin
      lookup_epoch <= 1'b0;
    end else begin
      lookup_epoch <= epoch;
    end
  end

  assign slot_tag = lookup_group[merged_slot[2:0]];

  // Launch the beat
  always_ff @(posedge clk) begin
    launch[127:0] <= merged_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch[143:128] <= '0;
    end else begin
      launch[128] <= merged_valid;
      launch[129] <= merged_slot == 6'd0;
      launch[130] <= lookup_epoch;
      launch[136:131] <= merged_slot;
      launch[140:137] <= slot_tag;
      launch[142:141] <= slot_tag == 4'd0 ? KIND_FILL : merged_kind;
      launch[143] <= merged_poison;
    end
  end

endmodule
