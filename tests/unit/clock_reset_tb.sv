// Unit testbench for clock_reset
module clock_reset_tb;

  localparam int ROOT_HALF_PERIOD = 444;
  localparam int SLOW_HALF_PERIOD = 5000;

  logic       clk_root = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst_n = 1'b1;
  logic       pclk = 1'b0;
  logic       presetn = 1'b1;
  logic       qphase_in;
  logic       root_clk;
  logic       half_clk;
  logic       quarter_clk;
  logic       apb_clk;
  logic       root_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic       apb_reset;
  logic [1:0] phase;
  logic       qphase_out;
  logic       macro_block;

  clock_reset dut (.*);

  always #ROOT_HALF_PERIOD clk_root = !clk_root;
  always #SLOW_HALF_PERIOD pclk = !pclk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t ps: %s", $time, message);
      end
    end
  endtask

  // FFT side, free running from time zero
  logic [1:0] fft_count = 2'd0;
  time        fft_quarter_time = 0;
  time        fft_half_time = 0;
  time        root_edge_time = 0;

  always @(posedge clk_root) begin
    root_edge_time = $time;
    if (fft_count == 2'd3) begin
      fft_quarter_time = $time;
    end
    if (fft_count[0]) begin
      fft_half_time = $time;
    end
    fft_count <= fft_count + 2'd1;
  end

  assign qphase_in = fft_count == 2'd3;

  // Divided edges fall on root edges and on the FFT's own edges
  time half_edge_time = -1;
  time quarter_edge_time = -1;

  always @(posedge half_clk) begin
    half_edge_time = $time;
    if (!scan_mode) begin
      check($time == root_edge_time, "half_clk rises off a root edge");
      check($time == fft_half_time, "half_clk rises off the FFT half edge");
    end
  end

  always @(posedge quarter_clk) begin
    quarter_edge_time = $time;
    if (!scan_mode) begin
      check($time == root_edge_time, "quarter_clk rises off a root edge");
      check($time == fft_quarter_time, "quarter_clk rises off the FFT quarter edge");
    end
  end

  // Resets assert without a clock
  always @(negedge rst_n) begin
    #1;
    check(root_reset && half_reset && quarter_reset, "DSP resets not asserted at once");
  end

  always @(negedge presetn) begin
    #1;
    check(apb_reset, "apb_reset not asserted at once");
  end

  // Reference model of the start sequence
  // Running dividers make their last edges on the first and second root edges
  // after rst_n falls and are stopped from the third, unless that edge starts
  // them again.
  bit reset_seen = 1'b0;
  bit started = 1'b0;
  bit stopping = 1'b0;
  int last_edges = 0;
  int released_edges = 0;
  int since_start = 0;
  int starts = 0;
  int slowest_ready = 0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk_root) begin
    if (!scan_mode) begin
      if (reset_seen) begin
        if (started) begin
          last_edges = 2;
        end
        released_edges = 0;
        started = 1'b0;
      end
      stopping = last_edges > 0;
      if (stopping) begin
        since_start++;
        last_edges--;
      end
      reset_seen = !rst_n;
      if (rst_n) begin
        released_edges++;
        if (started) begin
          since_start++;
        end else if (released_edges >= 3 && qphase_in) begin
          started = 1'b1;
          since_start = 0;
          starts++;
        end
      end

      check(!rst_n || started || released_edges < 6, "no start within six root edges");

      // A reset that asserts before the sample is checked by its own monitor
      #100;
      if (!reset_seen) begin
        if (stopping) begin
          check(half_clk == (since_start % 2 == 0), "half_clk level on a last edge");
          check(quarter_clk == (since_start % 4 < 2), "quarter_clk level on a last edge");
        end else if (!started) begin
          check(!half_clk && !quarter_clk, "divider running before start");
          check(macro_block, "SRAM enables not blocked while stopped");
        end
        if (stopping && last_edges == 1) begin
          check(phase == 2'(since_start % 4), "phase count on the first edge after rst_n");
          check(qphase_out == (since_start % 4 == 3), "qphase_out strobe before the last edge");
          check(!macro_block, "SRAM enables blocked on the first edge after rst_n");
        end else if (!started) begin
          check(phase == 2'd0, "phase not resting at 0");
          check(!qphase_out, "qphase_out high while stopped");
          check(root_reset && half_reset && quarter_reset, "DSP reset released before start");
        end else begin
          check(half_clk == (since_start % 2 == 0), "half_clk level");
          check(quarter_clk == (since_start % 4 < 2), "quarter_clk level");
          check(phase == 2'(since_start % 4), "phase count");
          check(qphase_out == (since_start % 4 == 3), "qphase_out strobe");
          check(half_reset == (since_start < 4), "half_reset release");
          check(quarter_reset == (since_start < 8), "quarter_reset release");
          check(root_reset == (since_start < 12), "root_reset release");
          check(macro_block == (since_start == 0), "SRAM enable block release");
          if (since_start == 12) begin
            check(released_edges <= 32, "not ready within 32 root cycles");
            if (released_edges > slowest_ready) begin
              slowest_ready = released_edges;
            end
          end
        end
      end
    end
  end

  // SRAM enable block changes only on root edges without a divided edge
  logic macro_block_before;

  always @(posedge clk_root) begin
    macro_block_before = macro_block;
    #200;
    if (!scan_mode && macro_block !== macro_block_before) begin
      check(half_edge_time != root_edge_time && quarter_edge_time != root_edge_time,
            "macro_block changes on a divided edge");
    end
  end

  // Stimulus
  task automatic wait_root_cycles(input int count);
    repeat (count) @(posedge clk_root);
  endtask

  task automatic release_at(input int offset, input int delay);
    do begin
      @(posedge clk_root);
      #1;
    end while (fft_count != 2'(offset));
    #(delay);
    rst_n = 1'b1;
  endtask

  task automatic assert_reset(input int delay, input int cycles);
    @(posedge clk_root);
    #(delay);
    rst_n = 1'b0;
    wait_root_cycles(cycles);
  endtask

  int apb_edges;
  int releases = 0;

  // Power-up reset, driven as a falling edge because two-state simulation
  // starts every flop at 0
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_root_cycles(6);

    // Release at each FFT phase, then reset again in mid-run
    for (int offset = 0; offset < 4; offset++) begin
      release_at(offset, 200);
      releases++;
      wait_root_cycles(30 + offset);
      assert_reset(300 + 100 * offset, 5);
    end

    // Random release points, and pulses too short to see a root edge
    for (int trial = 0; trial < 24; trial++) begin
      release_at($urandom_range(3), $urandom_range(20, 860));
      releases++;
      wait_root_cycles($urandom_range(8, 40));
      if (trial % 4 == 0) begin
        @(posedge clk_root);
        #($urandom_range(150, 400));
        rst_n = 1'b0;
        #($urandom_range(20, 300));
        rst_n = 1'b1;
        releases++;
        wait_root_cycles($urandom_range(8, 40));
      end
      assert_reset($urandom_range(20, 860), $urandom_range(1, 6));
    end
    release_at(1, 500);
    releases++;
    wait_root_cycles(40);
    check(starts == releases, $sformatf("expected %0d starts, saw %0d", releases, starts));

    // APB reset
    @(posedge pclk);
    #1234;
    presetn = 1'b1;
    apb_edges = 0;
    while (apb_reset) begin
      @(posedge pclk);
      #1;
      apb_edges++;
    end
    check(apb_edges == 2, $sformatf("apb_reset released after %0d edges", apb_edges));
    #3333;
    presetn = 1'b0;
    #2000;
    presetn = 1'b1;

    // Shift mode, every domain on scan_clk
    @(posedge clk_root);
    #200;
    scan_mode = 1'b1;
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(300, 3000));
      scan_clk = !scan_clk;
      #1;
      check(root_clk == scan_clk && half_clk == scan_clk && quarter_clk == scan_clk && apb_clk == scan_clk,
            "scan clock not selected in shift");
    end

    $display("slowest start: root reset released %0d root cycles after rst_n", slowest_ready);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
