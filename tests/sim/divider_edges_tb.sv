`timescale 1ps / 1ps

// Divided clock edges of clock_reset after resets released at every FFT phase
module divider_edges_tb;

  localparam time ROOT_HALF_PERIOD = 444;
  localparam int READY_CYCLES = 32;

  logic       clk_root = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst_n = 1'b0;
  logic       pclk = 1'b0;
  logic       presetn = 1'b0;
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

  // FFT side
  // A free-running count on clk_root, whose own divided clocks rise when the
  // count reaches 0 (quarter) and 0 or 2 (half).
  logic [1:0] fft_count = 2'd0;
  time        root_rise_time = -1;
  time        fft_quarter_time = -1;
  time        fft_half_time = -1;
  int         root_cycles = 0;

  always @(posedge clk_root) begin
    root_rise_time = $time;
    root_cycles++;
    if (fft_count == 2'd3) begin
      fft_quarter_time = $time;
    end
    if (fft_count[0]) begin
      fft_half_time = $time;
    end
    fft_count <= fft_count + 2'd1;
  end

  assign qphase_in = fft_count == 2'd3;

  // Figures of the current window
  int  passed = 0;
  int  failed = 0;
  int  window = 0;
  int  offset = -1;
  int  release_cycle = 0;
  int  start_cycles = -1;
  int  quarter_edges = 0;
  int  half_edges = 0;
  int  off_root = 0;
  int  off_fft = 0;
  int  edges_in_reset = 0;
  int  qphase_errors = 0;
  int  unknown = 0;
  bit  checking = 1'b0;
  time quarter_time = -1;
  string origin = "power-up";

  // Each rising edge is checked one step later, once every update of its time
  // step has settled. Running dividers make their last edges on the first and
  // second root edges after rst_n falls, and those are judged like running
  // ones. The third is the stop edge.
  int   edges_since_fall = 4;

  always @(negedge rst_n) begin
    edges_since_fall = 0;
  end

  always @(posedge clk_root) begin
    if (edges_since_fall < 4) edges_since_fall++;
  end

  time quarter_edge_time;
  time half_edge_time;
  time root_edge_time;
  logic cycle_sample;

  always @(posedge quarter_clk) begin
    quarter_edge_time = $time;
    quarter_time = $time;
    #1;
    if (edges_since_fall == 1 || edges_since_fall == 2) begin
      if (root_rise_time != quarter_edge_time) off_root++;
      if (fft_quarter_time != quarter_edge_time) off_fft++;
    end else if (!rst_n) begin
      edges_in_reset++;
    end else begin
      quarter_edges++;
      if (start_cycles < 0) begin
        start_cycles = root_cycles - release_cycle;
      end
      if (root_rise_time != quarter_edge_time) off_root++;
      if (fft_quarter_time != quarter_edge_time) off_fft++;
    end
  end

  always @(posedge half_clk) begin
    half_edge_time = $time;
    #1;
    if (edges_since_fall == 1 || edges_since_fall == 2) begin
      if (root_rise_time != half_edge_time) off_root++;
      if (fft_half_time != half_edge_time) off_fft++;
    end else if (!rst_n) begin
      edges_in_reset++;
    end else begin
      half_edges++;
      if (root_rise_time != half_edge_time) off_root++;
      if (fft_half_time != half_edge_time) off_fft++;
    end
  end

  // qphase_out is sampled in the middle of each root cycle. It must be high
  // exactly in the cycles that end with a quarter rising edge while the
  // dividers run, so the cycle that ends with the start edge has it low. The
  // last edges after rst_n falls count as running ones, and the dividers are
  // taken as stopped from the stop edge.
  logic qphase_sample = 1'b0;
  bit   dividers_running = 1'b0;
  bit   quarter_now;

  always @(posedge clk_root) begin
    root_edge_time = $time;
    cycle_sample = qphase_sample;
    #1;
    quarter_now = quarter_time == root_edge_time;
    if (edges_since_fall == 3) dividers_running = 1'b0;
    if (checking) begin
      // Icarus gets $isunknown wrong on a concatenation, so the reduction is used.
      if ((^{half_clk, quarter_clk, qphase_out}) === 1'bx) unknown++;
      if ((quarter_now && dividers_running) != (cycle_sample === 1'b1)) begin
        qphase_errors++;
      end
    end
    if (quarter_now && rst_n && edges_since_fall >= 3) dividers_running = 1'b1;
  end

  always @(negedge clk_root) begin
    qphase_sample = qphase_out;
  end

  // Window report
  task automatic close_window();
    bit good;
    good = start_cycles >= 0 && start_cycles <= READY_CYCLES && quarter_edges > 0 &&
           off_root == 0 && off_fft == 0 && edges_in_reset == 0 && qphase_errors == 0 &&
           unknown == 0;
    if (good) passed++;
    else failed++;
    $display("%s release %0d (%s, qphase offset %0d): start after %0d root cycles, %0d quarter and %0d half edges, %0d off a root edge, %0d off the FFT edge, %0d during reset, %0d qphase_out errors, %0d unknown",
             good ? "PASS" : "FAIL", window, origin, offset, start_cycles, quarter_edges,
             half_edges, off_root, off_fft, edges_in_reset, qphase_errors, unknown);
    start_cycles = -1;
    quarter_edges = 0;
    half_edges = 0;
    off_root = 0;
    off_fft = 0;
    edges_in_reset = 0;
    qphase_errors = 0;
    unknown = 0;
  endtask

  // Reset control
  // Both tasks act 100 ps after the middle of the root cycle with the given FFT
  // count. The offset of a release is the FFT count of the cycle in which
  // rst_n rises.
  task automatic wait_count(input int count);
    do begin
      @(negedge clk_root);
    end while (fft_count != count[1:0]);
    #100;
  endtask

  task automatic release_reset();
    offset = fft_count;
    window++;
    release_cycle = root_cycles;
    rst_n = 1'b1;
  endtask

  task automatic pulse(input int count, input time width, input string name);
    wait_count(count);
    rst_n = 1'b0;
    close_window();
    origin = name;
    #width;
    release_reset();
  endtask

  // rst_n is low from time 0 without a falling edge, so the arm synchronizer
  // sets on the first root edge and the dividers are known from the stop edge
  // three edges later.
  initial begin
    repeat (4) @(posedge clk_root);
    checking = 1'b1;

    // From power-up, and after a long reset, at every offset
    for (int count = 0; count < 4; count++) begin
      if (count > 0) begin
        wait_count(count + 1);
        rst_n = 1'b0;
        close_window();
        origin = "long reset";
      end
      repeat (6 + count) @(posedge clk_root);
      wait_count(count);
      release_reset();
      repeat (40) @(posedge clk_root);
    end

    // Mid-run pulses of 1.5 root cycles, and runt pulses shorter than one
    for (int count = 0; count < 4; count++) begin
      pulse(count, 1300, "pulse");
      repeat (40) @(posedge clk_root);
      pulse(count, 200, "runt pulse");
      repeat (40) @(posedge clk_root);
    end

    wait_count(0);
    rst_n = 1'b0;
    close_window();
    $display("divider_edges: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
