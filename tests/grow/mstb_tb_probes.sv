// Grow run probes
// Compiled only into the hand build of make grow-probe, never into the
// sign-off bench, since they reach inside the design.
module mstb_tb_probes;

  localparam int PORTS = 4;

  logic [7:0] fill [PORTS][2];
  logic [5:0] slot [PORTS];
  logic epoch_change [PORTS];

  assign fill[0][0] = mstb_tb.dut.u_port0.g_stream[0].u_stream_buffer.fill_level;
  assign fill[0][1] = mstb_tb.dut.u_port0.g_stream[1].u_stream_buffer.fill_level;
  assign fill[1][0] = mstb_tb.dut.u_port1.g_stream[0].u_stream_buffer.fill_level;
  assign fill[1][1] = mstb_tb.dut.u_port1.g_stream[1].u_stream_buffer.fill_level;
  assign fill[2][0] = mstb_tb.dut.u_port2.g_stream[0].u_stream_buffer.fill_level;
  assign fill[2][1] = mstb_tb.dut.u_port2.g_stream[1].u_stream_buffer.fill_level;
  assign fill[3][0] = mstb_tb.dut.u_port3.g_stream[0].u_stream_buffer.fill_level;
  assign fill[3][1] = mstb_tb.dut.u_port3.g_stream[1].u_stream_buffer.fill_level;
  assign slot[0] = mstb_tb.dut.u_port0.u_mtp_builder.slot;
  assign slot[1] = mstb_tb.dut.u_port1.u_mtp_builder.slot;
  assign slot[2] = mstb_tb.dut.u_port2.u_mtp_builder.slot;
  assign slot[3] = mstb_tb.dut.u_port3.u_mtp_builder.slot;
  assign epoch_change[0] = mstb_tb.dut.u_port0.switch_strobe;
  assign epoch_change[1] = mstb_tb.dut.u_port1.switch_strobe;
  assign epoch_change[2] = mstb_tb.dut.u_port2.switch_strobe;
  assign epoch_change[3] = mstb_tb.dut.u_port3.switch_strobe;

  initial begin
    mstb_tb.probes_on = 1'b1;
  end

  // Track stream 0's peak, and the slot and fills at each epoch change
  always @(posedge mstb_tb.link_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (int'(fill[p][0]) > mstb_tb.peak_fill[p]) begin
        mstb_tb.peak_fill[p] = int'(fill[p][0]);
      end
      if (epoch_change[p]) begin
        mstb_tb.epoch_slot[p] = int'(slot[p]);
        mstb_tb.epoch_fill[p][0] = int'(fill[p][0]);
        mstb_tb.epoch_fill[p][1] = int'(fill[p][1]);
      end
    end
  end

endmodule

bind mstb_tb mstb_tb_probes u_grow_probes ();
