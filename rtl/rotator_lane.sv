// One phase-ramp lane of the rotator bank.
// The lane turns every estimate of the stream by a phase that grows by a fixed step per
// subcarrier, and sums the turned estimates over the pass. The phase indexes the cosine and sine
// tables with its upper byte, and the rotation then takes three stages: half products, products
// and rotated sums.
module rotator_lane
  import arabis_tables_pkg::*;
(
  input  logic               clock,
  input  logic               start,
  input  logic [15:0]        increment,
  input  logic               advance,
  input  logic signed [15:0] estimate_i,
  input  logic signed [15:0] estimate_q,
  input  logic               accumulate,
  output logic signed [16:0] rotated_i,
  output logic signed [16:0] rotated_q,
  output logic signed [31:0] sum_i,
  output logic signed [31:0] sum_q
);

  logic        [15:0] step;
  logic        [15:0] angle;
  logic signed [15:0] cosine;
  logic signed [15:0] cos_plus_sin;
  logic signed [15:0] sin_minus_cos;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] sample_sum;

  logic signed [21:0] common_part [4];
  logic signed [20:0] product_i_part [4];
  logic signed [20:0] product_q_part [4];
  logic signed [30:0] common;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic signed [30:0] real_part;
  logic signed [30:0] imaginary_part;

  // phase accumulator
  always_ff @(posedge clock) begin
    if (start) begin
      step <= increment;
      angle <= '0;
    end else if (advance) begin
      angle <= angle + step;
    end
  end

  // table lookup
  // Each lane keeps its own copy of the estimate so that the shared stream register drives only
  // flops, and the fanout into the multipliers stays inside the lane.
  always_ff @(posedge clock) begin
    cosine <= cos_entry(angle[15:8]);
    cos_plus_sin <= cos_entry(angle[15:8]) + sin_entry(angle[15:8]);
    sin_minus_cos <= sin_entry(angle[15:8]) - cos_entry(angle[15:8]);
    sample_i <= estimate_i;
    sample_q <= estimate_q;
    sample_sum <= 17'(estimate_i) + 17'(estimate_q);
  end

  // nibble products
  // The rotation uses three products instead of four: with common = c*(I+Q),
  // I*c - Q*s = common - Q*(c+s) and I*s + Q*c = common + I*(s-c), exactly.
  // A 16x17 product does not fit one root cycle at the slow corner once placed, so each table
  // value is cut into nibbles, the top one signed, and the four partial products are summed in
  // the next stage.
  always_ff @(posedge clock) begin
    for (int k = 0; k < 3; k++) begin
      common_part[k] <= 22'(sample_sum) * $signed({18'd0, cosine[4*k +: 4]});
      product_i_part[k] <= 21'(sample_i) * $signed({17'd0, sin_minus_cos[4*k +: 4]});
      product_q_part[k] <= 21'(sample_q) * $signed({17'd0, cos_plus_sin[4*k +: 4]});
    end
    common_part[3] <= 22'(sample_sum) * 22'($signed(cosine[15:12]));
    product_i_part[3] <= 21'(sample_i) * 21'($signed(sin_minus_cos[15:12]));
    product_q_part[3] <= 21'(sample_q) * 21'($signed(cos_plus_sin[15:12]));
  end

  // products
  // The rotated values keep bits 30:14 of the sums and |I*c - Q*s| stays below 2^30, so every
  // product is formed modulo 2^31 even where c*(I+Q) itself reaches 2^30.
  always_ff @(posedge clock) begin
    common <= (31'(common_part[3]) <<< 12) + (31'(common_part[2]) <<< 8)
            + (31'(common_part[1]) <<< 4) + 31'(common_part[0]);
    product_i <= (31'(product_i_part[3]) <<< 12) + (31'(product_i_part[2]) <<< 8)
               + (31'(product_i_part[1]) <<< 4) + 31'(product_i_part[0]);
    product_q <= (31'(product_q_part[3]) <<< 12) + (31'(product_q_part[2]) <<< 8)
               + (31'(product_q_part[1]) <<< 4) + 31'(product_q_part[0]);
  end

  // rotated sums
  assign real_part = common - product_q;
  assign imaginary_part = common + product_i;

  always_ff @(posedge clock) begin
    rotated_i <= 17'(real_part >>> 14);
    rotated_q <= 17'(imaginary_part >>> 14);
  end

  // pass sums
  always_ff @(posedge clock) begin
    if (start) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (accumulate) begin
      sum_i <= sum_i + 32'(rotated_i);
      sum_q <= sum_q + 32'(rotated_q);
    end
  end

endmodule
