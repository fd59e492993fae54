// Two vectoring CORDIC iterations, SHIFT and SHIFT + 1, in one root cycle.
// The direction of the second iteration is the sign of the first iteration's
// y, which is known only late in the cycle. So we form both possible results
// straight from the stage inputs and select one with that sign at the end.
// The angle is not summed here. The stage hands on its two directions instead.
module detector_cordic_stage #(
  parameter int SHIFT = 0
) (
  input  logic               clock,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic [1:0]         directions
);

  localparam int NEXT = SHIFT + 1;
  localparam int LOW_WIDTH = NEXT + 1;

  // First iteration
  // x1 = x_in + x_step + x_carry and y1 = y_in + y_step + y_carry, with the
  // negation of a shifted operand written as its complement plus one.
  logic               first_positive;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] x_step;
  logic signed [17:0] y_step;
  logic               x_carry;
  logic               y_carry;

  always_comb begin
    first_positive = y_in >= 0;
    x_shifted = x_in >>> SHIFT;
    y_shifted = y_in >>> SHIFT;
    x_step = first_positive ? y_shifted : ~y_shifted;
    y_step = first_positive ? ~x_shifted : x_shifted;
    x_carry = ~first_positive;
    y_carry = first_positive;
  end

  // Second iteration terms
  // x1 >>> NEXT equals (x_in >>> NEXT) + (x_step >>> NEXT) plus the carry out
  // of x_in + x_step + x_carry in the low NEXT bits, and the same holds for y1.
  // Both outcomes then come out exact without waiting for x1 and y1.
  logic signed [17:0] y_middle;
  logic               second_positive;
  logic signed [17:0] x_in_next;
  logic signed [17:0] y_in_next;
  logic signed [17:0] x_step_next;
  logic signed [17:0] y_step_next;
  logic               x_low_carry;
  logic               y_low_carry;

  always_comb begin
    y_middle = y_in + y_step + {17'b0, y_carry};
    second_positive = y_middle >= 0;
    x_in_next = x_in >>> NEXT;
    y_in_next = y_in >>> NEXT;
    x_step_next = x_step >>> NEXT;
    y_step_next = y_step >>> NEXT;
    x_low_carry = LOW_WIDTH'(x_in[NEXT-1:0]) + LOW_WIDTH'(x_step[NEXT-1:0]) + LOW_WIDTH'(x_carry) >= LOW_WIDTH'(1 << NEXT);
    y_low_carry = LOW_WIDTH'(y_in[NEXT-1:0]) + LOW_WIDTH'(y_step[NEXT-1:0]) + LOW_WIDTH'(y_carry) >= LOW_WIDTH'(1 << NEXT);
  end

  // Outcomes for either second direction
  logic signed [17:0] x_positive;
  logic signed [17:0] x_negative;
  logic signed [17:0] y_positive;
  logic signed [17:0] y_negative;

  always_comb begin
    x_positive = x_in + x_step + y_in_next + y_step_next + {17'b0, x_carry} + {17'b0, y_low_carry};
    x_negative = x_in + x_step + ~y_in_next + ~y_step_next + {17'b0, x_carry} + {17'b0, ~y_low_carry} + 18'd1;
    y_positive = y_in + y_step + ~x_in_next + ~x_step_next + {17'b0, y_carry} + {17'b0, ~x_low_carry} + 18'd1;
    y_negative = y_in + y_step + x_in_next + x_step_next + {17'b0, y_carry} + {17'b0, x_low_carry};
  end

  always_ff @(posedge clock) begin
    x_out <= second_positive ? x_positive : x_negative;
    y_out <= second_positive ? y_positive : y_negative;
    directions <= {first_positive, second_positive};
  end

endmodule
