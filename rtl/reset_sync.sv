// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic [STAGES-1:0] stage;

  // These are the only asynchronous flops of the block and stay out of the
  // scan chains.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '1;
    end else begin
      stage <= STAGES'({stage, 1'b0});
    end
  end

  assign reset = stage[STAGES-1];

endmodule
