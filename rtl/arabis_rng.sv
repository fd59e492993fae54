// Arabis-RNG top level
module arabis_rng (
  // clocks, resets and test (south edge)
  input  logic         clk_root,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingress (west edge)
  input  logic         qphase_in,
  input  logic         in_valid,
  input  logic [63:0]  in_i,
  input  logic [63:0]  in_q,
  input  logic [11:0]  in_index,
  input  logic [2:0]   in_channel,
  input  logic [7:0]   in_symbol,
  input  logic         in_map_start,

  // records and taps (east edge)
  output logic         qphase_out,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic         tap_valid,
  output logic [127:0] tap_data,
  output logic         tap_last,
  input  logic         tap_ready,

  // APB (north edge)
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Two lanes: the trial synthesis gave 106,792 cells with four, and two is
  // the allowed value that comes nearest the planned 50,000.
  localparam int LANES = 2;

  // Clocks and resets
  logic       root_clk;
  logic       half_clk;
  logic       quarter_clk;
  logic       apb_clk;
  logic       root_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic       apb_reset;
  logic [1:0] phase;
  logic       macro_block;

  clock_reset u_clock_reset (
    .clk_root      (clk_root),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .qphase_in     (qphase_in),
    .root_clk      (root_clk),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .apb_clk       (apb_clk),
    .root_reset    (root_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .apb_reset     (apb_reset),
    .phase         (phase),
    .qphase_out    (qphase_out),
    .macro_block   (macro_block)
  );

  // Chains are stitched after placement, so the scan inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // APB registers
  logic        table_request;
  logic        table_write;
  logic        table_current;
  logic [5:0]  table_index;
  logic [27:0] table_wdata;
  logic        table_done;
  logic        table_error;
  logic [27:0] table_rdata;
  logic        commit_write;
  logic        commit_pending;
  logic        table_valid;
  logic [1:0]  store_state;
  logic [4:0]  probe_count;
  logic        busy_clear;
  logic        full_clear;
  logic        abort_clear;
  logic [15:0] busy_count;
  logic [15:0] full_count;
  logic [15:0] abort_count;
  logic [15:0] threshold;
  logic        result_request;
  logic        result_write;
  logic [8:0]  result_modem;
  logic [31:0] result_wdata;
  logic        result_done;
  logic [31:0] result_rdata;

  apb_regs u_apb (
    .apb_clk        (apb_clk),
    .apb_reset      (apb_reset),
    .quarter_clk    (quarter_clk),
    .quarter_reset  (quarter_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_current  (table_current),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_error    (table_error),
    .table_rdata    (table_rdata),
    .commit_write   (commit_write),
    .commit_pending (commit_pending),
    .table_valid    (table_valid),
    .store_state    (store_state),
    .probe_count    (probe_count),
    .busy_count     (busy_count),
    .full_count     (full_count),
    .abort_count    (abort_count),
    .threshold      (threshold),
    .busy_clear     (busy_clear),
    .full_clear     (full_clear),
    .abort_clear    (abort_clear),
    .result_request (result_request),
    .result_write   (result_write),
    .result_modem   (result_modem),
    .result_wdata   (result_wdata),
    .result_done    (result_done),
    .result_rdata   (result_rdata)
  );

  // Ingress
  logic             search_start;
  logic [15:0][7:0] probe_base;
  logic [15:0][7:0] probe_length;
  logic [15:0][8:0] probe_modem;
  logic [15:0]      probe_discarded;
  logic             search_done;
  logic             est_valid;
  logic [15:0]      est_i;
  logic [15:0]      est_q;
  logic             est_match;
  logic             est_first;
  logic             est_last;
  logic             est_kind;
  logic [2:0]       est_channel;
  logic [8:0]       est_modem;
  logic [2:0]       est_repeat;
  logic [1:0]       est_log2r;
  logic             est_store;
  logic [3:0]       est_probe;
  logic [11:0]      est_address;

  ingress u_ingress (
    .quarter_clk     (quarter_clk),
    .quarter_reset   (quarter_reset),
    .root_clk        (root_clk),
    .root_reset      (root_reset),
    .phase           (phase),
    .macro_block     (macro_block),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_index        (in_index),
    .in_channel      (in_channel),
    .in_symbol       (in_symbol),
    .in_map_start    (in_map_start),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_current   (table_current),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_error     (table_error),
    .table_rdata     (table_rdata),
    .commit_write    (commit_write),
    .commit_pending  (commit_pending),
    .table_valid     (table_valid),
    .store_state     (store_state),
    .probe_count     (probe_count),
    .busy_clear      (busy_clear),
    .full_clear      (full_clear),
    .abort_clear     (abort_clear),
    .busy_count      (busy_count),
    .full_count      (full_count),
    .abort_count     (abort_count),
    .search_start    (search_start),
    .probe_base      (probe_base),
    .probe_length    (probe_length),
    .probe_modem     (probe_modem),
    .probe_discarded (probe_discarded),
    .search_done     (search_done),
    .est_valid       (est_valid),
    .est_i           (est_i),
    .est_q           (est_q),
    .est_match       (est_match),
    .est_first       (est_first),
    .est_last        (est_last),
    .est_kind        (est_kind),
    .est_channel     (est_channel),
    .est_modem       (est_modem),
    .est_repeat      (est_repeat),
    .est_log2r       (est_log2r),
    .est_store       (est_store),
    .est_probe       (est_probe),
    .est_address     (est_address)
  );

  // Detector
  logic        det_valid;
  logic [8:0]  det_modem;
  logic [2:0]  det_channel;
  logic        det_kind;
  logic [2:0]  det_repeat;
  logic        det_store;
  logic [3:0]  det_probe;
  logic        det_detected;
  logic [15:0] det_metric;
  logic [15:0] det_timing;
  logic [13:0] det_power;

  detector u_detector (
    .root_clk     (root_clk),
    .root_reset   (root_reset),
    .est_valid    (est_valid),
    .est_i        (est_i),
    .est_q        (est_q),
    .est_match    (est_match),
    .est_first    (est_first),
    .est_last     (est_last),
    .est_kind     (est_kind),
    .est_channel  (est_channel),
    .est_modem    (est_modem),
    .est_repeat   (est_repeat),
    .est_store    (est_store),
    .est_probe    (est_probe),
    .threshold    (threshold),
    .det_valid    (det_valid),
    .det_modem    (det_modem),
    .det_channel  (det_channel),
    .det_kind     (det_kind),
    .det_repeat   (det_repeat),
    .det_store    (det_store),
    .det_probe    (det_probe),
    .det_detected (det_detected),
    .det_metric   (det_metric),
    .det_timing   (det_timing),
    .det_power    (det_power)
  );

  // Estimate store
  logic        read_request;
  logic [10:0] read_word;
  logic        read_valid;
  logic [63:0] read_data;

  estimate_store u_store (
    .root_clk     (root_clk),
    .root_reset   (root_reset),
    .half_clk     (half_clk),
    .half_reset   (half_reset),
    .phase        (phase),
    .macro_block  (macro_block),
    .est_valid    (est_valid),
    .est_i        (est_i),
    .est_q        (est_q),
    .est_store    (est_store),
    .est_repeat   (est_repeat),
    .est_log2r    (est_log2r),
    .est_address  (est_address),
    .read_request (read_request),
    .read_word    (read_word),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // Rotator bank
  logic        search_record_valid;
  logic [63:0] search_record;
  logic        search_record_taken;
  logic        tap_credit_return;
  logic        replay_valid;
  logic [15:0] replay_i;
  logic [15:0] replay_q;
  logic        replay_last;

  rotator_bank #(
    .LANES (LANES)
  ) u_rotator (
    .root_clk            (root_clk),
    .root_reset          (root_reset),
    .phase               (phase),
    .scan_en             (scan_en),
    .det_valid           (det_valid),
    .det_store           (det_store),
    .det_probe           (det_probe),
    .det_repeat          (det_repeat),
    .det_detected        (det_detected),
    .det_metric          (det_metric),
    .det_timing          (det_timing),
    .search_start        (search_start),
    .probe_count         (probe_count),
    .probe_base          (probe_base),
    .probe_length        (probe_length),
    .probe_modem         (probe_modem),
    .probe_discarded     (probe_discarded),
    .search_done         (search_done),
    .read_request        (read_request),
    .read_word           (read_word),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .search_record_valid (search_record_valid),
    .search_record       (search_record),
    .search_record_taken (search_record_taken),
    .tap_credit_return   (tap_credit_return),
    .replay_valid        (replay_valid),
    .replay_i            (replay_i),
    .replay_q            (replay_q),
    .replay_last         (replay_last)
  );

  // Tap unit
  logic        tap_word_valid;
  logic [31:0] tap_word;
  logic        tap_word_last;

  tap_unit u_tap (
    .root_clk       (root_clk),
    .root_reset     (root_reset),
    .replay_valid   (replay_valid),
    .replay_i       (replay_i),
    .replay_q       (replay_q),
    .replay_last    (replay_last),
    .tap_word_valid (tap_word_valid),
    .tap_word       (tap_word),
    .tap_word_last  (tap_word_last)
  );

  // Egress
  egress u_egress (
    .root_clk            (root_clk),
    .root_reset          (root_reset),
    .quarter_clk         (quarter_clk),
    .quarter_reset       (quarter_reset),
    .phase               (phase),
    .macro_block         (macro_block),
    .det_valid           (det_valid),
    .det_modem           (det_modem),
    .det_channel         (det_channel),
    .det_kind            (det_kind),
    .det_repeat          (det_repeat),
    .det_detected        (det_detected),
    .det_metric          (det_metric),
    .det_timing          (det_timing),
    .det_power           (det_power),
    .search_record_valid (search_record_valid),
    .search_record       (search_record),
    .search_record_taken (search_record_taken),
    .tap_word_valid      (tap_word_valid),
    .tap_word            (tap_word),
    .tap_word_last       (tap_word_last),
    .tap_credit_return   (tap_credit_return),
    .result_request      (result_request),
    .result_write        (result_write),
    .result_modem        (result_modem),
    .result_wdata        (result_wdata),
    .result_done         (result_done),
    .result_rdata        (result_rdata),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .tap_valid           (tap_valid),
    .tap_data            (tap_data),
    .tap_last            (tap_last),
    .tap_ready           (tap_ready)
  );

endmodule
