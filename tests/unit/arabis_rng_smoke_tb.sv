// Top-level integration smoke test: one probe window, R = 2, one 64-subcarrier slot
`timescale 1ps/1ps
module arabis_rng_smoke_tb;

  localparam int MODEM = 37;
  localparam int CHANNEL = 2;
  localparam int SLOT_FIRST = 2;
  localparam int SLOT_LENGTH = 4;
  localparam int RUN_GROUPS = 32;
  localparam int DELAY_SAMPLES = 2;
  localparam real AMPLITUDE = 8000.0;

  logic         clk_root = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         qphase_in;
  logic         in_valid = 1'b0;
  logic [63:0]  in_i = '0;
  logic [63:0]  in_q = '0;
  logic [11:0]  in_index = '0;
  logic [2:0]   in_channel = '0;
  logic [7:0]   in_symbol = '0;
  logic         in_map_start = 1'b0;
  logic         qphase_out;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         tap_valid;
  logic [127:0] tap_data;
  logic         tap_last;
  logic         tap_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  arabis_rng dut (.*);

  always #444 clk_root = !clk_root;

  initial begin
    #1234;
    forever #5000 pclk = !pclk;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // FFT quarter phase, free running
  logic [1:0] fft_count = 2'd0;

  always @(posedge clk_root) begin
    fft_count <= fft_count + 2'd1;
  end

  assign qphase_in = fft_count == 2'd3;

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge pclk);
    #200;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #200;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    #200;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, wdata, rdata, error);
    check(!error, $sformatf("APB write to %h refused", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    check(!error, $sformatf("APB read of %h refused", address));
  endtask

  // FFT groups
  // A group is driven just after the FFT's own quarter edge and is sampled by
  // the next one.
  time last_group_time;

  task automatic fft_edge();
    do begin
      @(posedge clk_root);
    end while (fft_count != 2'd3);
    #200;
  endtask

  function automatic logic [11:0] lfsr_step(input logic [11:0] state);
    return {state[10:0], state[11] ^ state[8] ^ state[7] ^ state[4]};
  endfunction

  task automatic send_run(input int channel, input int symbol, input bit map_start);
    logic [11:0] state;
    state = 12'hFFF;
    for (int group = 0; group < RUN_GROUPS; group++) begin
      fft_edge();
      in_valid     = 1'b1;
      in_index     = 12'(4 * group);
      in_channel   = 3'(channel);
      in_symbol    = 8'(symbol);
      in_map_start = map_start && group == 0;
      for (int lane = 0; lane < 4; lane++) begin
        int  k;
        real angle;
        int  sample_i;
        int  sample_q;
        k        = 4 * group + lane;
        angle    = -2.0 * 3.14159265358979 * k * DELAY_SAMPLES / 4096.0;
        sample_i = int'(AMPLITUDE * $cos(angle));
        sample_q = int'(AMPLITUDE * $sin(angle));
        if (state[11]) begin
          sample_i = -sample_i;
          sample_q = -sample_q;
        end
        in_i[16*lane +: 16] = 16'(sample_i);
        in_q[16*lane +: 16] = 16'(sample_q);
        state = lfsr_step(state);
      end
      if (channel == CHANNEL && 4 * group + 4 == 16 * (SLOT_FIRST + SLOT_LENGTH)) begin
        last_group_time = $time - 200 + 4 * 888;
      end
    end
    fft_edge();
    in_valid     = 1'b0;
    in_map_start = 1'b0;
  endtask

  // East side monitor, sampled on our clk_quarter
  int          detection_records = 0;
  int          search_records = 0;
  int          beats = 0;
  int          last_beats = 0;
  int          worst_latency = 0;
  logic [63:0] search_seen;

  always @(posedge dut.quarter_clk) begin
    if (rec_valid && !rec_data[63]) begin
      int latency;
      detection_records++;
      latency = int'(($time - last_group_time) / 888);
      worst_latency = latency > worst_latency ? latency : worst_latency;
      $display("detection record %h: repeat %0d detected %0d metric %0d timing %0d power %0d, %0d root cycles",
               rec_data, rec_data[48:46], rec_data[53], $signed(rec_data[45:30]), $signed(rec_data[29:14]),
               rec_data[13:0], latency);
      check(rec_data[62:54] == 9'(MODEM) && rec_data[52] && rec_data[51:49] == 3'(CHANNEL), "detection record fields");
      check(rec_data[53], "probe repeat not detected");
    end
    if (rec_valid && rec_data[63]) begin
      search_records++;
      search_seen = rec_data;
      $display("search record %h: detected %0d h %0d fine timing %0d M %0d",
               rec_data, rec_data[53], rec_data[52:48], $signed(rec_data[47:32]), rec_data[31:0]);
      check(beats == 0, "taps before the search record");
    end
    if (tap_valid && tap_ready) begin
      beats++;
      if (tap_last) begin
        last_beats++;
        check(beats == 4 * SLOT_LENGTH, $sformatf("tap_last on beat %0d", beats));
      end
    end
  end

  initial begin
    logic [31:0] rdata;
    int          guard;

    // Reset, then wait for the DSP domains
    // Both resets fall after time 0, because the reset synchronizers act on
    // the falling edge and the divided clocks stop while rst_n is low.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #19999;
    presetn = 1'b1;
    #7000;
    rst_n = 1'b1;
    guard = 0;
    do begin
      apb_read(12'h004, rdata);
      guard++;
    end while (rdata[0] && guard < 50);
    check(!rdata[0], "DSP domains stay in reset");

    // Slot table: a probe header for symbols 0 and 1 and one descriptor
    apb_write(12'h100, (32'd7 << 16) | (32'd1 << 6) | (32'd1 << 5));
    apb_write(12'h104, (32'(MODEM) << 19) | (32'(CHANNEL) << 16) | (32'(SLOT_FIRST) << 8) | 32'(SLOT_LENGTH));
    apb_write(12'h010, 32'd1);

    // Two symbols of the channel, with another channel between them
    send_run(CHANNEL, 0, 1'b1);
    send_run(0, 0, 1'b0);
    send_run(CHANNEL, 1, 1'b0);

    guard = 0;
    while (last_beats == 0 && guard < 20000) begin
      @(posedge clk_root);
      guard++;
    end
    repeat (200) @(posedge clk_root);

    apb_read(12'h018, rdata);
    check(rdata[1] == 1'b0 && rdata[0] == 1'b1, $sformatf("STATUS %h: table not current", rdata));
    check(rdata[3:2] == 2'd0, $sformatf("STATUS %h: store not back to idle", rdata));
    apb_read(12'h800 + 12'(4 * MODEM), rdata);
    check(rdata[31:30] == 2'b11 && rdata[7:0] == {3'b000, search_seen[52:48]}, $sformatf("RESULT of modem %0d is %h", MODEM, rdata));

    check(detection_records == 2, $sformatf("%0d detection records", detection_records));
    check(search_records == 1, $sformatf("%0d search records", search_records));
    check(search_records == 1 && search_seen[53], "search record not detected");
    check(beats == 4 * SLOT_LENGTH, $sformatf("%0d tap beats", beats));
    check(last_beats == 1, $sformatf("%0d beats with tap_last", last_beats));
    check(worst_latency <= 40, $sformatf("detection latency %0d root cycles", worst_latency));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
