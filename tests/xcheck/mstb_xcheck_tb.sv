// Four-state reset check of mstb
`timescale 1ns/1ps

module mstb_xcheck_tb;

  localparam int FRAME_WORDS = 99;
  localparam logic [23:0] FRAME_MARK = 24'h5A3C96;

  logic         link_clk;
  logic         link_rst_n;
  logic [159:0] up_data;
  logic [3:0]   up_valid;
  logic [159:0] dn_data [4];
  logic [3:0]   dn_valid;
  logic [3:0]   dn_ready;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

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
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int reset_cycles;
  int fabric_reset_cycles;
  int run_cycles;
  int errors;
  int link_cycle;
  bit link_released;
  bit fabric_released;
  bit [3:0] started;
  int started_cycle [4];
  int words [4];
  logic [159:0] word_95 [4];

  // Report an error, with the first few in full
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK_ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Run both clocks, the fabric clock offset from the link clock
  initial begin
    link_clk = 1'b0;
    forever #0.5 link_clk = ~link_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.25;
    forever #2.0 fabric_clk = ~fabric_clk;
  end

  // Hold the inputs idle from time zero
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 3;
    end
    if (!$value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles)) begin
      fabric_reset_cycles = 4;
    end
    if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
      run_cycles = 300;
    end
    errors = 0;
    link_released = 1'b0;
    fabric_released = 1'b0;
    started = '0;
    link_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    up_data = '0;
    up_valid = '0;
    dn_ready = '1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("XCHECK_START reset_cycles=%0d fabric_reset_cycles=%0d run_cycles=%0d", reset_cycles,
             fabric_reset_cycles, run_cycles);
    $fflush();
  end

  // Check the outputs at the end of the hold, then release the link reset
  // mid-cycle. Both releases start after the plusargs have been read.
  initial begin
    link_cycle = 0;
    #0.1;
    repeat (reset_cycles) @(posedge link_clk);
    @(negedge link_clk);
    for (int p = 0; p < 4; p++) begin
      if (dn_valid[p] !== 1'b0) begin
        fail($sformatf("dn%0d_valid is %b at the end of the reset hold", p, dn_valid[p]));
      end
    end
    link_rst_n = 1'b1;
    link_released = 1'b1;
    $display("XCHECK_PROGRESS link reset released at %0t ps", $time);
    $fflush();
  end

  // Check the AHB outputs at the end of the hold, then release the fabric
  // reset just after a fabric clock edge
  initial begin
    #0.1;
    repeat (fabric_reset_cycles) @(posedge fabric_clk);
    #0.1;
    check_ahb_known();
    fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
    $display("XCHECK_PROGRESS fabric reset released at %0t ps", $time);
    $fflush();
  end

  // Count link cycles from the release and check at every falling edge
  always @(posedge link_clk) begin
    if (link_released) begin
      link_cycle++;
    end
  end

  always @(negedge link_clk) begin
    if (link_released) begin
      for (int p = 0; p < 4; p++) begin
        if (dn_valid[p] !== 1'b0 && dn_valid[p] !== 1'b1) begin
          fail($sformatf("dn%0d_valid is %b in cycle %0d after reset", p, dn_valid[p], link_cycle));
        end
        if (dn_valid[p] === 1'b1) begin
          if (!started[p]) begin
            started[p] = 1'b1;
            started_cycle[p] = link_cycle;
            words[p] = 0;
            $display("XCHECK_PROGRESS dn%0d_valid first high in cycle %0d after reset", p, link_cycle);
            $fflush();
          end
          check_word(p);
        end
      end
    end
  end

  // Check each transferred word and the frame marker of each frame
  task automatic check_word(input int p);
    int position;
    logic [159:0] data;
    logic [51:0] marker;
    position = words[p] % FRAME_WORDS;
    data = dn_data[p];
    if ($isunknown(data)) begin
      fail($sformatf("dn%0d_data word %0d has unknown bits: %h", p, words[p], data));
    end
    if (position == 95) begin
      word_95[p] = data;
    end
    if (position == 96) begin
      for (int n = 0; n < 4; n++) begin
        marker = {data[40*n +: 40], word_95[p][40*n+28 +: 12]};
        if (marker[23:0] !== FRAME_MARK || marker[31:30] !== 2'(n) || marker[51:32] !== '0
            || marker[29:24] !== 6'((52 * (words[p] / FRAME_WORDS)) % 64)) begin
          fail($sformatf("dn%0d lane %0d frame %0d marker is %h", p, n, words[p] / FRAME_WORDS, marker));
        end
      end
      $display("XCHECK_PROGRESS dn%0d frame %0d marker checked", p, words[p] / FRAME_WORDS);
      $fflush();
    end
    words[p]++;
  endtask

  // Check the AHB outputs at every fabric falling edge after the release
  task automatic check_ahb_known();
    if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
      fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
    end
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
      fail($sformatf("ahb_hresp is %b", ahb_hresp));
    end
  endtask

  always @(negedge fabric_clk) begin
    if (fabric_released) begin
      check_ahb_known();
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("idle AHB slave gives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // Finish after the run, naming every port that never started
  initial begin
    wait (link_released);
    repeat (run_cycles) @(posedge link_clk);
    for (int p = 0; p < 4; p++) begin
      if (!started[p]) begin
        fail($sformatf("dn%0d_valid never rose in %0d cycles", p, run_cycles));
      end else begin
        $display("XCHECK_PORT %0d first_valid_cycle %0d words %0d", p, started_cycle[p], words[p]);
      end
    end
    $display("XCHECK_DONE errors=%0d", errors);
    $finish;
  end

endmodule
