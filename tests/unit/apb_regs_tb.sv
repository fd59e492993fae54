// Unit testbench for apb_regs, with clock_reset and stub ingress and egress
`timescale 1ps/1ps
module apb_regs_tb;

  localparam int ROOT_HALF_PERIOD = 444;
  localparam int TIMEOUT_CYCLES = 200;

  // Clocks and resets
  logic       clk_root = 1'b0;
  logic       pclk = 1'b0;
  logic       rst_n = 1'b1;
  logic       presetn = 1'b1;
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
  logic [1:0] fft_count = 2'd0;

  always #ROOT_HALF_PERIOD clk_root = !clk_root;
  int apb_half_period = 5000;

  always #(apb_half_period) pclk = !pclk;

  always @(posedge clk_root) begin
    fft_count <= fft_count + 2'd1;
  end

  clock_reset u_clock_reset (
    .clk_root      (clk_root),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .qphase_in     (fft_count == 2'd3),
    .root_clk      (root_clk),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .apb_clk       (apb_clk),
    .root_reset    (root_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .apb_reset     (apb_reset),
    .phase         (phase),
    .qphase_out    (qphase_out)
  );

  // Device under test
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        table_request;
  logic        table_write;
  logic        table_current;
  logic [5:0]  table_index;
  logic [27:0] table_wdata;
  logic        table_done = 1'b0;
  logic        table_error = 1'b0;
  logic [27:0] table_rdata = '0;
  logic        commit_write;
  logic        commit_pending = 1'b0;
  logic        table_valid = 1'b0;
  logic [1:0]  store_state = '0;
  logic [4:0]  probe_count = '0;
  logic [15:0] busy_count = '0;
  logic [15:0] full_count = '0;
  logic [15:0] abort_count = '0;
  logic [15:0] threshold;
  logic        busy_clear;
  logic        full_clear;
  logic        abort_clear;
  logic        result_request;
  logic        result_write;
  logic [8:0]  result_modem;
  logic [31:0] result_wdata;
  logic        result_done = 1'b0;
  logic [31:0] result_rdata = '0;

  apb_regs dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at %0t ps: %s", $time, message);
      end
    end
  endtask

  // Stub ingress: two slot tables and the commit bit
  logic [27:0] next_table [64];
  logic [27:0] current_table [64];
  int          table_wait = 0;
  int          table_delay_limit = 3;
  int          commit_pulses = 0;
  int          clear_pulses [3] = '{0, 0, 0};
  int          current_writes_seen = 0;
  bit          swap_now = 1'b0;

  always @(posedge quarter_clk) begin
    table_done <= 1'b0;
    if (quarter_reset || !table_request) begin
      table_wait = 0;
    end
    if (quarter_reset) begin
      commit_pending <= 1'b0;
      table_valid    <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_pulses++;
        commit_pending <= 1'b1;
      end
      clear_pulses[0] += busy_clear;
      clear_pulses[1] += full_clear;
      clear_pulses[2] += abort_clear;
      if (swap_now && commit_pending) begin
        for (int i = 0; i < 64; i++) begin
          current_table[i] = next_table[i];
        end
        commit_pending <= 1'b0;
        table_valid    <= 1'b1;
        swap_now = 1'b0;
      end
      if (table_request && !table_done) begin
        if (table_wait < table_delay_limit) begin
          table_wait++;
        end else begin
          table_wait = 0;
          table_done  <= 1'b1;
          table_error <= table_write && commit_pending;
          table_rdata <= table_current ? current_table[table_index] : next_table[table_index];
          if (table_write && table_current) begin
            current_writes_seen++;
          end
          if (table_write && !table_current && !commit_pending) begin
            next_table[table_index] = table_wdata;
          end
        end
      end
    end
  end

  // Stub egress: result tables, which no reset clears
  logic [31:0] results [512];
  int          result_wait = 0;
  int          result_delay_limit = 2;

  always @(posedge quarter_clk) begin
    result_done <= 1'b0;
    if (quarter_reset || !result_request) begin
      result_wait = 0;
    end else if (result_request && !result_done) begin
      if (result_wait < result_delay_limit) begin
        result_wait++;
      end else begin
        result_wait = 0;
        result_done  <= 1'b1;
        result_rdata <= results[result_modem];
        if (result_write) begin
          results[result_modem] = result_wdata;
        end
      end
    end
  end

  // APB master
  logic [31:0] read_data;
  logic        error;
  int          access_cycles;
  bit          abandoned = 1'b0;

  // presetn drops the access on both sides
  always @(negedge presetn) begin
    abandoned = 1'b1;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable   = 1'b1;
    access_cycles = 2;
    abandoned     = 1'b0;
    while (!apb_pready && !abandoned && access_cycles < TIMEOUT_CYCLES) begin
      @(posedge pclk);
      #1;
      access_cycles++;
    end
    if (abandoned) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    check(apb_pready, $sformatf("access to 0x%03h timed out", address));
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (error) begin
      check(read_data == 32'd0 || write, $sformatf("failed read of 0x%03h returned 0x%08h", address, read_data));
    end
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    check(!apb_pready, "pready held past the end of the access");
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    apb_access(1'b0, address, 32'd0);
    check(!error && read_data === expected,
          $sformatf("read 0x%03h gave 0x%08h err %0d, expected 0x%08h", address, read_data, error, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata);
    apb_access(1'b1, address, wdata);
    check(!error, $sformatf("write 0x%03h refused", address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address);
    apb_access(write, address, 32'hDEADBEEF);
    check(error, $sformatf("%s 0x%03h not refused", write ? "write" : "read", address));
  endtask

  task automatic wait_dsp_ready();
    int polls = 0;
    do begin
      apb_access(1'b0, 12'h004, 32'd0);
      polls++;
    end while (read_data[0] && polls < 50);
    check(!read_data[0], "DSP_STATUS never cleared");
  endtask

  // Starts an access and asserts a reset after the given number of pclk cycles
  task automatic access_with_reset(input bit dsp, input int delay, input int width);
    fork
      apb_access(1'b0, 12'h800 + 12'(4 * 17), 32'd0);
      begin
        repeat (delay) @(posedge pclk);
        #2345;
        if (dsp) begin
          rst_n = 1'b0;
        end else begin
          presetn = 1'b0;
        end
        #(width);
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
    join
  endtask

  // Write whose setup phase starts at t = 0, with rst_n low from t = start
  // for width ps. Commits and clears are counted afresh from the rise of rst_n.
  task automatic write_with_short_reset(input logic [11:0] address, input logic [31:0] wdata,
                                        input int start, input int width);
    fork
      apb_access(1'b1, address, wdata);
      begin
        @(posedge pclk);
        #(1 + start);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
        commit_pulses   = 0;
        clear_pulses[0] = 0;
        clear_pulses[1] = 0;
        clear_pulses[2] = 0;
      end
    join
  endtask

  // Sweeps a short rst_n over the start of writes to THRESHOLD, CONTROL and
  // BUSY_COUNT. None may act after the reset, and one that the reset met
  // before its answer could come back must end with pslverr.
  task automatic short_reset_sweep(input int start_limit, input int start_step,
                                   input int width_step, input int error_limit);
    logic [11:0] addresses [3] = '{12'h014, 12'h010, 12'h01C};
    logic [11:0] address;
    int          trial = 0;
    for (int cycles = 1; cycles <= 16; cycles += width_step) begin
      for (int start = 0; start < start_limit; start += start_step) begin
        address = addresses[trial % 3];
        trial++;
        write_with_short_reset(address, 32'h00002223, start, cycles * 2 * ROOT_HALF_PERIOD);
        check(error || start >= error_limit,
              $sformatf("write 0x%03h with rst_n at %0d ps for %0d root cycles ended without pslverr",
                        address, start, cycles));
        wait_dsp_ready();
        apb_access(1'b0, 12'h014, 32'd0);
        check(!error && read_data == 32'h0000FF00 && commit_pulses == 0 &&
              clear_pulses[0] + clear_pulses[1] + clear_pulses[2] == 0,
              $sformatf("write 0x%03h with rst_n at %0d ps for %0d root cycles acted after the reset: THRESHOLD 0x%08h, %0d commits, %0d clears",
                        address, start, cycles, read_data, commit_pulses,
                        clear_pulses[0] + clear_pulses[1] + clear_pulses[2]));
        expect_read(12'h010, 32'd0);
      end
    end
  endtask

  logic [31:0] expected_threshold = 32'h0000FF00;
  logic [31:0] value;
  int          pulses_before;
  int          index;
  int          modem;

  initial begin
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #40000;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // pclk registers while the DSP is in reset
    expect_read(12'h000, 32'h41524E02);
    check(access_cycles == 2, $sformatf("ID read took %0d cycles", access_cycles));
    expect_read(12'h004, 32'd1);
    expect_error(1'b1, 12'h000);
    check(access_cycles == 2, "ID write refusal not in the second cycle");
    expect_error(1'b1, 12'h004);
    expect_error(1'b0, 12'h014);
    check(access_cycles == 2, "DSP access in reset not refused in the second cycle");
    expect_error(1'b1, 12'h014);

    // Release, and access in the first cycle after DSP_STATUS clears
    rst_n = 1'b1;
    wait_dsp_ready();
    expect_read(12'h014, 32'h0000FF00);
    check(threshold == 16'hFF00, "threshold reset value");

    // THRESHOLD
    expect_write(12'h014, 32'h1234ABCD);
    expected_threshold = 32'h0000ABCD;
    expect_read(12'h014, expected_threshold);
    check(threshold == 16'hABCD, "threshold output");
    check(access_cycles < 16, $sformatf("crossing took %0d cycles", access_cycles));

    // CONTROL and the commit bit
    pulses_before = commit_pulses;
    expect_write(12'h010, 32'hFFFFFFFE);
    check(commit_pulses == pulses_before, "writing 0 to COMMIT pulsed commit_write");
    expect_read(12'h010, 32'd0);
    for (int i = 0; i < 64; i++) begin
      value = $urandom;
      expect_write(12'h100 + 12'(4 * i), value);
      check(next_table[i] == value[27:0], $sformatf("NEXT_TABLE[%0d] not written", i));
    end
    expect_write(12'h010, 32'd1);
    check(commit_pulses == pulses_before + 1, "commit_write not pulsed once");
    expect_read(12'h010, 32'd1);
    value = {4'd0, next_table[5]};
    expect_error(1'b1, 12'h114);
    check(next_table[5] == value[27:0], "refused NEXT_TABLE write changed the table");
    expect_read(12'h018, 32'h00000002);
    swap_now = 1'b1;
    repeat (3) @(posedge pclk);
    expect_read(12'h010, 32'd0);
    expect_read(12'h018, 32'h00000001);

    // Slot tables
    for (int i = 0; i < 20; i++) begin
      index = $urandom_range(63);
      expect_read(12'h200 + 12'(4 * index), {4'd0, current_table[index]});
      expect_read(12'h100 + 12'(4 * index), {4'd0, next_table[index]});
    end
    expect_error(1'b1, 12'h204);
    expect_error(1'b1, 12'h2FC);
    check(current_writes_seen == 0, "a CURRENT_TABLE write reached ingress");

    // Status and counters
    store_state = 2'd2;
    probe_count = 5'd19;
    busy_count  = 16'hBEEF;
    full_count  = 16'h0123;
    abort_count = 16'hFFFF;
    expect_read(12'h018, {23'd0, 5'd19, 2'd2, 1'b0, 1'b1});
    expect_read(12'h01C, 32'h0000BEEF);
    expect_read(12'h020, 32'h00000123);
    expect_read(12'h024, 32'h0000FFFF);
    expect_error(1'b1, 12'h018);
    for (int i = 0; i < 3; i++) begin
      expect_write(12'h01C + 12'(4 * i), 32'd0);
      check(clear_pulses[i] == 1 && clear_pulses[0] + clear_pulses[1] + clear_pulses[2] == 1,
            $sformatf("counter write %0d gave clear pulses %0d %0d %0d", i, clear_pulses[0], clear_pulses[1], clear_pulses[2]));
      clear_pulses[0] = 0;
      clear_pulses[1] = 0;
      clear_pulses[2] = 0;
    end

    // Unmapped addresses
    expect_error(1'b0, 12'h008);
    expect_error(1'b1, 12'h00C);
    expect_error(1'b0, 12'h028);
    expect_error(1'b0, 12'h0FC);
    expect_error(1'b0, 12'h300);
    expect_error(1'b1, 12'h7FC);

    // Result tables, byte offsets ignored
    for (int i = 0; i < 24; i++) begin
      modem = $urandom_range(511);
      value = $urandom;
      apb_access(1'b1, 12'h800 + 12'(4 * modem) + 12'($urandom_range(3)), value);
      check(!error && results[modem] == value, $sformatf("RESULT[%0d] write", modem));
      expect_read(12'h800 + 12'(4 * modem), value);
    end

    // Slow ingress and egress answers
    table_delay_limit  = 12;
    result_delay_limit = 9;
    expect_read(12'h200, {4'd0, current_table[0]});
    expect_read(12'h800 + 12'(4 * 17), results[17]);
    table_delay_limit  = 0;
    result_delay_limit = 0;
    expect_read(12'h23C, {4'd0, current_table[15]});

    // DSP reset during an access, long and shorter than one pclk period
    result_delay_limit = 1000;
    access_with_reset(1'b1, 2, 60000);
    check(error, "access not refused after rst_n");
    result_delay_limit = 0;
    wait_dsp_ready();
    check(threshold == 16'hFF00, "rst_n did not reset THRESHOLD");
    expect_read(12'h014, 32'h0000FF00);
    result_delay_limit = 1000;
    access_with_reset(1'b1, 3, 700);
    check(error, "access not refused after a short rst_n");
    result_delay_limit = 0;
    wait_dsp_ready();
    expect_read(12'h800 + 12'(4 * 33), results[33]);

    // The same with pclk at 25 MHz, where the DSP reset lasts well under one
    // pclk period
    apb_half_period    = 20000;
    result_delay_limit = 1000;
    access_with_reset(1'b1, 3, 700);
    check(error, "access not refused after a DSP reset shorter than pclk");
    result_delay_limit = 0;
    wait_dsp_ready();
    expect_read(12'h800 + 12'(4 * 33), results[33]);
    apb_half_period = 5000;

    // Short rst_n met by a write, at 100 MHz and at 25 MHz
    short_reset_sweep(60000, 1300, 1, 30000);
    apb_half_period = 20000;
    short_reset_sweep(160000, 7000, 3, 120000);
    apb_half_period = 5000;

    // presetn held past a short rst_n, and a long rst_n, each followed by an
    // access at once
    presetn = 1'b0;
    #3000;
    rst_n = 1'b0;
    #4000;
    rst_n = 1'b1;
    #1000000;
    presetn = 1'b1;
    wait (!apb_reset);
    wait_dsp_ready();
    expect_read(12'h014, 32'h0000FF00);
    expect_write(12'h014, 32'h00000077);
    rst_n = 1'b0;
    #2000000;
    rst_n = 1'b1;
    wait_dsp_ready();
    expect_read(12'h014, 32'h0000FF00);

    // presetn during an access, then a new access at once
    result_delay_limit = 30;
    access_with_reset(1'b0, 4, 3000);
    wait (!apb_reset);
    apb_access(1'b0, 12'h014, 32'd0);
    check(!error && read_data == 32'h0000FF00, $sformatf("first access after presetn read 0x%08h err %0d", read_data, error));
    result_delay_limit = 0;
    expect_read(12'h800 + 12'(4 * 17), results[17]);

    // Random traffic
    expected_threshold = 32'h0000FF00;
    for (int i = 0; i < 150; i++) begin
      case ($urandom_range(5))
        0: begin
          value = $urandom;
          expect_write(12'h014, value);
          expected_threshold = {16'd0, value[15:0]};
        end
        1: expect_read(12'h014, expected_threshold);
        2: begin
          index = $urandom_range(63);
          expect_read(12'h200 + 12'(4 * index), {4'd0, current_table[index]});
        end
        3: begin
          modem = $urandom_range(511);
          value = $urandom;
          expect_write(12'h800 + 12'(4 * modem), value);
          expect_read(12'h800 + 12'(4 * modem), value);
        end
        4: expect_read(12'h000, 32'h41524E02);
        default: begin
          index = $urandom_range(63);
          value = $urandom;
          expect_write(12'h100 + 12'(4 * index), value);
          expect_read(12'h100 + 12'(4 * index), {4'd0, value[27:0]});
        end
      endcase
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
