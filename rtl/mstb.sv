// smew-mstb top level
module mstb (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [159:0] up_data,
  input  logic [3:0]   up_valid,

  output logic [159:0] dn0_data,
  output logic         dn0_valid,
  input  logic         dn0_ready,
  output logic [159:0] dn1_data,
  output logic         dn1_valid,
  input  logic         dn1_ready,
  output logic [159:0] dn2_data,
  output logic         dn2_valid,
  input  logic         dn2_ready,
  output logic [159:0] dn3_data,
  output logic         dn3_valid,
  input  logic         dn3_ready,

  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic         link_reset_n;
  logic         link_reset_synced_n;

  logic [3:0]   lane_locked;
  logic [3:0]   locked_status;
  logic [3:0]   store_overrun;
  logic [3:0]   frame_ready;
  logic [23:0]  frame_slot;
  logic [3:0]   frame_mark_ok;
  logic         link_clear;
  logic         readout_start;
  logic         beat_take;
  logic [3:0]   beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_kind;
  logic [3:0]   beat_poison;
  logic [3:0]   beat_last;
  logic [3:0]   fec_corrected;
  logic [3:0]   fec_uncorrectable;

  logic         link_up;
  logic         link_lost;
  logic [5:3]   lookup_slot;
  logic         lookup_wrap;
  logic         merged_valid;
  logic [127:0] merged_data;
  logic [1:0]   merged_kind;
  logic [5:0]   merged_slot;
  logic         merged_poison;

  logic         switch_arm;
  logic         switch_pending;
  logic         epoch;
  logic         shadow_write;
  logic [5:0]   shadow_index;
  logic [3:0]   shadow_tag;
  logic [3:0]   shadow_read_tag;
  logic [143:0] launch;
  logic [3:0][143:0] branch;

  logic         command_push;
  logic         command_write;
  logic [15:2]  command_address;
  logic [31:0]  command_wdata;
  logic         command_full;
  logic         command_almost_full;
  logic         response_pop;
  logic         response_empty;
  logic [31:0]  response_rdata;
  logic         link_in_reset;
  logic         switch_done_toggle;
  logic         switch_active;

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0][45:0] port_cfg;
  logic [3:0][33:0] port_sts;
  logic [3:0]   sts_valid;
  logic [3:0][31:0] sts_rdata;
  logic [3:0]   port_pending;
  logic [3:0][3:0] port_flags;
  logic [3:0][159:0] dn_data;
  logic [3:0]   dn_valid;
  logic [3:0]   dn_ready;

  // Synchronize the link reset
  // Both edges pass a plain two-flop synchronizer, so that every link
  // register, all of which reset synchronously, takes the assertion at the
  // same link_clk edge and no command register is caught half reset.
  sync_2ff u_link_reset_sync (
    .clk(link_clk),
    .d(link_rst_n),
    .q(link_reset_synced_n)
  );

  assign link_reset_n = test_mode ? link_rst_n : link_reset_synced_n;

  // Receive lanes 0 and 1
  rx_lane_pair #(
    .FIRST_LANE(0)
  ) u_rx_pair0 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .link_clear(link_clear),
    .up_data(up_data[79:0]),
    .up_valid(up_valid[1:0]),
    .lane_locked(lane_locked[1:0]),
    .locked_status(locked_status[1:0]),
    .store_overrun(store_overrun[1:0]),
    .frame_ready(frame_ready[1:0]),
    .frame_slot(frame_slot[11:0]),
    .frame_mark_ok(frame_mark_ok[1:0]),
    .readout_start(readout_start),
    .beat_take(beat_take),
    .beat_valid(beat_valid[1:0]),
    .beat_data(beat_data[63:0]),
    .beat_kind(beat_kind[3:0]),
    .beat_poison(beat_poison[1:0]),
    .beat_last(beat_last[1:0]),
    .fec_corrected(fec_corrected[1:0]),
    .fec_uncorrectable(fec_uncorrectable[1:0])
  );

  // Receive lanes 2 and 3
  rx_lane_pair #(
    .FIRST_LANE(2)
  ) u_rx_pair1 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .link_clear(link_clear),
    .up_data(up_data[159:80]),
    .up_valid(up_valid[3:2]),
    .lane_locked(lane_locked[3:2]),
    .locked_status(locked_status[3:2]),
    .store_overrun(store_overrun[3:2]),
    .frame_ready(frame_ready[3:2]),
    .frame_slot(frame_slot[23:12]),
    .frame_mark_ok(frame_mark_ok[3:2]),
    .readout_start(readout_start),
    .beat_take(beat_take),
    .beat_valid(beat_valid[3:2]),
    .beat_data(beat_data[127:64]),
    .beat_kind(beat_kind[7:4]),
    .beat_poison(beat_poison[3:2]),
    .beat_last(beat_last[3:2]),
    .fec_corrected(fec_corrected[3:2]),
    .fec_uncorrectable(fec_uncorrectable[3:2])
  );

  // Join the lanes
  lane_merge u_lane_merge (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .lane_locked(lane_locked),
    .store_overrun(store_overrun),
    .frame_ready(frame_ready),
    .frame_slot(frame_slot),
    .frame_mark_ok(frame_mark_ok),
    .link_clear(link_clear),
    .readout_start(readout_start),
    .beat_take(beat_take),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_kind(beat_kind),
    .beat_poison(beat_poison),
    .beat_last(beat_last),
    .link_up(link_up),
    .link_lost(link_lost),
    .lookup_slot(lookup_slot),
    .lookup_wrap(lookup_wrap),
    .merged_valid(merged_valid),
    .merged_data(merged_data),
    .merged_kind(merged_kind),
    .merged_slot(merged_slot),
    .merged_poison(merged_poison)
  );

  // Map slots to stream tags
  slot_mapper u_slot_mapper (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .scan_en(scan_en),
    .lookup_slot(lookup_slot),
    .lookup_wrap(lookup_wrap),
    .merged_valid(merged_valid),
    .merged_data(merged_data),
    .merged_kind(merged_kind),
    .merged_slot(merged_slot),
    .merged_poison(merged_poison),
    .switch_arm(switch_arm),
    .switch_pending(switch_pending),
    .epoch(epoch),
    .shadow_write(shadow_write),
    .shadow_index(shadow_index),
    .shadow_tag(shadow_tag),
    .shadow_read_tag(shadow_read_tag),
    .launch(launch)
  );

  // Branch the payload bus
  payload_fanout u_fanout0 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .launch(launch),
    .branch(branch[0])
  );

  payload_fanout u_fanout1 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .launch(launch),
    .branch(branch[1])
  );

  payload_fanout u_fanout2 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .launch(launch),
    .branch(branch[2])
  );

  payload_fanout u_fanout3 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .launch(launch),
    .branch(branch[3])
  );

  // Answer the AHB
  ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .command_push(command_push),
    .command_write(command_write),
    .command_address(command_address),
    .command_wdata(command_wdata),
    .command_full(command_full),
    .command_almost_full(command_almost_full),
    .response_pop(response_pop),
    .response_empty(response_empty),
    .response_rdata(response_rdata),
    .link_in_reset(link_in_reset),
    .switch_done_toggle(switch_done_toggle),
    .switch_active(switch_active),
    .link_up(link_up),
    .lane_locked(locked_status),
    .spine_pending(switch_pending),
    .port_pending(port_pending)
  );

  // Cross to the link side
  reg_bridge u_reg_bridge (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_reset_n(link_reset_n),
    .test_mode(test_mode),
    .command_push(command_push),
    .command_write(command_write),
    .command_address(command_address),
    .command_wdata(command_wdata),
    .command_full(command_full),
    .command_almost_full(command_almost_full),
    .response_pop(response_pop),
    .response_empty(response_empty),
    .response_rdata(response_rdata),
    .link_in_reset(link_in_reset),
    .shadow_write(shadow_write),
    .shadow_index(shadow_index),
    .shadow_tag(shadow_tag),
    .shadow_read_tag(shadow_read_tag),
    .switch_arm(switch_arm),
    .switch_active(switch_active),
    .switch_pending(switch_pending),
    .epoch(epoch),
    .link_up(link_up),
    .link_lost(link_lost),
    .lane_locked(lane_locked),
    .fec_corrected(fec_corrected),
    .fec_uncorrectable(fec_uncorrectable),
    .switch_done_toggle(switch_done_toggle),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .sts_valid(sts_valid),
    .sts_rdata(sts_rdata),
    .port_pending(port_pending)
  );

  // Pipe the bottom pair's configuration and status buses
  bus_pipe #(
    .WIDTH(46)
  ) u_cfg_pipe0 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .d({cfg_valid[0], cfg_write, cfg_addr, cfg_wdata}),
    .q(port_cfg[0])
  );

  bus_pipe #(
    .WIDTH(46)
  ) u_cfg_pipe1 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .d({cfg_valid[1], cfg_write, cfg_addr, cfg_wdata}),
    .q(port_cfg[1])
  );

  assign port_cfg[2] = {cfg_valid[2], cfg_write, cfg_addr, cfg_wdata};
  assign port_cfg[3] = {cfg_valid[3], cfg_write, cfg_addr, cfg_wdata};

  bus_pipe #(
    .WIDTH(34)
  ) u_sts_pipe0 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .d(port_sts[0]),
    .q({sts_valid[0], sts_rdata[0], port_pending[0]})
  );

  bus_pipe #(
    .WIDTH(34)
  ) u_sts_pipe1 (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .d(port_sts[1]),
    .q({sts_valid[1], sts_rdata[1], port_pending[1]})
  );

  assign {sts_valid[2], sts_rdata[2], port_pending[2]} = port_sts[2];
  assign {sts_valid[3], sts_rdata[3], port_pending[3]} = port_sts[3];

  // Port partitions
  assign dn_ready = {dn3_ready, dn2_ready, dn1_ready, dn0_ready};

  for (genvar p = 0; p < 4; p++) begin : g_port_wires
    assign port_sts[p][0] = port_flags[p][0];
  end

  mstb_port u_port0 (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .pl_data(branch[0][127:0]),
    .pl_valid(branch[0][128]),
    .pl_mtp_start(branch[0][129]),
    .pl_epoch(branch[0][130]),
    .pl_slot(branch[0][136:131]),
    .pl_tag(branch[0][140:137]),
    .pl_kind(branch[0][142:141]),
    .pl_poison(branch[0][143]),
    .cfg_valid(port_cfg[0][45]),
    .cfg_write(port_cfg[0][44]),
    .cfg_addr(port_cfg[0][43:32]),
    .cfg_wdata(port_cfg[0][31:0]),
    .sts_valid(port_sts[0][33]),
    .sts_rdata(port_sts[0][32:1]),
    .sts_flags(port_flags[0]),
    .dn_data(dn_data[0]),
    .dn_valid(dn_valid[0]),
    .dn_ready(dn_ready[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mstb_port u_port1 (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .pl_data(branch[1][127:0]),
    .pl_valid(branch[1][128]),
    .pl_mtp_start(branch[1][129]),
    .pl_epoch(branch[1][130]),
    .pl_slot(branch[1][136:131]),
    .pl_tag(branch[1][140:137]),
    .pl_kind(branch[1][142:141]),
    .pl_poison(branch[1][143]),
    .cfg_valid(port_cfg[1][45]),
    .cfg_write(port_cfg[1][44]),
    .cfg_addr(port_cfg[1][43:32]),
    .cfg_wdata(port_cfg[1][31:0]),
    .sts_valid(port_sts[1][33]),
    .sts_rdata(port_sts[1][32:1]),
    .sts_flags(port_flags[1]),
    .dn_data(dn_data[1]),
    .dn_valid(dn_valid[1]),
    .dn_ready(dn_ready[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mstb_port u_port2 (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .pl_data(branch[2][127:0]),
    .pl_valid(branch[2][128]),
    .pl_mtp_start(branch[2][129]),
    .pl_epoch(branch[2][130]),
    .pl_slot(branch[2][136:131]),
    .pl_tag(branch[2][140:137]),
    .pl_kind(branch[2][142:141]),
    .pl_poison(branch[2][143]),
    .cfg_valid(port_cfg[2][45]),
    .cfg_write(port_cfg[2][44]),
    .cfg_addr(port_cfg[2][43:32]),
    .cfg_wdata(port_cfg[2][31:0]),
    .sts_valid(port_sts[2][33]),
    .sts_rdata(port_sts[2][32:1]),
    .sts_flags(port_flags[2]),
    .dn_data(dn_data[2]),
    .dn_valid(dn_valid[2]),
    .dn_ready(dn_ready[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mstb_port u_port3 (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .pl_data(branch[3][127:0]),
    .pl_valid(branch[3][128]),
    .pl_mtp_start(branch[3][129]),
    .pl_epoch(branch[3][130]),
    .pl_slot(branch[3][136:131]),
    .pl_tag(branch[3][140:137]),
    .pl_kind(branch[3][142:141]),
    .pl_poison(branch[3][143]),
    .cfg_valid(port_cfg[3][45]),
    .cfg_write(port_cfg[3][44]),
    .cfg_addr(port_cfg[3][43:32]),
    .cfg_wdata(port_cfg[3][31:0]),
    .sts_valid(port_sts[3][33]),
    .sts_rdata(port_sts[3][32:1]),
    .sts_flags(port_flags[3]),
    .dn_data(dn_data[3]),
    .dn_valid(dn_valid[3]),
    .dn_ready(dn_ready[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign dn0_data = dn_data[0];
  assign dn1_data = dn_data[1];
  assign dn2_data = dn_data[2];
  assign dn3_data = dn_data[3];
  assign {dn3_valid, dn2_valid, dn1_valid, dn0_valid} = dn_valid;

  // Tie off the spine chains, which are stitched after synthesis
  assign scan_out[20:16] = '0;

endmodule
