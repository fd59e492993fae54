// Unit testbench for estimate_store
`timescale 1ps/1ps
module estimate_store_tb;

  logic        root_clk = 1'b0;
  logic        half_clk = 1'b0;
  logic        root_reset = 1'b1;
  logic        half_reset = 1'b1;
  logic [1:0]  phase = 2'd3;
  logic        est_valid = 1'b0;
  logic [15:0] est_i = '0;
  logic [15:0] est_q = '0;
  logic        est_store = 1'b0;
  logic [2:0]  est_repeat = '0;
  logic [1:0]  est_log2r = '0;
  logic [11:0] est_address = '0;
  logic        read_request = 1'b0;
  logic [10:0] read_word = '0;
  logic        read_valid;
  logic [63:0] read_data;

  logic macro_block = 1'b0;

  estimate_store dut (.*);

  // Clocks
  // clk_half rises on every second root edge, at the start of phases 0 and 2.
  // With +divider_flop it comes from a flop on the root clock, as in the
  // clock generator, so that in simulation it rises after the root registers
  // have changed. The store must give the same results both ways.
  bit          divider_flop;
  logic        half_divider = 1'b0;
  int unsigned root_edges = 0;

  initial begin
    divider_flop = $test$plusargs("divider_flop");
  end

  always begin
    #444;
    root_clk = 1'b1;
    if (!divider_flop) begin
      half_clk = root_edges % 2 == 0;
    end
    root_edges++;
    #444;
    root_clk = 1'b0;
  end

  always @(posedge root_clk) begin
    phase <= phase + 2'd1;
    half_divider <= !half_divider;
  end

  always @(half_divider) begin
    if (divider_flop) begin
      half_clk = half_divider;
    end
  end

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

  // Reference model
  int model_i [4096];
  int model_q [4096];

  function automatic int share(input int value, input int log2r);
    return (value + ((1 << log2r) >> 1)) >>> log2r;
  endfunction

  function automatic int sat16(input int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic void average(input int address, input int value_i, input int value_q, input int repeat_number, input int log2r);
    if (repeat_number == 0) begin
      model_i[address] = share(value_i, log2r);
      model_q[address] = share(value_q, log2r);
    end else begin
      model_i[address] = sat16(model_i[address] + share(value_i, log2r));
      model_q[address] = sat16(model_q[address] + share(value_q, log2r));
    end
  endfunction

  // Root cycle counter, cycle k has phase k % 4
  int now = -1;

  // Inputs change shortly after the root edge, like register outputs.
  task automatic tick();
    @(posedge root_clk);
    #20;
    now++;
  endtask

  task automatic idle_estimate();
    est_valid = 1'b0;
    est_store = 1'b0;
  endtask

  // Stimulus values: 0 random, 1 full scale positive, 2 full scale negative
  function automatic int pick(input int kind);
    case (kind)
      1: return 32767;
      2: return -32768;
      default: return int'($signed(16'($urandom)));
    endcase
  endfunction

  // One symbol of one slot, four estimates per group starting in the cycle
  // with phase lane_phase, with gap_groups idle groups between groups.
  task automatic send_slot(input int base, input int length, input int repeat_number, input int log2r,
                           input int lane_phase, input int gap_groups, input int kind);
    while ((now + 1) % 4 != lane_phase) begin
      tick();
      idle_estimate();
    end
    for (int k = 0; k < length; k++) begin
      int value_i;
      int value_q;
      value_i = pick(kind);
      value_q = pick(kind);
      tick();
      est_valid   = 1'b1;
      est_store   = 1'b1;
      est_i       = 16'(value_i);
      est_q       = 16'(value_q);
      est_repeat  = 3'(repeat_number);
      est_log2r   = 2'(log2r);
      est_address = 12'(base + k);
      average(base + k, value_i, value_q, repeat_number, log2r);
      if (k % 4 == 3 && k != length - 1) begin
        for (int g = 0; g < 4 * gap_groups; g++) begin
          tick();
          idle_estimate();
        end
      end
    end
  endtask

  // Estimates of a slot that is not stored pass by without effect.
  task automatic send_unstored(input int groups);
    for (int k = 0; k < 4 * groups; k++) begin
      tick();
      est_valid   = 1'b1;
      est_store   = 1'b0;
      est_i       = 16'($urandom);
      est_q       = 16'($urandom);
      est_address = 12'($urandom);
    end
  endtask

  task automatic flush(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      tick();
      idle_estimate();
      read_request = 1'b0;
    end
  endtask

  // Search reads
  // A request is high from a cycle with phase[0] set through the cycle after
  // it, one every gap root cycles (gap even), and its data is expected six
  // root cycles after the first.
  localparam int READ_LATENCY = 6;

  int expected_cycle [$];
  int expected_word [$];

  task automatic read_range(input int first_word, input int words, input int gap);
    while ((now + 1) % 2 != 1) begin
      tick();
      read_request = 1'b0;
    end
    for (int w = 0; w < words; w++) begin
      tick();
      read_request = 1'b1;
      read_word    = 11'(first_word + w);
      expected_cycle.push_back(now + READ_LATENCY);
      expected_word.push_back(first_word + w);
      for (int g = 1; g < gap; g++) begin
        tick();
        if (g > 1) begin
          read_request = 1'b0;
        end
      end
    end
    flush(12);
  endtask

  // Read monitor: at root edge k the outputs of cycle k - 1 are seen.
  int monitor_edge = -1;

  always @(posedge root_clk) begin
    monitor_edge++;
    if (!root_reset) begin
      if (expected_cycle.size() > 0 && expected_cycle[0] == monitor_edge - 1) begin
        int word;
        logic [63:0] expected;
        word = expected_word.pop_front();
        void'(expected_cycle.pop_front());
        expected = {16'(model_q[2*word+1]), 16'(model_i[2*word+1]), 16'(model_q[2*word]), 16'(model_i[2*word])};
        check(read_valid == 1'b1, $sformatf("read_valid missing for word %0d", word));
        check(read_data == expected, $sformatf("word %0d read %h, expected %h", word, read_data, expected));
      end else begin
        check(read_valid == 1'b0, $sformatf("read_valid without request in cycle %0d", monitor_edge - 1));
      end
    end
  end

  // Port conflicts: a bank must never be asked for a read and a write at once.
  for (genvar i = 0; i < 8; i++) begin : gen_conflict
    always @(posedge half_clk) begin
      if (dut.gen_bank[i].bank_write && dut.gen_bank[i].bank_read_hit) begin
        check(1'b0, $sformatf("read and write meet in bank %0d", i));
      end
    end
  end

  initial begin
    // Reset
    repeat (8) tick();
    root_reset = 1'b0;
    half_reset = 1'b0;
    flush(4);

    // R = 2 full scale, the sum must saturate
    for (int r = 0; r < 2; r++) begin
      send_slot(0, 16, r, 1, 1, 0, 1);
    end
    for (int r = 0; r < 2; r++) begin
      send_slot(16, 16, r, 1, 2, 0, 2);
    end
    flush(12);
    check(model_i[0] == 32767 && model_q[20] == -32768, "model saturation");
    read_range(0, 16, 2);

    // R = 8 full scale and a short slot back to back at every lane phase
    for (int lane_phase = 0; lane_phase < 4; lane_phase++) begin
      for (int r = 0; r < 8; r++) begin
        send_slot(64 + 16 * lane_phase, 16, r, 3, lane_phase, 0, 1 + r % 2);
      end
    end
    flush(12);
    read_range(32, 32, 2);

    // Two probes in one run with an unstored slot between them, R = 4
    for (int r = 0; r < 4; r++) begin
      send_slot(256, 48, r, 2, 3, 0, 0);
      send_unstored(3);
      send_slot(1024, 32, r, 2, 3, 1, 0);
      flush(4 * (r % 3));
    end
    flush(12);
    read_range(128, 24, 2);
    read_range(512, 16, 4);

    // R = 1 and random values over the top of the store
    send_slot(4096 - 128, 128, 0, 0, 0, 0, 0);
    flush(12);
    read_range(2048 - 64, 64, 2);

    // Random probes
    for (int n = 0; n < 6; n++) begin
      int base;
      int length;
      int log2r;
      int lane_phase;
      base       = 16 * ($urandom % 200);
      length     = 16 * (1 + $urandom % 4);
      log2r      = $urandom % 4;
      lane_phase = $urandom % 4;
      for (int r = 0; r < (1 << log2r); r++) begin
        send_slot(base, length, r, log2r, lane_phase, $urandom % 2, 0);
        flush(4 * ($urandom % 3));
      end
      flush(12);
      read_range(base / 2, length / 2, 2 * (1 + $urandom % 2));
    end

    flush(20);
    check(expected_cycle.size() == 0, "reads left unanswered");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
