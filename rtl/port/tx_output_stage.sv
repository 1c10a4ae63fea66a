// Lane output stage

module tx_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        code_valid,
  input  logic [39:0] code_word,
  output logic        accept,
  output logic [39:0] dn_word,
  output logic        dn_valid,
  input  logic        dn_ready
);

  // The pipeline advances on last cycle's dn_ready, so a word can arrive
  // while the output register is held. The skid entry takes it, and it can
  // only be full in a cycle after dn_ready was low, when nothing arrives.
  logic [39:0] skid_word;
  logic        skid_valid;
  logic        push;
  logic        output_free;

  assign push = accept && code_valid;
  assign output_free = !dn_valid || dn_ready;

  // Register dn_ready for the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= dn_ready;
    end
  end

  // Load the output register straight from dn_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      dn_valid <= skid_valid || push;
      skid_valid <= skid_valid && push;
    end else begin
      skid_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      dn_word <= skid_valid ? skid_word : code_word;
    end
    if (output_free ? (skid_valid && push) : push) begin
      skid_word <= code_word;
    end
  end

  // Check that the skid entry never overflows
  // Check only from the first reset on, because the skid entry starts at
  // random before it. The flag feeds only the assertion, so synthesis drops it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(skid_valid && push && !output_free));

endmodule
