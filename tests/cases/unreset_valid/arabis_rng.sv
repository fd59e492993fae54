// Top with a record valid that no reset reaches, for the four-state reset check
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

  logic record_valid;

  always_ff @(posedge clk_root) begin
    record_valid <= record_valid;
  end

  assign rec_valid = record_valid;
  assign rec_data = '0;
  assign tap_valid = 1'b0;
  assign tap_data = '0;
  assign tap_last = 1'b0;
  assign qphase_out = 1'b0;
  assign scan_out = '0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;

endmodule
