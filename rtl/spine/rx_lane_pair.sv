// Receive path of two lanes with a shared RS solver

module rx_lane_pair #(
  parameter int FIRST_LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clear,
  input  logic [79:0] up_data,
  input  logic [1:0]  up_valid,
  output logic [1:0]  lane_locked,
  output logic [1:0]  locked_status,
  output logic [1:0]  store_overrun,
  output logic [1:0]  frame_ready,
  output logic [11:0] frame_slot,
  output logic [1:0]  frame_mark_ok,
  input  logic        readout_start,
  input  logic        beat_take,
  output logic [1:0]  beat_valid,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_kind,
  output logic [1:0]  beat_poison,
  output logic [1:0]  beat_last,
  output logic [1:0]  fec_corrected,
  output logic [1:0]  fec_uncorrectable
);

  logic [3:0]       request;
  logic [3:0][39:0] syndromes;
  logic [3:0]       grant;
  logic [1:0]       result_valid;
  logic             result_codeword;
  logic             result_uncorrectable;
  logic [1:0]       result_found;
  logic [1:0][9:0]  result_locator;
  logic [1:0][9:0]  result_magnitude;

  rs_solver u_solver (
    .clk                  (clk),
    .rst_n                (rst_n),
    .request              (request),
    .syndromes            (syndromes),
    .grant                (grant),
    .result_valid         (result_valid),
    .result_codeword      (result_codeword),
    .result_uncorrectable (result_uncorrectable),
    .result_found         (result_found),
    .result_locator       (result_locator),
    .result_magnitude     (result_magnitude)
  );

  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic [7:0]                 read_pointer;
    logic                       word_valid;
    logic [39:0]                word_data;
    logic                       word_first;
    logic                       word_last;
    logic                       frame_end;
    logic [5:0]                 frame_slot_raw;
    logic                       frame_mark_ok_raw;
    logic                       store_write;
    logic [6:0]                 store_address;
    logic [39:0]                store_data;
    logic                       read_enable;
    logic [6:0]                 read_address;
    logic [39:0]                read_data;
    logic                       head_started;
    logic                       next_started;
    logic                       head_poison;
    logic [1:0][1:0]            head_found;
    logic [1:0][1:0][9:0]       head_locator;
    logic [1:0][1:0][9:0]       head_magnitude;
    logic                       head_done;
    logic                       corrected_valid;
    logic [39:0]                corrected_data;
    logic                       corrected_first;
    logic                       corrected_poison;
    logic                       corrected_take;

    lane_rx #(
      .LANE (FIRST_LANE + n)
    ) u_lane_rx (
      .clk           (clk),
      .rst_n         (rst_n),
      .link_clear    (link_clear),
      .up_data       (up_data[40*n +: 40]),
      .up_valid      (up_valid[n]),
      .read_pointer  (read_pointer),
      .lane_locked   (lane_locked[n]),
      .locked_status (locked_status[n]),
      .store_overrun (store_overrun[n]),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .word_first    (word_first),
      .word_last     (word_last),
      .frame_end     (frame_end),
      .frame_slot    (frame_slot_raw),
      .frame_mark_ok (frame_mark_ok_raw),
      .store_write   (store_write),
      .store_address (store_address),
      .store_data    (store_data)
    );

    codeword_store u_store (
      .clk           (clk),
      .write_enable  (store_write),
      .write_address (store_address),
      .write_data    (store_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    // Check the store's two ports never meet on one entry out of reset
    always_ff @(posedge clk) begin
      if (rst_n && store_write && read_enable) begin
        assert (store_address != read_address);
      end
    end

    rs_decoder u_decoder (
      .clk                  (clk),
      .rst_n                (rst_n),
      .link_clear           (link_clear),
      .word_valid           (word_valid),
      .word_data            (word_data),
      .word_first           (word_first),
      .word_last            (word_last),
      .frame_end            (frame_end),
      .frame_slot_in        (frame_slot_raw),
      .frame_mark_ok_in     (frame_mark_ok_raw),
      .request              (request[2*n +: 2]),
      .syndromes            (syndromes[2*n +: 2]),
      .grant                (grant[2*n +: 2]),
      .result_valid         (result_valid[n]),
      .result_codeword      (result_codeword),
      .result_uncorrectable (result_uncorrectable),
      .result_found         (result_found),
      .result_locator       (result_locator),
      .result_magnitude     (result_magnitude),
      .readout_start        (readout_start),
      .frame_ready          (frame_ready[n]),
      .frame_slot           (frame_slot[6*n +: 6]),
      .frame_mark_ok        (frame_mark_ok[n]),
      .fec_corrected        (fec_corrected[n]),
      .fec_uncorrectable    (fec_uncorrectable[n]),
      .head_started         (head_started),
      .next_started         (next_started),
      .head_poison          (head_poison),
      .head_found           (head_found),
      .head_locator         (head_locator),
      .head_magnitude       (head_magnitude),
      .head_done            (head_done)
    );

    rs_corrector u_corrector (
      .clk            (clk),
      .rst_n          (rst_n),
      .link_clear     (link_clear),
      .head_started   (head_started),
      .next_started   (next_started),
      .head_poison    (head_poison),
      .head_found     (head_found),
      .head_locator   (head_locator),
      .head_magnitude (head_magnitude),
      .head_done      (head_done),
      .read_enable    (read_enable),
      .read_address   (read_address),
      .read_data      (read_data),
      .read_pointer   (read_pointer),
      .word_valid     (corrected_valid),
      .word_data      (corrected_data),
      .word_first     (corrected_first),
      .word_poison    (corrected_poison),
      .word_take      (corrected_take)
    );

    rx_gearbox u_gearbox (
      .clk         (clk),
      .rst_n       (rst_n),
      .link_clear  (link_clear),
      .word_valid  (corrected_valid),
      .word_data   (corrected_data),
      .word_first  (corrected_first),
      .word_poison (corrected_poison),
      .word_take   (corrected_take),
      .beat_take   (beat_take),
      .beat_valid  (beat_valid[n]),
      .beat_data   (beat_data[32*n +: 32]),
      .beat_kind   (beat_kind[2*n +: 2]),
      .beat_poison (beat_poison[n]),
      .beat_last   (beat_last[n])
    );
  end

endmodule
