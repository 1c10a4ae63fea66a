// Port partition
module mstb_port
  import mstb_pkg::*;
(
  input  logic         link_clk,
  input  logic         link_rst_n,

  input  logic [127:0] pl_data,
  input  logic         pl_valid,
  input  logic         pl_mtp_start,
  input  logic         pl_epoch,
  input  logic [5:0]   pl_slot,
  input  logic [3:0]   pl_tag,
  input  logic [1:0]   pl_kind,
  input  logic         pl_poison,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         sts_valid,
  output logic [31:0]  sts_rdata,
  output logic [3:0]   sts_flags,

  output logic [159:0] dn_data,
  output logic         dn_valid,
  input  logic         dn_ready,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                           rst_n;

  logic [63:0][2:0]               shadow_table;
  logic [STREAMS-1:0][6:0]        shadow_slots;
  logic [15:0][2:0]               shadow_select;
  logic [STREAMS-1:0]             sdp_enable;
  logic [STREAMS-1:0]             sdp_bank;
  logic [STREAMS-1:0]             reload_request;
  logic                           store_access;
  logic                           store_write;
  logic [7:0]                     store_address;
  logic [31:0]                    store_write_data;
  logic [31:0]                    store_read_data;
  logic                           swap_done;
  logic                           reload_busy;

  logic [STREAMS-1:0]             beat_valid;
  logic [127:0]                   beat_data;
  logic                           beat_header;
  logic                           beat_payload;
  logic                           beat_audio;
  logic                           beat_poison;
  logic                           switch_strobe;
  logic [STREAMS-1:0]             switch_changed;

  logic [STREAMS-1:0]             read;
  logic [STREAMS-1:0]             discard;
  logic [STREAMS-1:0]             read_header;
  logic [STREAMS-1:0]             read_audio;
  logic [STREAMS-1:0]             read_poison;
  logic [STREAMS-1:0][127:0]      read_data;
  logic [STREAMS-1:0][7:0]        fill_level;
  logic [STREAMS-1:0]             fill_one_or_more;
  logic [STREAMS-1:0]             fill_two_or_more;
  logic [STREAMS-1:0]             fill_three_or_more;
  logic [STREAMS-1:0]             fill_four_or_more;
  logic [STREAMS-1:0]             header_at_read;
  logic [STREAMS-1:0]             header_after_read;
  logic [STREAMS-1:0]             drain_zero;
  logic [STREAMS-1:0]             drain_one;
  logic [STREAMS-1:0][7:0]        overflow_count;
  logic [STREAMS-1:0][7:0]        underflow_count;
  logic [STREAMS-1:0]             started;

  logic [STREAMS-1:0]             template_loaded;
  logic [STREAMS-1:0][2:0][127:0] template_beats;
  logic [STREAMS-1:0]             sdp_open;

  logic                           lane_ready;
  logic                           lane_valid;
  logic [127:0]                   lane_data;
  logic [1:0]                     lane_kind;
  logic [5:0]                     lane_slot;
  logic                           lane_poison;

  // Register the reset once more for local fan-out
  always_ff @(posedge link_clk) begin
    rst_n <= link_rst_n;
  end

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  port_regs u_port_regs (
    .clk(link_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .sts_valid(sts_valid),
    .sts_rdata(sts_rdata),
    .sts_flags(sts_flags),
    .shadow_table(shadow_table),
    .shadow_slots(shadow_slots),
    .shadow_select(shadow_select),
    .sdp_enable(sdp_enable),
    .sdp_bank(sdp_bank),
    .reload_request(reload_request),
    .store_access(store_access),
    .store_write(store_write),
    .store_address(store_address),
    .store_write_data(store_write_data),
    .store_read_data(store_read_data),
    .swap_done(swap_done),
    .reload_busy(reload_busy),
    .fill_level(fill_level),
    .overflow_count(overflow_count),
    .underflow_count(underflow_count),
    .started(started)
  );

  port_capture u_port_capture (
    .clk(link_clk),
    .rst_n(rst_n),
    .pl_data(pl_data),
    .pl_valid(pl_valid),
    .pl_epoch(pl_epoch),
    .pl_tag(pl_tag),
    .pl_kind(pl_kind),
    .pl_poison(pl_poison),
    .shadow_select(shadow_select),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_header(beat_header),
    .beat_payload(beat_payload),
    .beat_audio(beat_audio),
    .beat_poison(beat_poison),
    .switch_strobe(switch_strobe),
    .switch_changed(switch_changed)
  );

  // Stream buffers
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    stream_buffer u_stream_buffer (
      .clk(link_clk),
      .rst_n(rst_n),
      .write_valid(beat_valid[s]),
      .write_data(beat_data),
      .write_header(beat_header),
      .write_payload(beat_payload),
      .write_audio(beat_audio),
      .write_poison(beat_poison),
      .switch_strobe(switch_strobe),
      .switch_changed(switch_changed[s]),
      .read(read[s]),
      .discard(discard[s]),
      .read_header(read_header[s]),
      .read_audio(read_audio[s]),
      .read_poison(read_poison[s]),
      .read_data(read_data[s]),
      .fill_level(fill_level[s]),
      .fill_one_or_more(fill_one_or_more[s]),
      .fill_two_or_more(fill_two_or_more[s]),
      .fill_three_or_more(fill_three_or_more[s]),
      .fill_four_or_more(fill_four_or_more[s]),
      .header_at_read(header_at_read[s]),
      .header_after_read(header_after_read[s]),
      .drain_zero(drain_zero[s]),
      .drain_one(drain_one[s]),
      .overflow_count(overflow_count[s])
    );
  end

  mtp_builder u_mtp_builder (
    .clk(link_clk),
    .rst_n(rst_n),
    .shadow_table(shadow_table),
    .shadow_slots(shadow_slots),
    .switch_strobe(switch_strobe),
    .switch_changed(switch_changed),
    .fill_level(fill_level),
    .fill_one_or_more(fill_one_or_more),
    .fill_two_or_more(fill_two_or_more),
    .fill_three_or_more(fill_three_or_more),
    .fill_four_or_more(fill_four_or_more),
    .header_at_read(header_at_read),
    .header_after_read(header_after_read),
    .drain_zero(drain_zero),
    .drain_one(drain_one),
    .read(read),
    .discard(discard),
    .read_header(read_header),
    .read_audio(read_audio),
    .read_poison(read_poison),
    .read_data(read_data),
    .sdp_enable(sdp_enable),
    .template_loaded(template_loaded),
    .template_beats(template_beats),
    .sdp_open(sdp_open),
    .swap_done(swap_done),
    .started(started),
    .underflow_count(underflow_count),
    .beat_ready(lane_ready),
    .beat_valid(lane_valid),
    .beat_data(lane_data),
    .beat_kind(lane_kind),
    .beat_slot(lane_slot),
    .beat_poison(lane_poison)
  );

  sdp_replacer u_sdp_replacer (
    .clk(link_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .store_access(store_access),
    .store_write(store_write),
    .store_address(store_address),
    .store_write_data(store_write_data),
    .store_read_data(store_read_data),
    .reload_request(reload_request),
    .sdp_bank(sdp_bank),
    .sdp_open(sdp_open),
    .template_beats(template_beats),
    .template_loaded(template_loaded),
    .reload_busy(reload_busy)
  );

  // Lane transmitters, run in step from lane 0's ready
  lane_tx #(.LANE(0)) u_lane_tx0 (
    .clk(link_clk),
    .rst_n(rst_n),
    .beat_ready(lane_ready),
    .beat_valid(lane_valid),
    .beat_data(lane_data[31:0]),
    .beat_kind(lane_kind),
    .beat_slot(lane_slot),
    .beat_poison(lane_poison),
    .dn_word(dn_data[39:0]),
    .dn_valid(dn_valid),
    .dn_ready(dn_ready)
  );

  lane_tx #(.LANE(1)) u_lane_tx1 (
    .clk(link_clk),
    .rst_n(rst_n),
    .beat_ready(),
    .beat_valid(lane_valid),
    .beat_data(lane_data[63:32]),
    .beat_kind(lane_kind),
    .beat_slot(lane_slot),
    .beat_poison(lane_poison),
    .dn_word(dn_data[79:40]),
    .dn_valid(),
    .dn_ready(dn_ready)
  );

  lane_tx #(.LANE(2)) u_lane_tx2 (
    .clk(link_clk),
    .rst_n(rst_n),
    .beat_ready(),
    .beat_valid(lane_valid),
    .beat_data(lane_data[95:64]),
    .beat_kind(lane_kind),
    .beat_slot(lane_slot),
    .beat_poison(lane_poison),
    .dn_word(dn_data[119:80]),
    .dn_valid(),
    .dn_ready(dn_ready)
  );

  lane_tx #(.LANE(3)) u_lane_tx3 (
    .clk(link_clk),
    .rst_n(rst_n),
    .beat_ready(),
    .beat_valid(lane_valid),
    .beat_data(lane_data[127:96]),
    .beat_kind(lane_kind),
    .beat_slot(lane_slot),
    .beat_poison(lane_poison),
    .dn_word(dn_data[159:120]),
    .dn_valid(),
    .dn_ready(dn_ready)
  );

endmodule
