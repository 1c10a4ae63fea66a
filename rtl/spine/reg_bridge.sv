// Register bridge, link side and crossings
module reg_bridge (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         link_reset_n,
  input  logic         test_mode,

  input  logic         command_push,
  input  logic         command_write,
  input  logic [15:2]  command_address,
  input  logic [31:0]  command_wdata,
  output logic         command_full,
  output logic         command_almost_full,
  input  logic         response_pop,
  output logic         response_empty,
  output logic [31:0]  response_rdata,
  output logic         link_in_reset,

  output logic         shadow_write,
  output logic [5:0]   shadow_index,
  output logic [3:0]   shadow_tag,
  input  logic [3:0]   shadow_read_tag,
  output logic         switch_arm,
  output logic         switch_active,
  input  logic         switch_pending,
  input  logic         epoch,
  input  logic         link_up,
  input  logic         link_lost,
  input  logic [3:0]   lane_locked,
  input  logic [3:0]   fec_corrected,
  input  logic [3:0]   fec_uncorrectable,
  output logic         switch_done_toggle,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   sts_valid,
  input  logic [127:0] sts_rdata,
  input  logic [3:0]   port_pending
);

  logic        crossing_rst_in_n;
  logic        fabric_side_rst_n;
  logic        fabric_rst_synced_n;
  logic        link_side_rst_n;
  logic        link_state_synced_n;
  logic        link_running;
  logic        command_fifo_full;
  logic        command_fifo_almost_full;
  logic        response_fifo_empty;
  logic [46:0] head;
  logic        head_empty;
  logic        head_write;
  logic [15:0] head_address;
  logic        head_port;
  logic        head_switch;
  logic        head_shadow;
  logic        command_pop;
  logic [1:0]  gap_count;
  logic        reply_wait;
  logic        port_reply;
  logic [31:0] reply_data;
  logic [31:0] port_rdata;
  logic        local_read;
  logic        local_reply;
  logic [31:0] local_data;
  logic        response_push;
  logic [31:0] response_wdata;
  logic [3:0]  switch_age;
  logic [15:0] link_down_count;
  logic [3:0][15:0] corrected_count;
  logic [3:0][15:0] uncorrectable_count;

  // Tell the fabric side that the link domain is in reset
  // Both edges of the link reset pass a plain two-flop synchronizer, so
  // that every fabric-side register takes them at the same fabric_clk edge.
  sync_2ff u_link_state_sync (
    .clk(fabric_clk),
    .d(link_rst_n),
    .q(link_state_synced_n)
  );

  assign link_running = test_mode ? link_rst_n : link_state_synced_n;
  assign link_in_reset = !link_running;

  // Reset both sides of the crossing together
  // The fabric side's inputs are fabric_rst_n, a synchronous AHB input, and
  // the synchronized link reset, so its reset asserts right after a
  // fabric_clk edge and takes effect at the next one. The link side takes
  // the fabric reset through a plain two-flop synchronizer, as it does the
  // link reset, so that every link-side flop takes it at the same edge. That
  // edge comes within three link cycles, before the fabric side's pointers,
  // which reset at the next fabric edge, can cross, so no side sees the
  // other's pointer jump while live.
  assign crossing_rst_in_n = link_running && fabric_rst_n;

  reset_sync u_fabric_side_reset (
    .clk(fabric_clk),
    .rst_in_n(crossing_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_side_rst_n)
  );

  sync_2ff u_fabric_reset_sync (
    .clk(link_clk),
    .d(fabric_rst_n),
    .q(fabric_rst_synced_n)
  );

  assign link_side_rst_n = link_reset_n && (test_mode ? fabric_rst_n : fabric_rst_synced_n);

  // Command crossing
  async_fifo #(
    .WIDTH(47),
    .DEPTH(4)
  ) u_command_fifo (
    .write_clk(fabric_clk),
    .write_rst_n(fabric_side_rst_n),
    .write_push(command_push),
    .write_data({command_write, command_address, command_wdata}),
    .write_full(command_fifo_full),
    .write_almost_full(command_fifo_almost_full),
    .read_clk(link_clk),
    .read_rst_n(link_side_rst_n),
    .read_pop(command_pop),
    .read_data(head),
    .read_empty(head_empty)
  );

  assign command_full = command_fifo_full || !fabric_side_rst_n;
  assign command_almost_full = command_fifo_almost_full || !fabric_side_rst_n;

  // Response crossing; one read is outstanding at most, so two entries do
  async_fifo #(
    .WIDTH(32),
    .DEPTH(2)
  ) u_response_fifo (
    .write_clk(link_clk),
    .write_rst_n(link_side_rst_n),
    .write_push(response_push),
    .write_data(response_wdata),
    .write_full(),
    .write_almost_full(),
    .read_clk(fabric_clk),
    .read_rst_n(fabric_side_rst_n),
    .read_pop(response_pop),
    .read_data(response_rdata),
    .read_empty(response_fifo_empty)
  );

  assign response_empty = response_fifo_empty || !fabric_side_rst_n;

  // Decode the next command
  assign head_write = head[46];
  assign head_address = {head[45:32], 2'b00};
  assign head_port = head_address[15:12] != 4'd0;
  assign head_switch = !head_port && head_address[11:2] == 10'd3;
  assign head_shadow = head_write && (head_switch || head_address[11:8] == 4'd1 || (head_port && head_address[11:8] == 4'd2));

  // Hold table writes and switches until the switch in progress completes
  // Pop nothing in a cycle in which the crossing is in reset, because the
  // command registers take the reset and a SWITCH would arm the spine alone.
  assign command_pop = link_side_rst_n && !head_empty && gap_count == 2'd0 && !reply_wait
                    && !(head_shadow && switch_active);

  // Space commands four cycles apart
  always_ff @(posedge link_clk) begin
    if (!link_side_rst_n || command_pop) begin
      gap_count <= 2'd3;
    end else if (gap_count != 2'd0) begin
      gap_count <= gap_count - 2'd1;
    end
  end

  // Issue the command
  always_ff @(posedge link_clk) begin
    if (!link_side_rst_n) begin
      cfg_valid <= '0;
      shadow_write <= 1'b0;
      local_read <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_valid[p] <= command_pop && (head_switch || head_address[15:12] == 4'(p + 1));
      end
      shadow_write <= command_pop && !head_port && head_write && head_address[11:8] == 4'd1;
      local_read <= command_pop && !head_port && !head_write;
    end
  end

  // Keep the command for the partitions and the local read
  // Bit 3 turns the spine's SWITCH address 0x00C into the partitions' 0x004.
  always_ff @(posedge link_clk) begin
    if (!link_side_rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (command_pop) begin
      cfg_write <= head_write;
      cfg_addr <= {head_address[11:4], head_address[3] && !head_switch, head_address[2:0]};
      cfg_wdata <= head[31:0];
    end
  end

  assign shadow_index = cfg_addr[7:2];
  assign shadow_tag = cfg_wdata[3:0];

  // Wait for the partition's reply
  always_comb begin
    port_rdata = '0;
    for (int p = 0; p < 4; p++) begin
      port_rdata = port_rdata | (sts_rdata[32*p +: 32] & {32{sts_valid[p]}});
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_side_rst_n) begin
      reply_wait <= 1'b0;
      port_reply <= 1'b0;
      reply_data <= '0;
    end else begin
      reply_wait <= (reply_wait && sts_valid == 4'd0) || (command_pop && head_port && !head_write);
      port_reply <= reply_wait && sts_valid != 4'd0;
      reply_data <= port_rdata;
    end
  end

  // Read the spine's link-side registers
  always_ff @(posedge link_clk) begin
    if (!link_side_rst_n) begin
      local_reply <= 1'b0;
    end else begin
      local_reply <= local_read;
    end
  end

  always_comb begin
    if (cfg_addr[9:8] == 2'd1) begin
      local_data = {28'd0, shadow_read_tag};
    end else if (cfg_addr[4]) begin
      local_data = {uncorrectable_count[cfg_addr[3:2]], corrected_count[cfg_addr[3:2]]};
    end else if (cfg_addr[2]) begin
      local_data = {16'd0, link_down_count};
    end else begin
      local_data = {26'd0, epoch, lane_locked, link_up};
    end
  end

  // Send the read data back
  assign response_push = local_reply || port_reply;
  assign response_wdata = local_reply ? local_data : reply_data;

  // Follow the table switch
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      switch_active <= 1'b0;
      switch_age <= '0;
      switch_done_toggle <= 1'b0;
    end else if (command_pop && head_switch) begin
      switch_active <= 1'b1;
      switch_age <= 4'd1;
    end else if (switch_active) begin
      if (switch_age != 4'd8) begin
        switch_age <= switch_age + 4'd1;
      end else if (!switch_pending && port_pending == 4'd0) begin
        switch_active <= 1'b0;
        switch_done_toggle <= !switch_done_toggle;
      end
    end
  end

  // Arm the spine's swap four cycles after the broadcast
  assign switch_arm = switch_active && switch_age == 4'd4;

  // Count link losses
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      link_down_count <= '0;
    end else if (link_lost && link_down_count != 16'hFFFF) begin
      link_down_count <= link_down_count + 16'd1;
    end
  end

  // Count codewords
  always_ff @(posedge link_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!link_reset_n) begin
        corrected_count[lane] <= '0;
        uncorrectable_count[lane] <= '0;
      end else begin
        if (fec_corrected[lane] && corrected_count[lane] != 16'hFFFF) begin
          corrected_count[lane] <= corrected_count[lane] + 16'd1;
        end
        if (fec_uncorrectable[lane] && uncorrectable_count[lane] != 16'hFFFF) begin
          uncorrectable_count[lane] <= uncorrectable_count[lane] + 16'd1;
        end
      end
    end
  end

endmodule
