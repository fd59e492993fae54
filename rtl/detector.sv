// The detector accumulates the adjacent-subcarrier correlation and the pilot
// power of each matched slot, one estimate per root cycle. When a slot's last
// estimate is in, the sums are normalized to 16 bits and a pipelined vectoring
// CORDIC (two iterations per cycle) gives their magnitude and angle. The
// Mitchell logarithms of magnitude and power then give the metric, the
// threshold test and the coarse timing, 17 root cycles after est_last.
module detector
  import arabis_tables_pkg::*;
(
  input  logic               root_clk,
  input  logic               root_reset,

  input  logic               est_valid,
  input  logic signed [15:0] est_i,
  input  logic signed [15:0] est_q,
  input  logic               est_match,
  input  logic               est_first,
  input  logic               est_last,
  input  logic               est_kind,
  input  logic [2:0]         est_channel,
  input  logic [8:0]         est_modem,
  input  logic [2:0]         est_repeat,
  input  logic               est_store,
  input  logic [3:0]         est_probe,

  input  logic signed [15:0] threshold,

  output logic               det_valid,
  output logic [8:0]         det_modem,
  output logic [2:0]         det_channel,
  output logic               det_kind,
  output logic [2:0]         det_repeat,
  output logic               det_store,
  output logic [3:0]         det_probe,
  output logic               det_detected,
  output logic signed [15:0] det_metric,
  output logic signed [15:0] det_timing,
  output logic [13:0]        det_power
);

  // Nibble product of a 16x16 product, with only the top nibble signed
  function automatic logic signed [19:0] nibble_product(input logic [3:0] digit, input logic top, input logic signed [15:0] other);
    logic signed [19:0] row [4];
    for (int j = 0; j < 4; j++) begin
      row[j] = digit[j] ? 20'(other) <<< j : 20'sd0;
    end
    if (top) begin
      return row[0] + row[1] + row[2] - row[3];
    end
    return row[0] + row[1] + row[2] + row[3];
  endfunction

  // Angle of one CORDIC stage for its two directions (1 for y >= 0)
  function automatic logic signed [15:0] stage_angle(input int stage, input logic [1:0] directions);
    logic signed [15:0] first;
    logic signed [15:0] second;
    first = atan_entry(4'(2 * stage));
    second = atan_entry(4'(2 * stage + 1));
    return (directions[1] ? first : -first) + (directions[0] ? second : -second);
  endfunction

  // Bit k is set when |value| >= 2^(k+15). A negative value reaches 2^b when
  // its complement has a one at or above b or its low b bits are all zero.
  function automatic logic [22:0] at_least(input logic signed [37:0] value);
    logic [37:0] folded;
    logic [22:0] result;
    folded = value ^ {38{value[37]}};
    for (int k = 0; k < 23; k++) begin
      result[k] = (folded >> (k + 15)) != '0 || (value[37] && (value << (23 - k)) == '0);
    end
    return result;
  endfunction

  // Mitchell logarithm, 256*n + f with f the eight bits below the leading one
  function automatic logic [13:0] mitchell_log(input logic [35:0] value);
    logic [5:0] position;
    position = '0;
    for (int b = 1; b < 36; b++) begin
      if (value[b]) begin
        position = 6'(b);
      end
    end
    return {position, 8'((value << (6'd35 - position)) >> 27)};
  endfunction

  // Input capture
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic               tag_kind;
  logic [2:0]         tag_channel;
  logic [8:0]         tag_modem;
  logic [2:0]         tag_repeat;
  logic               tag_store;
  logic [3:0]         tag_probe;

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= est_valid & est_match;
      sample_first <= est_valid & est_match & est_first;
      sample_last <= est_valid & est_match & est_last;
    end
  end

  always_ff @(posedge root_clk) begin
    sample_i <= est_i;
    sample_q <= est_q;

    if (sample_valid) begin
      previous_i <= sample_i;
      previous_q <= sample_q;
    end

    if (est_valid && est_match && est_last) begin
      tag_kind <= est_kind;
      tag_channel <= est_channel;
      tag_modem <= est_modem;
      tag_repeat <= est_repeat;
      tag_store <= est_store;
      tag_probe <= est_probe;
    end
  end

  // Product operands
  // Products 0 to 5 are I*I', Q*Q', Q*I', I*Q', I*I and Q*Q, with primes on
  // the previous estimate.
  localparam int PRODUCTS = 6;

  logic signed [15:0] first_operand [PRODUCTS];
  logic signed [15:0] second_operand [PRODUCTS];

  assign first_operand = '{sample_i, sample_q, sample_q, sample_i, sample_i, sample_q};
  assign second_operand = '{previous_i, previous_q, previous_i, previous_q, sample_i, sample_q};

  // Nibble products
  // Byte products left long paths after placement, so each 16x16 product is
  // built from four 4x16 products, each a sum of four gated rows, and the
  // nibbles are added in the next stage.
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [19:0] nibble [PRODUCTS][4];

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_first <= sample_first;
      product_last <= sample_last;
    end
  end

  always_ff @(posedge root_clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        nibble[p][k] <= nibble_product(first_operand[p][4*k +: 4], k == 3, second_operand[p]);
      end
    end
  end

  // Full products
  logic               full_valid;
  logic               full_first;
  logic               full_last;
  logic signed [31:0] product [PRODUCTS];

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      full_valid <= 1'b0;
      full_first <= 1'b0;
      full_last <= 1'b0;
    end else begin
      full_valid <= product_valid;
      full_first <= product_first;
      full_last <= product_last;
    end
  end

  always_ff @(posedge root_clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      product[p] <= (32'(nibble[p][3]) <<< 12) + (32'(nibble[p][2]) <<< 8)
                  + (32'(nibble[p][1]) <<< 4) + 32'(nibble[p][0]);
    end
  end

  // Scaled terms
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic signed [32:0] power_sum;

  always_comb begin
    real_sum = 33'(product[0]) + 33'(product[1]);
    imag_sum = 33'(product[2]) - 33'(product[3]);
    power_sum = 33'(product[4]) + 33'(product[5]);
  end

  logic               term_first;
  logic               term_last;
  logic signed [24:0] real_term;
  logic signed [24:0] imag_term;
  logic [23:0]        power_term;

  // Terms are zero outside slots, so the accumulators need no hold. The first
  // estimate of a slot has no neighbour, so its correlation terms are zero too.
  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_first <= full_first;
      term_last <= full_last;
    end
  end

  always_ff @(posedge root_clk) begin
    if (full_valid) begin
      power_term <= 24'(power_sum >>> 8);
    end else begin
      power_term <= '0;
    end

    if (full_valid && !full_first) begin
      real_term <= 25'(real_sum >>> 8);
      imag_term <= 25'(imag_sum >>> 8);
    end else begin
      real_term <= '0;
      imag_term <= '0;
    end
  end

  // Accumulators
  logic signed [37:0] real_accumulator;
  logic signed [37:0] imag_accumulator;
  logic [35:0]        power_accumulator;
  logic               slot_done;

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      slot_done <= 1'b0;
    end else begin
      slot_done <= term_last;
    end
  end

  always_ff @(posedge root_clk) begin
    real_accumulator <= (term_first ? '0 : real_accumulator) + 38'(real_term);
    imag_accumulator <= (term_first ? '0 : imag_accumulator) + 38'(imag_term);
    power_accumulator <= (term_first ? '0 : power_accumulator) + 36'(power_term);
  end

  // Shift select
  // Bit k of the thermometer is set when max(|Cr|, |Ci|) >= 2^(k+15), and the
  // shift is the number of bits set. No absolute value is formed.
  logic [22:0] magnitude_thermometer;
  logic [23:0] shift_onehot;

  always_comb begin
    magnitude_thermometer = at_least(real_accumulator) | at_least(imag_accumulator);
    shift_onehot[0] = ~magnitude_thermometer[0];
    for (int k = 1; k < 23; k++) begin
      shift_onehot[k] = magnitude_thermometer[k - 1] & ~magnitude_thermometer[k];
    end
    shift_onehot[23] = magnitude_thermometer[22];
  end

  // Slot sums held for the back end
  // The tags are copied here at slot_done. Read straight from the capture
  // registers, they would be overwritten on the edge that writes the record
  // when two slots of 16 estimates follow each other.
  logic               held_kind;
  logic [2:0]         held_channel;
  logic [8:0]         held_modem;
  logic [2:0]         held_repeat;
  logic               held_store;
  logic [3:0]         held_probe;
  logic signed [37:0] held_real;
  logic signed [37:0] held_imag;
  logic [23:0]        held_shift;
  logic [13:0]        power_log;
  logic               power_zero;

  always_ff @(posedge root_clk) begin
    if (slot_done) begin
      held_kind <= tag_kind;
      held_channel <= tag_channel;
      held_modem <= tag_modem;
      held_repeat <= tag_repeat;
      held_store <= tag_store;
      held_probe <= tag_probe;
      held_real <= real_accumulator;
      held_imag <= imag_accumulator;
      held_shift <= shift_onehot;
      power_log <= mitchell_log(power_accumulator);
      power_zero <= power_accumulator == '0;
    end
  end

  // Normalization and pre-rotation
  logic signed [15:0] real_normalized;
  logic signed [15:0] imag_normalized;
  logic [4:0]         shift_amount_next;

  always_comb begin
    real_normalized = '0;
    imag_normalized = '0;
    shift_amount_next = '0;
    for (int j = 0; j < 24; j++) begin
      real_normalized = real_normalized | (16'(held_real >>> j) & {16{held_shift[j]}});
      imag_normalized = imag_normalized | (16'(held_imag >>> j) & {16{held_shift[j]}});
      shift_amount_next = shift_amount_next | (5'(j) & {5{held_shift[j]}});
    end
  end

  // Magnitudes in the CORDIC stay below 76,400 (46,341 times the gain), so
  // 18-bit x and y never wrap and match a wider datapath bit for bit.
  logic signed [17:0] cordic_x [9];
  logic signed [17:0] cordic_y [9];
  logic signed [15:0] cordic_z [9];
  logic [4:0]         shift_amount;
  logic               metric_special;

  always_ff @(posedge root_clk) begin
    if (held_real < 0) begin
      cordic_x[0] <= -18'(real_normalized);
      cordic_y[0] <= -18'(imag_normalized);
      cordic_z[0] <= -16'sd32768;
    end else begin
      cordic_x[0] <= 18'(real_normalized);
      cordic_y[0] <= 18'(imag_normalized);
      cordic_z[0] <= '0;
    end
    shift_amount <= shift_amount_next;
    metric_special <= power_zero | (held_real == '0 && held_imag == '0);
  end

  // CORDIC
  // The angle of each stage is added one cycle after the stage, from the
  // directions it registered, to keep the adders off the select paths. The
  // final angle then lags the final x by one cycle and is read by the record.
  logic [1:0] cordic_directions [8];

  for (genvar stage = 0; stage < 8; stage++) begin : cordic
    detector_cordic_stage #(
      .SHIFT(2 * stage)
    ) iterations (
      .clock(root_clk),
      .x_in(cordic_x[stage]),
      .y_in(cordic_y[stage]),
      .x_out(cordic_x[stage + 1]),
      .y_out(cordic_y[stage + 1]),
      .directions(cordic_directions[stage])
    );

    always_ff @(posedge root_clk) begin
      cordic_z[stage + 1] <= cordic_z[stage] + stage_angle(stage, cordic_directions[stage]);
    end
  end

  // Metric offset and threshold margin
  // THRESHOLD is a clk_quarter register that changes only on APB writes. It
  // is copied into a root register on every cycle, so the crossing is a plain
  // register-to-register path.
  logic signed [15:0] threshold_sample;
  logic signed [15:0] metric_offset;
  logic signed [16:0] threshold_margin;

  always_ff @(posedge root_clk) begin
    threshold_sample <= threshold;

    if (metric_special) begin
      metric_offset <= -16'sd32768;
    end else begin
      metric_offset <= signed'({3'b000, shift_amount, 8'h00}) - signed'({2'b00, power_log});
    end

    threshold_margin <= 17'(metric_offset) - 17'(threshold_sample);
  end

  // Magnitude logarithm
  // The final x is never negative, so its sign bit is dropped.
  logic [12:0] magnitude_log;

  always_ff @(posedge root_clk) begin
    if (metric_special) begin
      magnitude_log <= '0;
    end else begin
      magnitude_log <= 13'(mitchell_log(36'(cordic_x[8][16:0])));
    end
  end

  // Result
  // The metric lies between -9,215 and 10,239 by construction, so its limit
  // to signed 16 bits never acts and no saturation is built.
  logic [10:0]        result_delay;
  logic signed [16:0] threshold_test;

  assign threshold_test = threshold_margin + 17'(magnitude_log);

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      result_delay <= '0;
      det_valid <= 1'b0;
    end else begin
      result_delay <= {result_delay[9:0], slot_done};
      det_valid <= result_delay[10];
    end
  end

  always_ff @(posedge root_clk) begin
    if (result_delay[10]) begin
      det_modem <= held_modem;
      det_channel <= held_channel;
      det_kind <= held_kind;
      det_repeat <= held_repeat;
      det_store <= held_store;
      det_probe <= held_probe;
      det_detected <= threshold_test >= 0;
      det_metric <= metric_offset + signed'({3'b000, magnitude_log});
      det_timing <= -(cordic_z[8] >>> 1);
      det_power <= power_log;
    end
  end

endmodule
