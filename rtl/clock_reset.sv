// Clock generator, scan clock muxes, phase counter and reset synchronizers.
// The dividers are flops on the raw clk_root port and stay low until the
// generator is armed after rst_n and sees qphase_in high. clk_half and
// clk_quarter then both rise on the root edge that ends that cycle, in step
// with the FFT, and the phase counter and the reset release count from it.
module clock_reset (
  input  logic       clk_root,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       qphase_in,

  output logic       root_clk,
  output logic       half_clk,
  output logic       quarter_clk,
  output logic       apb_clk,
  output logic       root_reset,
  output logic       half_reset,
  output logic       quarter_reset,
  output logic       apb_reset,
  output logic [1:0] phase,
  output logic       qphase_out,
  output logic       macro_block
);

  // Clock generator
  logic arm_async_reset;
  logic arm_reset;
  logic running;
  logic run_next;
  logic half_divider;
  logic quarter_divider;

  reset_sync #(
    .STAGES (1)
  ) u_arm_sync (
    .clock   (clk_root),
    .reset_n (rst_n),
    .reset   (arm_async_reset)
  );

  // The generator sees rst_n only through this plain flop, so the divider
  // inputs change on root edges alone. running drops one edge after arm_reset
  // rises, so running dividers make their last edge on the second root edge
  // after rst_n falls and stop on the third. qphase_out, registered on the
  // first, still matches that last edge. A new start waits for arm_reset to
  // fall, two root edges after rst_n rises.
  always_ff @(posedge clk_root) begin
    arm_reset <= arm_async_reset;
  end

  // A pulse that meets no root edge holds arm_reset for one cycle only. If
  // qphase_in is high on the third edge the dividers are low already and
  // start again at once, in step with the FFT.
  assign run_next = running || (qphase_in && !arm_reset);

  // Root-domain start
  // Only the generator flops on the early tap sample qphase_in. The root
  // registers follow the registered start one edge later, so that every
  // register that takes qphase_in sits on one tap and the port's skew stays
  // within its budget.
  logic started;

  assign started = running && !arm_reset;

  always_ff @(posedge clk_root) begin
    running <= run_next && !arm_reset;
  end

  // The divider outputs are the clocks themselves, so no decode can glitch.
  always_ff @(posedge clk_root) begin
    if (!run_next) begin
      half_divider    <= 1'b0;
      quarter_divider <= 1'b0;
    end else begin
      half_divider <= !half_divider;
      if (!half_divider) begin
        quarter_divider <= !quarter_divider;
      end
    end
  end

  // Scan clock muxes
  logic scan_clk_delayed;

  clock_mux u_mux_root (
    .functional_clock (clk_root),
    .scan_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (root_clk)
  );

  // Three buffers stand in for the divider's clock-to-output delay in shift,
  // so the divided trees keep their offset to the root tree.
  clock_delay #(
    .STAGES (3)
  ) u_scan_delay (
    .clock_in  (scan_clk),
    .clock_out (scan_clk_delayed)
  );

  clock_mux u_mux_half (
    .functional_clock (half_divider),
    .scan_clock       (scan_clk_delayed),
    .select           (scan_mode),
    .clock            (half_clk)
  );

  clock_mux u_mux_quarter (
    .functional_clock (quarter_divider),
    .scan_clock       (scan_clk_delayed),
    .select           (scan_mode),
    .clock            (quarter_clk)
  );

  clock_mux u_mux_apb (
    .functional_clock (pclk),
    .scan_clock       (scan_clk),
    .select           (scan_mode),
    .clock            (apb_clk)
  );

  // Phase counter
  // It rests at 0 and holds through the start edge, which it sees only
  // through the registered start, so it reads 0 in the first root cycle
  // after that edge. These paths start on the generator's early clock tap
  // and need hold padding.
  always_ff @(posedge root_clk) begin
    if (!started) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge root_clk) begin
    qphase_out <= started && phase == 2'd2;
  end

  // Root reset
  // The synchronizer gives the immediate assertion with rst_n, and the
  // counter holds the reset until the fourth quarter edge after the start,
  // which is 12 root cycles. The registered start misses the quarter edge at
  // the start itself, so three more are counted.
  logic       root_async_reset;
  logic       root_hold;
  logic [1:0] quarter_edges;

  reset_sync #(
    .STAGES (2)
  ) u_root_sync (
    .clock   (root_clk),
    .reset_n (rst_n),
    .reset   (root_async_reset)
  );

  always_ff @(posedge root_clk) begin
    if (!started) begin
      root_hold     <= 1'b1;
      quarter_edges <= 2'd0;
    end else if (root_hold && phase == 2'd3) begin
      quarter_edges <= quarter_edges + 2'd1;
      if (quarter_edges == 2'd2) begin
        root_hold <= 1'b0;
      end
    end
  end

  assign root_reset = root_async_reset || root_hold;

  // SRAM enable block
  // The divided clocks restart under reset with stale requests in their
  // registers, so every SRAM enable is held off from the stop until the first
  // root edge after the start, when those registers have taken their reset.
  // The block is set on the second root edge after rst_n falls when the phase
  // shows no divided edge there, or else on the stop edge one later, and it is
  // released one edge after the start. None of these edges is a divided edge.
  always_ff @(posedge root_clk) begin
    if ((arm_reset || !running) && !phase[0]) begin
      macro_block <= 1'b1;
    end else if (running && phase == 2'd0) begin
      macro_block <= 1'b0;
    end
  end

  // Divided and APB resets
  // The dividers can make their last edges after a short rst_n pulse has
  // ended, which would advance these synchronizers. arm_reset sets them again
  // and releases them while the dividers are stopped, so they count three
  // edges from the start. After a pulse that meets no root edge arm_reset
  // falls on the second root edge, so arm_hold keeps them set one edge longer
  // when the phase shows a divided edge there.
  logic arm_hold;
  logic divided_reset_n;

  // arm_hold rises on the edge where arm_reset falls, so the gate below can
  // pass a short release there. Both flops sit on the generator tap, and the
  // divided edge reaches the synchronizers about a tree insertion later, so no
  // edge can be taken during that release.
  always_ff @(posedge clk_root) begin
    arm_hold <= arm_reset && phase[0];
  end

  assign divided_reset_n = rst_n && !arm_reset && !arm_hold;

  reset_sync #(
    .STAGES (3)
  ) u_half_sync (
    .clock   (half_clk),
    .reset_n (divided_reset_n),
    .reset   (half_reset)
  );

  reset_sync #(
    .STAGES (3)
  ) u_quarter_sync (
    .clock   (quarter_clk),
    .reset_n (divided_reset_n),
    .reset   (quarter_reset)
  );

  reset_sync #(
    .STAGES (2)
  ) u_apb_sync (
    .clock   (apb_clk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

endmodule
