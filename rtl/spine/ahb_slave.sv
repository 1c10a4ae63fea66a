// AHB-Lite register slave
module ahb_slave
  import mstb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        command_push,
  output logic        command_write,
  output logic [15:2] command_address,
  output logic [31:0] command_wdata,
  input  logic        command_full,
  input  logic        command_almost_full,
  output logic        response_pop,
  input  logic        response_empty,
  input  logic [31:0] response_rdata,
  input  logic        link_in_reset,

  input  logic        switch_done_toggle,
  input  logic        switch_active,
  input  logic        link_up,
  input  logic [3:0]  lane_locked,
  input  logic        spine_pending,
  input  logic [3:0]  port_pending
);

  localparam logic [31:0] ID_VALUE = 32'h4D535442;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_LINK,
    WRITE_CLEAR,
    READ_LINK,
    READ_WAIT,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic        data_write;
  logic [15:2] data_address;
  logic        data_switch;
  logic        accept;
  logic [3:0]  region;
  logic [11:0] offset;
  logic        fabric_register;
  logic        switch_register;
  logic        clear_register;
  logic        alloc_register;
  logic        link_register;
  logic        port_region;
  logic        port_register;
  logic        port_shadow;
  logic        read_only;
  logic        link_access;
  logic        refused;
  logic        switch_accepted;
  logic        clear_accepted;
  logic        busy_shown;
  logic        switch_busy;
  logic        switch_busy_next;
  logic        link_reset_seen;
  logic        done_synced;
  logic        done_last;
  logic        switch_done;
  logic        switch_active_synced;
  logic        link_up_synced;
  logic [3:0]  lane_locked_synced;
  logic        spine_pending_synced;
  logic [3:0]  port_pending_synced;
  logic [31:0] status_value;
  logic [31:0] fabric_rdata;

  // Copy the link-side status levels
  // Each bit is synchronized on its own. The levels change seldom and no
  // reader relies on two of them changing together, so a bit-wise copy will do.
  sync_2ff u_link_up_sync (
    .clk(clk),
    .d(link_up),
    .q(link_up_synced)
  );

  sync_2ff u_spine_pending_sync (
    .clk(clk),
    .d(spine_pending),
    .q(spine_pending_synced)
  );

  for (genvar i = 0; i < 4; i++) begin : g_level_sync
    sync_2ff u_lane_locked_sync (
      .clk(clk),
      .d(lane_locked[i]),
      .q(lane_locked_synced[i])
    );
    sync_2ff u_port_pending_sync (
      .clk(clk),
      .d(port_pending[i]),
      .q(port_pending_synced[i])
    );
  end

  // Detect switch completion
  sync_2ff u_done_sync (
    .clk(clk),
    .d(switch_done_toggle),
    .q(done_synced)
  );

  // Leave the edge detector without a reset, so that a fabric reset never
  // shows an old toggle as a new completion.
  always_ff @(posedge clk) begin
    done_last <= done_synced;
  end

  assign switch_done = done_synced ^ done_last;

  // Copy the link side's switch in progress
  sync_2ff u_active_sync (
    .clk(clk),
    .d(switch_active),
    .q(switch_active_synced)
  );

  // Decode the address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign region = ahb_haddr[15:12];
  assign offset = ahb_haddr[11:0];
  assign fabric_register = region == 4'd0 && offset[11:4] == 8'd0;
  assign switch_register = fabric_register && offset[3:2] == 2'd3;
  assign clear_register = fabric_register && offset[3:2] == 2'd2;
  assign alloc_register = region == 4'd0 && offset[11:8] == 4'd1;
  assign link_register = region == 4'd0 && offset[11:5] == 7'h10 && (offset[4] || !offset[3]);
  assign port_region = region >= 4'd1 && region <= 4'd4;
  assign port_shadow = offset[11:8] == 4'd1 || (offset[11:8] == 4'd2 && offset[7:6] == 2'd0);
  assign port_register = port_region && (offset == 12'h000
                                         || (offset[11:5] == 7'd0 && offset[4] && 32'(offset[3:2]) < STREAMS)
                                         || offset == 12'h020
                                         || port_shadow
                                         || offset[11:10] == 2'd1);
  assign read_only = link_register || (port_region && offset[11:5] == 7'd0);
  assign link_access = alloc_register || link_register || port_register;

  assign refused = ahb_hsize != 3'd2
                || ahb_haddr[1:0] != 2'd0
                || !(fabric_register || link_access)
                || (ahb_hwrite && (switch_register || alloc_register || (port_region && port_shadow)) && switch_busy_next)
                || ((link_access || (ahb_hwrite && switch_register)) && link_in_reset);

  // Read the fabric registers
  // A STATUS read whose address phase is the data phase of an accepted
  // SWITCH or CLEAR shows busy and link reset seen as that write leaves them,
  // so that firmware may poll in the very next transfer.
  assign clear_accepted = state == WRITE_CLEAR && ahb_hreadyout && ahb_hwdata[1] && !link_in_reset;
  // Show the pending bits only beside busy, since a link reset clears busy at
  // once and the synchronized pending bits a few cycles later
  assign busy_shown = switch_busy || switch_accepted;
  assign status_value = {19'd0, port_pending_synced & {4{busy_shown}}, spine_pending_synced && busy_shown,
                         lane_locked_synced, link_up_synced, busy_shown,
                         link_reset_seen && !clear_accepted, link_in_reset};

  always_comb begin
    case (offset[3:2])
      2'd0: fabric_rdata = ID_VALUE;
      2'd1: fabric_rdata = status_value;
      default: fabric_rdata = '0;
    endcase
  end

  // Push link-side accesses
  // A SWITCH write with bit 0 clear requests nothing and is not sent.
  assign command_push = (state == WRITE_LINK && ahb_hreadyout && (!data_switch || ahb_hwdata[0]))
                     || (state == READ_LINK && !command_full && !link_in_reset);
  assign command_write = data_write;
  assign command_address = data_address;
  assign command_wdata = ahb_hwdata;
  assign response_pop = state == READ_WAIT && !response_empty && !link_in_reset;

  // Track switch busy
  assign switch_accepted = command_push && data_switch && !link_in_reset;
  assign switch_busy_next = switch_accepted || (switch_busy && !switch_done && !link_in_reset);

  // Take busy from the link side while the fabric reset lasts, so that a
  // switch which outlives the reset keeps its busy and refuses a new request.
  // Its own done toggle clears it, as for any switch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_busy <= switch_active_synced && !switch_done && !link_in_reset;
    end else begin
      switch_busy <= switch_busy_next;
    end
  end

  // Keep link reset seen until cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset_seen <= 1'b0;
    end else if (link_in_reset) begin
      link_reset_seen <= 1'b1;
    end else if (state == WRITE_CLEAR && ahb_hreadyout && ahb_hwdata[1]) begin
      link_reset_seen <= 1'b0;
    end
  end

  // Run the transfer
  // The response outputs are registers. A posted write completes without a
  // wait state when the command FIFO will still have room at its data phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      data_write <= 1'b0;
      data_address <= '0;
      data_switch <= 1'b0;
    end else if (ahb_hreadyout && state != ERROR_FIRST) begin
      if (accept) begin
        data_write <= ahb_hwrite;
        data_address <= ahb_haddr[15:2];
        data_switch <= switch_register;
        if (refused) begin
          state <= ERROR_FIRST;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (!ahb_hwrite && fabric_register) begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= fabric_rdata;
        end else if (!ahb_hwrite) begin
          state <= READ_LINK;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
        end else if (clear_register) begin
          state <= WRITE_CLEAR;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end else if (switch_register || !(fabric_register || read_only)) begin
          state <= WRITE_LINK;
          ahb_hreadyout <= command_push ? !command_almost_full : !command_full;
          ahb_hresp <= 1'b0;
        end else begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      end else begin
        state <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        WRITE_LINK: begin
          if (link_in_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            ahb_hreadyout <= !command_full;
          end
        end
        READ_LINK: begin
          if (link_in_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!command_full) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (link_in_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!response_empty) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= response_rdata;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

endmodule
