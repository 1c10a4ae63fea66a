// Multistream branch testbench
`timescale 1ns / 1ps
module mstb_tb;

  import mstb_tb_format::*;
  import mstb_tb_state::*;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CLEAR = 16'h0008;
  localparam logic [15:0] REG_SWITCH = 16'h000C;
  localparam logic [15:0] REG_LINK_STATUS = 16'h0200;
  localparam logic [15:0] REG_LINK_DOWN = 16'h0204;
  localparam logic [31:0] ID_VALUE = 32'h4D535442;
  localparam int FRAME_CYCLES = 198;
  localparam int DRAIN_CYCLES = 800;

  logic link_clk;
  logic link_rst_n;
  logic [159:0] up_data;
  logic [3:0] up_valid;
  logic [159:0] dn_data [PORTS];
  logic dn_valid [PORTS];
  logic dn_ready [PORTS];
  logic fabric_clk;
  logic fabric_rst_n;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [20:0] scan_out;

  mstb dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .up_data(up_data),
    .up_valid(up_valid),
    .dn0_data(dn_data[0]),
    .dn0_valid(dn_valid[0]),
    .dn0_ready(dn_ready[0]),
    .dn1_data(dn_data[1]),
    .dn1_valid(dn_valid[1]),
    .dn1_ready(dn_ready[1]),
    .dn2_data(dn_data[2]),
    .dn2_valid(dn_valid[2]),
    .dn2_ready(dn_ready[2]),
    .dn3_data(dn_data[3]),
    .dn3_valid(dn_valid[3]),
    .dn3_ready(dn_ready[3]),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  mstb_tb_source source (
    .clk(link_clk),
    .up_data(up_data),
    .up_valid(up_valid)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_sink
    mstb_tb_sink #(
      .PORT(p)
    ) sink (
      .clk(link_clk),
      .link_rst_n(link_rst_n),
      .dn_data(dn_data[p]),
      .dn_valid(dn_valid[p]),
      .dn_ready(dn_ready[p])
    );
  end

  // Clocks
  real link_period;
  bit reset_at_edge;

  // A link reset asked for at an edge falls in the same process as that rising edge, so that every process
  // triggered by the edge sees it
  initial begin
    link_period = 1.0;
    void'($value$plusargs("period_ns=%f", link_period));
    link_clk = 1'b0;
    reset_at_edge = 1'b0;
    forever begin
      #(link_period / 2.0);
      link_clk = ~link_clk;
      if (link_clk && reset_at_edge) begin
        link_rst_n = 1'b0;
        reset_at_edge = 1'b0;
      end
    end
  end

  task automatic link_reset_at_edge();
    reset_at_edge = 1'b1;
    wait (!reset_at_edge);
  endtask

  // Start the fabric clock at an odd phase to the link clock
  localparam real FABRIC_PERIOD_NS = 4.0;

  initial begin
    fabric_clk = 1'b0;
    #1.37;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge link_clk) begin
    cycle++;
  end

  // Port probes: tests/grow/mstb_tb_probes.sv, when it is compiled in, sets
  // probes_on and fills these from inside the design; the bench alone never
  // reaches inside the design, and the grow run then neither steers the
  // epoch change nor measures the peak fill
  bit probes_on;

  // Peak fill of stream 0, and the output slot and the fills of streams 0 and 1 at the last epoch change, of each
  // port
  int peak_fill [PORTS];
  int epoch_slot [PORTS];
  int epoch_fill [PORTS][2];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      peak_fill[p] = 0;
      epoch_slot[p] = -1;
      epoch_fill[p][0] = -1;
      epoch_fill[p][1] = -1;
    end
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    int idle_before;
    realtime address_time;
    realtime address_end;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  int ahb_data_index;
  bit ahb_release_fabric;
  bit ahb_release_link;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_data_index = -1;
    ahb_release_fabric = 1'b0;
    ahb_release_link = 1'b0;
  end

  function automatic void ahb_drive(int index);
    if (ahb_ops[index].address_time < 0.0) begin
      ahb_ops[index].address_time = $realtime;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ahb_ops[index].address;
    ahb_hwrite = ahb_ops[index].write;
    ahb_hsize = ahb_ops[index].size;
  endfunction

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endfunction

  // Run the queued transfers back to back, address and data phases overlapped,
  // with IDLE address phases where a transfer asks for them ahead of it.
  // Inputs change just after the rising edge and outputs are sampled at the
  // falling edge, so that neither races the slave's own edge.
  task automatic ahb_transfers();
    int phases [$];
    int phase;
    int address_index;
    int ended;

    // Lay out the address phases, -1 for IDLE
    foreach (ahb_ops[i]) begin
      repeat (ahb_ops[i].idle_before) phases.push_back(-1);
      phases.push_back(i);
    end
    phase = 0;
    address_index = phases[0];
    ahb_data_index = -1;
    @(posedge fabric_clk);
    forever begin
      #0.2;
      if (ahb_release_fabric) begin
        fabric_rst_n = 1'b1;
        ahb_release_fabric = 1'b0;
      end
      if (ahb_release_link) begin
        link_rst_n = 1'b1;
        ahb_release_link = 1'b0;
      end
      if (address_index >= 0) begin
        ahb_drive(address_index);
      end else begin
        ahb_idle();
      end
      if (ahb_data_index >= 0) begin
        ahb_hwdata = ahb_ops[ahb_data_index].wdata;
      end
      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        ahb_idle();
        ahb_data_index = -1;
        return;
      end
      ended = -1;
      if (ahb_hreadyout) begin
        if (ahb_data_index >= 0) begin
          ahb_ops[ahb_data_index].rdata = ahb_hrdata;
          ahb_ops[ahb_data_index].error = ahb_hresp;
          ahb_ops[ahb_data_index].done = 1'b1;
        end
        ahb_data_index = address_index;
        ended = address_index;
        phase++;
        address_index = phase < phases.size() ? phases[phase] : -1;
        if (ahb_data_index < 0 && phase >= phases.size()) begin
          return;
        end
      end else if (ahb_data_index >= 0) begin
        ahb_ops[ahb_data_index].waits++;
      end
      @(posedge fabric_clk);
      if (ended >= 0) begin
        ahb_ops[ended].address_end = $realtime;
      end
    end
  endtask

  // Serve every batch from one process, so that the transfer code exists once
  bit ahb_request;

  initial begin
    ahb_request = 1'b0;
    forever begin
      wait (ahb_request);
      ahb_transfers();
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_run();
    if (ahb_ops.size() == 0) begin
      return;
    end
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  function automatic void ahb_queue(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                    int idle_before = 0);
    ahb_op_t op;

    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    op.rdata = '0;
    op.error = 1'b0;
    op.done = 1'b0;
    op.waits = 0;
    op.idle_before = idle_before;
    op.address_time = -1.0;
    op.address_end = -1.0;
    ahb_ops.push_back(op);
  endfunction

  function automatic void ahb_expect(int index, bit expect_error);
    string what;

    what = $sformatf("%s of 0x%04h (size %0d)", ahb_ops[index].write ? "write" : "read", ahb_ops[index].address,
                     ahb_ops[index].size);
    if (!ahb_ops[index].done) begin
      fail($sformatf("AHB %s never ended", what));
    end
    if (ahb_ops[index].error != expect_error) begin
      fail($sformatf("AHB %s: %s, expected %s", what, ahb_ops[index].error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endfunction

  task automatic run_writes();
    ahb_run();
    for (int i = 0; i < ahb_ops.size(); i++) begin
      ahb_expect(i, 1'b0);
    end
    ahb_ops.delete();
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        input bit expect_error, output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    ahb_ops.delete();
    ahb_queue(write, address, wdata, size);
    ahb_run();
    ahb_expect(0, expect_error);
    rdata = ahb_ops[0].rdata;
    ahb_ops.delete();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] unused;

    access(1'b1, address, value, expect_error, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    access(1'b0, address, 32'd0, expect_error, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;

    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected,
                     mask));
    end
  endtask

  // Poll a register bit until it takes a value
  task automatic wait_bit(input logic [15:0] address, input int position, input bit value, input longint timeout,
                          input string what);
    logic [31:0] read_value;
    longint limit;

    limit = cycle + timeout;
    forever begin
      reg_read(address, read_value);
      if (read_value[position] == value) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("%s: register 0x%04h bit %0d still %0d after %0d cycles", what, address, position,
                       read_value[position], timeout));
      end
    end
  endtask

  // Register addresses
  function automatic logic [15:0] reg_alloc(int slot);
    return 16'h0100 + 16'(4 * slot);
  endfunction

  function automatic logic [15:0] reg_fec(int lane);
    return 16'h0210 + 16'(4 * lane);
  endfunction

  function automatic logic [15:0] port_base(int port);
    return 16'h1000 * 16'(port + 1);
  endfunction

  function automatic logic [15:0] reg_port_status(int port);
    return port_base(port);
  endfunction

  function automatic logic [15:0] reg_stream_status(int port, int stream);
    return port_base(port) + 16'h0010 + 16'(4 * stream);
  endfunction

  function automatic logic [15:0] reg_sdp_ctrl(int port);
    return port_base(port) + 16'h0020;
  endfunction

  function automatic logic [15:0] reg_out(int port, int slot);
    return port_base(port) + 16'h0100 + 16'(4 * slot);
  endfunction

  function automatic logic [15:0] reg_select(int port, int tag);
    return port_base(port) + 16'h0200 + 16'(4 * tag);
  endfunction

  function automatic logic [15:0] reg_store(int port, int word_address);
    return port_base(port) + 16'h0400 + 16'(4 * word_address);
  endfunction

  logic [31:0] fec_expect [4];

  // Keep loop bounds in variables: Verilator unrolls a loop with a constant
  // bound at every place a function is inlined, which made the bench's C++
  // too large to compile in reasonable time
  int slot_end;
  int plan_end;

  // Firmware copies of the tables
  logic [3:0] alloc_now [64];
  logic [3:0] alloc_new [64];
  logic [2:0] sel_now [PORTS][TAGS];
  logic [2:0] sel_new [PORTS][TAGS];
  logic [2:0] out_now [PORTS][64];
  logic [2:0] out_new [PORTS][64];

  function automatic void clear_tables();
    for (int s = 0; s < slot_end; s++) begin
      alloc_now[s] = 0;
      alloc_new[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        out_now[p][s] = 0;
        out_new[p][s] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        sel_now[p][t] = 0;
        sel_new[p][t] = 0;
      end
    end
  endfunction

  function automatic int slot_count(bit next, int tag);
    int count;

    count = 0;
    for (int s = 0; s < slot_end; s++) begin
      if (int'(next ? alloc_new[s] : alloc_now[s]) == tag) begin
        count++;
      end
    end
    return count;
  endfunction

  // Give a tag some slots, taken at random from another tag (0: free slots)
  function automatic void place_tag(int tag, int count, int from);
    int candidates [$];
    int pick;

    for (int s = 0; s < slot_end; s++) begin
      if (int'(alloc_new[s]) == from) begin
        candidates.push_back(s);
      end
    end
    if (candidates.size() < count) begin
      fail($sformatf("bench plan: %0d slots of tag %0d wanted, %0d left", count, from, candidates.size()));
    end
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(candidates.size() - 1, 0);
      alloc_new[candidates[pick]] = 4'(tag);
      candidates.delete(pick);
    end
  endfunction

  function automatic void drop_tag(int tag);
    for (int s = 0; s < slot_end; s++) begin
      if (int'(alloc_new[s]) == tag) begin
        alloc_new[s] = 0;
      end
    end
  endfunction

  // Spread a port's output slots over its streams
  function automatic void set_out(int port, int counts [4]);
    int credit [4];
    int given [4];
    int best;

    for (int s = 0; s < 4; s++) begin
      credit[s] = 0;
      given[s] = 0;
    end
    for (int slot = 0; slot < slot_end; slot++) begin
      out_new[port][slot] = 0;
      best = -1;
      for (int s = 0; s < 4; s++) begin
        credit[s] += counts[s];
        if (given[s] < counts[s] && credit[s] >= 64 && (best < 0 || credit[s] > credit[best])) begin
          best = s;
        end
      end
      if (best >= 0) begin
        out_new[port][slot] = {1'b1, 2'(best)};
        credit[best] -= 64;
        given[best]++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int slot = 0; slot < slot_end && given[s] < counts[s]; slot++) begin
        if (!out_new[port][slot][2]) begin
          out_new[port][slot] = {1'b1, 2'(s)};
          given[s]++;
        end
      end
    end
  endfunction

  // Move a port's output slots on by a number of slots
  function automatic void rotate_out(int port, int by);
    logic [2:0] moved [64];

    for (int slot = 0; slot < slot_end; slot++) begin
      moved[(slot + by) % 64] = out_new[port][slot];
    end
    for (int slot = 0; slot < slot_end; slot++) begin
      out_new[port][slot] = moved[slot];
    end
  endfunction

  // Move each quarter of the output slots on by its number, so that data takes every beat position of a block
  function automatic void stagger_out(int port);
    logic [2:0] spread [64];

    for (int slot = 0; slot < slot_end; slot++) begin
      spread[slot] = 0;
    end
    for (int slot = 0; slot < slot_end; slot++) begin
      if (out_new[port][slot][2]) begin
        spread[(slot + slot / 16) % 64] = out_new[port][slot];
      end
    end
    for (int slot = 0; slot < slot_end; slot++) begin
      out_new[port][slot] = spread[slot];
    end
  endfunction

  function automatic void set_port(int port, int tag, int stream, int out_slots);
    int counts [4];

    for (int s = 0; s < 4; s++) begin
      counts[s] = 0;
    end
    counts[stream] = out_slots;
    set_out(port, counts);
    for (int t = 0; t < TAGS; t++) begin
      sel_new[port][t] = 0;
    end
    sel_new[port][tag] = {1'b1, 2'(stream)};
  endfunction

  function automatic int tag_port(bit next, int tag);
    for (int p = 0; p < PORTS; p++) begin
      if (next ? sel_new[p][tag][2] : sel_now[p][tag][2]) begin
        return p;
      end
    end
    return -1;
  endfunction

  // Shift each port's local stream from run to run, so that the runs together use every stream
  int stream_shift;

  function automatic int stream_of(int port);
    return (port + stream_shift) % STREAMS;
  endfunction

  // Four tags of sixteen slots each, one a port, every slot allocated
  function automatic void plan_full_load(int tags [4]);
    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      place_tag(tags[p], 16, 0);
      set_port(p, tags[p], stream_of(p), 17);
    end
    for (int s = 0; s < slot_end; s++) begin
      src_table[s] = alloc_new[s];
    end
  endfunction

  function automatic void forget_traffic();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_ok[p][t] = 1'b0;
        expect_index[p][t] = -1;
        first_at_mtp[p][t] = 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        order_on[p][s] = 1'b0;
        sdp_part[p][s] = 0;
      end
    end
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge link_clk);
  endtask

  // Wait until every listed port has delivered new data beats
  task automatic wait_delivery(input bit ports [PORTS], input string what);
    longint earlier [PORTS];
    bit all_moved;
    longint limit;

    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = delivered[p];
    end
    limit = cycle + 10000;
    do begin
      wait_cycles(50);
      all_moved = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && delivered[p] == earlier[p]) begin
          all_moved = 1'b0;
        end
      end
      if (cycle > limit) begin
        fail($sformatf("%s: no data beat reached some port within 10000 cycles", what));
      end
    end while (!all_moved);
  endtask

  task automatic wait_all_ports(input string what);
    bit ports [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      ports[p] = 1'b1;
    end
    wait_delivery(ports, what);
  endtask

  // Name the gap between a write and the read after it
  function automatic string idle_gap(int idle_cycles);
    if (idle_cycles == 0) begin
      return "in the transfer right after";
    end else if (idle_cycles == 1) begin
      return "one idle cycle after";
    end
    return $sformatf("%0d idle cycles after", idle_cycles);
  endfunction

  // Request a switch with a STATUS read in each of the two transfers after it, the first after a number of IDLE
  // cycles. With none, the first read's address phase is the last cycle of the SWITCH data phase, after any wait
  // states. Both reads must show busy set.
  task automatic request_switch(input string what, input int idle_cycles = 0, input bit waited = 1'b0);
    string gap;

    ahb_ops.delete();
    ahb_queue(1'b1, REG_SWITCH, 32'd1);
    ahb_queue(1'b0, REG_STATUS, 32'd0, 3'd2, idle_cycles);
    ahb_queue(1'b0, REG_STATUS, 32'd0);
    ahb_run();
    for (int i = 0; i < 3; i++) begin
      ahb_expect(i, 1'b0);
    end
    gap = idle_gap(idle_cycles);
    $display("[%0d] %s: STATUS 0x%08h %s SWITCH (%0d wait states), then 0x%08h", cycle, what, ahb_ops[1].rdata,
             gap, ahb_ops[0].waits, ahb_ops[2].rdata);
    if (waited && ahb_ops[0].waits == 0) begin
      fail($sformatf("%s: bench plan: the SWITCH data phase has no wait states", what));
    end
    if (!ahb_ops[1].rdata[2]) begin
      fail($sformatf("%s: STATUS 0x%08h %s SWITCH (%0d wait states), expected busy set", what, ahb_ops[1].rdata,
                     gap, ahb_ops[0].waits));
    end
    if (!ahb_ops[2].rdata[2]) begin
      fail($sformatf("%s: STATUS 0x%08h in the second transfer after SWITCH, expected busy set", what,
                     ahb_ops[2].rdata));
    end
    ahb_ops.delete();
  endtask

  // Write a fabric register, read STATUS in the transfer right after it or a number of IDLE cycles later, and
  // check the read under a mask
  task automatic status_after(input string what, input logic [15:0] address, input logic [31:0] wdata,
                              input int idle_cycles, input bit expect_error, input logic [31:0] mask,
                              input logic [31:0] expected);
    logic [31:0] value;
    string gap;

    ahb_ops.delete();
    ahb_queue(1'b1, address, wdata);
    ahb_queue(1'b0, REG_STATUS, 32'd0, 3'd2, idle_cycles);
    ahb_run();
    ahb_expect(0, expect_error);
    ahb_expect(1, 1'b0);
    value = ahb_ops[1].rdata;
    ahb_ops.delete();
    gap = idle_gap(idle_cycles);
    $display("[%0d] %s: STATUS 0x%08h %s the write of 0x%08h to 0x%04h", cycle, what, value, gap, wdata, address);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: STATUS 0x%08h %s the write of 0x%08h to 0x%04h, expected 0x%08h under mask 0x%08h", what,
                     value, gap, wdata, address, expected, mask));
    end
  endtask

  // Refused requests while a switch is busy
  task automatic busy_refusals();
    reg_write(REG_SWITCH, 32'd1, 1'b1);
    reg_write(reg_alloc(7), 32'(alloc_new[7] ^ 4'h5), 1'b1);
    reg_write(reg_select(1, 12), 32'(sel_new[1][12] ^ 3'b100), 1'b1);
    reg_write(reg_out(2, 40), 32'(out_new[2][40] ^ 3'b100), 1'b1);

    // Pipeline two requests back to back
    ahb_ops.delete();
    ahb_queue(1'b1, REG_SWITCH, 32'd1);
    ahb_queue(1'b1, reg_alloc(9), 32'(alloc_new[9] ^ 4'h3));
    ahb_run();
    ahb_expect(0, 1'b1);
    ahb_expect(1, 1'b1);
    ahb_ops.delete();
  endtask

  task automatic check_refused_entries();
    reg_expect(reg_alloc(7), 32'hF, 32'(alloc_new[7]));
    reg_expect(reg_alloc(9), 32'hF, 32'(alloc_new[9]));
    reg_expect(reg_select(1, 12), 32'h7, 32'(sel_new[1][12]));
    reg_expect(reg_out(2, 40), 32'h7, 32'(out_new[2][40]));
  endtask

  // Table switch under traffic, served by one process
  bit switch_request;
  event epoch_seen;
  bit switch_first;
  bit switch_refusals;
  bit switch_timed;
  string switch_label;

  initial begin
    switch_request = 1'b0;
    forever begin
      wait (switch_request);
      switch_body(switch_first, switch_label, switch_refusals, switch_timed);
      switch_request = 1'b0;
    end
  end

  // A timed switch sends port 0's SELECT writes together with SWITCH, just before an MTP start
  task automatic switch_tables(input bit first, input string label, input bit refusals = 1'b0,
                               input bit timed = 1'b0);
    switch_first = first;
    switch_label = label;
    switch_refusals = refusals;
    switch_timed = timed;
    switch_request = 1'b1;
    wait (!switch_request);
  endtask

  task automatic switch_body(input bit first, input string label, input bit refusals, input bit timed);
    logic [31:0] value;
    bit epoch;
    bit alloc_changed;
    int old_tag;
    int new_tag;
    longint limit;
    bit watched [PORTS][4];
    logic [7:0] underflows [PORTS][4];

    $display("[%0d] switch: %s", cycle, label);

    // Write the shadow tables
    ahb_ops.delete();
    alloc_changed = 1'b0;
    for (int s = 0; s < slot_end; s++) begin
      if (alloc_new[s] != alloc_now[s]) begin
        alloc_changed = 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      queue_shadow(p, p != 0 || !timed);
    end
    run_writes();
    accept_both_tables();

    // Let the source send changed slots in a form that is right either way
    if (!first && alloc_changed) begin
      for (int s = 0; s < slot_end; s++) begin
        src_next[s] = alloc_new[s];
      end
      window_request = 1'b1;
      while (!window_on) begin
        @(posedge link_clk);
      end
      while (gen_frame < window_frame + 3) begin
        @(posedge link_clk);
      end
    end

    // Note the underflow counts of changed streams whose input slots keep them from underflowing
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        old_tag = stream_tag_in(1'b0, p, s);
        new_tag = stream_tag_in(1'b1, p, s);
        watched[p][s] = !first && old_tag != new_tag && (old_tag == 0 || steady_input(1'b0, p, s, old_tag)) &&
                        (new_tag == 0 || steady_input(1'b1, p, s, new_tag));
        if (watched[p][s]) begin
          reg_read(reg_stream_status(p, s), value);
          underflows[p][s] = value[23:16];
        end
      end
    end

    // Request the switch and wait for the spine's swap
    reg_read(REG_LINK_STATUS, value);
    epoch = value[5];
    if (timed) begin
      for (int t = 0; t < TAGS; t++) begin
        if (sel_new[0][t] != sel_now[0][t]) begin
          ahb_queue(1'b1, reg_select(0, t), 32'(sel_new[0][t]));
        end
      end
      ahb_queue(1'b1, REG_SWITCH, 32'd1);
      aim_request(ahb_ops.size());
      run_writes();
    end else begin
      reg_write(REG_SWITCH, 32'd1);
    end
    src_started = 1'b1;
    if (refusals) begin
      busy_refusals();
    end
    limit = cycle + 20000;
    do begin
      reg_read(REG_LINK_STATUS, value);
      if (cycle > limit) begin
        fail($sformatf("%s: epoch never toggled", label));
      end
    end while (value[5] == epoch);
    -> epoch_seen;
    if (window_on) begin
      done_request = 1'b1;
      while (window_on) begin
        @(posedge link_clk);
      end
    end
    wait_bit(REG_STATUS, 2, 1'b0, 20000, {label, ": switch busy"});
    reg_expect(REG_STATUS, 32'h0000_1F00, 32'd0);
    wait_cycles(DRAIN_CYCLES);
    if (refusals) begin
      check_refused_entries();
    end

    // A changed stream counts no underflow while it waits and starts again from empty; a removed one ends empty
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (watched[p][s]) begin
          reg_read(reg_stream_status(p, s), value);
          if (value[23:16] != underflows[p][s]) begin
            fail($sformatf("%s: changed stream %0d of port %0d counted %0d underflows across the switch", label, s, p,
                           8'(value[23:16] - underflows[p][s])));
          end
          if (stream_tag_in(1'b1, p, s) == 0 && value[7:0] != 0) begin
            fail($sformatf("%s: removed stream %0d of port %0d still holds %0d beats", label, s, p, value[7:0]));
          end
        end
      end
    end

    take_new_tables(label, 1'b1);
    $display("[%0d] switch: %s done", cycle, label);
  endtask

  // Queue the writes of one port's shadow entries that differ from the active ones, ALLOC with port 0's
  function automatic void queue_shadow(int port, bit with_select);
    if (port == 0) begin
      for (int s = 0; s < slot_end; s++) begin
        if (alloc_new[s] != alloc_now[s]) begin
          ahb_queue(1'b1, reg_alloc(s), 32'(alloc_new[s]));
        end
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (sel_new[port][t] != sel_now[port][t] && with_select) begin
        ahb_queue(1'b1, reg_select(port, t), 32'(sel_new[port][t]));
      end
    end
    for (int s = 0; s < slot_end; s++) begin
      if (out_new[port][s] != out_now[port][s]) begin
        ahb_queue(1'b1, reg_out(port, s), 32'(out_new[port][s]));
      end
    end
  endfunction

  // Ports of each tag before and after a switch
  int moved_from [TAGS];
  int moved_to [TAGS];

  // Set the sinks to accept the old and the new tables
  function automatic void accept_both_tables();
    int old_tag;
    int new_tag;

    open_views();
    for (int t = 0; t < TAGS; t++) begin
      moved_from[t] = tag_port(1'b0, t);
      moved_to[t] = tag_port(1'b1, t);
      for (int p = 0; p < PORTS; p++) begin
        tag_ok[p][t] = sel_now[p][t][2] || sel_new[p][t][2];
        add_delivered[p][t] = 1'b0;
        remove_skipped[p][t] = 1'b0;
        if (sel_new[p][t][2] && !sel_now[p][t][2]) begin
          expect_index[p][t] = -1;
          first_at_mtp[p][t] = slot_count(1'b0, t) == 0 && slot_count(1'b1, t) > 0;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) begin
        old_tag = stream_tag_in(1'b0, p, s);
        new_tag = stream_tag_in(1'b1, p, s);
        order_on[p][s] = old_tag != 0 && new_tag != 0 && old_tag != new_tag && !sel_new[p][old_tag][2];
        order_old[p][s] = 4'(old_tag);
        order_new[p][s] = 4'(new_tag);
        order_seen_new[p][s] = 1'b0;
      end
    end
  endfunction

  // Check moved tags for continuity, then take the new tables. A link outage during the switch leaves a gap that
  // the continuity check cannot tell from a lost beat, so it is left out then.
  function automatic void take_new_tables(string label, bit continuous);
    for (int t = 1; t < TAGS; t++) begin
      if (moved_from[t] >= 0 && moved_to[t] >= 0 && moved_from[t] != moved_to[t]) begin
        if (continuous && segment_first[moved_to[t]][t] != segment_last[moved_from[t]][t] + 1) begin
          fail($sformatf("%s: tag %0d ends at beat %0d on port %0d but starts at beat %0d on port %0d", label, t,
                         segment_last[moved_from[t]][t], moved_from[t], segment_first[moved_to[t]][t], moved_to[t]));
        end
        expect_index[moved_from[t]][t] = -1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_ok[p][t] = sel_new[p][t][2];
        first_at_mtp[p][t] = 1'b0;
        sel_now[p][t] = sel_new[p][t];
      end
      for (int s = 0; s < 4; s++) begin
        order_on[p][s] = 1'b0;
      end
      for (int s = 0; s < slot_end; s++) begin
        out_now[p][s] = out_new[p][s];
      end
    end
    for (int s = 0; s < slot_end; s++) begin
      alloc_now[s] = alloc_new[s];
    end
    open_views();
  endfunction

  // Wait for the fabric edge from which a batch of transfers ending in SWITCH arms the spine as close before an
  // MTP start as the fabric clock allows, so that the epoch change follows the SWITCH command most closely.
  // The spine reads a frame out READ_LATENCY cycles after its last upstream word, three beats in any five cycles,
  // and starts an MTP at the beat of slot 63. A batch started at a fabric edge arms the spine ARM_LATENCY cycles
  // plus four a transfer later. Both latencies were measured on the RTL; if they change, the request still
  // works but lands elsewhere in the MTP.
  localparam longint READ_LATENCY = 26;
  localparam longint ARM_LATENCY = 15;

  task automatic aim_request(input int transfers);
    longint edge_cycle;
    longint frame_end;
    longint mtp_start;
    longint start;
    longint beat;

    @(posedge fabric_clk);
    edge_cycle = cycle;
    start = -1;
    for (longint lead = 1; lead <= 4 && start < 0; lead++) begin
      for (longint frame = sent_frame[3] + 2; frame < sent_frame[3] + 18 && start < 0; frame++) begin
        frame_end = sent_cycle[3] + FRAME_CYCLES * (frame - sent_frame[3]);
        beat = longint'((127 - (start_slot + SLOT_STEP * int'(frame % MTP_SLOTS)) % MTP_SLOTS) % MTP_SLOTS);
        for (; beat < FRAME_BEATS && start < 0; beat += MTP_SLOTS) begin
          mtp_start = frame_end + READ_LATENCY + 5 * (beat / 3) + beat % 3;
          start = mtp_start - lead - ARM_LATENCY - 4 * longint'(transfers);
          if ((start - edge_cycle) % 4 != 0) begin
            start = -1;
          end
        end
      end
    end
    if (start < 0) begin
      fail("timed switch: no MTP start within 16 frames can be met from a fabric edge");
    end
    $display("[%0d] timed switch: request at cycle %0d for the MTP start at %0d", cycle, start, mtp_start);
    while (cycle < start) begin
      @(posedge fabric_clk);
    end
    if (cycle != start) begin
      fail($sformatf("timed switch: at cycle %0d, past the aimed fabric edge at %0d", cycle, start));
    end
  endtask

  // A tag's input covers its stream's output slots at a PHY no faster than the link, and loses no slot to another
  // tag while the source waits
  function automatic bit steady_input(bit next, int port, int stream, int tag);
    if (ready_mode[port] == READY_ALWAYS || ready_mode[port] == READY_RANDOM) begin
      return 1'b0;
    end
    for (int s = 0; s < slot_end; s++) begin
      if (alloc_now[s] != alloc_new[s] && alloc_now[s] != 0 && alloc_new[s] != 0 &&
          (int'(alloc_now[s]) == tag || int'(alloc_new[s]) == tag)) begin
        return 1'b0;
      end
    end
    return slot_count(next, tag) >= out_count(next, port, stream);
  endfunction

  function automatic int out_count(bit next, int port, int stream);
    int count;

    count = 0;
    for (int s = 0; s < slot_end; s++) begin
      if ((next ? out_new[port][s] : out_now[port][s]) == {1'b1, 2'(stream)}) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int stream_tag_in(bit next, int port, int stream);
    for (int t = 1; t < TAGS; t++) begin
      if ((next ? sel_new[port][t] : sel_now[port][t]) == {1'b1, 2'(stream)}) begin
        return t;
      end
    end
    return 0;
  endfunction

  // Let each tag take the slots of its stream in the active or the shadow tables
  function automatic void open_views();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        sel_before[p][t] = sel_now[p][t];
      end
      for (int s = 0; s < slot_end; s++) begin
        out_before[p][s] = out_now[p][s];
      end
    end
    copy_views();
    slot_rule = 1'b1;
  endfunction

  function automatic void copy_views();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        sel_view[p][t] = sel_new[p][t];
      end
      for (int s = 0; s < slot_end; s++) begin
        out_view[p][s] = out_new[p][s];
      end
    end
  endfunction

  // Overflow counts of the streams in use, with one port allowed to have dropped beats
  task automatic check_no_overflow(input string what, input int full_port = -1, input int full_stream = -1);
    logic [31:0] value;
    longint expected;

    for (int p = 0; p < PORTS; p++) begin
      reg_read(reg_port_status(p), value);
      if (value[1] != (p == full_port)) begin
        fail($sformatf("%s: port %0d overflow seen is %0d", what, p, value[1]));
      end
      for (int s = 0; s < STREAMS; s++) begin
        expected = 0;
        if (p == full_port && s == full_stream) begin
          expected = overflow_lost[p] > 255 ? 255 : overflow_lost[p];
        end
        reg_read(reg_stream_status(p, s), value);
        if (value[15:8] != expected) begin
          fail($sformatf("%s: port %0d stream %0d overflow count %0d, expected %0d", what, p, s, value[15:8],
                         expected));
        end
      end
    end
  endtask

  // Check every table entry empty
  task automatic check_tables_empty(input string what);
    ahb_ops.delete();
    for (int s = 0; s < slot_end; s++) begin
      ahb_queue(1'b0, reg_alloc(s), 32'd0);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        ahb_queue(1'b0, reg_select(p, t), 32'd0);
      end
      for (int s = 0; s < slot_end; s++) begin
        ahb_queue(1'b0, reg_out(p, s), 32'd0);
      end
    end
    ahb_run();
    for (int i = 0; i < ahb_ops.size(); i++) begin
      ahb_expect(i, 1'b0);
      if (ahb_ops[i].rdata != 0) begin
        fail($sformatf("%s: table entry 0x%04h reads 0x%08h after a link reset", what, ahb_ops[i].address,
                       ahb_ops[i].rdata));
      end
    end
    ahb_ops.delete();
    $display("[%0d] %s: every ALLOC, SELECT and OUT_TABLE entry reads 0", cycle, what);
  endtask

  // Poll a stream until its fill rises to a level, or falls to it
  task automatic wait_fill(input int port, input int stream, input bit rise, input int level, input string what);
    logic [31:0] value;
    longint limit;

    limit = cycle + 10000;
    do begin
      reg_read(reg_stream_status(port, stream), value);
      if (cycle > limit) begin
        fail($sformatf("%s: fill still %0d after 10000 cycles, waiting for %0d", what, value[7:0], level));
      end
    end while (rise ? int'(value[7:0]) < level : int'(value[7:0]) > level);
    $display("[%0d] %s: port %0d stream %0d holds %0d beats", cycle, what, port, stream, value[7:0]);
  endtask

  // Hold a port's PHY ready low so that its stream buffer fills, then let it drain
  task automatic hold_port(input int port, input int stream, input longint cycles, input bit overflow);
    logic [31:0] value;

    $display("[%0d] hold port %0d ready low for %0d cycles", cycle, port, cycles);
    overflow_ok[port] = overflow;
    ready_hold[port] = 1'b1;
    wait_cycles(cycles);
    reg_read(reg_stream_status(port, stream), value);
    $display("[%0d] hold: port %0d stream %0d status 0x%08h", cycle, port, stream, value);
    if (!value[24] || value[7:0] > 128 || value[7:0] < 64) begin
      fail($sformatf("hold: port %0d stream %0d status 0x%08h, expected a started stream with fill 64 to 128", port,
                     stream, value));
    end
    if (overflow && (value[7:0] != 128 || value[15:8] == 0)) begin
      fail($sformatf("hold: port %0d stream %0d status 0x%08h, expected a full buffer that has dropped beats",
                     port, stream, value));
    end
    if (!overflow && value[15:8] != 0) begin
      fail($sformatf("hold: port %0d stream %0d dropped beats at fill %0d", port, stream, value[7:0]));
    end
    ready_hold[port] = 1'b0;
  endtask

  function automatic void show_ports(string what);
    $display("[%0d] %s: data beats delivered %0d %0d %0d %0d, frames %0d %0d %0d %0d", cycle, what, delivered[0],
             delivered[1], delivered[2], delivered[3], sink_frames[0], sink_frames[1], sink_frames[2], sink_frames[3]);
  endfunction

  // Reset both domains and start
  task automatic power_up();
    link_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_cycles(20);
    $asserton;
    #0.31;
    link_rst_n = 1'b1;
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
    @(posedge fabric_clk);
  endtask

  // Runs
  task automatic run_workload();
    int tags [4];
    real percent;

    tags = '{3, 6, 9, 13};
    stream_shift = 1;
    plan_full_load(tags);
    src_started = 1'b1;
    power_up();
    switch_tables(1'b1, "four streams on every slot");
    wait_all_ports("workload");
    wait_cycles(2000);

    window_from = cycle;
    window_to = cycle + 10000;
    $display("[%0d] workload: measuring until cycle %0d", cycle, window_to);
    while (cycle < window_to + DRAIN_CYCLES) begin
      wait_cycles(2000);
      show_ports("workload");
    end
    percent = 100.0 * real'(window_beats) / real'(window_to - window_from);
    $display("FIGURE throughput_pct %0.2f", percent);

    // Fill one buffer deep and another past full; every beat must still leave in order
    hold_port(0, stream_of(0), 600, 1'b0);
    hold_port(2, stream_of(2), 1300, 1'b1);
    wait_all_ports("workload after holding ports");
    wait_cycles(DRAIN_CYCLES);
    $display("[%0d] workload: port 2 lost %0d beats to overflow", cycle, overflow_lost[2]);
    if (overflow_lost[2] == 0) begin
      fail("workload: port 2 held full but lost no beat");
    end
    check_no_overflow("workload", 2, stream_of(2));
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'd0);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(reg_fec(lane), 32'hFFFF_FFFF, 32'd0);
    end
    reg_expect(REG_LINK_STATUS, 32'h1F, 32'h1F);
  endtask

  // Symbol errors of the bench's own frames
  function automatic int pick_symbol(int codeword, bit triple);
    int symbol;
    int block;
    bit inside_fill;

    forever begin
      symbol = 2 * $urandom_range(CODE_LENGTH - 1, 0) + codeword;
      block = (10 * symbol) / 132;
      inside_fill = block >= 5 && block <= 14 && 10 * symbol >= 132 * block + 4 && 10 * symbol + 9 <= 132 * block + 131;
      if (triple) begin
        if (inside_fill || symbol >= 388) begin
          return symbol;
        end
      end else if (symbol < 382 || symbol > 387) begin
        return symbol;
      end
    end
  endfunction

  function automatic void plan_correctable(int offset, int lane, int codeword, int count);
    int symbol;
    bit repeated;

    fec_errors[offset][lane][codeword] = count;
    for (int e = 0; e < count; e++) begin
      do begin
        symbol = pick_symbol(codeword, 1'b0);
        repeated = 1'b0;
        for (int k = 0; k < e; k++) begin
          repeated = repeated || fec_symbol[offset][lane][codeword][k] == symbol;
        end
      end while (repeated);
      fec_symbol[offset][lane][codeword][e] = symbol;
      fec_magnitude[offset][lane][codeword][e] = 10'($urandom_range(1023, 1));
    end
  endfunction

  // Find three errors that a decoder for two must refuse, of a given class
  function automatic void plan_triple(int offset, int lane, int codeword, int wanted);
    int positions [3];
    logic [9:0] magnitudes [3];
    int symbols [3];
    int root_inside;
    int verdict;
    int inside_symbol;
    bit useful;

    for (int attempt = 0; attempt < 20000; attempt++) begin
      for (int e = 0; e < 3; e++) begin
        do begin
          symbols[e] = pick_symbol(codeword, 1'b1);
        end while ((e > 0 && symbols[e] == symbols[0]) || (e > 1 && symbols[e] == symbols[1]));
        positions[e] = CODE_LENGTH - 1 - symbols[e] / 2;
        magnitudes[e] = 10'($urandom_range(1023, 1));
      end
      verdict = classify_errors(positions, magnitudes, root_inside);
      useful = verdict == wanted;
      if (useful && wanted == CLASS_ONE_INSIDE) begin
        inside_symbol = frame_symbol(codeword, root_inside);
        useful = 10 * inside_symbol + 9 < 132 * 5 || (10 * inside_symbol >= 132 * 15 && inside_symbol < 382);
      end
      if (useful) begin
        fec_errors[offset][lane][codeword] = 3;
        for (int e = 0; e < 3; e++) begin
          fec_symbol[offset][lane][codeword][e] = symbols[e];
          fec_magnitude[offset][lane][codeword][e] = magnitudes[e];
        end
        fec_fill[offset] = 1'b1;
        fec_uncorrectable[offset] = 1'b1;
        return;
      end
    end
    fail($sformatf("bench plan: no three-error pattern of class %0d found", wanted));
  endfunction

  // Load the reference vectors; the marks show a missing or short file
  task automatic load_vectors();
    file_words[2375] = '1;
    file_outcome[95] = '1;
    fec_expect[3] = '1;
    $readmemh("tests/cases/fec_frames.mem", file_words);
    $readmemh("tests/cases/fec_expected.mem", file_outcome);
    $readmemh("tests/cases/fec_count.mem", fec_expect);
    if (file_words[2375] == '1 || file_outcome[95] == '1 || fec_expect[3] == '1) begin
      fail("reference vectors in tests/cases are missing or short");
    end
    file_frames = 24;
  endtask

  task automatic run_fec();
    int plan_offsets [5];
    int plan_classes [5];
    logic [31:0] value;
    logic [31:0] earlier;
    longint held_frame;
    int poisoned;
    int lane;
    int codeword;

    load_vectors();
    stream_shift = 0;

    // Every uncorrectable frame can fill a poison queue, on any port
    for (int p = 0; p < PORTS; p++) begin
      spill_ok[p] = 1'b1;
    end

    // Slot s carries tag 1 + s / 16 in the reference frames
    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 4'(1 + s / 16);
      src_table[s] = alloc_new[s];
    end
    for (int p = 0; p < PORTS; p++) begin
      set_port(p, p + 1, stream_of(p), 16);
      stagger_out(p);
    end

    // Plan the bench's own frames after the reference ones
    fec_base = 26;
    plan_offsets = '{2, 8, 14, 20, 17};
    plan_classes = '{CLASS_ONE_INSIDE, CLASS_BOTH_OUTSIDE, CLASS_NO_ROOTS, CLASS_ONE_INSIDE, CLASS_ZERO_TERM};
    for (int offset = 0; offset < plan_end; offset++) begin
      for (lane = 0; lane < 4; lane++) begin
        for (codeword = 0; codeword < 2; codeword++) begin
          plan_correctable(offset, lane, codeword, $urandom_range(2, 0));
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      lane = (i * 3 + 1) % 4;
      codeword = i % 2;
      plan_triple(plan_offsets[i], lane, codeword, plan_classes[i]);
    end
    for (int offset = 0; offset < plan_end; offset++) begin
      for (lane = 0; lane < 4; lane++) begin
        for (codeword = 0; codeword < 2; codeword++) begin
          if (fec_errors[offset][lane][codeword] == 3) begin
            fec_expect[lane] += 32'h0001_0000;
          end else if (fec_errors[offset][lane][codeword] > 0) begin
            fec_expect[lane] += 32'h0000_0001;
          end
        end
      end
    end

    power_up();
    reg_expect(REG_LINK_STATUS, 32'h1, 32'h0);
    switch_tables(1'b1, "reference tables, then start the reference frames");
    wait_all_ports("fec");

    // Hold port 1 while an uncorrectable frame and good beats after it enter its buffer. Nothing is read while
    // it is held, so the poison queue takes the frame's first four poisoned beats and refuses the others, each
    // counted as overflow. Earlier uncorrectable frames have already filled the queue in steady traffic.
    while (gen_frame < fec_base + 9) begin
      wait_cycles(10);
    end
    held_frame = fec_base + 8;
    reg_read(reg_stream_status(1, stream_of(1)), earlier);
    $display("[%0d] fec: port 1 holds the poisoned beats of frame %0d, stream status before 0x%08h", cycle,
             held_frame, earlier);
    ready_hold[1] = 1'b1;
    wait_cycles(560);
    ready_hold[1] = 1'b0;
    reg_read(reg_stream_status(1, stream_of(1)), value);
    poisoned = 0;
    for (longint index = src_index[2] - 1; index >= 0 && rec_frame[2][index % RING] >= held_frame; index--) begin
      if (rec_frame[2][index % RING] == held_frame && rec_poison[2][index % RING]) begin
        poisoned++;
      end
    end
    $display("[%0d] fec: port 1 stream %0d status 0x%08h, %0d poisoned beats of tag 2 in frame %0d", cycle,
             stream_of(1), value, poisoned, held_frame);
    if (gen_frame < held_frame + 3 || poisoned <= 4 || value[7:0] == 128 ||
        value[15:8] != earlier[15:8] + 8'(poisoned - 4)) begin
      fail($sformatf("fec: port 1 overflow count %0d after the hold, expected %0d plus %0d poisoned beats less four",
                     value[15:8], earlier[15:8], poisoned));
    end
    reg_expect(reg_port_status(1), 32'h2, 32'h2);
    while (gen_frame < fec_base + 24 + 4) begin
      wait_cycles(1000);
      show_ports("fec");
    end
    wait_cycles(2 * DRAIN_CYCLES);
    show_ports("fec");
    $display("[%0d] fec: poisoned frames at the ports %0d %0d %0d %0d, spilled only %0d %0d %0d %0d", cycle,
             poisoned_frames[0], poisoned_frames[1], poisoned_frames[2], poisoned_frames[3], spilled_frames[0],
             spilled_frames[1], spilled_frames[2], spilled_frames[3]);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(reg_stream_status(p, stream_of(p)), value);
      $display("[%0d] fec: port %0d stream %0d status 0x%08h", cycle, p, stream_of(p), value);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (poisoned_frames[p] < 4) begin
        fail($sformatf("fec: port %0d saw %0d poisoned frames for 8 uncorrectable ones", p, poisoned_frames[p]));
      end
    end
    for (lane = 0; lane < 4; lane++) begin
      reg_expect(reg_fec(lane), 32'hFFFF_FFFF, fec_expect[lane]);
      $display("[%0d] fec: lane %0d FEC_COUNT 0x%08h as expected", cycle, lane, fec_expect[lane]);
    end
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'd0);
  endtask

  // Wait until every port has delivered its first beat after an outage
  task automatic wait_relock(input string what, output longint frame);
    longint limit;
    bit all_seen;

    limit = cycle + 12000;
    do begin
      wait_cycles(50);
      all_seen = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        all_seen = all_seen && gap_seen[p];
      end
      if (cycle > limit) begin
        fail($sformatf("%s: data did not resume on every port", what));
      end
    end while (!all_seen);
    frame = relock_frame;
    gap_ok = 1'b0;
  endtask

  function automatic void open_gap();
    for (int p = 0; p < PORTS; p++) begin
      gap_seen[p] = 1'b0;
    end
    relock_frame = NEVER;
    gap_ok = 1'b1;
  endfunction

  function automatic void stall_lanes(int late_lane, int words);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != late_lane) begin
        stall_request[lane] += words;
      end
    end
  endfunction

  task automatic run_lock();
    int tags [4];
    logic [31:0] value;
    longint downs;
    longint frame;
    longint slip_frame;
    longint miss_frame;
    logic [15:0] covered;
    int outages;
    longint delay;
    int phase;
    int lane;

    tags = '{2, 5, 11, 14};
    stream_shift = 3;
    plan_full_load(tags);
    start_slot = 37;
    src_started = 1'b1;
    power_up();
    switch_tables(1'b1, "four streams on every slot");
    wait_all_ports("lock");
    reg_read(REG_LINK_DOWN, value);
    downs = value[15:0];

    // Skew of sixteen words, applied under traffic, keeps the link up
    $display("[%0d] lock: lane 2 sixteen words late", cycle);
    stall_request[2] = 16;
    wait_cycles(6 * FRAME_CYCLES);
    reg_expect(REG_LINK_STATUS, 32'h1F, 32'h1F);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'(downs));
    stall_lanes(2, 16);
    wait_cycles(4 * FRAME_CYCLES);
    wait_all_ports("lock at sixteen words");

    // One missing marker keeps a lane locked and the link up, and nothing is lost
    miss_frame = gen_frame + 1;
    $display("[%0d] lock: marker of frame %0d + n missing on lane n", cycle, miss_frame);
    for (int lane = 0; lane < 4; lane++) begin
      marker_miss_from[lane] = miss_frame + lane;
      marker_miss_to[lane] = miss_frame + lane + 1;
    end
    wait_cycles(6 * FRAME_CYCLES);
    reg_expect(REG_LINK_STATUS, 32'h1F, 32'h1F);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'(downs));
    wait_all_ports("lock after one missing marker");

    // Two missing markers in a row take the lane out of lock
    miss_frame = gen_frame + 1;
    $display("[%0d] lock: markers of frames %0d and %0d missing on lane 0", cycle, miss_frame, miss_frame + 1);
    open_gap();
    marker_miss_from[0] = miss_frame;
    marker_miss_to[0] = miss_frame + 2;
    wait_bit(REG_LINK_STATUS, 1, 1'b0, 4000, "lane 0 out of lock after two missing markers");
    reg_expect(REG_LINK_STATUS, 32'h1F, 32'h1C);
    downs++;
    wait_bit(REG_STATUS, 3, 1'b1, 5000, "link up after two missing markers");
    wait_relock("relock after two missing markers", frame);
    if (frame < miss_frame + 2) begin
      fail($sformatf("lock: data resumed at frame %0d, before the lane could lock again", frame));
    end
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'(downs));
    wait_cycles(2 * FRAME_CYCLES);

    // Seventeen words take the link down; sixteen bring it up
    $display("[%0d] lock: lane 1 seventeen words late", cycle);
    covered = 0;
    open_gap();
    stall_request[1] = 17;
    wait_bit(REG_STATUS, 3, 1'b0, 4000, "link down at a skew of seventeen words");
    downs++;
    wait_cycles(4 * FRAME_CYCLES);
    reg_expect(REG_LINK_STATUS, 32'h1F, 32'h1E);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'(downs));
    $display("[%0d] lock: skew back to sixteen words", cycle);
    miss_frame = gen_frame + 2;
    marker_miss_from[2] = miss_frame;
    marker_miss_to[2] = miss_frame + 3;
    marker_miss_every[2] = 2;
    while (gen_frame < miss_frame + 1) begin
      @(posedge link_clk);
    end
    stall_lanes(1, 1);
    wait_bit(REG_STATUS, 3, 1'b1, 4000, "link up at a skew of sixteen words");
    wait_relock("relock at sixteen words", frame);
    $display("[%0d] lock: data again from frame %0d, lane 2 misses every other marker from frame %0d", cycle, frame,
             miss_frame);
    if (marker_missing(2, frame)) begin
      fail($sformatf("lock: the link came up at frame %0d, whose marker is missing on lane 2", frame));
    end
    covered[frame % 16] = 1'b1;
    stall_lanes(1, 16);
    wait_cycles(3 * FRAME_CYCLES);

    // Bit slips until the link has come up at every frame phase. Each lane
    // pauses for one word time after the marker, so that a hunting lane also
    // finds the marker in a cycle without a word.
    pause_word = 97;
    outages = 0;
    delay = 4;
    while (covered != 16'hFFFF) begin
      if (outages == 32) begin
        fail($sformatf("lock: frame phases 0x%04h covered after %0d outages", covered, outages));
      end
      slip_frame = gen_frame + 1;
      while (covered[(slip_frame + delay) % 16] && slip_frame < gen_frame + 17) begin
        slip_frame++;
      end
      while (gen_frame < slip_frame) begin
        @(posedge link_clk);
      end
      open_gap();
      lane = outages % 4;
      slip_request[lane] = 1;

      // On its first slip each lane also misses the markers of the next frame and the one after it. The first
      // marker that it finds is then followed by a missing one, so it must hunt again, and it can only lock on
      // two markers after the last missing one.
      if (outages < 4) begin
        marker_miss_from[lane] = slip_frame + 1;
        marker_miss_to[lane] = slip_frame + 4;
        marker_miss_every[lane] = 2;
      end
      wait_bit(REG_STATUS, 3, 1'b0, 3000, "link down after a bit slip");
      wait_bit(REG_STATUS, 3, 1'b1, 5000, "link up after a bit slip");
      wait_relock("relock after a bit slip", frame);
      if (outages < 4 && frame < slip_frame + 6) begin
        fail($sformatf("lock: lane %0d missed the markers of frames %0d and %0d, but data resumed at frame %0d", lane,
                       slip_frame + 1, slip_frame + 3, frame));
      end
      downs++;
      outages++;
      delay = frame - slip_frame;
      phase = int'(frame % 16);
      covered[phase] = 1'b1;
      $display("[%0d] lock: slip on lane %0d at frame %0d, data again from frame %0d (slot %0d)", cycle, lane,
               slip_frame, frame, (start_slot + SLOT_STEP * frame) % MTP_SLOTS);
    end
    pause_word = -1;
    wait_cycles(DRAIN_CYCLES);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'(downs));
    reg_expect(REG_LINK_STATUS, 32'h1F, 32'h1F);
    $display("[%0d] lock: %0d outages, %0d damaged beats in poisoned frames", cycle, outages + 1, damaged_beats);
  endtask

  // Run the queued transfers and take a link reset a number of fabric cycles after the address phase of one
  realtime link_fall_time;
  int link_fall_end_edge;

  // With in_address set, the reset falls during the address phase of that transfer instead, 1.3 ns after the
  // fabric edge that starts it, and link_fall_end_edge gives the fabric edge after the fall at which the transfer
  // ended (0 if it never did)
  task automatic reset_during(input int index, input int edges, input bit in_address = 1'b0);
    fork
      ahb_run();
      begin
        if (in_address) begin
          do begin
            @(posedge fabric_clk);
            #1.3;
          end while (ahb_ops[index].address_time < 0.0);
        end else begin
          do begin
            @(posedge fabric_clk);
          end while (ahb_data_index != index);
          repeat (edges) @(posedge fabric_clk);
          #1.3;
        end
        link_rst_n = 1'b0;
        link_fall_time = $realtime;
        forget_traffic();

        // Count fabric edges until the transfer has ended
        if (in_address) begin
          link_fall_end_edge = 0;
          for (int edge_count = 1; edge_count <= 64 && !ahb_ops[index].done; edge_count++) begin
            @(posedge fabric_clk);
            if (ahb_ops[index].done) begin
              link_fall_end_edge = edge_count;
            end
          end
        end
      end
    join
  endtask

  task automatic run_resets();
    int tags [4];
    logic [31:0] value;
    logic [31:0] store_before;
    logic [31:0] store_after;
    logic [31:0] fec_before [4];
    longint frame;
    int counted;

    tags = '{1, 4, 7, 10};
    stream_shift = 2;
    plan_full_load(tags);
    for (int p = 0; p < PORTS; p++) begin
      spill_ok[p] = 1'b1;
    end
    src_started = 1'b1;
    power_up();
    switch_tables(1'b1, "four streams on every slot");
    wait_all_ports("resets");

    // Give the counters and registers that a link reset clears values other than their reset ones
    $display("[%0d] resets: errors, an outage and replacement enables before the link reset", cycle);
    poison_frame(gen_frame + 2);
    plan_correctable(int'(gen_frame + 3 - fec_base), 2, 1, 1);
    reg_write(reg_sdp_ctrl(2), 32'h5);
    store_before = $urandom;
    reg_write(reg_store(0, 200), store_before);
    wait_cycles(5 * FRAME_CYCLES);
    open_gap();
    marker_corrupt = 1'b1;
    wait_bit(REG_STATUS, 3, 1'b0, 3000, "resets: link down on missing markers");
    marker_corrupt = 1'b0;
    wait_relock("resets: data after the outage", frame);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'd1);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(reg_fec(lane), fec_before[lane]);
    end
    counted = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(reg_stream_status(p, stream_of(p)), value);
      $display("[%0d] resets: port %0d stream %0d status 0x%08h", cycle, p, stream_of(p), value);
      counted += (value[15:8] != 0) + (value[23:16] != 0);
    end
    $display("[%0d] resets: FEC_COUNT 0x%08h 0x%08h", cycle, fec_before[0], fec_before[2]);
    if (fec_before[0][31:16] == 0 || fec_before[2][15:0] == 0 || counted == 0) begin
      fail("resets: counters still at zero before the link reset");
    end

    // Link reset alone under traffic, with a command and a read in flight
    $display("[%0d] resets: link reset with a write and a read in flight", cycle);
    ahb_ops.delete();
    ahb_queue(1'b1, reg_out(1, 5), 32'h6);
    ahb_queue(1'b0, REG_LINK_DOWN, 32'd0);
    reset_during(1, 0);
    if (!ahb_ops[0].done) begin
      fail("configuration write before the link reset never ended");
    end
    ahb_expect(1, 1'b1);
    ahb_ops.delete();
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    status_after("resets: CLEAR while the link domain is in reset", REG_CLEAR, 32'h2, 1, 1'b0, 32'h3, 32'h3);
    reg_read(reg_alloc(3), value, 1'b1);
    reg_read(reg_port_status(2), value, 1'b1);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    wait_cycles(6);

    // A link-side write whose address phase is the first fabric cycle after the release gets ERROR, since the
    // fabric side still shows the link domain in reset (STATUS bit 0), and the store keeps its word
    ahb_release_link = 1'b1;
    ahb_queue(1'b1, reg_store(0, 200), ~store_before);
    ahb_queue(1'b0, REG_ID, 32'd0);
    ahb_queue(1'b0, REG_STATUS, 32'd0);
    ahb_run();
    ahb_expect(0, 1'b1);
    ahb_expect(1, 1'b0);
    ahb_expect(2, 1'b0);
    if (ahb_ops[1].rdata != ID_VALUE) begin
      fail("ID read right after the link reset");
    end
    $display("[%0d] resets: first accesses after the link reset: write ERROR, ID OKAY, STATUS 0x%08h", cycle,
             ahb_ops[2].rdata);
    ahb_ops.delete();
    wait_bit(REG_STATUS, 0, 1'b0, 200, "link domain out of reset");
    reg_expect(reg_store(0, 200), 32'hFFFF_FFFF, store_before);
    check_tables_empty("resets");
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(reg_port_status(p), 32'hF, 32'd0);
      reg_expect(reg_sdp_ctrl(p), 32'hFFFF_FFFF, 32'd0);
      for (int s = 0; s < STREAMS; s++) begin
        reg_expect(reg_stream_status(p, s), 32'h00FF_FFFF, 32'd0);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(reg_fec(lane), 32'hFFFF_FFFF, 32'd0);
    end
    status_after("resets: CLEAR", REG_CLEAR, 32'h2, 0, 1'b0, 32'h3, 32'h0);
    reg_expect(REG_STATUS, 32'h2, 32'h0);

    // Both copies of every table are empty: the link comes up and every port sends fill only
    wait_bit(REG_STATUS, 3, 1'b1, 3000, "resets: link up after the link reset");
    show_ports("resets: empty tables");
    wait_cycles(2 * FRAME_CYCLES);

    // A second link reset, with a link-side read in the first fabric cycle after the release; a write follows
    // once the fabric side shows the link domain out of reset
    $display("[%0d] resets: link reset with a read in the first cycle after it", cycle);
    @(posedge fabric_clk);
    #0.7;
    link_rst_n = 1'b0;
    forget_traffic();
    wait_cycles(16);
    ahb_ops.delete();
    ahb_release_link = 1'b1;
    ahb_queue(1'b0, reg_alloc(3), 32'd0);
    ahb_queue(1'b0, REG_ID, 32'd0);
    ahb_run();
    ahb_expect(0, 1'b1);
    ahb_expect(1, 1'b0);
    ahb_ops.delete();
    wait_bit(REG_STATUS, 0, 1'b0, 200, "link domain out of reset");
    reg_write(reg_alloc(3), 32'hB);
    reg_expect(reg_alloc(3), 32'hF, 32'hB);
    reg_write(reg_alloc(3), 32'h0);

    // The link reset emptied every table: set them again
    for (int s = 0; s < slot_end; s++) begin
      alloc_now[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        out_now[p][s] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        sel_now[p][t] = 0;
      end
    end
    switch_tables(1'b1, "tables again after the link reset");
    wait_all_ports("after the link reset");

    // Counters that a fabric reset must keep
    fec_base = -1;
    poison_frame(gen_frame + 2);
    plan_correctable(int'(gen_frame + 3 - fec_base), 1, 0, 2);
    wait_cycles(6 * FRAME_CYCLES);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(reg_fec(lane), fec_before[lane]);
    end
    if (fec_before[0][31:16] == 0 || fec_before[1][15:0] == 0) begin
      fail("resets: FEC_COUNT still at zero before the fabric reset");
    end

    // Fabric reset alone under traffic, with a command and a read in flight; link reset seen is still set
    $display("[%0d] resets: fabric reset with a write and a read in flight", cycle);
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    store_before = $urandom;
    reg_write(reg_store(0, 200), store_before);
    ahb_ops.delete();
    ahb_queue(1'b1, reg_store(0, 200), ~store_before);
    ahb_queue(1'b0, REG_LINK_DOWN, 32'd0);
    fork
      ahb_run();
      begin
        do begin
          @(posedge fabric_clk);
        end while (ahb_data_index != 1);
        #0.2;
        fabric_rst_n = 1'b0;
      end
    join
    ahb_ops.delete();
    repeat (3) @(posedge fabric_clk);

    // A link-side read in the first cycle after the release waits for the crossing to leave reset
    ahb_release_fabric = 1'b1;
    ahb_queue(1'b0, reg_alloc(0), 32'd0);
    ahb_queue(1'b0, REG_ID, 32'd0);
    ahb_run();
    ahb_expect(0, 1'b0);
    ahb_expect(1, 1'b0);
    if (ahb_ops[0].rdata[3:0] != alloc_now[0] || ahb_ops[1].rdata != ID_VALUE) begin
      fail($sformatf("first reads after the fabric reset gave 0x%08h and 0x%08h", ahb_ops[0].rdata,
                     ahb_ops[1].rdata));
    end
    ahb_ops.delete();
    reg_expect(REG_STATUS, 32'h7, 32'h0);
    reg_read(reg_store(0, 200), value);
    if (value != store_before && value != ~store_before) begin
      fail($sformatf("SDP store word written across the fabric reset reads 0x%08h", value));
    end
    for (int s = 0; s < slot_end; s++) begin
      reg_expect(reg_alloc(s), 32'hF, 32'(alloc_now[s]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(reg_fec(lane), 32'hFFFF_FFFF, fec_before[lane]);
    end
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'd0);

    // A second fabric reset, with a link-side write in the first cycle after the release: it waits, then lands
    $display("[%0d] resets: fabric reset with a write in the first cycle after it", cycle);
    store_after = $urandom;
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    ahb_ops.delete();
    ahb_release_fabric = 1'b1;
    ahb_queue(1'b1, reg_store(0, 201), store_after);
    ahb_queue(1'b0, reg_store(0, 201), 32'd0);
    ahb_queue(1'b0, REG_ID, 32'd0);
    ahb_run();
    for (int i = 0; i < 3; i++) begin
      ahb_expect(i, 1'b0);
    end
    if (ahb_ops[1].rdata != store_after || ahb_ops[2].rdata != ID_VALUE) begin
      fail($sformatf("write and reads after the fabric reset gave 0x%08h and 0x%08h", ahb_ops[1].rdata,
                     ahb_ops[2].rdata));
    end
    ahb_ops.delete();

    // A switch still works after the fabric reset
    set_port(0, tags[1], stream_of(0), 17);
    set_port(1, tags[0], stream_of(1), 17);
    switch_tables(1'b0, "swap two ports after the fabric reset");
    wait_all_ports("after the fabric reset");
    show_ports("resets: after the fabric resets");

    // Table switches across a fabric reset: held pending by a down link, lost in the command FIFO, and completed
    reset_pending_switch(tags);
    set_port(0, tags[1], stream_of(0), 17);
    set_port(1, tags[0], stream_of(1), 17);
    set_port(2, tags[2], stream_of(2), 17);
    set_port(3, tags[3], stream_of(3), 17);
    reset_after_switch(0);
    reset_after_switch(5);

    // Free outcomes at edges 1 to 4, each moving every port's tag back or forth between the last two plans.
    // Drive the first reset 0.05 ns after the fabric edge, before the next link edge at 0.13 ns, and the others at
    // the usual 0.2 ns, so that at edge 1 the reset and the SWITCH reach the link side at one edge or at two.
    for (int i = 0; i < 5; i++) begin
      set_port(0, tags[i % 2], stream_of(0), 17);
      set_port(1, tags[1 - i % 2], stream_of(1), 17);
      set_port(2, tags[3 - i % 2], stream_of(2), 17);
      set_port(3, tags[2 + i % 2], stream_of(3), 17);
      reset_after_switch(i == 0 ? 1 : i, i == 0 ? 0.05 : 0.2);
    end

    // Leave switch done toggled, then take short link resets at four phases of the fabric clock. Every PHY is
    // always ready, so that each partition starts an output MTP every 64 cycles.
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_ALWAYS;
    end
    reg_write(REG_SWITCH, 32'd1);
    wait_bit(REG_STATUS, 2, 1'b0, 20000, "resets: switch busy");
    for (int i = 0; i < 4; i++) begin
      done_against_reset(0.6 + 1.1 * i, i == 1);
    end
  endtask

  // Assert fabric_rst_n so that fabric edge n is the first to sample it low, n counted from the edge that ends
  // the data phase of queued transfer index (n = 0), while the queue runs. It falls delay_ns after the edge
  // before edge n, stays low for four edges, and the caller's next batch of transfers releases it.
  task automatic fabric_reset_at(input int index, input int edge_number, input real delay_ns = 0.2);
    fork
      ahb_run();
      begin
        do begin
          @(posedge fabric_clk);
        end while (ahb_data_index != index);
        if (edge_number > 0) begin
          while (!ahb_ops[index].done) begin
            @(posedge fabric_clk);
          end
          repeat (edge_number - 1) @(posedge fabric_clk);
        end
        #(delay_ns);
        fabric_rst_n = 1'b0;
        if (edge_number == 0) begin
          @(negedge fabric_clk);
          if (!ahb_hreadyout) begin
            fail("resets: the SWITCH data phase has wait states, so the fabric reset does not meet its end");
          end
        end
      end
    join
    repeat (3) @(posedge fabric_clk);
    ahb_release_fabric = 1'b1;
  endtask

  // Poll switch busy until it clears. Every STATUS read with busy clear must show the pending bits clear, and no
  // partition may be left pending. Gives LINK_STATUS as read once busy is clear.
  task automatic wait_busy_clear(input string what, output logic [31:0] link_status);
    logic [31:0] value;
    longint limit;

    limit = cycle + 20000;
    do begin
      reg_read(REG_STATUS, value);
      if (!value[2] && value[12:8] != 0) begin
        fail($sformatf("%s: STATUS 0x%08h, switch busy clear while a level is still pending", what, value));
      end
      if (cycle > limit) begin
        fail($sformatf("%s: switch busy still set after 20000 cycles", what));
      end
    end while (value[2]);
    reg_read(REG_LINK_STATUS, link_status);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(reg_port_status(p), 32'h1, 32'h0);
    end
  endtask

  // Wait for switch busy to clear, by which time the spine's epoch has toggled if the switch ran
  task automatic wait_switch_end(input bit epoch, input bit ran, input string what);
    logic [31:0] value;

    wait_busy_clear(what, value);
    if (value[5] != (epoch ^ ran)) begin
      fail($sformatf("%s: LINK_STATUS 0x%08h once switch busy reads 0, the epoch %s", what, value,
                     ran ? "has not toggled" : "has toggled for a lost SWITCH"));
    end
  endtask

  // Tag that a port takes only in the shadow tables (0: none)
  function automatic int added_tag(int port);
    for (int t = 1; t < TAGS; t++) begin
      if (sel_new[port][t][2] && !sel_now[port][t][2]) begin
        return t;
      end
    end
    return 0;
  endfunction

  // Note the last beat of its added tag that each port has delivered
  function automatic void note_added(output longint last [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      last[p] = segment_last[p][added_tag(p)];
    end
  endfunction

  // Wait until every port has delivered a beat of its added tag since the note
  task automatic wait_added(input longint last [PORTS], input string what);
    bit all_moved;
    longint limit;

    limit = cycle + 5000;
    forever begin
      all_moved = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (segment_last[p][added_tag(p)] == last[p]) begin
          all_moved = 1'b0;
        end
      end
      if (all_moved) begin
        break;
      end
      if (cycle > limit) begin
        for (int p = 0; p < PORTS; p++) begin
          if (segment_last[p][added_tag(p)] == last[p]) begin
            fail($sformatf("%s: the switch ran, but port %0d delivered no beat of its new tag %0d in 5000 cycles",
                           what, p, added_tag(p)));
          end
        end
      end
      wait_cycles(20);
    end
  endtask

  // Return the sinks to the active tables after a lost SWITCH, keeping the firmware's shadow copies
  function automatic void keep_active_tables();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_ok[p][t] = sel_now[p][t][2];
        first_at_mtp[p][t] = 1'b0;
        sel_before[p][t] = sel_now[p][t];
        sel_view[p][t] = sel_now[p][t];
      end
      for (int s = 0; s < 4; s++) begin
        order_on[p][s] = 1'b0;
      end
      for (int s = 0; s < slot_end; s++) begin
        out_before[p][s] = out_now[p][s];
        out_view[p][s] = out_now[p][s];
      end
    end
  endfunction

  // Request a switch while the link is down, take a fabric reset once the spine shows it pending, and check that
  // switch busy holds from the first transfer after the release until every level has swapped
  task automatic reset_pending_switch(input int tags [4]);
    logic [31:0] value;
    bit epoch;
    string label;

    label = "resets: switch pending across a fabric reset";
    $display("[%0d] %s", cycle, label);
    set_port(0, tags[0], stream_of(0), 17);
    set_port(1, tags[1], stream_of(1), 17);
    set_port(2, tags[3], stream_of(2), 17);
    set_port(3, tags[2], stream_of(3), 17);
    ahb_ops.delete();
    for (int p = 0; p < PORTS; p++) begin
      queue_shadow(p, 1'b1);
    end
    run_writes();
    accept_both_tables();

    // Hold the link down so that the switch waits at the link side
    open_gap();
    marker_corrupt = 1'b1;
    wait_bit(REG_STATUS, 3, 1'b0, 3000, "resets: link down on missing markers");
    reg_read(REG_LINK_STATUS, value);
    epoch = value[5];
    request_switch({label, ": SWITCH on a down link"}, 3);
    wait_bit(REG_STATUS, 8, 1'b1, 500, "resets: spine switch pending");

    // Fabric reset of four edges; the transfers right after it find busy set and have requests refused
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    ahb_release_fabric = 1'b1;
    ahb_ops.delete();
    ahb_queue(1'b0, REG_STATUS, 32'd0);
    ahb_queue(1'b1, REG_SWITCH, 32'd1);
    ahb_queue(1'b1, reg_alloc(7), 32'(alloc_new[7] ^ 4'h5));
    ahb_queue(1'b1, reg_select(1, 12), 32'(sel_new[1][12] ^ 3'b100));
    ahb_queue(1'b1, reg_out(2, 40), 32'(out_new[2][40] ^ 3'b100));
    ahb_queue(1'b1, reg_alloc(9), 32'(alloc_new[9] ^ 4'h3));
    ahb_queue(1'b0, REG_STATUS, 32'd0);
    ahb_run();
    $display("[%0d] %s: first STATUS after the release 0x%08h", cycle, label, ahb_ops[0].rdata);
    ahb_expect(0, 1'b0);
    if ((ahb_ops[0].rdata & 32'h10F) != 32'h104) begin
      fail($sformatf("%s: STATUS 0x%08h in the first transfer after the release, expected busy and spine pending set, link down and bits 1:0 clear",
                     label, ahb_ops[0].rdata));
    end
    for (int i = 1; i < 6; i++) begin
      ahb_expect(i, 1'b1);
    end
    ahb_expect(6, 1'b0);
    if (!ahb_ops[6].rdata[2]) begin
      fail($sformatf("%s: STATUS 0x%08h after the refused requests, expected busy set", label, ahb_ops[6].rdata));
    end
    ahb_ops.delete();

    // The switch goes on while the link stays down, and completes on every level once it is up
    wait_cycles(2 * FRAME_CYCLES);
    reg_expect(REG_STATUS, 32'h10C, 32'h104);
    marker_corrupt = 1'b0;
    wait_switch_end(epoch, 1'b1, label);
    check_refused_entries();
    wait_all_ports(label);
    wait_cycles(DRAIN_CYCLES);
    gap_ok = 1'b0;
    take_new_tables(label, 1'b0);
    wait_all_ports(label);
    show_ports(label);

    // A new SWITCH is accepted, and busy clears only once its own swaps are done
    reg_read(REG_LINK_STATUS, value);
    epoch = value[5];
    request_switch({label, ": the next SWITCH"}, 1);
    wait_switch_end(epoch, 1'b1, "resets: switch after the one across a fabric reset");
  endtask

  // Take a fabric reset at edge n after a SWITCH under traffic: at n = 0 the SWITCH is lost and nothing swaps;
  // from n = 5 on it is completed on every level, with the shadow writes queued ahead of it. Ports 0 and 2 have
  // their shadow entries written beforehand, ports 1 and 3 in the burst that ends with SWITCH. From n = 1 to 4
  // the outcome is free: the epoch tells which one came, and every port must agree with it.
  task automatic reset_after_switch(input int edge_number, input real delay_ns = 0.2);
    logic [31:0] value;
    logic [31:0] status_first;
    logic [31:0] link_first;
    bit epoch;
    bit free;
    bit ran;
    longint added_last [PORTS];
    string label;
    string outcome;

    free = edge_number >= 1 && edge_number <= 4;
    ran = edge_number >= 5;
    label = $sformatf("resets: fabric reset at edge %0d after SWITCH, %0.2f ns after the edge", edge_number, delay_ns);
    $display("[%0d] %s", cycle, label);
    ahb_ops.delete();
    queue_shadow(0, 1'b1);
    queue_shadow(2, 1'b1);
    run_writes();
    if (ran || free) begin
      accept_both_tables();
    end
    note_added(added_last);
    reg_read(REG_LINK_STATUS, value);
    epoch = value[5];
    ahb_ops.delete();
    if (ran || free) begin
      queue_shadow(1, 1'b1);
      queue_shadow(3, 1'b1);
    end
    ahb_queue(1'b1, REG_SWITCH, 32'd1);
    fabric_reset_at(ahb_ops.size() - 1, edge_number, delay_ns);
    $display("[%0d] %s: %0d transfers, the SWITCH data phase with %0d wait states", cycle, label, ahb_ops.size(),
             ahb_ops[ahb_ops.size() - 1].waits);
    ahb_ops.delete();

    // STATUS in the first transfer after the release; then the switch ends, or never began
    ahb_queue(1'b0, REG_STATUS, 32'd0);
    ahb_queue(1'b0, REG_LINK_STATUS, 32'd0);
    ahb_run();
    ahb_expect(0, 1'b0);
    ahb_expect(1, 1'b0);
    status_first = ahb_ops[0].rdata;
    link_first = ahb_ops[1].rdata;
    ahb_ops.delete();
    $display("[%0d] %s: first STATUS after the release 0x%08h, LINK_STATUS 0x%08h", cycle, label, status_first,
             link_first);
    // The partitions take the SWITCH command before the spine arms and swap after it, so a read long after both
    // that shows the spine pending shows every partition pending.
    if (status_first[1:0] != 0 || (!ran && !free && (status_first[2] || status_first[12:8] != 0)) ||
        (!status_first[2] && status_first[12:8] != 0) || (status_first[8] && status_first[12:9] != 4'hF) ||
        (!free && !status_first[2] && link_first[5] != (epoch ^ ran))) begin
      fail($sformatf("%s: STATUS 0x%08h and LINK_STATUS 0x%08h in the first transfers after the release", label,
                     status_first, link_first));
    end

    if (!free) begin
      wait_switch_end(epoch, ran, label);
      wait_cycles(DRAIN_CYCLES);
      if (ran) begin
        take_new_tables(label, 1'b1);
      end else begin
        reg_expect(REG_LINK_STATUS, 32'h20, 32'(epoch) << 5);
      end
      wait_all_ports(label);
      show_ports(label);
      return;
    end

    // Find the outcome from the epoch once busy reads clear. Busy read in the first transfer means the switch had
    // reached the link side; clear busy there means nothing may change after it.
    wait_busy_clear(label, value);
    ran = value[5] != epoch;
    outcome = ran ? "the switch ran, the epoch has toggled once" : "the SWITCH was lost, the epoch has not toggled";
    $display("[%0d] %s: %s", cycle, label, outcome);
    if ((status_first[2] && !ran) || (!status_first[2] && link_first[5] != value[5])) begin
      fail($sformatf("%s: STATUS 0x%08h and LINK_STATUS 0x%08h after the release, but 0x%08h once busy is clear",
                     label, status_first, link_first, value));
    end

    // Every port takes its new tag if the switch ran, and none does if it was lost
    if (ran) begin
      wait_added(added_last, label);
      take_new_tables(label, 1'b1);
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (segment_last[p][added_tag(p)] != added_last[p]) begin
          fail($sformatf("%s: the SWITCH was lost, but port %0d delivered tag %0d of the shadow tables", label, p,
                         added_tag(p)));
        end
      end
      keep_active_tables();
      wait_all_ports(label);

      // Write the shadow entries again, since some of the burst may have been lost with the FIFO
      ahb_ops.delete();
      for (int p = 0; p < PORTS; p++) begin
        queue_shadow(p, 1'b1);
      end
      run_writes();
      accept_both_tables();
      note_added(added_last);
    end

    // A SWITCH written once busy reads clear is accepted and completes
    reg_read(REG_LINK_STATUS, value);
    epoch = value[5];
    request_switch({label, ": the next SWITCH"});
    wait_switch_end(epoch, 1'b1, {label, ": the next SWITCH"});
    if (!ran) begin
      wait_added(added_last, {label, ": the next SWITCH"});
      take_new_tables({label, ": the next SWITCH"}, 1'b1);
    end
    wait_all_ports(label);
    show_ports(label);
  endtask

  // A link reset puts switch done back to its reset value, which must never read as a completion. Request a
  // switch, take a link reset of 16 ns just after it, then request again as soon as the link side takes
  // requests. Expects switch done toggled and the link up, and leaves them so.
  task automatic done_against_reset(input real delay_ns, input bit aim);
    logic [31:0] value;
    longint limit;
    bit epoch;
    bit all_pending;
    longint up_frame;

    // Hide the markers up to a frame from which the link comes up four slots after an MTP start, so that the
    // spine swaps 60 beats after the link is up, later than every partition's next output MTP start. The lanes
    // find the marker of the first frame that has one, confirm it on the next, and store the frame after that.
    reg_read(REG_LINK_STATUS, value);
    $display("[%0d] resets: switch request, then a link reset %0.1f ns later, at epoch %0d", cycle, delay_ns,
             value[5]);
    if (aim) begin
      if (!value[5]) begin
        fail("bench plan: the link reset aimed at a late spine swap must find the epoch at 1");
      end
      up_frame = gen_frame + 3;
      while ((start_slot + SLOT_STEP * int'(up_frame % MTP_SLOTS)) % MTP_SLOTS != 4) begin
        up_frame++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        marker_miss_from[lane] = gen_frame;
        marker_miss_to[lane] = up_frame - 2;
        marker_miss_every[lane] = 1;
      end
      $display("[%0d] resets: markers hidden until frame %0d, the link comes up with frame %0d at slot 4", cycle,
               up_frame - 2, up_frame);
    end
    reg_write(REG_CLEAR, 32'h2);
    reg_write(REG_SWITCH, 32'd1);
    fork
      begin
        #(delay_ns);
        link_rst_n = 1'b0;
        forget_traffic();
        #16.0;
        link_rst_n = 1'b1;
      end
    join_none

    // The lost switch may read as ended only together with link reset seen
    limit = cycle + 2000;
    do begin
      reg_read(REG_STATUS, value);
      if (!value[2] && !value[1]) begin
        fail($sformatf("resets: STATUS 0x%08h, switch busy clear without link reset seen after a lost switch",
                       value));
      end
      if (cycle > limit) begin
        fail("resets: switch busy still set long after a link reset");
      end
    end while (value[2]);

    // Clear link reset seen and request again until the link side takes it
    do begin
      ahb_ops.delete();
      ahb_queue(1'b1, REG_CLEAR, 32'h2);
      ahb_queue(1'b1, REG_SWITCH, 32'd1);
      ahb_run();
      ahb_expect(0, 1'b0);
    end while (ahb_ops[1].error);
    ahb_ops.delete();

    // Busy may clear only once the spine has swapped; the link is still down, so the epoch is the old one.
    // A partition clears its pending bit at its output swap, which follows the epoch change, so once every level
    // reads pending, no read may show the spine pending and a partition clear.
    reg_read(REG_LINK_STATUS, value);
    epoch = value[5];
    all_pending = 1'b0;
    limit = cycle + 20000;
    do begin
      reg_read(REG_STATUS, value);
      if (all_pending && value[8] && value[12:9] != 4'hF) begin
        fail($sformatf("resets: STATUS 0x%08h, a partition ended its switch before the spine swapped", value));
      end
      all_pending = all_pending || value[12:8] == 5'h1F;
      if (cycle > limit) begin
        fail("resets: switch after a link reset never ended");
      end
    end while (value[2]);
    if (!all_pending) begin
      fail("resets: switch after a link reset never read pending on every level");
    end
    reg_read(REG_LINK_STATUS, value);
    if (value[5] == epoch) begin
      fail("resets: switch busy cleared after a link reset, but the spine has not swapped");
    end
    reg_expect(REG_STATUS, 32'h0000_1F02, 32'd0);
  endtask

  task automatic run_ready();
    // Input slots within what each port's pattern can carry
    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
    end
    place_tag(1, 12, 0);
    place_tag(2, 8, 0);
    place_tag(3, 10, 0);
    place_tag(4, 14, 0);
    place_tag(9, 10, 0);
    stream_shift = 2;
    set_port(0, 1, stream_of(0), 14);
    set_port(1, 2, stream_of(1), 17);
    set_port(2, 3, stream_of(2), 16);
    set_port(3, 4, stream_of(3), 15);
    for (int s = 0; s < slot_end; s++) begin
      src_table[s] = alloc_new[s];
    end
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_UHBR10;
    ready_mode[2] = READY_UHBR13;
    ready_mode[3] = READY_SLOW;
    src_started = 1'b1;
    power_up();
    switch_tables(1'b1, "random, UHBR10, UHBR13.5 and slow UHBR20 ports");
    wait_all_ports("ready");
    repeat (5) begin
      wait_cycles(2000);
      show_ports("ready");
    end
    $display("[%0d] ready: cycles with ready high and no word on the random port %0d", cycle, bubbles[0]);
    check_no_overflow("ready");
  endtask

  // Audio SDP templates
  function automatic int store_word(int stream, int bank, int beat, int word_index);
    return 32 * stream + 16 * bank + 4 * beat + word_index;
  endfunction

  logic [31:0] template_words [12];
  int bank_now [PORTS][4];
  bit enable_only [PORTS][4];

  task automatic write_template(input int port, input int stream, input int bank);
    ahb_ops.delete();
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 4; j++) begin
        template_words[4 * k + j] = $urandom;
        ahb_queue(1'b1, reg_store(port, store_word(stream, bank, k, j)), template_words[4 * k + j]);
      end
    end
    run_writes();
  endtask

  function automatic logic [31:0] sdp_ctrl_value(int port);
    logic [31:0] value;

    value = '0;
    for (int s = 0; s < 4; s++) begin
      value[s] = replace_on[port][s] || enable_only[port][s];
      value[8 + s] = bank_now[port][s] != 0;
    end
    return value;
  endfunction

  // Change a stream's bank under traffic and follow the reload
  task automatic flip_bank(input int port, input int stream, input bit write_during_reload);
    int bank;

    bank = 1 - bank_now[port][stream];
    write_template(port, stream, bank);
    for (int w = 0; w < 12; w++) begin
      template_next[port][stream][w] = template_words[w];
    end
    template_deadline[port][stream] = NEVER;
    template_pending[port][stream] = 1'b1;
    bank_now[port][stream] = bank;
    reg_write(reg_sdp_ctrl(port), sdp_ctrl_value(port));
    if (write_during_reload) begin
      write_template(port, (stream + 1) % STREAMS, 1 - bank_now[port][(stream + 1) % STREAMS]);
    end
    wait_bit(reg_port_status(port), 3, 1'b0, 2000, "SDP template reload");
    template_deadline[port][stream] = cycle + 400;
    $display("[%0d] sdp: port %0d stream %0d on bank %0d", cycle, port, stream, bank);
  endtask

  task automatic run_sdp();
    int streams [PORTS];
    int second;
    int counts [4];
    int hits;

    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
    end
    place_tag(1, 16, 0);
    place_tag(2, 10, 0);
    place_tag(3, 12, 0);
    place_tag(4, 8, 0);
    place_tag(5, 6, 0);
    for (int p = 0; p < PORTS; p++) begin
      streams[p] = (p + 1) % STREAMS;
      for (int s = 0; s < 4; s++) begin
        bank_now[p][s] = 0;
        enable_only[p][s] = 1'b0;
      end
    end
    set_port(0, 1, streams[0], 17);
    set_port(1, 2, streams[1], 10);
    set_port(2, 3, streams[2], 13);
    set_port(3, 4, streams[3], 8);

    // Port 0 also replaces the audio SDPs of tag 5 on its last stream
    second = (streams[0] == STREAMS - 1) ? 0 : STREAMS - 1;
    counts = '{0, 0, 0, 0};
    counts[streams[0]] = 17;
    counts[second] = 7;
    set_out(0, counts);
    sel_new[0][5] = {1'b1, 2'(second)};
    for (int s = 0; s < slot_end; s++) begin
      src_table[s] = alloc_new[s];
    end
    sdp_group[1] = 4;
    data_group[1] = 2;
    sdp_group[5] = 2;
    data_group[5] = 2;
    sdp_group[2] = 3;
    data_group[2] = 5;
    sdp_group[3] = 2;
    data_group[3] = 3;
    src_started = 1'b1;
    power_up();

    // Templates in bank 1 before traffic: replacement on ports 0, 2 and 3
    replace_on[0][streams[0]] = 1'b1;
    replace_on[0][second] = 1'b1;
    replace_on[1][(streams[1] + 1) % STREAMS] = 1'b1;
    replace_on[2][streams[2]] = 1'b1;
    replace_on[3][streams[3]] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1) begin
        flip_bank(p, streams[p], 1'b0);
        template_now[p][streams[p]] = template_next[p][streams[p]];
        template_pending[p][streams[p]] = 1'b0;
        if (p == 0) begin
          flip_bank(0, second, 1'b0);
          template_now[0][second] = template_next[0][second];
          template_pending[0][second] = 1'b0;
        end
      end else begin
        reg_write(reg_sdp_ctrl(p), sdp_ctrl_value(p));
      end
      reg_expect(reg_sdp_ctrl(p), 32'h0F0F, sdp_ctrl_value(p));
    end

    static_tables = 1'b1;
    copy_views();
    switch_tables(1'b1, "SDP streams");
    wait_all_ports("sdp");
    for (int t = 1; t <= 3; t++) begin
      sched_request[t] = 1'b1;
    end
    sched_request[5] = 1'b1;
    $display("[%0d] sdp: SDPs start", cycle);

    // Bank changes under back-to-back audio SDPs. Port 1 enables replacement on its stream, which has no
    // template yet and so passes its SDPs on unchanged, then loads its first template.
    for (int i = 0; i < 6; i++) begin
      wait_cycles(600 + 37 * i);
      if (i == 1) begin
        $display("[%0d] sdp: port 1 stream %0d enabled without a template", cycle, streams[1]);
        enable_only[1][streams[1]] = 1'b1;
        reg_write(reg_sdp_ctrl(1), sdp_ctrl_value(1));
      end
      hits = template_new_hits[0][streams[0]];
      flip_bank(0, streams[0], 1'b0);
      if (i % 2 == 1) begin
        flip_bank(2, streams[2], 1'b1);
      end
      if (i == 2) begin
        flip_bank(0, second, 1'b0);
      end
      if (i == 3) begin
        enable_only[1][streams[1]] = 1'b0;
        replace_on[1][streams[1]] = 1'b1;
        template_none[1][streams[1]] = 1'b1;
        flip_bank(1, streams[1], 1'b0);
      end
      wait_cycles(900);
      if (template_new_hits[0][streams[0]] == hits || template_pending[0][streams[0]]) begin
        fail("sdp: port 0 never sent the new template");
      end
      if (i == 3 && (template_new_hits[1][streams[1]] == 0 || template_pending[1][streams[1]])) begin
        fail("sdp: port 1 never sent its first template");
      end
      show_ports("sdp");
    end
    wait_cycles(DRAIN_CYCLES);
    $display("[%0d] sdp: SDPs checked %0d %0d %0d %0d", cycle, sdp_done[0], sdp_done[1], sdp_done[2], sdp_done[3]);
    if (sdp_done[0] < 100 || sdp_done[1] < 50 || sdp_done[2] < 50) begin
      fail("sdp: too few SDPs reached the ports");
    end
    check_no_overflow("sdp");
  endtask

  // Register map and responses
  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [15:0] unmapped [$];
    logic [31:0] data;
    int tags [4];
    longint frame;

    tags = '{2, 8, 12, 15};
    stream_shift = 3;
    plan_full_load(tags);
    src_started = 1'b1;
    power_up();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    status_after("ahb: CLEAR", REG_CLEAR, 32'h2, 3, 1'b0, 32'h7, 32'h0);
    wait_bit(REG_STATUS, 3, 1'b1, 3000, "link up");
    reg_expect(REG_STATUS, 32'h1FF8, 32'h00F8);
    reg_expect(REG_LINK_STATUS, 32'h1F, 32'h1F);
    switch_tables(1'b1, "four streams on every slot");
    wait_all_ports("ahb");

    // A SWITCH with bit 0 clear requests nothing
    status_after("ahb: SWITCH with bit 0 clear", REG_SWITCH, 32'hFFFF_FFFE, 1, 1'b0, 32'h4, 32'h0);
    status_after("ahb: SWITCH with bit 0 clear", REG_SWITCH, 32'hFFFF_FFFE, 0, 1'b0, 32'h4, 32'h0);

    // Sizes other than a word
    $display("[%0d] ahb: sizes, alignment and unmapped addresses", cycle);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(1'b0, REG_ID, 32'd0, 1'b1, value, 3'(size));
        access(1'b1, reg_alloc(3), 32'h5, 1'b1, value, 3'(size));
        access(1'b1, reg_select(2, 3), 32'h5, 1'b1, value, 3'(size));
      end
    end
    reg_expect(reg_alloc(3), 32'hF, 32'(alloc_now[3]));
    reg_expect(reg_select(2, 3), 32'h7, 32'(sel_now[2][3]));

    // Unaligned and unmapped addresses
    for (int offset = 1; offset < 4; offset++) begin
      reg_read(REG_ID + 16'(offset), value, 1'b1);
      reg_write(reg_alloc(4) + 16'(offset), 32'h3, 1'b1);
      reg_read(reg_store(3, 9) + 16'(offset), value, 1'b1);
    end
    unmapped = '{16'h0010, 16'h0014, 16'h00FC, 16'h0208, 16'h020C, 16'h0220, 16'h0300, 16'h0FFC,
                 16'h1008, 16'h100C, 16'h1024, 16'h10FC, 16'h1240, 16'h13FC, 16'h1800, 16'h1FFC,
                 16'h4030, 16'h4800, 16'h5000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Read and write registers
    $display("[%0d] ahb: read and write registers", cycle);
    for (int i = 0; i < 16; i++) begin
      data = $urandom;
      reg_write(reg_alloc(4 * i + 1), data);
      reg_expect(reg_alloc(4 * i + 1), 32'hF, data);
      alloc_new[4 * i + 1] = data[3:0];
      reg_write(reg_out(i % 4, 4 * i + 2), data);
      reg_expect(reg_out(i % 4, 4 * i + 2), 32'h7, data);
      out_new[i % 4][4 * i + 2] = data[2:0];
      reg_write(reg_select(3 - i % 4, i), data);
      reg_expect(reg_select(3 - i % 4, i), 32'h7, data);
      sel_new[3 - i % 4][i] = data[2:0];
      reg_write(reg_store(i % 4, 16 * i + 5), data);
      reg_expect(reg_store(i % 4, 16 * i + 5), 32'hFFFF_FFFF, data);
    end
    reg_write(reg_sdp_ctrl(1), 32'h0000_0A05);
    reg_expect(reg_sdp_ctrl(1), 32'h0F0F, 32'h0A05);
    wait_bit(reg_port_status(1), 3, 1'b0, 2000, "SDP template reload");

    // Writes to read-only registers are ignored
    reg_read(REG_STATUS, earlier);
    reg_write(REG_STATUS, ~earlier);
    reg_expect(REG_STATUS, 32'h1FFF, earlier);
    reg_read(REG_LINK_STATUS, earlier);
    reg_write(REG_LINK_STATUS, ~earlier);
    reg_expect(REG_LINK_STATUS, 32'h3F, earlier);
    reg_write(REG_LINK_DOWN, 32'h1234);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'h0);
    reg_write(reg_fec(2), 32'h5555_5555);
    reg_expect(reg_fec(2), 32'hFFFF_FFFF, 32'h0);
    reg_read(reg_port_status(2), earlier);
    reg_read(reg_stream_status(2, stream_of(2)), value);
    if (earlier[3:0] != {1'b0, value[23:16] != 0, 2'b00}) begin
      fail($sformatf("ahb: port 2 status 0x%08h against stream status 0x%08h", earlier, value));
    end
    reg_write(reg_port_status(2), 32'hF);
    reg_expect(reg_port_status(2), 32'hF, earlier);
    reg_write(reg_stream_status(2, 0), 32'hFFFF_FFFF);
    reg_expect(reg_stream_status(2, 0), 32'h00FF_FFFF, 32'h0);

    // Put the shadow tables back to the active ones, so that the next switch changes nothing
    ahb_ops.delete();
    for (int i = 0; i < 16; i++) begin
      alloc_new[4 * i + 1] = alloc_now[4 * i + 1];
      ahb_queue(1'b1, reg_alloc(4 * i + 1), 32'(alloc_now[4 * i + 1]));
      out_new[i % 4][4 * i + 2] = out_now[i % 4][4 * i + 2];
      ahb_queue(1'b1, reg_out(i % 4, 4 * i + 2), 32'(out_now[i % 4][4 * i + 2]));
      sel_new[3 - i % 4][i] = sel_now[3 - i % 4][i];
      ahb_queue(1'b1, reg_select(3 - i % 4, i), 32'(sel_now[3 - i % 4][i]));
    end
    run_writes();

    // Take the SWITCH's wait states from the crossing's reset after a fabric reset. The link side drains one
    // command a fabric cycle, and a burst of 64 shadow writes was seen to end without a wait state.
    $display("[%0d] ahb: SWITCH with wait states after a fabric reset", cycle);
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    ahb_release_fabric = 1'b1;
    request_switch("ahb: SWITCH in the first transfer after a fabric reset", 0, 1'b1);
    wait_bit(REG_STATUS, 2, 1'b0, 20000, "switch busy");

    // Requests while a switch is busy; missing markers hold the link down so that it stays busy
    $display("[%0d] ahb: requests while the switch is busy", cycle);
    open_gap();
    marker_corrupt = 1'b1;
    wait_bit(REG_STATUS, 3, 1'b0, 3000, "link down on missing markers");
    request_switch("ahb: switch on a down link");
    wait_bit(REG_STATUS, 8, 1'b1, 500, "spine switch pending");
    busy_refusals();
    status_after("ahb: SWITCH refused while busy", REG_SWITCH, 32'd1, 0, 1'b1, 32'h4, 32'h4);
    reg_write(reg_sdp_ctrl(1), 32'h0000_0005);
    reg_write(reg_store(1, 77), 32'h0BAD_CAFE);
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    marker_corrupt = 1'b0;
    wait_bit(REG_STATUS, 2, 1'b0, 20000, "switch busy");
    reg_expect(REG_STATUS, 32'h1F08, 32'h0008);
    wait_relock("ahb: data after the link outage", frame);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'd1);
    check_refused_entries();
    reg_expect(reg_store(1, 77), 32'hFFFF_FFFF, 32'h0BAD_CAFE);
    reg_write(reg_alloc(7), 32'h9);
    reg_expect(reg_alloc(7), 32'hF, 32'h9);

    // A fabric reset, then a link reset while the first write after it waits for the crossing to leave reset
    $display("[%0d] ahb: fabric reset, then a link reset during the first write", cycle);
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    ahb_release_fabric = 1'b1;
    ahb_ops.delete();
    ahb_queue(1'b1, reg_store(2, 40), 32'h1234_5678);
    reset_during(0, 0, 1'b1);
    $display("[%0d] ahb: link reset in the address phase, write ended at fabric edge %0d after the fall with %s",
             cycle, link_fall_end_edge, !ahb_ops[0].done ? "no response" : ahb_ops[0].error ? "ERROR" : "OKAY");
    ahb_expect(0, 1'b1);
    if (link_fall_end_edge < 3) begin
      fail($sformatf("ahb: the write ended at fabric edge %0d after the link reset fell, before edge 3",
                     link_fall_end_edge));
    end
    ahb_ops.delete();

    // Link-side registers while the link domain is in reset
    $display("[%0d] ahb: accesses during a link reset", cycle);
    wait_bit(REG_STATUS, 0, 1'b1, 200, "link domain in reset");
    reg_read(reg_alloc(1), value, 1'b1);
    reg_write(reg_alloc(1), 32'h4, 1'b1);
    reg_read(REG_LINK_STATUS, value, 1'b1);
    reg_read(reg_port_status(0), value, 1'b1);
    reg_write(reg_select(0, 1), 32'h4, 1'b1);
    reg_read(reg_store(3, 1), value, 1'b1);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);

    // The link reset wins over CLEAR, and a SWITCH is refused
    status_after("ahb: SWITCH refused while the link domain is in reset", REG_SWITCH, 32'd1, 0, 1'b1, 32'h5, 32'h1);
    status_after("ahb: CLEAR while the link domain is in reset", REG_CLEAR, 32'h2, 0, 1'b0, 32'h3, 32'h3);
    status_after("ahb: CLEAR while the link domain is in reset", REG_CLEAR, 32'h2, 3, 1'b0, 32'h3, 32'h3);
    #0.29;
    if ($realtime < link_fall_time + 16.0) begin
      fail($sformatf("ahb: link reset released %0.1f ns after it fell, under 16 ns", $realtime - link_fall_time));
    end
    $display("[%0d] ahb: link reset released %0.1f ns after it fell", cycle, $realtime - link_fall_time);
    link_rst_n = 1'b1;
    wait_bit(REG_STATUS, 0, 1'b0, 200, "link domain out of reset");
    reg_expect(reg_alloc(1), 32'hF, 32'h0);
    reg_expect(reg_alloc(7), 32'hF, 32'h0);
    reg_expect(reg_select(3, 0), 32'h7, 32'h0);
    reg_expect(REG_LINK_DOWN, 32'hFFFF, 32'd0);
    reg_expect(REG_STATUS, 32'h1F06, 32'h0002);
    status_after("ahb: CLEAR with bit 1 clear", REG_CLEAR, 32'hFFFF_FFFD, 0, 1'b0, 32'h3, 32'h2);
    status_after("ahb: CLEAR", REG_CLEAR, 32'h2, 1, 1'b0, 32'h3, 32'h0);

    // Set link reset seen again with a short link reset, and clear it with STATUS read back to back
    $display("[%0d] ahb: a short link reset, then CLEAR", cycle);
    @(posedge fabric_clk);
    #0.7;
    link_rst_n = 1'b0;
    forget_traffic();
    wait_cycles(20);
    link_rst_n = 1'b1;
    wait_bit(REG_STATUS, 0, 1'b0, 200, "link domain out of reset");
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    status_after("ahb: CLEAR", REG_CLEAR, 32'h2, 0, 1'b0, 32'h3, 32'h0);
    reg_expect(REG_STATUS, 32'h2, 32'h0);
  endtask

  // Remap a stream under the firmware rule to a tag with one output slot whose source has not started, while port
  // 2's PHY holds ready low from before the request until the epoch change. The old beats then outlast the first
  // output MTP and are read up to the boundary during the transition. The stream must stay stopped with no
  // underflow, even though its fill level still counts the last old beat for one cycle after that read.
  task automatic remap_held_back();
    int counts [4];
    logic [31:0] value;
    logic [7:0] underflows;
    longint limit;

    // Give I more output slots than input slots on port 2 until its fill is within them, and L one input slot that
    // sends nothing yet
    src_limit[12] = 0;
    place_tag(12, 1, 0);
    counts = '{20, 0, 0, 0};
    set_out(2, counts);
    switch_tables(1'b0, "give I twenty output slots on port 2, add L without traffic");
    wait_fill(2, 0, 1'b0, 20, "switch: I at twenty output slots");

    // Hold port 2 until the epoch change, or for 600 cycles at most so that I cannot fill its buffer
    ready_hold[2] = 1'b1;
    fork
      begin
        @(epoch_seen);
        ready_hold[2] = 1'b0;
      end
      begin
        wait_cycles(600);
        ready_hold[2] = 1'b0;
      end
    join_none
    reg_read(reg_stream_status(2, 0), value);
    underflows = value[23:16];
    $display("[%0d] switch: port 2 stream 0 holds %0d beats of I as its PHY stops", cycle, value[7:0]);

    // Remap stream 0 of port 2 from I to L
    sel_new[2][9] = 3'b000;
    sel_new[2][12] = 3'b100;
    counts = '{1, 0, 0, 0};
    set_out(2, counts);
    switch_tables(1'b0, "remap stream 0 of port 2 from I to L while the PHY holds ready low");
    reg_read(reg_stream_status(2, 0), value);
    $display("[%0d] switch: port 2 stream 0 status 0x%08h after I has drained", cycle, value);
    if (value[23:16] != underflows) begin
      fail($sformatf("switch: port 2 stream 0 counted %0d underflows after I had drained, with no beat of L",
                     8'(value[23:16] - underflows)));
    end
    if (value[24] || value[7:0] != 0) begin
      fail($sformatf("switch: port 2 stream 0 reads 0x%08h after I has drained, expected it stopped and empty", value));
    end

    // Start L's source, which must start the stream
    src_limit[12] = NEVER;
    limit = cycle + 4000;
    while (expect_index[2][12] < 4) begin
      if (cycle > limit) begin
        fail("switch: port 2 has not sent four beats of L");
      end
      wait_cycles(50);
    end
    check_no_overflow("switch");
  endtask

  task automatic run_switch();
    int counts [4];
    logic [31:0] value;

    // Tags A to H are 1 to 8
    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
    end
    place_tag(1, 10, 0);
    place_tag(2, 10, 0);
    place_tag(3, 2, 0);
    place_tag(4, 12, 0);
    place_tag(5, 6, 0);
    set_port(0, 1, 2, 10);
    set_port(1, 2, 1, 10);
    counts = '{2, 12, 0, 0};
    set_out(2, counts);
    sel_new[2][3] = 3'b100;
    sel_new[2][4] = 3'b101;
    set_port(3, 5, 1, 6);
    for (int s = 0; s < slot_end; s++) begin
      src_table[s] = alloc_new[s];
    end
    src_started = 1'b1;
    power_up();
    switch_tables(1'b1, "five streams");
    wait_all_ports("switch");

    // Add F, remove E, move B from port 1 to port 3, select J on stream 2 of port 1 without output slots
    place_tag(6, 4, 0);
    drop_tag(5);
    place_tag(10, 2, 0);
    counts = '{4, 0, 0, 0};
    set_out(1, counts);
    sel_new[1][2] = 3'b000;
    sel_new[1][6] = 3'b100;
    sel_new[1][10] = 3'b110;
    set_port(3, 2, 0, 10);
    switch_tables(1'b0, "add F, remove E, move B, select J without output slots", 1'b1);

    // Swap A and B between stream 2 of port 0, whose slots move on by one, and stream 0 of port 3. Remap stream 2
    // of port 1 from J to K on J's input slots, with two output slots; the beats of J that it holds are discarded.
    set_port(0, 2, 2, 10);
    rotate_out(0, 1);
    set_port(3, 1, 0, 10);
    for (int s = 0; s < slot_end; s++) begin
      if (alloc_new[s] == 10) begin
        alloc_new[s] = 11;
      end
    end
    counts = '{4, 0, 2, 0};
    set_out(1, counts);
    sel_new[1][10] = 3'b000;
    sel_new[1][11] = 3'b110;
    switch_tables(1'b0, "remap stream 2 of port 0 and stream 0 of port 3 between A and B, port 1 from J to K", 1'b0,
                  1'b1);

    // Grow C from 2 to 40 slots while D on the same port and K are removed
    drop_tag(11);
    place_tag(3, 26, 0);
    place_tag(3, 12, 4);
    counts = '{40, 0, 0, 0};
    set_out(2, counts);
    sel_new[2][4] = 3'b000;
    counts = '{4, 0, 0, 0};
    set_out(1, counts);
    sel_new[1][11] = 3'b000;
    switch_tables(1'b0, "grow C from 2 to 40 slots, remove D and K");

    // Shrink C, add H with one slot and G, which stops after three beats
    place_tag(0, 20, 3);
    place_tag(7, 2, 0);
    place_tag(8, 1, 0);
    counts = '{20, 0, 0, 0};
    set_out(2, counts);
    counts = '{4, 16, 0, 0};
    set_out(1, counts);
    sel_new[1][7] = 3'b101;
    counts = '{10, 1, 0, 0};
    set_out(3, counts);
    sel_new[3][8] = 3'b101;
    src_limit[7] = 3;
    switch_tables(1'b0, "shrink C, add G and H");
    wait_cycles(2 * FRAME_CYCLES);

    // Remove every stream but H, then grow H from one slot to all 64
    for (int s = 0; s < slot_end; s++) begin
      if (alloc_new[s] != 8) begin
        alloc_new[s] = 0;
      end
    end
    for (int p = 0; p < 3; p++) begin
      counts = '{0, 0, 0, 0};
      set_out(p, counts);
      for (int t = 0; t < TAGS; t++) begin
        sel_new[p][t] = 0;
      end
    end
    counts = '{0, 1, 0, 0};
    set_out(3, counts);
    sel_new[3][1] = 3'b000;
    switch_tables(1'b0, "remove A, B, C, F and the stopped G");
    place_tag(8, 63, 0);
    counts = '{0, 64, 0, 0};
    set_out(3, counts);
    switch_tables(1'b0, "grow H from one slot to 64");
    wait_cycles(6 * FRAME_CYCLES);
    check_no_overflow("switch");

    // Raise H's standing fill by holding port 3, then shrink H to two slots, which keeps that fill
    ready_hold[3] = 1'b1;
    wait_fill(3, 1, 1'b1, 90, "switch: H at 64 slots");
    ready_hold[3] = 1'b0;
    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
    end
    place_tag(8, 2, 0);
    counts = '{0, 2, 0, 0};
    set_out(3, counts);
    switch_tables(1'b0, "shrink H from 64 slots to two");
    reg_read(reg_stream_status(3, 1), value);
    $display("[%0d] switch: port 3 stream 1 holds %0d beats of H at two slots", cycle, value[7:0]);
    if (value[7:0] <= 2) begin
      fail($sformatf("switch: H kept %0d beats after shrinking to two slots, expected its standing fill", value[7:0]));
    end

    // Follow the firmware rule before remapping H: give it output slots until its fill is within them
    counts = '{0, 16, 0, 0};
    set_out(3, counts);
    switch_tables(1'b0, "give H sixteen output slots");
    wait_fill(3, 1, 1'b0, 16, "switch: H at sixteen output slots");

    // Remap stream 1 of port 3 from H to I
    for (int s = 0; s < slot_end; s++) begin
      if (alloc_new[s] == 8) begin
        alloc_new[s] = 9;
      end
    end
    sel_new[3][8] = 3'b000;
    sel_new[3][9] = 3'b101;
    switch_tables(1'b0, "remap stream 1 of port 3 from H to I");

    // Move I through port 3's other streams with 16 input slots, so that each of them drains a changed stream
    // with a standing fill to its boundary
    place_tag(9, 14, 0);
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream != 1) begin
        counts = '{0, 0, 0, 0};
        counts[stream] = 17;
        set_out(3, counts);
        sel_new[3][9] = {1'b1, 2'(stream)};
        switch_tables(1'b0, $sformatf("move I to stream %0d of port 3", stream));
      end
    end
    check_no_overflow("switch");

    // Move I on to port 2 and through its streams, each time on one block of 24 adjacent output slots under a PHY
    // that is always ready, so that the changed stream is read in successive cycles up to its boundary
    ready_mode[2] = READY_ALWAYS;
    counts = '{0, 0, 0, 0};
    set_out(3, counts);
    sel_new[3][9] = 3'b000;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      for (int slot = 0; slot < slot_end; slot++) begin
        out_new[2][slot] = slot < 24 ? {1'b1, 2'(stream)} : 3'b000;
      end
      sel_new[2][9] = {1'b1, 2'(stream)};
      switch_tables(1'b0, $sformatf("move I to stream %0d of port 2 on adjacent slots", stream));
    end
    check_no_overflow("switch");

    // Return port 2 to its paced ready through one cycle with ready low. The sink judges a cycle under the mode of
    // its own time, so a bubble under the free ready must not fall in the cycle after the change.
    ready_hold[2] = 1'b1;
    wait_cycles(1);
    #0.1;
    ready_mode[2] = READY_UHBR20;
    ready_hold[2] = 1'b0;

    // Remap a stream read to its boundary during the transition
    remap_held_back();

    // Link reset while a switch is pending
    $display("[%0d] switch: link reset while a switch is pending", cycle);
    marker_corrupt = 1'b1;
    wait_bit(REG_STATUS, 3, 1'b0, 3000, "link down on missing markers");
    reg_write(reg_alloc(0), 32'h5);
    reg_write(REG_SWITCH, 32'd1);
    wait_bit(REG_STATUS, 8, 1'b1, 500, "spine switch pending");
    reg_expect(REG_STATUS, 32'h4, 32'h4);

    // Take the reset while a partition read waits for its reply, which ends with ERROR
    ahb_ops.delete();
    ahb_queue(1'b0, reg_port_status(2), 32'd0);
    reset_during(0, 2);
    ahb_expect(0, 1'b1);
    ahb_ops.delete();
    wait_cycles(5);

    // Hold the reset for 16 ns even when the read ends early
    while ($realtime < link_fall_time + 16.0) begin
      wait_cycles(1);
    end
    #0.41;
    link_rst_n = 1'b1;
    wait_bit(REG_STATUS, 0, 1'b0, 200, "link domain out of reset");
    reg_read(REG_STATUS, value);
    if (value[2] || value[8] || value[12:9] != 0 || !value[1]) begin
      fail($sformatf("switch: STATUS 0x%08h after a link reset during a pending switch", value));
    end
    reg_write(REG_CLEAR, 32'h2);
    reg_expect(REG_STATUS, 32'h2, 32'h0);
    reg_expect(reg_alloc(0), 32'hF, 32'h0);
    marker_corrupt = 1'b0;
    wait_bit(REG_STATUS, 3, 1'b1, 4000, "link up again");
    wait_cycles(3 * FRAME_CYCLES);
  endtask

  // Make lane 0's codeword A uncorrectable by three errors in its parity symbols, which leaves the data whole
  function automatic void plan_parity_triple(int offset);
    int positions [3];
    logic [9:0] magnitudes [3];
    int symbols [3];
    int skipped;
    int count;
    int root_inside;
    int verdict;

    for (int attempt = 0; attempt < 1000; attempt++) begin
      skipped = $urandom_range(3, 0);
      count = 0;
      for (int k = 0; k < 4; k++) begin
        if (k != skipped) begin
          symbols[count] = 2 * (DATA_SYMBOLS + k);
          positions[count] = CODE_LENGTH - 1 - symbols[count] / 2;
          magnitudes[count] = 10'($urandom_range(1023, 1));
          count++;
        end
      end
      verdict = classify_errors(positions, magnitudes, root_inside);
      if (verdict == CLASS_BOTH_OUTSIDE || verdict == CLASS_NO_ROOTS || verdict == CLASS_ZERO_TERM) begin
        fec_errors[offset][0][0] = 3;
        for (int e = 0; e < 3; e++) begin
          fec_symbol[offset][0][0][e] = symbols[e];
          fec_magnitude[offset][0][0][e] = magnitudes[e];
        end
        fec_uncorrectable[offset] = 1'b1;
        return;
      end
    end
    fail("bench plan: no uncorrectable pattern of three parity symbol errors found");
  endfunction

  // Poison an upstream frame that the source has not built yet, moving the error plan on when the frame lies beyond it
  function automatic void poison_frame(longint frame);
    if (frame < gen_frame) begin
      fail($sformatf("bench plan: frame %0d is already built", frame));
    end
    if (fec_base < 0 || frame >= fec_base + PLAN_FRAMES) begin
      fec_base = gen_frame;
      for (int f = 0; f < PLAN_FRAMES; f++) begin
        fec_fill[f] = 1'b0;
        fec_uncorrectable[f] = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          fec_errors[f][lane][0] = 0;
          fec_errors[f][lane][1] = 0;
        end
      end
    end
    plan_parity_triple(int'(frame - fec_base));
    $display("[%0d] limits: upstream frame %0d made uncorrectable", cycle, frame);
  endfunction

  function automatic longint saturated(longint count);
    return count > 255 ? 255 : count;
  endfunction

  // Check each counter against what the ports showed before it was read and shortly after: the underflows of
  // every stream with output slots, at least the sure ones before and at most those seen after, and the overflows
  // of streams 1 and 3 of port 2, which lose beats at a full buffer
  task automatic check_counts(input string what);
    longint sure_under [PORTS][4];
    longint seen_over [2];
    logic [31:0] status [PORTS][4];
    bit used [PORTS][4];

    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        used[p][s] = out_count(1'b0, p, s) > 0;
        sure_under[p][s] = underflows_sure[p][s];
      end
    end
    seen_over[0] = tag_lost[4];
    seen_over[1] = tag_lost[6];
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (used[p][s]) begin
          reg_read(reg_stream_status(p, s), status[p][s]);
        end
      end
    end
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (used[p][s]) begin
          if (status[p][s][23:16] < saturated(sure_under[p][s]) ||
              status[p][s][23:16] > saturated(underflows_seen[p][s])) begin
            fail($sformatf("%s: port %0d stream %0d underflow count %0d, the port showed %0d to %0d", what, p, s,
                           status[p][s][23:16], sure_under[p][s], underflows_seen[p][s]));
          end
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (status[2][2 * i + 1][15:8] < saturated(seen_over[i])) begin
        fail($sformatf("%s: port 2 stream %0d overflow count %0d, the port lost %0d beats before the read", what,
                       2 * i + 1, status[2][2 * i + 1][15:8], seen_over[i]));
      end
    end
    $display("[%0d] %s: underflows %0d %0d on port 0, overflows %0d %0d on port 2, as the ports showed", cycle,
             what, status[0][1][23:16], status[0][2][23:16], status[2][1][15:8], status[2][3][15:8]);
  endtask

  // Number of times that an input slot occurs in an upstream frame
  function automatic int slot_beats(int slot, longint frame);
    int beat;

    beat = ((slot - (start_slot + SLOT_STEP * int'(frame % MTP_SLOTS))) % MTP_SLOTS + MTP_SLOTS) % MTP_SLOTS;
    return (beat + MTP_SLOTS < FRAME_BEATS) ? 2 : 1;
  endfunction

  // Upstream frame that carries a tag's beat, for a tag with one input slot, and whether it is the tag's last
  // beat in that frame; the source sends the tag in every MTP but in the hole frame
  function automatic void carrying_frame(int tag, int slot, longint index, output longint frame, output bit last);
    longint first;
    int count;

    first = src_index[tag];
    frame = gen_frame;
    forever begin
      count = (frame == hole_frame && tag == hole_tag) ? 0 : slot_beats(slot, frame);
      if (index < first + count) begin
        last = index == first + longint'(count) - 1;
        return;
      end
      first += count;
      frame++;
    end
  endfunction

  // Poison one beat that a port will send as the first of a frame, whose later beats stay clean. The port's only
  // stream has one output slot at slot 0 and one input slot, so in a steady state it sends one beat in each MTP,
  // 29 in every 16 frames, and every sixteenth frame starts with it. When the beat is not the last of its upstream
  // frame, which would poison the beat after it too, hold the port for an MTP and then leave the tag out of an
  // upstream frame that carries it once. The beat that the hold adds to the stream's fill covers the missing one,
  // so the port sends the same beats in the same slots, while each later beat comes from the slot after.
  task automatic poison_head(input int port, input int tag);
    int slot;
    longint seen;
    longint index;
    longint target;
    longint frame;
    bit last;
    string position;
    longint limit;

    slot = -1;
    for (int s = 0; s < slot_end; s++) begin
      if (int'(alloc_now[s]) == tag) begin
        slot = s;
      end
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      seen = head_frame[port];
      limit = cycle + 5000;
      while (head_frame[port] == seen) begin
        if (cycle > limit) begin
          fail($sformatf("limits: port %0d sent no frame that starts with a beat", port));
        end
        wait_cycles(20);
      end
      index = head_index[port];
      target = head_frame[port];
      do begin
        index += 29;
        target += 16;
        carrying_frame(tag, slot, index, frame, last);
      end while (frame < gen_frame + 2);
      $display("[%0d] limits: port %0d frame %0d starts with beat %0d of tag %0d", cycle, port, head_frame[port],
               head_index[port], tag);
      position = last ? "last" : "first";
      $display("[%0d] limits: frame %0d should start with beat %0d, the %s of its tag in upstream frame %0d", cycle,
               target, index, position, frame);
      if (last) begin
        poison_frame(frame);
        limit = cycle + 8000;
        while (sink_frames[port] <= target) begin
          if (cycle > limit) begin
            fail($sformatf("limits: port %0d never reached frame %0d", port, target));
          end
          wait_cycles(50);
        end
        if (head_poison_frames[port] > 0) begin
          $display("[%0d] limits: port %0d frame %0d carried its first beat alone poisoned", cycle, port, target);
          return;
        end
      end
      ready_hold[port] = 1'b1;
      wait_cycles(150);
      ready_hold[port] = 1'b0;
      hole_frame = gen_frame + 1;
      while (slot_beats(slot, hole_frame) != 1) begin
        hole_frame++;
      end
      hole_tag = tag;
      $display("[%0d] limits: upstream frame %0d leaves out tag %0d", cycle, hole_frame, tag);
    end
    fail($sformatf("limits: port %0d never sent a frame poisoned by its first beat alone", port));
  endtask

  // Counters to saturation, a buffer past full, a full poison queue, and a frame poisoned by its first beat alone.
  // The underflow counter is followed past 128 only: each count needs a stream to start and run dry, at most one
  // in every two output MTPs, so reaching 255 would take about 38000 cycles.
  localparam longint LIMIT_UNDERFLOWS = 130;

  task automatic run_limits();
    logic [31:0] value;
    longint frame;
    longint limit;
    int poisoned;

    // Tags 1 and 2 take one input slot each, and streams 1 and 2 of port 0 one output slot each under a PHY that is
    // always ready, so that they run dry in most MTPs. Tag 3 on stream 3 of port 1 likewise at the UHBR20 pace,
    // which keeps it steady. Tags 4 and 6 have 24 input slots each for 8 output slots of streams 1 and 3 of port 2,
    // which stay full. Tag 5 has 8 slots in and out on stream 0 of port 3.
    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        out_new[p][s] = 0;
      end
    end
    place_tag(1, 1, 0);
    place_tag(2, 1, 0);
    place_tag(3, 1, 0);
    place_tag(4, 24, 0);
    place_tag(5, 8, 0);
    place_tag(6, 24, 0);
    out_new[0][0] = 3'b101;
    out_new[0][32] = 3'b110;
    out_new[1][0] = 3'b111;
    for (int i = 0; i < 8; i++) begin
      out_new[2][8 * i + 3] = 3'b101;
      out_new[2][8 * i + 7] = 3'b111;
      out_new[3][8 * i + 5] = 3'b100;
    end
    sel_new[0][1] = 3'b101;
    sel_new[0][2] = 3'b110;
    sel_new[1][3] = 3'b111;
    sel_new[2][4] = 3'b101;
    sel_new[2][6] = 3'b111;
    sel_new[3][5] = 3'b100;
    for (int s = 0; s < slot_end; s++) begin
      src_table[s] = alloc_new[s];
    end
    ready_mode[0] = READY_ALWAYS;
    overflow_ok[2] = 1'b1;
    spill_ok[2] = 1'b1;
    spill_ok[3] = 1'b1;
    src_started = 1'b1;
    power_up();
    static_tables = 1'b1;
    slot_tracking = 1'b1;
    switch_tables(1'b1, "limits: five streams");
    wait_all_ports("limits");

    // Streams 1 and 3 of port 2 overflow until their counters saturate
    limit = cycle + 10000;
    while (tag_lost[4] < 300 || tag_lost[6] < 300) begin
      if (cycle > limit) begin
        fail($sformatf("limits: port 2 lost only %0d and %0d beats", tag_lost[4], tag_lost[6]));
      end
      wait_cycles(200);
    end
    check_counts("limits: port 2 past full");
    reg_expect(reg_stream_status(2, 1), 32'h0000_FF00, 32'h0000_FF00);
    reg_expect(reg_stream_status(2, 3), 32'h0000_FF00, 32'h0000_FF00);
    reg_expect(reg_port_status(2), 32'h2, 32'h2);

    // Hold port 3 while an uncorrectable frame enters stream 0: the poison queue takes four of its beats and counts
    // the others as overflow
    $display("[%0d] limits: hold port 3 for an uncorrectable frame", cycle);
    ready_hold[3] = 1'b1;
    wait_cycles(20);
    frame = gen_frame;
    poison_frame(frame);
    while (gen_frame < frame + 3) begin
      wait_cycles(20);
    end
    wait_cycles(100);
    poisoned = 0;
    for (longint index = src_index[5] - 1; index >= 0 && rec_frame[5][index % RING] >= frame; index--) begin
      if (rec_frame[5][index % RING] == frame && rec_poison[5][index % RING]) begin
        poisoned++;
      end
    end
    reg_read(reg_stream_status(3, 0), value);
    $display("[%0d] limits: port 3 stream 0 holds %0d beats, %0d of them poisoned; status 0x%08h", cycle, value[7:0],
             poisoned, value);
    if (poisoned <= 4 || value[15:8] != poisoned - 4 || value[7:0] == 128) begin
      fail($sformatf("limits: port 3 stream 0 overflow count %0d for %0d poisoned beats on a queue of four",
                     value[15:8], poisoned));
    end
    ready_hold[3] = 1'b0;
    check_counts("limits: poison queue full");

    // Poison a beat that port 1 sends first in a frame
    poison_head(1, 3);
    check_counts("limits: first beat poisoned");

    // Streams 1 and 2 of port 0 run dry until stream 1 has counted past 128
    limit = cycle + 20000;
    while (underflows_sure[0][1] < LIMIT_UNDERFLOWS) begin
      if (cycle > limit) begin
        fail($sformatf("limits: port 0 stream 1 ran dry only %0d times", underflows_sure[0][1]));
      end
      wait_cycles(200);
    end
    check_counts("limits: streams running dry");
    reg_expect(reg_port_status(0), 32'h6, 32'h4);
  endtask

  // Place a stream's output slots at random among a port's free ones
  function automatic void scatter_out(int port, int stream, int count);
    int free_slots [$];
    int pick;

    for (int slot = 0; slot < slot_end; slot++) begin
      if (!out_new[port][slot][2]) begin
        free_slots.push_back(slot);
      end
    end
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(free_slots.size() - 1, 0);
      out_new[port][free_slots[pick]] = {1'b1, 2'(stream)};
      free_slots.delete(pick);
    end
  endfunction

  // Check the underflow count of every stream with output slots against the ports: at least the sure underflows
  // before the read, at most those seen shortly after
  task automatic check_underflows(input string what);
    longint sure_under [PORTS][4];
    logic [31:0] status [PORTS][4];
    bit used [PORTS][4];
    int wrong;
    string counts;

    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        used[p][s] = out_count(1'b0, p, s) > 0;
        sure_under[p][s] = underflows_sure[p][s];
        if (used[p][s]) begin
          reg_read(reg_stream_status(p, s), status[p][s]);
        end
      end
    end
    wait_cycles(400);
    wrong = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (used[p][s] && (status[p][s][23:16] < saturated(sure_under[p][s]) ||
                           status[p][s][23:16] > saturated(underflows_seen[p][s]))) begin
          $display("[%0d] %s: port %0d stream %0d underflow count %0d, the port showed %0d to %0d", cycle, what, p, s,
                   status[p][s][23:16], sure_under[p][s], underflows_seen[p][s]);
          wrong++;
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d underflow counts outside what the ports showed", what, wrong));
    end
    counts = "";
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (used[p][s]) begin
          counts = {counts, $sformatf(" %0d (%0d to %0d)", status[p][s][23:16], sure_under[p][s],
                                      underflows_seen[p][s])};
        end
      end
    end
    $display("[%0d] %s: underflows counted (and shown) on port 0 streams 0 and 1, ports 1 to 3 stream 0:%s", cycle,
             what, counts);
  endtask

  // Wait until port 0 has sent tag 3 up to a schedule position and its stream has run dry after it
  task automatic wait_dry(input longint position, input string what, output logic [31:0] value);
    longint limit;

    limit = cycle + 6000;
    while (expect_index[0][3] < position) begin
      if (cycle > limit) begin
        fail($sformatf("%s: port 0 sent tag 3 only up to beat %0d", what, expect_index[0][3] - 1));
      end
      wait_cycles(50);
    end
    wait_cycles(2 * FRAME_CYCLES);
    check_underflows(what);
    reg_read(reg_stream_status(0, 1), value);
    $display("[%0d] %s: port 0 stream 1 status 0x%08h", cycle, what, value);
    if (value[24] || value[7:0] != 0) begin
      fail($sformatf("%s: port 0 stream 1 status 0x%08h, expected a stopped stream that has run dry", what, value));
    end
  endtask

  // Tag 2 has two input slots, and port P gives it 2P + 2 output slots on stream 0. Three beats in ten start an SDP,
  // and fill must never come between an SDP's three beats. Ports 1 to 3 read faster than tag 2 arrives, so that
  // their streams run dry and start again often.
  // Tag 3 has one input slot and one output slot on stream 1 of port 0, with the same SDP pattern from its fifth
  // beat on. In each round the source holds tag 3 back before an SDP header until the stream has run dry, then
  // sends ten beats. The stream starts again on the header alone and must wait for the payload beats without an
  // underflow, so each round counts exactly one underflow, where the stream runs dry at its end. The slot before
  // each wait carries fill, so the port cannot show an underflow there.
  localparam int WAIT_ROUNDS = 3;

  task automatic run_sdp_split();
    longint stop;
    int sdps;
    int splits;
    int free_slot;
    longint header;
    logic [31:0] value;
    logic [31:0] dry;
    string round_name;
    int polls;
    int highest;
    bit restarted;

    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        out_new[p][s] = 0;
      end
    end
    alloc_new[10] = 4'd2;
    alloc_new[42] = 4'd2;
    alloc_new[26] = 4'd3;
    for (int p = 0; p < PORTS; p++) begin
      scatter_out(p, 0, 2 * p + 2);
      sel_new[p][2] = 3'b100;
    end
    free_slot = 0;
    while (out_new[0][free_slot][2]) begin
      free_slot++;
    end
    out_new[0][free_slot] = 3'b101;
    sel_new[0][3] = 3'b101;
    for (int s = 0; s < slot_end; s++) begin
      src_table[s] = alloc_new[s];
    end
    sdp_group[2] = 3;
    data_group[2] = 1;
    sdp_group[3] = 3;
    data_group[3] = 1;
    sched_on[3] = 1'b1;
    sched_base[3] = 3;
    src_limit[3] = 0;
    split_count = 1'b1;
    src_started = 1'b1;
    power_up();
    static_tables = 1'b1;
    slot_tracking = 1'b1;
    copy_views();
    switch_tables(1'b1, "tag 2 on two input slots and two to eight output slots, tag 3 on one of each");
    wait_all_ports("sdp_split");
    sched_request[2] = 1'b1;
    src_limit[3] = 4;
    stop = cycle + 12000;
    $display("[%0d] sdp_split: SDPs of tag 2 start, tag 3 in output slot %0d of port 0", cycle, free_slot);

    // Restart tag 3's stream on a lone SDP header, round after round
    wait_dry(4, "sdp_split: tag 3 before its SDPs", dry);
    for (int round = 0; round < WAIT_ROUNDS; round++) begin
      header = 4 + 10 * round;
      src_limit[3] = header + 10;
      $display("[%0d] sdp_split: round %0d sends tag 3 from the SDP header at beat %0d", cycle, round, header);

      // Poll the stream until its first SDP has left, which must not stop it once started
      polls = 0;
      highest = 0;
      restarted = 1'b0;
      while (expect_index[0][3] < header + 3 && polls < 400) begin
        reg_read(reg_stream_status(0, 1), value);
        if (int'(value[7:0]) > highest) begin
          highest = int'(value[7:0]);
        end
        if (restarted && !value[24]) begin
          fail($sformatf("sdp_split: round %0d, port 0 stream 1 stopped at status 0x%08h while its header waits",
                         round, value));
        end
        restarted = restarted || value[24];
        polls++;
      end
      $display("[%0d] sdp_split: round %0d, port 0 stream 1 stayed started over %0d reads, at most %0d beats", cycle,
               round, polls, highest);

      round_name = $sformatf("sdp_split: round %0d", round);
      wait_dry(header + 10, round_name, value);
      if (value[23:16] != 8'(dry[23:16] + 1)) begin
        fail($sformatf("%s: port 0 stream 1 counted %0d underflows, expected one where it ran dry", round_name,
                       8'(value[23:16] - dry[23:16])));
      end
      dry = value;
    end
    src_limit[3] = NEVER;

    while (cycle < stop) begin
      wait_cycles(3000);
      $display("[%0d] sdp_split: SDPs %0d %0d %0d %0d, split %0d %0d %0d %0d", cycle, sdp_done[0], sdp_done[1],
               sdp_done[2], sdp_done[3], sdp_splits[0], sdp_splits[1], sdp_splits[2], sdp_splits[3]);
    end
    wait_cycles(DRAIN_CYCLES);
    check_underflows("sdp_split");
    sdps = 0;
    splits = 0;
    for (int p = 0; p < PORTS; p++) begin
      sdps += sdp_done[p];
      splits += sdp_splits[p];
      if (sdp_done[p] < 20) begin
        fail($sformatf("sdp_split: port %0d sent only %0d SDPs", p, sdp_done[p]));
      end
    end
    $display("[%0d] sdp_split: %0d SDPs checked, %0d split", cycle, sdps, splits);
    if (splits > 0) begin
      fail($sformatf("sdp_split: %0d of %0d SDPs split by fill, %0d %0d %0d %0d on ports 0 to 3", splits, sdps,
                     sdp_splits[0], sdp_splits[1], sdp_splits[2], sdp_splits[3]));
    end
  endtask

  // Tag 1 fills all 64 input slots and every 25th beat starts an audio SDP. Ports 0 and 1 give it all 64 output
  // slots under a PHY that is ready about one cycle in eight, so that their buffers stay full and drop beats
  // around each one read. Port 0 replaces the SDPs from a template, port 1 passes them on.
  task automatic run_sdp_cut();
    bit ports [PORTS];
    logic [31:0] value;
    longint stop;

    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 4'd1;
      src_table[s] = 4'd1;
      for (int p = 0; p < PORTS; p++) begin
        out_new[p][s] = p < 2 ? 3'b100 : 3'b000;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) begin
        bank_now[p][s] = 0;
        enable_only[p][s] = 1'b0;
      end
      ports[p] = p < 2;
      if (p < 2) begin
        sel_new[p][1] = 3'b100;
        ready_mode[p] = READY_SPARSE;
        cut_check[p] = 1'b1;
      end
    end
    sdp_group[1] = 1;
    data_group[1] = 22;
    sdp_audio_only[1] = 1'b1;
    src_started = 1'b1;
    power_up();

    // Template in bank 1 of port 0 before traffic
    replace_on[0][0] = 1'b1;
    flip_bank(0, 0, 1'b0);
    template_now[0][0] = template_next[0][0];
    template_pending[0][0] = 1'b0;
    reg_expect(reg_sdp_ctrl(0), 32'h0F0F, sdp_ctrl_value(0));
    reg_expect(reg_sdp_ctrl(1), 32'h0F0F, 32'h0);

    static_tables = 1'b1;
    copy_views();
    switch_tables(1'b1, "tag 1 on every slot, ports 0 and 1 ready about one cycle in eight");
    wait_delivery(ports, "sdp_cut");
    sched_request[1] = 1'b1;
    $display("[%0d] sdp_cut: SDPs start", cycle);

    stop = cycle + 24000;
    while (cycle < stop) begin
      wait_cycles(4000);
      for (int p = 0; p < 2; p++) begin
        $display("[%0d] sdp_cut: port %0d data beats %0d, kept beats of cut SDPs %0d, whole SDPs %0d, errors %0d",
                 cycle, p, cut_data[p], cut_kept[p], cut_whole[p], cut_errors[p]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      reg_read(reg_stream_status(p, 0), value);
      $display("[%0d] sdp_cut: port %0d stream 0 status 0x%08h, data labelled payload %0d, headers from beat 1 or 2 %0d",
               cycle, p, value, cut_payload_data[p], cut_wrong_header[p]);
      if (value[15:8] == 0 || cut_whole[p] < 20 || cut_kept[p] < 20) begin
        fail($sformatf("sdp_cut: port %0d overflowed %0d times, sent %0d whole SDPs and %0d beats of cut ones",
                       p, value[15:8], cut_whole[p], cut_kept[p]));
      end
    end
    if (cut_errors[0] + cut_errors[1] > 0) begin
      fail($sformatf("sdp_cut: %0d and %0d wrong beats on ports 0 and 1: data labelled payload %0d and %0d, headers from template beat 1 or 2 %0d and %0d",
                     cut_errors[0], cut_errors[1], cut_payload_data[0], cut_payload_data[1], cut_wrong_header[0],
                     cut_wrong_header[1]));
    end
  endtask

  // Number a fabric edge from the first one after a pin change, which is edge 1
  function automatic int fabric_edge(realtime at, realtime first_edge);
    return int'($floor((at - first_edge) / FABRIC_PERIOD_NS + 0.5)) + 1;
  endfunction

  // Take a link reset offset_ns after the current fabric edge, either with the link edge there or on its own, and
  // release it 0.3 ns after a number of link edges. Return the fall and the first fabric edges after both pin
  // changes.
  task automatic link_pulse(input real offset_ns, input bit at_link_edge, input int link_edges,
                            output realtime fall_time, output realtime fall_edge, output realtime rise_edge);
    realtime rise_time;

    if (at_link_edge) begin
      #(offset_ns - 0.1);
      link_reset_at_edge();
    end else begin
      #(offset_ns);
      link_rst_n = 1'b0;
    end
    fall_time = $realtime;
    fork
      begin
        @(posedge fabric_clk);
        fall_edge = $realtime;
      end
      begin
        repeat (link_edges) @(posedge link_clk);
        #0.3;
        link_rst_n = 1'b1;
        rise_time = $realtime;
      end
    join
    @(posedge fabric_clk);
    rise_edge = $realtime;
    if (rise_time - fall_time < 16.0) begin
      fail($sformatf("bench plan: link reset low for %0.2f ns only", rise_time - fall_time));
    end
  endtask

  // Check STATUS bit 0 in every STATUS read of the queue by the fabric edge that ends its address phase. It reads 1
  // from edge 3 after the fall up to edge 2 after the rise, and 0 elsewhere.
  task automatic check_reset_bit(input string what, input realtime fall_edge, input realtime rise_edge,
                                 input bit every_edge);
    int after_fall;
    int after_rise;
    bit expected;
    bit bit_zero;
    bit covered [2][4];
    string fall_bits;
    string rise_bits;
    string wrong;
    string where;

    fall_bits = "";
    rise_bits = "";
    wrong = "";
    for (int e = 0; e < 4; e++) begin
      covered[0][e] = 1'b0;
      covered[1][e] = 1'b0;
    end
    for (int r = 0; r < ahb_ops.size(); r++) begin
      if (ahb_ops[r].write || ahb_ops[r].address != REG_STATUS || !ahb_ops[r].done) begin
        continue;
      end
      after_fall = fabric_edge(ahb_ops[r].address_end, fall_edge);
      after_rise = fabric_edge(ahb_ops[r].address_end, rise_edge);
      expected = after_fall >= 3 && after_rise <= 2;
      bit_zero = ahb_ops[r].rdata[0];
      if (after_fall >= 1 && after_rise <= 0) begin
        fall_bits = {fall_bits, $sformatf(" %0d:%0d", after_fall, bit_zero)};
        if (after_fall <= 3) begin
          covered[0][after_fall] = 1'b1;
        end
      end else if (after_rise >= 1 && after_rise <= 4) begin
        rise_bits = {rise_bits, $sformatf(" %0d:%0d", after_rise, bit_zero)};
        if (after_rise <= 3) begin
          covered[1][after_rise] = 1'b1;
        end
      end
      if (bit_zero != expected && wrong == "") begin
        if (after_rise >= 1) begin
          where = $sformatf("fabric edge %0d after the rise", after_rise);
        end else if (after_fall >= 1) begin
          where = $sformatf("fabric edge %0d after the fall", after_fall);
        end else begin
          where = $sformatf("fabric edge %0d before the fall", 1 - after_fall);
        end
        wrong = $sformatf("STATUS bit 0 reads %0d, expected %0d, in the read whose address phase ends at %s",
                          bit_zero, expected, where);
      end
    end
    if (wrong == "") begin
      $display("[%0d] %s: STATUS bit 0 by fabric edge after the fall%s, after the rise%s, as specified", cycle, what,
               fall_bits, rise_bits);
    end else begin
      $display("[%0d] %s: STATUS bit 0 by fabric edge after the fall%s, after the rise%s, wrong", cycle, what,
               fall_bits, rise_bits);
      fail($sformatf("%s: %s", what, wrong));
    end
    for (int e = 1; e <= 3 && every_edge; e++) begin
      if (!covered[0][e] || !covered[1][e]) begin
        fail($sformatf("%s: no STATUS read ends at fabric edge %0d after the %s", what, e,
                       covered[0][e] ? "rise" : "fall"));
      end
    end
  endtask

  // Hold a switch pending on a down link, take a link reset of 20 to 26 link cycles at a set time after a fabric
  // edge, and read STATUS in every transfer across it. The first four resets fall with link_clk edges 0 to 3 after
  // the fabric edge, at 0.13 ns plus the edge number.
  task automatic run_reset_status();
    real offsets [8];
    logic [31:0] value;
    realtime fall_time;
    realtime fall_edge;
    realtime rise_edge;
    realtime error_edge;
    bit seen_in_reset;
    string gap;
    string what;

    offsets = '{0.13, 1.13, 2.13, 3.13, 0.41, 1.76, 2.98, 3.62};
    power_up();
    for (int i = 0; i < 8; i++) begin
      reg_write(REG_CLEAR, 32'h2);
      reg_write(REG_SWITCH, 32'd1);
      wait_bit(REG_STATUS, 8, 1'b1, 500, "reset_status: spine switch pending");
      reg_read(REG_STATUS, value);
      $display("[%0d] reset_status: STATUS 0x%08h with the switch pending, link reset %0.2f ns after a fabric edge",
               cycle, value, offsets[i]);
      if ((value & 32'h1F0F) != 32'h1F04) begin
        fail($sformatf("reset_status: STATUS 0x%08h, expected busy and every pending bit set on a down link", value));
      end

      // Assert link_rst_n while the reads run. The low time keeps the rise at the same phase to the fabric clock
      // as a reset of 4 to 10 link cycles, and is at least 16 ns.
      ahb_ops.delete();
      for (int r = 0; r < 24; r++) begin
        ahb_queue(1'b0, REG_STATUS, 32'd0);
      end
      fork
        ahb_run();
        begin
          do begin
            @(posedge fabric_clk);
          end while (ahb_data_index != 3);
          link_pulse(offsets[i], i < 4, 3 * (i % 3) + 20, fall_time, fall_edge, rise_edge);
        end
      join

      // Busy clear with a level still pending never reads; every pending bit ends clear
      seen_in_reset = 1'b0;
      for (int r = 0; r < ahb_ops.size(); r++) begin
        ahb_expect(r, 1'b0);
        value = ahb_ops[r].rdata;
        gap = $sformatf("%0.2f ns", ahb_ops[r].address_time - fall_time);
        if (r == 0 || value != ahb_ops[r - 1].rdata) begin
          $display("[%0d] reset_status: read %0d, address phase %s after the link reset, STATUS 0x%08h", cycle, r,
                   gap, value);
        end
        seen_in_reset = seen_in_reset || value[0];
        if (!value[2] && value[12:8] != 0) begin
          fail($sformatf("reset_status: STATUS 0x%08h, busy clear and a level pending, address phase %s after the link reset (%0.2f ns after a fabric edge)",
                         value, gap, offsets[i]));
        end
      end
      if (!seen_in_reset || (value & 32'h1F07) != 32'h0002) begin
        fail($sformatf("reset_status: STATUS 0x%08h after the link reset, %s read with the link domain in reset",
                       value, seen_in_reset ? "one" : "no"));
      end

      // The fabric side takes the reset through two flops
      what = $sformatf("reset_status: reset %0d (%0.2f ns after a fabric edge)", i, offsets[i]);
      check_reset_bit(what, fall_edge, rise_edge, 1'b1);
      ahb_ops.delete();
      wait_cycles(20);
    end

    // Take a link reset just after the address phase of a partition read, which waits for its reply. HRESP must
    // stay low until the read's first ERROR cycle, which starts at fabric edge 3. Three link-side reads go ahead
    // of it, so that the link side's reset moves the crossing's pointers away from the fabric side's.
    $display("[%0d] reset_status: link reset while a partition read waits for its reply", cycle);
    ahb_ops.delete();
    ahb_queue(1'b0, REG_LINK_STATUS, 32'd0);
    ahb_queue(1'b0, reg_alloc(0), 32'd0);
    ahb_queue(1'b0, REG_LINK_DOWN, 32'd0);
    ahb_queue(1'b0, reg_port_status(0), 32'd0);
    for (int r = 0; r < 12; r++) begin
      ahb_queue(1'b0, REG_STATUS, 32'd0);
    end
    error_edge = -1.0;
    fork
      ahb_run();
      begin
        do begin
          @(posedge fabric_clk);
        end while (ahb_data_index != 3);
        link_pulse(0.13, 1'b1, 20, fall_time, fall_edge, rise_edge);
      end
      begin
        wait (!link_rst_n);
        repeat (6) begin
          @(negedge fabric_clk);
          if (ahb_hresp && error_edge < 0.0) begin
            error_edge = $realtime - FABRIC_PERIOD_NS / 2.0;
          end
        end
      end
    join
    for (int r = 0; r < ahb_ops.size(); r++) begin
      ahb_expect(r, r == 3);
    end
    if (error_edge < 0.0) begin
      fail("reset_status: HRESP never rose for the partition read across the link reset");
    end
    $display("[%0d] reset_status: partition read ends with ERROR from fabric edge %0d after the fall, %0d wait states",
             cycle, fabric_edge(error_edge, fall_edge), ahb_ops[3].waits);
    if (fabric_edge(error_edge, fall_edge) != 3) begin
      fail($sformatf("reset_status: partition read in its data phase at the link reset: HRESP rises at fabric edge %0d after the fall, expected 3",
                     fabric_edge(error_edge, fall_edge)));
    end
    check_reset_bit("reset_status: reads around the partition read", fall_edge, rise_edge, 1'b0);
    ahb_ops.delete();
    wait_cycles(20);
  endtask

  // Grow run. Tag 7 takes one input slot and two output slots of stream 0 on every port, tag 9 forty input slots
  // and 42 output slots of stream 1. The switch gives tag 7 every input and output slot and removes tag 9, and
  // must lose no beat of either. Two more switches set the ports up again: tag 7 without input slots, so that
  // stream 0 drains on its 64 output slots, then the first tables again.
  localparam int GROW_SWITCHES = 9;

  logic [3:0] grow_alloc [64];
  logic [2:0] grow_out [PORTS][64];
  int hold_cycles [PORTS];

  // Stream 1's output slots are spread evenly on port 0 and form one block on the others: after stream 0's two
  // slots at the start of the MTP on port 1, at the end on port 2, and at the start on port 3
  function automatic void grow_layout();
    int counts [4];

    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = 0;
    end
    place_tag(7, 1, 0);
    place_tag(9, 40, 0);
    counts = '{2, 42, 0, 0};
    set_out(0, counts);
    for (int s = 0; s < slot_end; s++) begin
      out_new[1][s] = s < 2 ? 3'b100 : s < 44 ? 3'b101 : 3'b000;
      out_new[2][s] = s >= 22 ? 3'b101 : (s == 0 || s == 11) ? 3'b100 : 3'b000;
      out_new[3][s] = s < 42 ? 3'b101 : (s == 42 || s == 53) ? 3'b100 : 3'b000;
    end
    for (int s = 0; s < slot_end; s++) begin
      grow_alloc[s] = alloc_new[s];
      for (int p = 0; p < PORTS; p++) begin
        grow_out[p][s] = out_new[p][s];
      end
    end
  endfunction

  function automatic void grow_tables(bit grown);
    for (int s = 0; s < slot_end; s++) begin
      alloc_new[s] = grown ? 4'd7 : grow_alloc[s];
      for (int p = 0; p < PORTS; p++) begin
        out_new[p][s] = grown ? 3'b100 : grow_out[p][s];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      sel_new[p][7] = 3'b100;
      sel_new[p][9] = grown ? 3'b000 : 3'b101;
    end
  endfunction

  // Upstream beats are numbered frame times FRAME_BEATS plus beat
  function automatic int upstream_slot(longint position);
    return int'((start_slot + SLOT_STEP * (position / FRAME_BEATS) + position % FRAME_BEATS) % MTP_SLOTS);
  endfunction

  function automatic longint readout_cycle(longint position);
    longint frame;
    longint beat;

    frame = position / FRAME_BEATS;
    beat = position % FRAME_BEATS;
    return sent_cycle[3] + FRAME_CYCLES * (frame - sent_frame[3]) + READ_LATENCY + 5 * (beat / 3) + beat % 3;
  endfunction

  // Hold each PHY for its number of cycles in hold_cycles
  task automatic hold_ports();
    longint release_at [PORTS];
    longint last;

    last = cycle;
    for (int p = 0; p < PORTS; p++) begin
      release_at[p] = cycle + longint'(hold_cycles[p]);
      ready_hold[p] = release_at[p] > cycle;
      if (release_at[p] > last) begin
        last = release_at[p];
      end
    end
    while (cycle < last) begin
      @(posedge link_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (cycle >= release_at[p]) begin
          ready_hold[p] = 1'b0;
        end
      end
    end
  endtask

  // Hold times that move each port's epoch change from the output slot of the last switch to a target slot. Each
  // two cycles of hold move the port's output back by one word, 116/99 beats.
  function automatic void steer_holds(int targets [PORTS]);
    int shift;

    for (int p = 0; p < PORTS; p++) begin
      shift = ((epoch_slot[p] - targets[p]) % MTP_SLOTS + MTP_SLOTS) % MTP_SLOTS;
      hold_cycles[p] = int'(real'(shift) * 2.0 * 99.0 / 116.0 + 0.5);
    end
  endfunction

  // Firmware rule before the switch: stream 1 holds at most its 42 output slots and stream 0 at most its two
  task automatic grow_rule(output bit ok);
    logic [31:0] value;

    ok = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(reg_stream_status(p, 0), value);
      ok = ok && value[7:0] <= 2;
      reg_read(reg_stream_status(p, 1), value);
      ok = ok && value[7:0] <= 42;
    end
  endtask

  // Switch at a chosen upstream MTP start: the source takes the new table there, and SWITCH arms the spine at a
  // random point of the MTP before it, clear of both ends. With a hole, tag 9 leaves out 116 upstream beats that
  // end 42 of its beats before that MTP, so that stream 1 runs dry and holds 42 beats again, as many as its output
  // slots, when its tag is removed.
  task automatic timed_switch(input string label, input bit rule, input bit hole);
    logic [31:0] value;
    bit ok;
    int tries;
    longint target;
    longint planned;
    longint window_start;
    longint window_end;
    longint arm;
    longint start;
    longint limit;
    int count;
    bit epoch;

    ahb_ops.delete();
    for (int p = 0; p < PORTS; p++) begin
      queue_shadow(p, 1'b1);
    end
    run_writes();
    accept_both_tables();
    if (rule) begin
      tries = 0;
      grow_rule(ok);
      while (!ok) begin
        tries++;
        if (tries > 20) begin
          fail($sformatf("%s: the fills never met the firmware rule", label));
        end
        wait_cycles($urandom_range(150, 40));
        grow_rule(ok);
      end
    end

    // Choose the MTP
    target = (gen_frame + (hole ? 3 : 1)) * FRAME_BEATS;
    while (upstream_slot(target) != 0) begin
      target++;
    end
    if (hole) begin
      hole_to = target;
      count = 0;
      while (count < 42) begin
        hole_to--;
        if (grow_alloc[upstream_slot(hole_to)] == 4'd9) begin
          count++;
        end
      end
      hole_from = hole_to - FRAME_BEATS;
      hole_tag = 9;
    end else begin
      target += MTP_SLOTS * longint'($urandom_range(2, 0));
    end
    for (int s = 0; s < slot_end; s++) begin
      src_next[s] = alloc_new[s];
    end
    table_at = target;

    // Time SWITCH from a fabric edge
    planned = readout_cycle(target - 1);
    window_start = readout_cycle(target - 1 - MTP_SLOTS) + 15;
    window_end = planned - 15;
    arm = window_start + longint'($urandom_range(int'(window_end - window_start), 0));
    @(posedge fabric_clk);
    start = arm - ARM_LATENCY - 4;
    start -= ((start - cycle) % 4 + 4) % 4;
    if (start <= cycle) begin
      fail($sformatf("%s: bench plan: SWITCH due at cycle %0d, already past", label, start));
    end
    while (cycle < start) begin
      @(posedge fabric_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      peak_fill[p] = 0;
    end
    $display("[%0d] %s: SWITCH for the upstream MTP from frame %0d beat %0d%s", cycle, label, target / FRAME_BEATS,
             target % FRAME_BEATS,
             hole ? $sformatf(", tag 9 left out from frame %0d beat %0d", hole_from / FRAME_BEATS,
                              hole_from % FRAME_BEATS) : "");
    reg_write(REG_SWITCH, 32'd1);

    // The source takes the new table at that MTP, so a spine that swaps at
    // another one gives beats the wrong tags, which the sinks report
    while (cycle < planned + 8) begin
      @(posedge link_clk);
    end
    if (rule) begin
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        $display("[%0d] %s: port %0d changed at output slot %0d with %0d and %0d beats in streams 0 and 1", cycle,
                 label, p, epoch_slot[p], epoch_fill[p][0], epoch_fill[p][1]);
      end
    end
    wait_busy_clear(label, value);
  endtask

  task automatic run_grow();
    logic [31:0] value;
    logic [31:0] status;
    int targets [PORTS];
    int peak;
    string label;

    grow_layout();
    grow_tables(1'b0);
    for (int s = 0; s < slot_end; s++) begin
      src_table[s] = alloc_new[s];
    end
    src_started = 1'b1;
    power_up();
    for (int p = 0; p < PORTS; p++) begin
      hold_cycles[p] = $urandom_range(110, 0);
    end
    hold_ports();
    switch_tables(1'b1, "grow: tag 7 on stream 0 and tag 9 on stream 1 of every port");
    peak = 0;
    for (int i = 0; i < GROW_SWITCHES; i++) begin
      label = $sformatf("grow %0d", i);
      if (i > 0) begin
        grow_tables(1'b1);
        for (int s = 0; s < slot_end; s++) begin
          alloc_new[s] = 4'd0;
        end
        timed_switch({label, ": tag 7 paused"}, 1'b0, 1'b0);
        take_new_tables({label, ": tag 7 paused"}, 1'b1);
        for (int p = 0; p < PORTS; p++) begin
          wait_fill(p, 0, 1'b0, 0, {label, ": stream 0 drained"});
        end

        // Move the ports' output MTPs while their buffers are empty. Ports 1 and 3, whose stream 1 holds a block
        // at the start of the MTP, change within a few slots after the block's first slot, where a full stream 1
        // takes a second MTP to drain and stream 0 waits longest for new slots. Ports 0 and 2 step through the MTP.
        targets[0] = (7 * i) % MTP_SLOTS;
        targets[1] = 3 + (i - 1) % 3;
        targets[2] = (7 * i + 21) % MTP_SLOTS;
        targets[3] = 2 + (i - 1) % 3;
        steer_holds(targets);
        hold_ports();
        grow_tables(1'b0);
        timed_switch({label, ": tag 9 back on stream 1"}, 1'b0, 1'b0);
        take_new_tables({label, ": tag 9 back on stream 1"}, 1'b1);
      end

      grow_tables(1'b1);
      timed_switch(label, 1'b1, i != 0 && i != 5);
      wait_cycles(400);

      // No overflow, and every beat of the removed tag delivered
      for (int p = 0; p < PORTS; p++) begin
        reg_read(reg_port_status(p), status);
        reg_read(reg_stream_status(p, 0), value);
        $display("[%0d] %s: port %0d stream 0 peaked at %0d beats, status 0x%08h", cycle, label, p, peak_fill[p],
                 value);
        if (status[1] || value[15:8] != 0) begin
          fail($sformatf("%s: port %0d overflowed, PORT_STATUS 0x%08h, stream 0 status 0x%08h", label, p, status,
                         value));
        end
        if (segment_last[p][9] != src_index[9] - 1) begin
          fail($sformatf("%s: port %0d delivered tag 9 up to beat %0d, the last sent is %0d", label, p,
                         segment_last[p][9], src_index[9] - 1));
        end
        if (peak_fill[p] > peak) begin
          peak = peak_fill[p];
        end
      end
      take_new_tables(label, 1'b1);
    end
    if (probes_on) begin
      $display("FIGURE grow_peak_fill %0d", peak);
    end else begin
      $display("[%0d] grow: peak fill not measured, no probes compiled in", cycle);
    end
  endtask

  // Choose and start a run
  real watchdog_ns;
  string run_name;

  initial begin
    int seed;

    slot_end = MTP_SLOTS;
    plan_end = 24;
    init_format();
    init_state();
    clear_tables();
    // The design's assertions hold from the first reset on: a run that starts
    // from random register values can break them before the reset reaches
    // every register, so power_up turns them on once the resets have acted
    $assertoff;
    link_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("mstb_tb: run %s, STREAMS %0d", run_name, STREAMS);

    case (run_name)
      "lock", "switch", "resets", "grow": watchdog_ns = 70000.0;
      default: watchdog_ns = 40000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not finish in %0.0f ns", run_name, watchdog_ns));
      end
    join_none

    case (run_name)
      "workload": run_workload();
      "switch": run_switch();
      "fec": run_fec();
      "lock": run_lock();
      "resets": run_resets();
      "ready": run_ready();
      "sdp": run_sdp();
      // The STATUS checks across a link reset run on a down link ahead of the
      // AHB run, since the bench may hold twelve runs at most
      "ahb": begin
        run_reset_status();
        run_ahb();
      end
      "limits": run_limits();
      "sdp_split": run_sdp_split();
      "grow": run_grow();
      "sdp_cut": run_sdp_cut();
      "reset_status": run_reset_status();
      default: fail($sformatf("unknown run %s", run_name));
    endcase

    show_ports(run_name);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
