// Self-checking testbench of arabis_rng
module arabis_rng_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import arabis_model_pkg::*;
  import arabis_traffic_pkg::*;

  logic         clk_root = 1'b0;
  // Both resets start high and fall after time 0, so that the reset
  // synchronizers' asynchronous set sees an edge in two-state simulation.
  logic         rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         qphase_in = 1'b0;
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
  logic         tap_ready = 1'b0;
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

  arabis_model model = new;
  traffic      scene;
  string       test = "workload";
  int          errors = 0;

  localparam int LATENCY_LIMIT = 40;
  localparam int WATCHED_MODEM = 70;
  localparam real WATCHDOG_NS = 120000.0;
  localparam real SATURATED_WATCHDOG_NS = 3000000.0;


  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (errors == 25) $display("further errors are counted but not printed");
  endfunction

  function automatic void check(bit condition, string name);
    if (condition) $display("check %s: ok", name);
    else fail($sformatf("check %s failed", name));
  endfunction


  // Clocks

  real root_period = 0.888888;

  initial begin
    void'($value$plusargs("period_ns=%f", root_period));
    forever #(root_period / 2.0) clk_root = ~clk_root;
  end

  // pclk is 10 ns with a 3.7 ns start offset, so that it drifts against clk_root.
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // scan_clk follows pclk while a run needs it, so that the APB master keeps
  // its timing when scan_mode hands the APB side to scan_clk.
  bit scan_running = 0;

  always @(pclk) scan_clk = scan_running && pclk;

  initial begin
    #(WATCHDOG_NS);
    if (test == "clear_saturated" || test == "clear_saturated_list") #(SATURATED_WATCHDOG_NS - WATCHDOG_NS);
    $display("ERROR: watchdog expired at %0.1f ns in test %s", $realtime, test);
    $display("BENCH FAIL");
    $finish;
  end


  // FFT side
  // The FFT divides clk_root by four on its own. qphase_in is high in the
  // root cycle that ends with its clk_quarter rising edge (phase 3).

  longint     root_cycle = 0;
  longint     quarter_cycle = 0;
  logic [1:0] fft_phase = 2'd3;
  event       quarter_edge;
  realtime    quarter_edge_time = 0.0;

  always @(posedge clk_root) begin
    root_cycle++;
    fft_phase++;
    if (fft_phase == 2'd0) begin
      quarter_cycle++;
      quarter_edge_time = $realtime;
      ->quarter_edge;
    end
    #0.1;
    qphase_in = (fft_phase == 2'd3);
  end


  // Ingress driver
  // Inputs change 0.1 ns after the FFT's quarter edge and are sampled by the
  // block at the next one. The model sees each group as it is driven, tagged
  // with the quarter edge that samples it.

  typedef struct {
    bit     valid;
    group_t group;
  } stimulus_t;

  stimulus_t    stimulus [$];
  bit           model_hold = 0;
  group_t       held_groups [$];
  longint       held_edges [$];
  longint       map_start_edge = -1;
  random_source filler = new(32'h0BAD_C0DE);

  always @(quarter_edge) begin
    stimulus_t item;
    #0.1;
    item.valid = 0;
    if (stimulus.size() > 0) item = stimulus.pop_front();
    if (item.valid) begin
      in_valid = 1'b1;
      in_i = item.group.i;
      in_q = item.group.q;
      in_index = item.group.index;
      in_channel = item.group.channel;
      in_symbol = item.group.symbol;
      in_map_start = item.group.map_start;
      if (item.group.map_start) map_start_edge = quarter_cycle + 1;
      if (model_hold) begin
        held_groups.push_back(item.group);
        held_edges.push_back(quarter_cycle + 1);
      end else begin
        model.group(item.group, quarter_cycle + 1);
      end
    end else begin
      // idle cycles carry junk, which the block must ignore
      in_valid = 1'b0;
      in_i = {filler.next(), filler.next()};
      in_q = {filler.next(), filler.next()};
      in_index = 12'(filler.next());
      in_channel = 3'(filler.next());
      in_symbol = 8'(filler.next());
      in_map_start = filler.next() > 32'h8000_0000;
    end
  end

  function automatic void release_held_groups();
    while (held_groups.size() > 0) model.group(held_groups.pop_front(), held_edges.pop_front());
    model_hold = 0;
    compare_outputs();
  endfunction

  task automatic send(ref group_t groups [$]);
    foreach (groups[n]) stimulus.push_back('{valid: 1'b1, group: groups[n]});
    groups.delete();
  endtask

  task automatic send_symbols(int first_symbol, int last_symbol);
    group_t groups [$];
    scene.symbols(first_symbol, last_symbol, groups);
    send(groups);
  endtask

  task automatic wait_sent();
    while (stimulus.size() > 0) @(quarter_edge);
    repeat (2) @(quarter_edge);
  endtask


  // MAC side
  // rec_* and tap_* are sampled at the falling root edge before the quarter
  // edge at which the MAC takes them, which gives the same values without a
  // race against the block's own quarter edge.

  localparam int TAP_ALWAYS = 0;
  localparam int TAP_MOSTLY = 1;
  localparam int TAP_HOLD   = 2;
  localparam int TAP_SLOW   = 3;

  int tap_mode = TAP_ALWAYS;
  int slow_stretches [8] = '{150, 1, 40, 2, 90, 1, 60, 3};
  int slow_position = 0;
  int slow_left = 0;

  always @(quarter_edge) begin
    #0.1;
    case (tap_mode)
      TAP_ALWAYS: tap_ready = 1'b1;
      TAP_MOSTLY: tap_ready = (quarter_cycle % 8) != 5;
      TAP_HOLD:   tap_ready = 1'b0;
      default: begin
        if (slow_left == 0) begin
          slow_position = (slow_position + 1) % 8;
          slow_left = slow_stretches[slow_position];
        end
        slow_left--;
        tap_ready = slow_position[0];
      end
    endcase
  end

  typedef struct {
    longint      sampled_at;
    logic [63:0] data;
  } observed_t;

  bit          checks_on = 0;
  bit          waiting_beat = 0;
  logic [127:0] waiting_data;
  logic        waiting_last;
  int          searches_seen = 0;
  int          detections_matched = 0;
  int          searches_matched = 0;
  int          beats_matched = 0;
  int          beats_seen = 0;
  int          latency_max = 0;
  observed_t   record_log [$];

  bit          measuring = 0;
  longint      measured_groups = 0;
  longint      measure_first_edge = -1;
  longint      measure_last_edge = -1;

  always @(negedge clk_root) begin
    if (fft_phase == 2'd3) sample_east(quarter_cycle + 1);
    check_qphase();
  end

  function automatic void sample_east(longint sampled_at);
    if (!checks_on) return;
    if (!rst_n) begin
      if (rec_valid !== 1'b0 || tap_valid !== 1'b0) fail("rec_valid or tap_valid not low while rst_n is low");
      waiting_beat = 0;
      return;
    end

    // estimates entering the block, counted at the ports
    if (measuring && in_valid === 1'b1) begin
      measured_groups++;
      if (measure_first_edge < 0) measure_first_edge = sampled_at;
      measure_last_edge = sampled_at;
    end

    // tap lane before the record lane, so that a beat in the same cycle as
    // its own search record is caught as early
    if (tap_valid === 1'b1) begin
      if (waiting_beat && (tap_data !== waiting_data || tap_last !== waiting_last))
        fail("tap_data or tap_last changed while a beat waited for tap_ready");
      if (tap_ready === 1'b1) begin
        take_beat(tap_data, tap_last, sampled_at);
        waiting_beat = 0;
      end else begin
        waiting_beat = 1;
        waiting_data = tap_data;
        waiting_last = tap_last;
      end
    end else begin
      if (tap_valid !== 1'b0) fail("tap_valid is unknown");
      if (waiting_beat) fail("tap_valid dropped while a beat waited for tap_ready");
      waiting_beat = 0;
    end

    if (rec_valid === 1'b1) take_record(rec_data, sampled_at);
    else if (rec_valid !== 1'b0) fail("rec_valid is unknown");
  endfunction

  // Observed outputs wait here until the model has produced their
  // counterparts, which matters only while the model is held.
  observed_t observed_detections [$];
  observed_t observed_searches [$];
  beat_t     observed_beats [$];

  function automatic void take_record(logic [63:0] data, longint sampled_at);
    if (data[63]) begin
      searches_seen++;
      observed_searches.push_back('{sampled_at: sampled_at, data: data});
    end else begin
      observed_detections.push_back('{sampled_at: sampled_at, data: data});
    end
    model.record_out(data);
    record_log.push_back('{sampled_at: sampled_at, data: data});
    compare_outputs();
  endfunction

  function automatic void take_beat(logic [127:0] data, logic last, longint sampled_at);
    beats_seen++;
    observed_beats.push_back('{data: data, last: last, ordinal: searches_seen});
    compare_outputs();
  endfunction

  function automatic void compare_outputs();
    record_t expected;
    observed_t seen;
    beat_t beat, expected_beat;
    int latency;

    while (observed_detections.size() > 0 && model.detections.size() > 0) begin
      seen = observed_detections.pop_front();
      expected = model.detections.pop_front();
      if (seen.data !== expected.data)
        fail($sformatf("detection record mismatch: got %s, expected %s", describe(seen.data), describe(expected.data)));
      else detections_matched++;
      latency = int'(4 * (seen.sampled_at - expected.quarter));
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("record latency %0d root cycles for %s", latency, describe(seen.data)));
    end

    while (observed_searches.size() > 0 && model.searches.size() > 0) begin
      seen = observed_searches.pop_front();
      expected = model.searches.pop_front();
      if (seen.data !== expected.data)
        fail($sformatf("search record mismatch: got %s, expected %s", describe(seen.data), describe(expected.data)));
      else searches_matched++;
    end

    // a beat carries the number of search records seen before it
    while (observed_beats.size() > 0 && model.beats.size() > 0) begin
      beat = observed_beats.pop_front();
      expected_beat = model.beats.pop_front();
      if (beat.data !== expected_beat.data || beat.last !== expected_beat.last)
        fail($sformatf("tap beat mismatch: got %h last %b, expected %h last %b",
                       beat.data, beat.last, expected_beat.data, expected_beat.last));
      else if (beat.ordinal <= expected_beat.ordinal)
        fail($sformatf("tap beat of search %0d came before its search record", expected_beat.ordinal));
      else beats_matched++;
    end

    if (model_hold) return;
    while (observed_detections.size() > 0)
      fail($sformatf("unexpected record: %s", describe(observed_detections.pop_front().data)));
    while (observed_searches.size() > 0)
      fail($sformatf("unexpected record: %s", describe(observed_searches.pop_front().data)));
    while (observed_beats.size() > 0)
      fail($sformatf("unexpected tap beat %h", observed_beats.pop_front().data));
  endfunction

  function automatic void clear_expected();
    observed_detections.delete();
    observed_searches.delete();
    observed_beats.delete();
    model.detections.delete();
    model.searches.delete();
    model.beats.delete();
    searches_seen = 0;
    waiting_beat = 0;
  endfunction

  task automatic drain(int limit = 6000);
    int waited = 0;
    while (model.detections.size() + model.searches.size() + model.beats.size() > 0 && waited < limit) begin
      @(quarter_edge);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("outputs missing after %0d quarter cycles: %0d detection records, %0d search records, %0d tap beats",
                     limit, model.detections.size(), model.searches.size(), model.beats.size()));
    // quiet time, so that extra outputs are seen
    repeat (40) @(quarter_edge);
  endtask


  // Phase and reset checks

  bit     qphase_locked = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  longint first_qphase_cycle = -1;

  // In scan mode the phase counter runs on scan_clk, so the FFT phase says nothing.
  function automatic void check_qphase();
    if (!checks_on || scan_mode) return;
    if (qphase_out === 1'b1 && fft_phase != 2'd3)
      fail($sformatf("qphase_out high in FFT phase %0d", fft_phase));
    if (qphase_locked && qphase_out !== (fft_phase == 2'd3))
      fail($sformatf("qphase_out is %b in FFT phase %0d", qphase_out, fft_phase));
    if (!rst_n && root_cycle > reset_fall_cycle + 2 && qphase_out !== 1'b0)
      fail("qphase_out not low while the dividers are held");
    if (rst_n && first_qphase_cycle < 0 && qphase_out === 1'b1) first_qphase_cycle = root_cycle;
  endfunction

  always @(negedge rst_n) begin
    #0.05;
    if (checks_on && (rec_valid !== 1'b0 || tap_valid !== 1'b0))
      fail("rec_valid or tap_valid not forced low at once by rst_n");
  end

  task automatic assert_dsp_reset();
    rst_n = 1'b0;
    reset_fall_cycle = root_cycle;
    qphase_locked = 0;
    model.reset();
    clear_expected();
    held_groups.delete();
    held_edges.delete();
  endtask

  // rst_n rises 0.2 ns into the root cycle of the given FFT phase
  task automatic release_dsp_reset(int phase);
    forever begin
      @(posedge clk_root);
      #0.2;
      if (fft_phase == 2'(phase)) break;
    end
    end_dsp_reset();
  endtask

  task automatic end_dsp_reset();
    rst_n = 1'b1;
    reset_rise_cycle = root_cycle;
    first_qphase_cycle = -1;
    fork
      begin
        repeat (12) @(posedge clk_root);
        #0.2;
        if (rst_n) qphase_locked = 1;
      end
    join_none
  endtask


  // APB master

  event   apb_started;
  bit     apb_busy = 0;
  int     apb_cycles = 0;
  longint apb_start_edge = 0;
  longint apb_end_edge = 0;

  // One transfer. With at_once the setup phase is driven at the current time,
  // else after the next pclk edge. A transfer is abandoned when presetn falls.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit at_once = 0);
    int waits = 0;
    bit dropped = 0;
    if (!at_once) begin
      @(posedge pclk);
      #1;
    end
    apb_busy = 1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_start_edge = quarter_cycle;
    ->apb_started;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        dropped = 1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%03h not ended after 200 pclk cycles", address));
        dropped = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = (apb_pslverr === 1'b1) || dropped;
    if (!dropped) @(posedge pclk);
    apb_end_edge = quarter_cycle;
    apb_cycles = waits + 2;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit to_model = 1);
    logic [31:0] unused;
    bit error, expected;
    apb_transfer(1'b1, address, data, unused, error);
    if (!to_model) return;
    expected = model.apb_write(address, data);
    if (error !== expected)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %b, expected %b", data, address, error, expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit compare = 1);
    logic [31:0] expected;
    bit error, expected_error, known;
    apb_transfer(1'b0, address, 32'd0, data, error);
    expected_error = model.apb_read(address, expected, known);
    if (error !== expected_error)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expected_error));
    else if (error && data !== 32'd0)
      fail($sformatf("APB read of 0x%03h failed but returned 0x%08h", address, data));
    else if (compare && known && data !== expected)
      fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data, 0);
    check(data === expected, $sformatf("%s reads 0x%08h (expected 0x%08h)", name, data, expected));
  endtask

  // ready_at is the start of the last read that still saw the DSP domains in reset
  task automatic wait_dsp_ready(output realtime ready_at);
    logic [31:0] data;
    bit error;
    ready_at = $realtime;
    for (int tries = 0; tries < 200; tries++) begin
      realtime started = $realtime;
      apb_transfer(1'b0, ADDRESS_DSP_STATUS, 32'd0, data, error);
      if (!error && data[0] === 1'b0) return;
      ready_at = started;
    end
    fail("DSP_STATUS never showed the DSP domains out of reset");
    ready_at = $realtime;
  endtask

  task automatic load_table(logic [27:0] words [$]);
    foreach (words[n]) write_register(ADDRESS_NEXT_TABLE + 12'(4 * n), {4'd0, words[n]});
  endtask

  task automatic commit();
    write_register(ADDRESS_CONTROL, 32'd1);
  endtask

  task automatic wait_swap();
    logic [31:0] data;
    for (int tries = 0; tries < 400; tries++) begin
      read_register(ADDRESS_STATUS, data, 0);
      if (data[1] === 1'b0) return;
    end
    fail("the committed table never became current");
  endtask

  task automatic wait_store_idle();
    logic [31:0] data;
    for (int tries = 0; tries < 300; tries++) begin
      read_register(ADDRESS_STATUS, data, 0);
      if (data[3:2] === 2'd0) return;
    end
    fail("the estimate store never returned to idle");
  endtask

  // Counters, status and the result words of the given modems against the model
  task automatic final_checks(int modems [$]);
    logic [31:0] data;
    expect_register(ADDRESS_BUSY_COUNT, model.busy_count, "BUSY_COUNT");
    expect_register(ADDRESS_FULL_COUNT, model.full_count, "FULL_COUNT");
    expect_register(ADDRESS_ABORT_COUNT, model.abort_count, "ABORT_COUNT");
    expect_register(ADDRESS_STATUS, model.status(), "STATUS at rest");
    foreach (modems[n]) begin
      if (!model.result_known[modems[n]]) begin
        fail($sformatf("no result is known for modem %0d", modems[n]));
        continue;
      end
      expect_register(ADDRESS_RESULT + 12'(4 * modems[n]), model.result[modems[n]],
                      $sformatf("RESULT[%0d]", modems[n]));
    end
  endtask


  // Start-up: both resets, then wait for the DSP domains

  task automatic start_up(int phase = 0);
    realtime ready_at;
    logic [31:0] data;
    bit error;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    model.reset();
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    repeat (20) @(posedge clk_root);
    checks_on = 1;
    release_dsp_reset(phase);
    wait_dsp_ready(ready_at);

    // pclk registers answer in the second cycle
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error);
    check(!error && data === ID_VALUE && apb_cycles == 2,
          $sformatf("ID reads 0x%08h in %0d pclk cycles", data, apb_cycles));
    tap_mode = TAP_ALWAYS;
  endtask

  task automatic finish_run();
    $display("matched %0d detection records, %0d search records, %0d tap beats; record latency at most %0d root cycles",
             detections_matched, searches_matched, beats_matched, latency_max);
    check(latency_max <= LATENCY_LIMIT, $sformatf("record latency %0d <= %0d root cycles", latency_max, LATENCY_LIMIT));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask


  // workload: full-rate traffic on three channels over two MAPs
  //
  // Rate: estimates entering the detector per root cycle, measured at the
  // ports as accepted groups * 4 over the root cycles from the quarter edge
  // that samples the first group to the one that samples the last group,
  // plus that last quarter cycle. Latency: the largest record latency of any
  // slot, from the quarter edge that samples the slot's last group to the
  // quarter edge at which the MAC samples its record.
  task automatic run_workload();
    real rate;
    longint first_cycle;
    realtime traffic_start, traffic_end;
    logic [31:0] data;
    int map_groups;
    scene = new(32'd11);
    scene.channel(0, 256);
    scene.channel(1, 128);
    scene.channel(3, 192);
    scene.noise = 1500.0;

    load_table('{
      header_word(0, 2, 1),
      descriptor_word(17, 0, 2, 4),
      descriptor_word(40, 1, 0, 2),
      header_word(1, 3, 1),
      descriptor_word(101, 3, 4, 4),
      header_word(0, 3, 0),
      descriptor_word(200, 0, 10, 2),
      descriptor_word(201, 3, 0, 2),
      descriptor_word(202, 1, 4, 1),
      header_word(9, 0, 0),
      descriptor_word(300, 0, 0, 1)});
    commit();
    tap_mode = TAP_MOSTLY;

    scene.burst(0, 2, 4, 0, 3, 9000.0, 120.0, 0.5, 0.3);
    scene.burst(1, 0, 2, 0, 3, 6000.0, -250.0, 2.0);
    scene.burst(3, 4, 4, 1, 8, 12000.0, 35.0, 1.0);
    scene.burst(0, 10, 2, 0, 7, 7000.0, 500.0, -1.0);
    scene.burst(1, 4, 1, 0, 7, 15000.0, -40.0, 0.2);
    scene.burst(0, 0, 1, 9, 9, 5000.0, 0.0, 0.7);
    first_cycle = root_cycle;
    traffic_start = $realtime;
    measuring = 1;
    send_symbols(0, 9);

    // the next MAP's table goes in while this MAP runs
    wait_swap();
    load_table('{
      header_word(0, 2, 0),
      descriptor_word(210, 1, 2, 2),
      descriptor_word(211, 3, 8, 3),
      header_word(5, 1, 1),
      descriptor_word(55, 0, 0, 8),
      descriptor_word(56, 3, 1, 2),
      header_word(8, 1, 0),
      descriptor_word(17, 0, 12, 2)});
    commit();
    check(stimulus.size() > 100, "next MAP committed while the current one runs");
    scene.clear();
    scene.burst(1, 2, 2, 0, 3, 8000.0, 77.0, 0.3);
    scene.burst(3, 8, 3, 0, 3, 10000.0, -123.0, 1.1, 0.2);
    scene.burst(0, 0, 8, 5, 6, 11000.0, 260.0, -0.4, 0.25);
    scene.burst(0, 12, 2, 8, 9, 9000.0, 121.0, 0.0);
    map_groups = stimulus.size();
    send_symbols(0, 9);
    map_groups = stimulus.size() - map_groups;

    // table reads while ingress walks the current table, stopped well before the swap
    for (int n = 0; n < 11 && stimulus.size() > map_groups + 100; n++)
      read_register(ADDRESS_CURRENT_TABLE + 12'(4 * n), data);
    for (int n = 0; n < 8 && stimulus.size() > map_groups + 100; n++)
      read_register(ADDRESS_NEXT_TABLE + 12'(4 * n), data);

    wait_sent();
    measuring = 0;
    traffic_end = $realtime;
    drain();

    rate = real'(4 * measured_groups) / real'(4 * (measure_last_edge - measure_first_edge + 1));
    $display("FIGURE subcarriers_per_cycle %0.4f", rate);
    $display("FIGURE record_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", root_cycle - first_cycle);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end);
    check(rate >= 1.0, $sformatf("ingress rate %0.4f >= 1.0 subcarriers per root cycle", rate));
    check(model.searches.size() == 0 && searches_matched == 5, $sformatf("%0d search records", searches_matched));
    final_checks('{17, 40, 101, 200, 201, 202, 300, 210, 211, 55, 56});
  endtask


  // resets: rst_n alone and presetn alone, each in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    bit error;
    realtime ready_at;
    scene = new(32'd21);
    scene.channel(0, 128);
    scene.channel(1, 64);
    scene.noise = 300.0;

    load_table('{
      header_word(0, 3, 0),
      descriptor_word(5, 0, 0, 2),
      descriptor_word(6, 1, 1, 1),
      header_word(3, 1, 1),
      descriptor_word(7, 0, 4, 2)});
    commit();
    write_register(ADDRESS_THRESHOLD, 32'h0000_FED4);
    scene.burst(0, 0, 2, 0, 9, 8000.0, 60.0);
    scene.burst(1, 1, 1, 0, 9, 12000.0, -20.0);
    scene.burst(0, 4, 2, 3, 4, 10000.0, 150.0);

    // a four-symbol MAP cuts the probe window, then a full MAP follows
    send_symbols(0, 3);
    send_symbols(0, 9);
    while (stimulus.size() > 470) @(quarter_edge);
    expect_register(ADDRESS_ABORT_COUNT, 1, "ABORT_COUNT after a cut window");

    // rst_n alone in mid-traffic
    while (stimulus.size() > 240) @(quarter_edge);
    repeat (3) @(quarter_edge);
    @(posedge clk_root);
    #0.3;
    assert_dsp_reset();
    repeat (20) @(posedge clk_root);
    release_dsp_reset(1);
    apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'd0, data, error, 1);
    check((error && data === 32'd0) || (!error && data === 32'h0000_FF00),
          $sformatf("THRESHOLD read right after rst_n: pslverr %b data 0x%08h", error, data));
    wait_dsp_ready(ready_at);
    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, data, error, 1);
    check(!error && data === 32'd0, $sformatf("first access once ready: STATUS pslverr %b data 0x%08h", error, data));
    expect_register(ADDRESS_CONTROL, 0, "CONTROL after rst_n");
    expect_register(ADDRESS_THRESHOLD, 32'h0000_FF00, "THRESHOLD after rst_n");
    expect_register(ADDRESS_ABORT_COUNT, 0, "ABORT_COUNT after rst_n");
    expect_register(ADDRESS_RESULT + 12'(4 * 5), model.result[5], "RESULT[5] kept through rst_n");
    wait_sent();

    // traffic against the restarted model
    load_table('{
      header_word(0, 1, 0),
      descriptor_word(8, 0, 2, 2),
      descriptor_word(9, 1, 0, 2),
      header_word(2, 1, 1),
      descriptor_word(10, 0, 0, 2)});
    commit();
    write_register(ADDRESS_THRESHOLD, 32'h0000_FF38);
    scene.clear();
    scene.burst(0, 2, 2, 0, 1, 9000.0, 99.0);
    scene.burst(1, 0, 2, 0, 1, 7000.0, -64.0);
    scene.burst(0, 0, 2, 2, 3, 10000.0, 31.0);
    send_symbols(0, 5);
    send_symbols(0, 5);
    while (stimulus.size() > 200) @(quarter_edge);

    // presetn alone in mid-traffic, during a read
    fork
      apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'd0, data, error);
      begin
        @(apb_started);
        repeat (3) @(posedge pclk);
        #2;
        presetn = 1'b0;
      end
    join
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error, 1);
    check((error && data === 32'd0) || (!error && data === ID_VALUE),
          $sformatf("ID read right after presetn: pslverr %b data 0x%08h", error, data));
    expect_register(ADDRESS_DSP_STATUS, 0, "DSP_STATUS after presetn");
    expect_register(ADDRESS_THRESHOLD, 32'h0000_FF38, "THRESHOLD kept through presetn");

    wait_sent();
    drain();
    final_checks('{8, 9, 10});
  endtask


  // qphase: rst_n released in each of the four FFT phases
  task automatic run_qphase();
    realtime ready_at, released_at;
    scene = new(32'd31);
    scene.channel(0, 64);
    scene.noise = 200.0;
    for (int offset = 0; offset < 4; offset++) begin
      scene.clear();
      scene.burst(0, 1, 2, 0, 1, 9000.0, 10.0 * offset - 15.0);

      // groups keep coming through the reset and are dropped
      send_symbols(0, 1);
      repeat (7) @(quarter_edge);
      @(posedge clk_root);
      #0.37;
      assert_dsp_reset();
      repeat (9 + 5 * offset) @(posedge clk_root);
      release_dsp_reset(offset);
      released_at = $realtime;
      wait_dsp_ready(ready_at);
      check(first_qphase_cycle > 0 && first_qphase_cycle - reset_rise_cycle <= 12,
            $sformatf("offset %0d: qphase_out first high %0d root cycles after release", offset,
                      first_qphase_cycle - reset_rise_cycle));
      // 32 root cycles, then up to four pclk cycles through the status synchronizer
      check(ready_at - released_at <= 32 * root_period + 40.0,
            $sformatf("offset %0d: DSP_STATUS last read as set %0.1f ns after release", offset, ready_at - released_at));
      wait_sent();

      load_table('{header_word(0, 1, 0), descriptor_word(30 + offset, 0, 1, 2)});
      commit();
      send_symbols(0, 1);
      wait_sent();
      drain();
      check(detections_matched == 2 * (offset + 1), $sformatf("offset %0d: records after the release", offset));
    end
    final_checks('{30, 31, 32, 33});
  endtask


  // apb_reset: rst_n asserted in each phase of an APB access
  task automatic run_apb_reset();
    string names [4] = '{"setup", "first access cycle", "late wait", "late wait of a write"};
    int    delays [4] = '{0, 1, 5, 5};
    logic [31:0] data;
    bit error;
    realtime ready_at;
    write_register(ADDRESS_THRESHOLD, 32'h0000_0100);
    read_register(ADDRESS_THRESHOLD, data);
    $display("a THRESHOLD read takes %0d pclk cycles", apb_cycles);
    for (int n = 0; n < 4; n++) begin
      bit in_flight;
      fork
        apb_transfer(n == 3, ADDRESS_THRESHOLD, 32'h0000_0123, data, error);
        begin
          @(apb_started);
          repeat (delays[n]) @(posedge pclk);
          #2;
          in_flight = apb_busy;
          assert_dsp_reset();
        end
      join
      // Late in the access the answer may reach the pclk side before the
      // synchronized reset does; the access then ends normally.
      if (n < 2) begin
        check(in_flight && error && (n == 3 || data === 32'd0),
              $sformatf("rst_n in the %s phase (pclk cycle %0d) ends the access with pslverr (%b, 0x%08h, cycle %0d)",
                        names[n], delays[n] + 1, error, data, apb_cycles));
      end else begin
        check(in_flight && (error ? (n == 3 || data === 32'd0) : (n == 3 || data === 32'h0000_0100)),
              $sformatf("rst_n in the %s phase (pclk cycle %0d) ends the access with pslverr or with its answer (%b, 0x%08h, cycle %0d)",
                        names[n], delays[n] + 1, error, data, apb_cycles));
      end

      // while the DSP domains are in reset, refused in the second cycle
      repeat (5) @(posedge pclk);
      expect_register(ADDRESS_ID, ID_VALUE, "ID during rst_n");
      apb_transfer(1'b0, ADDRESS_DSP_STATUS, 32'd0, data, error);
      check(!error && data === 32'd1, $sformatf("DSP_STATUS during rst_n: pslverr %b data 0x%08h", error, data));
      apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, data, error);
      check(error && data === 32'd0 && apb_cycles == 2,
            $sformatf("STATUS read during rst_n fails in %0d pclk cycles", apb_cycles));
      apb_transfer(1'b1, ADDRESS_NEXT_TABLE, 32'd5, data, error);
      check(error && apb_cycles == 2, $sformatf("NEXT_TABLE write during rst_n fails in %0d pclk cycles", apb_cycles));
      apb_transfer(1'b0, ADDRESS_RESULT + 12'd12, 32'd0, data, error);
      check(error && data === 32'd0 && apb_cycles == 2,
            $sformatf("RESULT read during rst_n fails in %0d pclk cycles", apb_cycles));

      release_dsp_reset(n);
      wait_dsp_ready(ready_at);
      apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'd0, data, error, 1);
      check(!error && data === 32'h0000_FF00,
            $sformatf("first access after rst_n: THRESHOLD pslverr %b data 0x%08h", error, data));
      write_register(ADDRESS_THRESHOLD, 32'h0000_0100);
    end

    // the block still works
    scene = new(32'd41);
    scene.channel(2, 64);
    scene.burst(2, 0, 2, 0, 0, 9000.0, -7.0);
    load_table('{header_word(0, 0, 0), descriptor_word(44, 2, 0, 2)});
    commit();
    send_symbols(0, 0);
    wait_sent();
    drain();
    final_checks('{44});
  endtask


  // slow_tap: a stalled tap lane keeps the store searching into the next window
  task automatic run_slow_tap();
    logic [31:0] data;
    scene = new(32'd51);
    scene.channel(0, 256);
    scene.channel(2, 64);
    scene.noise = 200.0;
    load_table('{
      header_word(0, 1, 1),
      descriptor_word(60, 0, 0, 8),
      header_word(4, 1, 1),
      descriptor_word(61, 0, 10, 2),
      descriptor_word(62, 2, 0, 2),
      header_word(0, 3, 0),
      descriptor_word(63, 2, 2, 1)});
    commit();
    scene.burst(0, 0, 8, 0, 1, 10000.0, -75.0, 0.3, 0.2);
    scene.burst(0, 10, 2, 4, 5, 9000.0, 44.0);
    scene.burst(2, 0, 2, 4, 5, 8000.0, -18.0);
    scene.burst(2, 2, 1, 0, 7, 12000.0, 300.0);

    tap_mode = TAP_HOLD;
    model.hold_search = 1;
    send_symbols(0, 7);
    wait_sent();
    repeat (20) @(quarter_edge);
    read_register(ADDRESS_STATUS, data, 0);
    check(data[3:2] === 2'd2, $sformatf("store searching while tap_ready is low (STATUS 0x%08h)", data));
    expect_register(ADDRESS_BUSY_COUNT, 2, "BUSY_COUNT for the window that opened during the search");
    check(model.detections.size() == 0, "all detection records sent while the tap lane stalls");

    tap_mode = TAP_SLOW;
    drain(8000);
    wait_store_idle();
    model.end_search();
    check(beats_matched == 32 && model.beats.size() == 0, $sformatf("%0d of 32 tap beats", beats_matched));
    final_checks('{60, 61, 62, 63});
  endtask


  // swap_race: a commit that meets in_map_start, swept over the commit's crossing
  task automatic run_swap_race();
    int offsets [$] = '{-6, -2, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 18, 22, 26, 30, 34, 40};
    int swapped_count = 0, refused_count;
    logic [31:0] data;
    bit error, swapped;
    longint commit_start, commit_end, sample_edge;
    scene = new(32'd61);
    scene.channel(0, 64);
    scene.noise = 200.0;
    scene.burst(0, 0, 1, 0, 0, 9000.0, 12.0);

    foreach (offsets[step]) begin
      int modem = 100 + step;
      load_table('{header_word(0, 0, 0), descriptor_word(modem, 0, 0, 1)});

      // the commit goes to the model once the bench knows on which side of the MAP start it fell
      model_hold = 1;
      // a negative offset sends the MAP start first
      fork
        begin
          repeat (-offsets[step]) @(quarter_edge);
          write_register(ADDRESS_CONTROL, 32'd1, 0);
          commit_start = apb_start_edge;
          commit_end = apb_end_edge;
        end
        begin
          if (offsets[step] >= 0) begin
            @(apb_started);
            repeat (offsets[step]) @(quarter_edge);
          end
          send_symbols(0, 0);
        end
      join
      wait_sent();
      sample_edge = map_start_edge;
      read_register(ADDRESS_STATUS, data, 0);
      swapped = (data[1] === 1'b0);
      if (swapped) void'(model.apb_write(ADDRESS_CONTROL, 32'd1));
      release_held_groups();
      if (!swapped) void'(model.apb_write(ADDRESS_CONTROL, 32'd1));
      $display("commit offset %0d: MAP start sampled %0d quarter cycles after the commit began, which took %0d, %s",
               offsets[step], sample_edge - commit_start, commit_end - commit_start, swapped ? "swapped" : "pending");
      if (sample_edge > commit_end && !swapped) fail("a MAP start after the commit ended did not swap");
      if (sample_edge <= commit_start && swapped) fail("a MAP start before the commit began swapped");
      swapped_count += swapped;

      if (!swapped) begin
        logic [31:0] old_word;
        read_register(ADDRESS_CONTROL, data, 1);
        read_register(ADDRESS_NEXT_TABLE + 12'd4, old_word, 1);
        write_register(ADDRESS_NEXT_TABLE + 12'd4, {4'd0, descriptor_word(7, 0, 0, 1)});
        read_register(ADDRESS_NEXT_TABLE + 12'd4, data, 1);
        check(data === old_word, "NEXT_TABLE write while the commit is pending is refused");
        send_symbols(0, 0);
        wait_sent();
      end
      drain(400);
    end
    check(swapped_count > 0 && swapped_count < offsets.size(),
          $sformatf("the sweep saw both outcomes (%0d of %0d swapped)", swapped_count, offsets.size()));

    // NEXT_TABLE writes that meet the swap
    // Every write starts at the same phase against clk_quarter, so that it
    // reaches the table a fixed number of quarter cycles later. The MAP start
    // then steps past it one quarter cycle at a time, and one offset lands the
    // write in the swap cycle itself, where it must still be refused.
    refused_count = 0;
    for (int offset = 4; offset <= 14; offset++) begin
      logic [27:0] late_word = descriptor_word(180 + offset, 0, 0, 1);
      bit refused;
      load_table('{header_word(0, 0, 0), descriptor_word(140 + offset, 0, 0, 1)});
      commit();
      do @(posedge pclk);
      while ($realtime - quarter_edge_time < 1.0 || $realtime - quarter_edge_time >= 1.25);
      #1;

      model_hold = 1;
      fork
        apb_transfer(1'b1, ADDRESS_NEXT_TABLE + 12'd4, {4'd0, late_word}, data, refused, 1);
        begin
          repeat (offset) @(quarter_edge);
          send_symbols(0, 0);
        end
      join
      wait_sent();
      if (refused) void'(model.apb_write(ADDRESS_NEXT_TABLE + 12'd4, {4'd0, late_word}));
      release_held_groups();
      if (!refused) void'(model.apb_write(ADDRESS_NEXT_TABLE + 12'd4, {4'd0, late_word}));
      $display("table write against a MAP start %0d quarter cycles later: %0s", offset, refused ? "refused" : "taken");
      if (!refused && refused_count > 0) fail("a table write that met the MAP start later than a refused one was taken");
      refused_count += refused;

      // both tables must hold what the model holds
      read_register(ADDRESS_NEXT_TABLE + 12'd4, data, 1);
      read_register(ADDRESS_CURRENT_TABLE + 12'd4, data, 1);
      drain(400);
    end
    check(refused_count > 0 && refused_count < 11,
          $sformatf("table writes against the swap saw both outcomes (%0d of 11 refused)", refused_count));
    final_checks('{100, 112, 123, 144, 154});
  endtask


  // probe_mix: two probe windows and a ranging slot in one MAP, an absent modem, fifteen
  // probes in one window, a table with a stale word, a probe found on an odd hypothesis,
  // and two slots with chosen correlations
  task automatic run_probe_mix();
    int absent_found = 0;
    int unit = 0, detected_searches = 0, stale_records = 0;
    bit single_seen = 0;
    int pair_records = 0;
    logic [63:0] odd_search = '0;
    logic [27:0] many [$];
    logic [63:0] entry_search = '0, entry_detection = {18'd0, 16'h8000, 30'd0};
    scene = new(32'd71);
    scene.channel(0, 512);
    scene.channel(5, 64);
    scene.noise = 250.0;
    load_table('{
      header_word(2, 1, 1),
      descriptor_word(80, 0, 0, 4),
      descriptor_word(81, 0, 8, 4),
      header_word(6, 1, 1),
      descriptor_word(82, 0, 16, 4),
      header_word(0, 2, 0),
      descriptor_word(83, 5, 1, 2)});
    commit();
    scene.burst(0, 0, 4, 2, 3, 11000.0, -90.0, 0.4);
    scene.burst(0, 16, 4, 6, 7, 9000.0, 210.0, -2.0, 0.3);
    scene.burst(5, 1, 2, 0, 3, 10000.0, 5.0);

    send_symbols(0, 3);
    wait_sent();
    wait_store_idle();
    send_symbols(4, 7);
    wait_sent();
    drain();

    // the second probe of this window finds no store space left
    wait_store_idle();
    load_table('{
      header_word(0, 1, 1),
      descriptor_word(84, 0, 0, 16),
      descriptor_word(85, 6, 0, 241)});
    commit();
    scene.clear();
    scene.channel(6, 3856);
    scene.burst(0, 0, 16, 0, 1, 7000.0, 66.0, 1.2, 0.3);
    send_symbols(0, 1);
    wait_sent();
    drain();

    foreach (model.search_log[n])
      if (model.search_log[n].modem == 81) absent_found += model.search_log[n].detected ? 2 : 1;
    check(absent_found == 1, "the absent modem's probe got one search record with detected clear");
    check(searches_matched == 4 && beats_matched == 96, $sformatf("%0d search records, %0d tap beats", searches_matched, beats_matched));
    check(model.full_count == 1, "the model counts the probe without space as full");

    // fifteen probes in one window of two repeats, so that list entries 13 and 14 are searched too
    // Probe 2's reversed tail makes the sums of a pass larger just before its end than at it,
    // and probe 5 is faint enough that its tap powers stay below 2^16.
    wait_store_idle();
    scene = new(32'd72);
    scene.channel(0, 256);
    scene.channel(1, 64);
    scene.noise = 20.0;
    many.push_back(header_word(0, 1, 1));
    for (int n = 0; n < 15; n++) begin
      int length = (n == 5) ? 2 : 1;
      many.push_back(descriptor_word(160 + n, 0, unit, length));
      if (n == 2) scene.burst(0, unit, 1, 0, 1, 2000.0, 40.0, 0.0, 0.0, SIGNAL_REVERSED_TAIL);
      else if (n == 5) scene.burst(0, unit, 2, 0, 1, 60.0, -30.0, 1.0);
      else scene.burst(0, unit, 1, 0, 1, 6000.0, 25.0 * n - 180.0, 0.3 * n);
      unit += length;
    end
    load_table(many);
    commit();
    send_symbols(0, 1);
    wait_sent();
    drain();

    foreach (record_log[n]) begin
      logic [63:0] record = record_log[n].data;
      if (record[63] && record[62:54] >= 160 && record[62:54] < 175 && record[53]) detected_searches++;
      if (record[63] && record[62:54] == 173) entry_search = record;
      if (!record[63] && record[62:54] == 173 && record[53] && $signed(record[45:30]) > $signed(entry_detection[45:30]))
        entry_detection = record;
    end
    check(detected_searches == 15, $sformatf("%0d of 15 probes in one window detected and searched", detected_searches));
    check(entry_search[53] && 16'($signed(entry_search[47:32]) - $signed({1'b0, entry_search[52:48]}) + 12) === entry_detection[29:14],
          "list entry 13 searched around its own coarse timing");

    // Word 8 still holds the last table's descriptor of channel 0 unit 8 but is
    // not written again, so word 51, which covers the same subcarriers, must get
    // them. Its nearest valid header is word 0.
    wait_store_idle();
    write_register(ADDRESS_NEXT_TABLE, {4'd0, header_word(0, 0, 0)});
    write_register(ADDRESS_NEXT_TABLE + 12'd4, {4'd0, descriptor_word(176, 1, 0, 1)});
    write_register(ADDRESS_NEXT_TABLE + 12'(4 * 51), {4'd0, descriptor_word(175, 0, 8, 1)});
    commit();
    scene.clear();
    scene.noise = 300.0;
    scene.burst(0, 8, 1, 0, 0, 3000.0, 0.0, 0.0, 0.0, SIGNAL_SINGLE);
    scene.burst(1, 0, 1, 0, 0, 7000.0, -20.0);
    send_symbols(0, 0);
    wait_sent();
    drain();

    foreach (record_log[n]) begin
      logic [63:0] record = record_log[n].data;
      if (!record[63] && record[62:54] == 167) stale_records++;
      if (!record[63] && record[62:54] == 175 && $signed(record[45:30]) == -32768 && record[13:0] != 0) single_seen = 1;
    end
    check(stale_records == 2, "a word not written since the last swap matches nothing");
    check(single_seen, "the slot at word 51 with one nonzero subcarrier has metric -32768");
    check(searches_matched == 4 + 15 && beats_matched == 96 + 64,
          $sformatf("%0d search records, %0d tap beats", searches_matched, beats_matched));

    // A clean probe at delay -28 has coarse timing -27, so it wins on hypothesis 11 in lane 1.
    // Each pair slot gives a correlation whose CORDIC magnitude lies exactly on a step of L,
    // so a magnitude one too small lowers the metric.
    wait_store_idle();
    scene = new(32'd73);
    scene.channel(0, 512);
    scene.channel(1, 64);
    scene.noise = 2.0;
    load_table('{
      header_word(0, 1, 1),
      descriptor_word(177, 0, 0, 32),
      header_word(0, 0, 0),
      descriptor_word(178, 1, 0, 1),
      descriptor_word(179, 1, 1, 1)});
    commit();
    scene.burst(0, 0, 32, 0, 1, 8000.0, -28.0, 0.3);
    scene.burst(1, 0, 1, 0, 0, $sqrt(6923.0 ** 2 + 987.0 ** 2), 0.0, $atan2(-987.0, 6923.0),
                0.0, SIGNAL_PAIR);
    scene.burst(1, 1, 1, 0, 0, $sqrt(6183.0 ** 2 + 3138.0 ** 2), 0.0, $atan2(3138.0, -6183.0),
                0.0, SIGNAL_PAIR);
    send_symbols(0, 1);
    wait_sent();
    drain();

    foreach (record_log[n]) begin
      logic [63:0] record = record_log[n].data;
      if (record[63] && record[62:54] == 177) odd_search = record;
      if (!record[63] && (record[62:54] == 178 || record[62:54] == 179)) pair_records++;
    end
    check(odd_search[63] && odd_search[53] && odd_search[48] && $signed(odd_search[47:32]) == -28,
          $sformatf("probe at delay -28 found on hypothesis %0d with fine timing %0d",
                    odd_search[52:48], $signed(odd_search[47:32])));
    check(pair_records == 2, "both pair slots recorded");
    check(searches_matched == 4 + 15 + 1 && beats_matched == 96 + 64 + 128,
          $sformatf("%0d search records, %0d tap beats over the run", searches_matched, beats_matched));
    final_checks('{80, 81, 82, 83, 84, 85, 162, 165, 173, 175, 176, 177, 178, 179});
  endtask


  // full_scale: full-scale probes at R = 2, 4 and 8
  task automatic run_full_scale();
    scene = new(32'd81);
    scene.channel(0, 128);
    scene.channel(1, 64);
    scene.noise = 100.0;
    load_table('{
      header_word(0, 1, 1),
      descriptor_word(90, 0, 0, 2),
      header_word(0, 2, 1),
      descriptor_word(91, 0, 2, 2),
      header_word(0, 3, 1),
      descriptor_word(92, 0, 4, 2),
      descriptor_word(93, 1, 0, 4)});
    commit();
    scene.burst(0, 0, 2, 0, 1, 0.0, 0.0, 0.0, 0.0, SIGNAL_FULL_SCALE);
    scene.burst(0, 2, 2, 0, 3, 0.0, 0.0, 0.0, 0.0, SIGNAL_FULL_SCALE);
    scene.burst(0, 4, 2, 0, 7, 0.0, 0.0, 0.0, 0.0, SIGNAL_FULL_SCALE);
    scene.burst(1, 0, 4, 0, 7, 40000.0, 64.0, 0.8);
    send_symbols(0, 7);
    wait_sent();
    drain();
    check(model.saturated_averages > 0, $sformatf("%0d averages saturated in the model", model.saturated_averages));
    check(searches_matched == 4 && beats_matched == 40, $sformatf("%0d search records, %0d tap beats", searches_matched, beats_matched));
    final_checks('{90, 91, 92, 93});
  endtask


  // before_commit: traffic before the first commit gives no records
  task automatic run_before_commit();
    logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h028, 12'h0FC, 12'h300, 12'h7FC};
    logic [11:0] read_only [$] = '{ADDRESS_ID, ADDRESS_DSP_STATUS, ADDRESS_STATUS, ADDRESS_CURRENT_TABLE + 12'h0FC};
    logic [11:0] read_clear [$] = '{ADDRESS_BUSY_COUNT, ADDRESS_FULL_COUNT, ADDRESS_ABORT_COUNT};
    logic [31:0] data;
    bit error;
    scene = new(32'd91);
    scene.channel(0, 128);
    scene.channel(4, 64);
    scene.noise = 200.0;
    scene.burst(0, 0, 2, 0, 3, 9000.0, 33.0);
    scene.burst(4, 1, 2, 0, 3, 9000.0, -33.0);
    scene.burst(0, 4, 2, 1, 2, 9000.0, 3.0);
    scene.burst(0, 2, 1, 0, 3, 0.0, 0.0, 0.0, 0.0, SIGNAL_SILENT);
    scene.burst(4, 0, 1, 0, 3, 9000.0, 10000.0);
    load_table('{
      header_word(0, 2, 0),
      descriptor_word(95, 0, 0, 2),
      descriptor_word(96, 4, 1, 2),
      descriptor_word(98, 0, 2, 1),
      descriptor_word(99, 4, 0, 1),
      header_word(1, 1, 1),
      descriptor_word(97, 0, 4, 2)});
    send_symbols(0, 3);
    send_symbols(0, 3);
    wait_sent();
    repeat (40) @(quarter_edge);
    check(record_log.size() == 0 && beats_matched == 0, "no record or tap before the first commit");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS before the first commit");

    // register map: holes, read-only registers and unused bits
    foreach (unmapped[n]) begin
      apb_transfer(1'b0, unmapped[n], 32'd0, data, error);
      check(error && data === 32'd0, $sformatf("read of unmapped 0x%03h fails", unmapped[n]));
    end
    foreach (read_only[n]) begin
      apb_transfer(1'b1, read_only[n], 32'hFFFF_FFFF, data, error);
      check(error, $sformatf("write to read-only 0x%03h fails", read_only[n]));
    end
    foreach (read_clear[n]) begin
      apb_transfer(1'b1, read_clear[n], 32'hFFFF_FFFF, data, error);
      check(error === model.apb_write(read_clear[n], 32'hFFFF_FFFF),
            $sformatf("write to read-and-clear 0x%03h ends with pslverr %b as the model gives", read_clear[n], error));
    end
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_BUSY_COUNT, 32'd0, "BUSY_COUNT after a write");
    write_register(ADDRESS_CONTROL, 32'd0);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after writing 0 to COMMIT");
    write_register(ADDRESS_THRESHOLD, 32'h1234_FF00);
    expect_register(ADDRESS_THRESHOLD, 32'h0000_FF00, "THRESHOLD upper bits");
    write_register(ADDRESS_RESULT + 12'h1FC, 32'hC3C3_3C3C);
    expect_register(ADDRESS_RESULT + 12'h1FF, 32'hC3C3_3C3C, "RESULT[127] with address bits 1:0 set");

    commit();
    send_symbols(0, 3);
    wait_sent();
    drain();
    check(detections_matched == 18 && searches_matched == 1, "records after the commit");
    final_checks('{95, 96, 97, 98, 99});
  endtask


  // overlap: overlapping windows, a window cut by a new MAP, and an impulse on one repeat
  task automatic run_overlap();
    longint b_last_edge = -1, a_search_edge = -1;
    int best_repeat = -1, best_metric = -40000, impulse_repeat_detected = -1;
    logic [63:0] c_search;
    logic [27:0] many [$];
    scene = new(32'd101);
    scene.channel(0, 256);
    scene.channel(1, 128);
    scene.noise = 200.0;
    load_table('{
      header_word(0, 2, 1),
      descriptor_word(120, 0, 0, 4),
      header_word(2, 2, 1),
      descriptor_word(121, 1, 0, 4),
      descriptor_word(122, 0, 8, 4),
      header_word(0, 3, 0),
      descriptor_word(123, 1, 6, 1)});
    commit();
    scene.burst(0, 0, 4, 0, 3, 9000.0, 50.0);
    scene.burst(1, 0, 4, 2, 5, 8000.0, -140.0, 1.0);
    scene.burst(0, 8, 4, 2, 4, 10000.0, 80.0, 0.5, 0.0, SIGNAL_CLEAN, 6.0);
    scene.burst(0, 8, 4, 5, 5, 30000.0, 0.0, 0.0, 0.0, SIGNAL_IMPULSE);
    scene.burst(1, 6, 1, 0, 7, 12000.0, 20.0);
    send_symbols(0, 7);

    // the next MAP's 17 probes, one more than the list holds, open a window of
    // symbols 6 to 9 that the MAP after cuts
    wait_swap();
    many.push_back(header_word(6, 2, 1));
    for (int n = 0; n < 16; n++) many.push_back(descriptor_word(130 + n, 0, n, 1));
    many.push_back(descriptor_word(146, 1, 0, 1));
    load_table(many);
    commit();
    wait_sent();
    drain();

    foreach (record_log[n]) begin
      logic [63:0] record = record_log[n].data;
      if (!record[63] && record[62:54] == 121 && record[48:46] == 3) b_last_edge = record_log[n].sampled_at;
      if (record[63] && record[62:54] == 120) a_search_edge = record_log[n].sampled_at;
      if (record[63] && record[62:54] == 122) c_search = record;
      if (!record[63] && record[62:54] == 122) begin
        if (record[48:46] == 3) impulse_repeat_detected = record[53];
        if (record[53] && $signed(record[45:30]) > best_metric) begin
          best_metric = $signed(record[45:30]);
          best_repeat = record[48:46];
        end
      end
    end
    check(b_last_edge > 0 && a_search_edge > b_last_edge, "the first window is searched only after the overlapping one completes");
    check(impulse_repeat_detected == 0, "the repeat hit by impulse noise failed detection");
    foreach (record_log[n]) begin
      logic [63:0] record = record_log[n].data;
      if (!record[63] && record[62:54] == 122 && record[48:46] == best_repeat)
        check(c_search[53] && 16'($signed(c_search[47:32]) - $signed({1'b0, c_search[52:48]}) + 12) === record[29:14],
              $sformatf("search centred on the timing of repeat %0d, the best passing one", best_repeat));
    end

    wait_store_idle();
    scene.clear();
    for (int n = 0; n < 16; n++) scene.burst(0, n, 1, 6, 7, 7000.0, 10.0 * n);
    scene.burst(1, 0, 1, 6, 7, 7000.0, -10.0);
    send_symbols(0, 7);
    wait_swap();
    load_table('{header_word(1, 1, 1), descriptor_word(150, 0, 0, 8)});
    commit();
    wait_sent();
    drain();

    scene.clear();
    scene.burst(0, 0, 8, 1, 2, 9000.0, -33.0, 0.1, 0.3);
    send_symbols(0, 0);
    wait_sent();
    wait_store_idle();
    expect_register(ADDRESS_ABORT_COUNT, 16, "ABORT_COUNT after the cut window");
    expect_register(ADDRESS_STATUS, 32'd1, "store idle and list empty after the discard");
    send_symbols(1, 3);
    wait_sent();
    drain();
    check(beats_matched == 16 + 16 + 16 + 32, $sformatf("%0d tap beats", beats_matched));
    check(model.full_count == 1, "the model counts the seventeenth probe as full");
    final_checks('{120, 121, 122, 123, 130, 145, 146, 150});
  endtask


  // result_race: RESULT reads while egress writes, and two MAPs through the same words
  task automatic run_result_race();
    logic [31:0] history [$];
    longint history_edges [$];
    int last_index = 0, reads = 0, changes = 0;
    logic [31:0] data;
    bit error;
    longint start_edge;
    scene = new(32'd111);
    scene.channel(0, 512);
    scene.noise = 200.0;

    write_register(ADDRESS_RESULT + 12'(4 * WATCHED_MODEM), 32'h0BAD_F00D);
    load_table('{
      header_word(0, 3, 0),
      descriptor_word(WATCHED_MODEM, 0, 0, 1),
      descriptor_word(72, 0, 1, 1),
      header_word(1, 1, 1),
      descriptor_word(71, 0, 2, 4)});
    commit();
    scene.burst(0, 0, 1, 0, 7, 14000.0, -300.0, 0.0, 0.0, SIGNAL_CLEAN, 37.0);
    scene.burst(0, 1, 1, 0, 7, 9000.0, 20.0);
    scene.burst(0, 2, 4, 1, 2, 32000.0, 140.0, 2.5, 0.4);
    history.push_back(32'h0BAD_F00D);
    history_edges.push_back(0);
    send_symbols(0, 7);

    // back-to-back reads of one result word while its records leave
    while (stimulus.size() > 0) begin
      int first_allowed, last_allowed, found;
      start_edge = quarter_cycle;
      apb_transfer(1'b0, ADDRESS_RESULT + 12'(4 * WATCHED_MODEM), 32'd0, data, error);
      foreach (record_log[n])
        if (record_log[n].data[62:54] == WATCHED_MODEM && record_log[n].sampled_at > history_edges[history_edges.size() - 1]) begin
          history.push_back(result_word(record_log[n].data));
          history_edges.push_back(record_log[n].sampled_at);
        end
      first_allowed = 0;
      last_allowed = 0;
      foreach (history_edges[n]) begin
        if (history_edges[n] <= start_edge) first_allowed = n;
        if (history_edges[n] <= apb_end_edge) last_allowed = n;
      end
      if (first_allowed < last_index) first_allowed = last_index;
      found = -1;
      for (int n = first_allowed; n <= last_allowed; n++) if (history[n] === data) found = n;
      reads++;
      if (error || found < 0) fail($sformatf("RESULT[%0d] read 0x%08h (pslverr %b), expected one of entries %0d to %0d",
                                          WATCHED_MODEM, data, error, first_allowed, last_allowed));
      else begin
        if (found != last_index) changes++;
        last_index = found;
      end

      // a write to another word of the same bank while records leave
      if (reads % 8 == 0) begin
        write_register(ADDRESS_RESULT + 12'(4 * 74), 32'hA5A5_0000 + reads);
        expect_register(ADDRESS_RESULT + 12'(4 * 74), 32'hA5A5_0000 + reads, "RESULT[74] write between egress writes");
      end
    end
    check(reads > 20 && changes >= 4, $sformatf("%0d reads of RESULT[%0d] saw %0d new values in order", reads, WATCHED_MODEM, changes));
    wait_sent();
    drain();
    wait_store_idle();

    // a second MAP through the same store and result words, with smaller values
    load_table('{
      header_word(0, 0, 0),
      descriptor_word(WATCHED_MODEM, 0, 0, 1),
      header_word(1, 1, 1),
      descriptor_word(71, 0, 2, 4)});
    commit();
    scene.clear();
    scene.burst(0, 0, 1, 0, 0, 3000.0, 10.0);
    scene.burst(0, 2, 4, 1, 2, 2500.0, -60.0, 0.0, 0.1);
    send_symbols(0, 3);
    wait_sent();
    drain();
    check(searches_matched == 2 && beats_matched == 32, $sformatf("%0d search records, %0d tap beats", searches_matched, beats_matched));
    final_checks('{WATCHED_MODEM, 71, 72, 74});
  endtask


  // scan_clock: scan_mode with scan_en low, so that scan_clk clocks every domain
  // through its scan clock mux, and back to functional mode
  task automatic run_scan_clock();
    logic [31:0] data;
    realtime ready_at;

    // scan_mode changes only under rst_n and while scan_clk is low
    assert_dsp_reset();
    repeat (4) @(posedge pclk);
    scan_running = 1;
    @(negedge pclk);
    #1;
    scan_mode = 1'b1;
    repeat (4) @(posedge pclk);
    #2;
    rst_n = 1'b1;

    // the DSP domains leave reset on scan_clk alone, and the crossing works
    wait_dsp_ready(ready_at);
    expect_register(ADDRESS_THRESHOLD, 32'h0000_FF00, "THRESHOLD after rst_n in scan mode");
    write_register(ADDRESS_THRESHOLD, 32'h0000_0042);
    read_register(ADDRESS_THRESHOLD, data);
    write_register(ADDRESS_RESULT + 12'(4 * 321), 32'h5CA7_C10C);
    read_register(ADDRESS_RESULT + 12'(4 * 321), data);
    write_register(ADDRESS_NEXT_TABLE + 12'd8, {4'd0, descriptor_word(322, 2, 3, 1)});
    read_register(ADDRESS_NEXT_TABLE + 12'd8, data);
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS in scan mode");
    check(rec_valid === 1'b0 && tap_valid === 1'b0, "no record or tap beat in scan mode");

    // functional mode again
    assert_dsp_reset();
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    #1;
    scan_mode = 1'b0;
    scan_running = 0;
    repeat (20) @(posedge clk_root);
    release_dsp_reset(2);
    wait_dsp_ready(ready_at);
    expect_register(ADDRESS_THRESHOLD, 32'h0000_FF00, "THRESHOLD after rst_n in functional mode");
    expect_register(ADDRESS_RESULT + 12'(4 * 321), 32'h5CA7_C10C, "RESULT[321] kept through both resets");

    scene = new(32'd121);
    scene.channel(2, 64);
    scene.noise = 200.0;
    scene.burst(2, 0, 2, 0, 1, 9000.0, 45.0);
    load_table('{header_word(0, 1, 0), descriptor_word(323, 2, 0, 2)});
    commit();
    send_symbols(0, 1);
    wait_sent();
    drain();
    check(detections_matched == 2, $sformatf("%0d records after scan mode", detections_matched));
    final_checks('{321, 323});
  endtask


  // Counter clears
  // A clear that meets counted events is placed by its outcome. The model
  // holds every group from just before the write until the count after it has
  // been read, and the clear then goes in among the held groups where it gives
  // that count.

  function automatic int model_count(logic [11:0] address);
    if (address == ADDRESS_BUSY_COUNT) return model.busy_count;
    if (address == ADDRESS_FULL_COUNT) return model.full_count;
    return model.abort_count;
  endfunction

  function automatic void set_model_count(logic [11:0] address, int value);
    if (address == ADDRESS_BUSY_COUNT) model.busy_count = value;
    else if (address == ADDRESS_FULL_COUNT) model.full_count = value;
    else model.abort_count = value;
  endfunction

  function automatic string counter_name(logic [11:0] address);
    if (address == ADDRESS_BUSY_COUNT) return "BUSY_COUNT";
    if (address == ADDRESS_FULL_COUNT) return "FULL_COUNT";
    return "ABORT_COUNT";
  endfunction

  // Every event sampled after the write ended must be kept, and every one
  // sampled at or before the edge that preceded its start must be cleared.
  // Returns the events kept; first_event is the edge of the first held event.
  function automatic int place_clear(logic [11:0] address, logic [31:0] count,
                                     longint write_start, longint write_end,
                                     output longint first_event, output int held_events);
    int weights [$];
    longint edges [$];
    int tail = 0, must_keep = 0, may_keep = 0;
    bit placed = (count == 0);

    // held events, counted from a clear before all of them
    void'(model.apb_write(address, 32'd0));
    while (held_groups.size() > 0) begin
      int previous = model_count(address);
      edges.push_back(held_edges[0]);
      model.group(held_groups.pop_front(), held_edges.pop_front());
      weights.push_back(model_count(address) - previous);
    end
    model_hold = 0;

    first_event = -1;
    held_events = 0;
    foreach (weights[n]) begin
      if (weights[n] == 0) continue;
      if (first_event < 0) first_event = edges[n];
      held_events += weights[n];
      if (edges[n] > write_start) may_keep += weights[n];
      if (edges[n] > write_end) must_keep += weights[n];
    end
    for (int n = weights.size() - 1; n >= 0; n--) begin
      tail += weights[n];
      if (count == tail) placed = 1;
    end

    if (!placed || count < must_keep || count > may_keep)
      fail($sformatf("%s reads %0d after its clear; the held events allow %0d to %0d, in steps of whole groups",
                     counter_name(address), count, must_keep, may_keep));
    set_model_count(address, int'(count));
    return int'(count);
  endfunction

  longint clear_write_start;
  longint clear_write_end;
  int     clear_prior;

  // A clear once groups_left groups are still to be sent
  task automatic begin_clear(logic [11:0] address, logic [31:0] data, int groups_left = 0);
    logic [31:0] unused;
    bit error;
    while (stimulus.size() > groups_left) @(quarter_edge);
    clear_prior = model_count(address);
    model_hold = 1;
    apb_transfer(1'b1, address, data, unused, error);
    clear_write_start = apb_start_edge;
    clear_write_end = apb_end_edge;
    check(!error && apb_cycles > 2,
          $sformatf("clear of %s with data 0x%08h crosses and ends without pslverr (%0d pclk cycles)",
                    counter_name(address), data, apb_cycles));
  endtask

  // Once the traffic has ended, read the count and place the clear
  task automatic end_clear(logic [11:0] address, output int kept, output int held_events);
    logic [31:0] count;
    bit error;
    longint first_event;
    wait_sent();
    repeat (4) @(quarter_edge);
    apb_transfer(1'b0, address, 32'd0, count, error);
    if (error || count[31:16] !== 16'd0)
      fail($sformatf("read of %s after its clear: pslverr %b data 0x%08h", counter_name(address), error, count));
    kept = place_clear(address, count, clear_write_start, clear_write_end, first_event, held_events);
    compare_outputs();
  endtask

  task automatic send_copies(group_t groups [$], int copies = 1);
    repeat (copies) begin
      while (stimulus.size() > 512) @(quarter_edge);
      foreach (groups[n]) stimulus.push_back('{valid: 1'b1, group: groups[n]});
    end
  endtask

  task automatic send_run(int channel, int symbol, bit map_start);
    group_t groups [$];
    scene.run(channel, symbol, map_start, groups);
    send(groups);
  endtask

  // symbols of the set channels within the current MAP
  task automatic send_continued(int first_symbol, int last_symbol);
    for (int symbol = first_symbol; symbol <= last_symbol; symbol++)
      foreach (scene.channel_order[n]) send_run(scene.channel_order[n], symbol, 0);
  endtask


  // counter_clear: each counter cleared in mid-traffic, with events before and after
  task automatic run_counter_clear();
    logic [27:0] words [$];
    int kept, held;

    // BUSY_COUNT while a stalled tap lane holds the store searching
    scene = new(32'd131);
    scene.channel(0, 128);
    scene.channel(1, 64);
    scene.channel(2, 64);
    scene.noise = 300.0;
    scene.burst(0, 0, 8, 0, 0, 9000.0, -45.0, 0.2);
    scene.burst(1, 0, 1, 1, 2, 8000.0, 70.0);
    scene.burst(1, 2, 1, 1, 2, 7000.0, -20.0);
    scene.burst(2, 1, 2, 0, 3, 10000.0, 15.0);
    load_table('{
      header_word(0, 0, 1),
      descriptor_word(400, 0, 0, 8),
      header_word(1, 1, 1),
      descriptor_word(401, 1, 0, 1),
      descriptor_word(402, 1, 2, 1),
      header_word(0, 2, 0),
      descriptor_word(403, 2, 1, 2)});
    commit();
    tap_mode = TAP_HOLD;
    model.hold_search = 1;
    for (int map = 0; map < 4; map++) send_symbols(0, 3);
    begin_clear(ADDRESS_BUSY_COUNT, 32'h0000_0000, 330);
    end_clear(ADDRESS_BUSY_COUNT, kept, held);
    check(clear_prior > 0 && kept > 0,
          $sformatf("BUSY_COUNT cleared from %0d among traffic; %0d of %0d events in and after the write kept",
                    clear_prior, kept, held));
    send_symbols(0, 3);
    wait_sent();
    expect_register(ADDRESS_BUSY_COUNT, model.busy_count, "BUSY_COUNT counts on after the clear");
    tap_mode = TAP_MOSTLY;
    drain(8000);
    wait_store_idle();
    model.end_search();
    model.hold_search = 0;

    // FULL_COUNT while sixteen stored probes fill the list
    scene = new(32'd132);
    scene.channel(0, 256);
    scene.channel(1, 64);
    scene.channel_size[3] = 4;
    scene.noise = 250.0;
    words.push_back(header_word(0, 3, 1));
    for (int n = 0; n < 16; n++) begin
      words.push_back(descriptor_word(410 + n, 0, n, 1));
      scene.burst(0, n, 1, 0, 5, 6000.0 + 200.0 * n, 12.0 * n - 90.0, 0.1 * n);
    end
    for (int symbol = 1; symbol <= 5; symbol++) begin
      words.push_back(header_word(symbol, 0, 1));
      words.push_back(descriptor_word(424 + 2 * symbol, 1, 0, 1));
      words.push_back(descriptor_word(425 + 2 * symbol, 1, 2, 1));
    end
    scene.burst(1, 0, 1, 1, 5, 9000.0, 33.0);
    load_table(words);
    commit();
    send_symbols(0, 5);
    begin_clear(ADDRESS_FULL_COUNT, 32'hFFFF_FFFF, 200);
    end_clear(ADDRESS_FULL_COUNT, kept, held);
    check(clear_prior > 0 && kept > 0,
          $sformatf("FULL_COUNT cleared from %0d among traffic; %0d of %0d events in and after the write kept",
                    clear_prior, kept, held));
    drain();

    // the next MAP start discards the sixteen
    send_run(3, 0, 1);
    wait_sent();
    wait_store_idle();
    expect_register(ADDRESS_ABORT_COUNT, model.abort_count, "ABORT_COUNT after the sixteen are discarded");

    // ABORT_COUNT over MAPs that cut a window of four repeats
    scene = new(32'd133);
    scene.channel(0, 48);
    scene.channel(1, 32);
    scene.channel_size[3] = 4;
    scene.noise = 250.0;
    scene.burst(0, 0, 3, 0, 1, 9000.0, 55.0);
    scene.burst(1, 0, 2, 0, 1, 8000.0, -75.0);
    load_table('{
      header_word(0, 2, 1),
      descriptor_word(440, 0, 0, 1),
      descriptor_word(441, 0, 1, 1),
      descriptor_word(442, 0, 2, 1),
      header_word(0, 1, 0),
      descriptor_word(443, 1, 0, 2)});
    commit();
    for (int map = 0; map < 5; map++) begin
      // the window opens only once the discarded probes have left the store
      send_run(3, 0, 1);
      wait_sent();
      wait_store_idle();
      if (map == 4) break;
      send_continued(0, 1);
      if (map == 2) begin_clear(ADDRESS_ABORT_COUNT, 32'h0001_0000, 20);
      wait_sent();
    end
    end_clear(ADDRESS_ABORT_COUNT, kept, held);
    check(clear_prior > 0 && kept > 0,
          $sformatf("ABORT_COUNT cleared from %0d among traffic; %0d of %0d events in and after the write kept",
                    clear_prior, kept, held));
    drain();
    final_checks('{400, 401, 402, 403, 410, 425, 426, 435, 440, 442, 443});
  endtask


  // clear_race: a clear against one counted event, swept one quarter cycle at a time
  // Each write starts 1.0 to 1.25 ns after a quarter edge, so that it reaches
  // clk_quarter a fixed number of quarter cycles later, and the event steps
  // past it. The step whose event falls in the clear's own cycle is the first
  // that keeps it.

  typedef struct {
    longint distance;
    int     kept;
    int     weight;
  } race_t;

  task automatic race_clear(logic [11:0] address, int offset, group_t groups [$], output race_t step);
    logic [31:0] data, count;
    bit error, read_error;
    longint write_start, write_end, first_event;

    model_hold = 1;
    do @(posedge pclk);
    while ($realtime - quarter_edge_time < 1.0 || $realtime - quarter_edge_time >= 1.25);
    fork
      begin
        // 16 pclk cycles are 45 quarter cycles, so the phase stays
        repeat (16) @(posedge pclk);
        #1;
        apb_transfer(1'b1, address, {4{8'(offset)}}, data, error, 1);
        write_start = apb_start_edge;
        write_end = apb_end_edge;
      end
      begin
        repeat (45 + offset) @(quarter_edge);
        foreach (groups[n]) stimulus.push_back('{valid: 1'b1, group: groups[n]});
      end
    join
    wait_sent();
    apb_transfer(1'b0, address, 32'd0, count, read_error);
    if (error || read_error || count[31:16] !== 16'd0)
      fail($sformatf("%s clear and read at offset %0d: pslverr %b and %b, data 0x%08h",
                     counter_name(address), offset, error, read_error, count));
    step.kept = place_clear(address, count, write_start, write_end, first_event, step.weight);
    step.distance = first_event - write_start;
    compare_outputs();
    $display("%s: event sampled %0d quarter cycles after the write began, which took %0d: %0s (%0d of %0d)",
             counter_name(address), step.distance, write_end - write_start,
             step.kept == 0 ? "cleared" : "kept", step.kept, step.weight);
  endtask

  function automatic void race_summary(logic [11:0] address, race_t steps [$]);
    int cleared = 0, kept = 0;
    longint last_cleared = -1000, first_kept = 1000;
    bit order = 1;
    foreach (steps[n]) begin
      if (steps[n].weight == 0) fail($sformatf("%s sweep step %0d has no event", counter_name(address), n));
      if (steps[n].kept == 0) begin
        cleared++;
        if (steps[n].distance > last_cleared) last_cleared = steps[n].distance;
        if (kept > 0) order = 0;
      end else begin
        kept++;
        if (steps[n].distance < first_kept) first_kept = steps[n].distance;
      end
    end
    check(cleared > 0 && kept > 0 && order && first_kept == last_cleared + 1,
          $sformatf("%s: events sampled up to %0d quarter cycles after the write began are cleared, from %0d on kept (%0d and %0d steps)",
                    counter_name(address), last_cleared, first_kept, cleared, kept));
  endfunction

  task automatic run_clear_race();
    int offsets [$];
    race_t steps [$], step;
    group_t groups [$];
    logic [27:0] words [$];
    logic [31:0] data;
    for (int offset = -3; offset <= 22; offset++) offsets.push_back(offset);

    scene = new(32'd141);
    scene.channel(0, 256);
    scene.channel(1, 32);
    scene.channel(2, 16);
    scene.channel_size[3] = 4;
    scene.noise = 250.0;
    scene.burst(0, 0, 8, 0, 0, 9000.0, 20.0);
    scene.burst(1, 0, 1, 0, 0, 8000.0, 60.0);
    scene.burst(2, 0, 1, 0, 0, 8000.0, -60.0);

    // BUSY_COUNT: a stalled tap lane holds the store searching; every step
    // starts a MAP whose first group counts once before the race
    load_table('{
      header_word(0, 0, 1),
      descriptor_word(450, 0, 0, 8),
      descriptor_word(451, 1, 0, 1),
      descriptor_word(452, 2, 0, 1)});
    commit();
    tap_mode = TAP_HOLD;
    model.hold_search = 1;
    scene.channel_size[0] = 128;
    send_run(0, 0, 1);
    wait_sent();
    read_register(ADDRESS_STATUS, data);
    foreach (offsets[n]) begin
      send_run(1, 0, 1);
      wait_sent();
      read_register(ADDRESS_BUSY_COUNT, data);
      if (data == 0) fail("BUSY_COUNT is 0 before the race");
      scene.run(2, 0, 0, groups);
      race_clear(ADDRESS_BUSY_COUNT, offsets[n], groups, step);
      groups.delete();
      steps.push_back(step);
    end
    race_summary(ADDRESS_BUSY_COUNT, steps);
    tap_mode = TAP_ALWAYS;
    drain(8000);
    wait_store_idle();
    model.end_search();
    model.hold_search = 0;

    // FULL_COUNT: sixteen probes stored in a window of eight repeats fill the list
    words.push_back(header_word(0, 3, 1));
    for (int n = 0; n < 16; n++) words.push_back(descriptor_word(460 + n, 0, n, 1));
    words.push_back(descriptor_word(476, 1, 0, 1));
    words.push_back(descriptor_word(477, 2, 0, 1));
    load_table(words);
    commit();
    scene.channel_size[0] = 256;
    send_run(0, 0, 1);
    wait_sent();
    steps.delete();
    foreach (offsets[n]) begin
      send_run(1, 0, 0);
      wait_sent();
      read_register(ADDRESS_FULL_COUNT, data);
      if (data == 0) fail("FULL_COUNT is 0 before the race");
      scene.run(2, 0, 0, groups);
      race_clear(ADDRESS_FULL_COUNT, offsets[n], groups, step);
      groups.delete();
      steps.push_back(step);
    end
    race_summary(ADDRESS_FULL_COUNT, steps);
    send_run(3, 0, 1);
    wait_sent();
    wait_store_idle();
    drain();

    // ABORT_COUNT: two probes discarded before the race, three at the MAP start that meets it
    load_table('{
      header_word(0, 1, 1),
      descriptor_word(480, 1, 0, 1),
      descriptor_word(481, 1, 1, 1),
      descriptor_word(482, 0, 0, 1),
      descriptor_word(483, 0, 1, 1),
      descriptor_word(484, 0, 2, 1)});
    commit();
    scene.channel_size[0] = 48;
    send_run(3, 0, 1);
    wait_sent();
    steps.delete();
    foreach (offsets[n]) begin
      wait_store_idle();
      send_run(1, 0, 0);
      send_run(3, 0, 1);
      wait_sent();
      wait_store_idle();
      read_register(ADDRESS_ABORT_COUNT, data);
      if (data == 0) fail("ABORT_COUNT is 0 before the race");
      send_run(0, 0, 0);
      wait_sent();
      scene.run(3, 0, 1, groups);
      race_clear(ADDRESS_ABORT_COUNT, offsets[n], groups, step);
      groups.delete();
      if (step.weight != 3) fail($sformatf("the MAP start discarded %0d probes, not 3", step.weight));
      steps.push_back(step);
    end
    race_summary(ADDRESS_ABORT_COUNT, steps);
    wait_store_idle();
    drain();
    final_checks('{450, 451, 452, 460, 475, 476, 477, 480, 481, 482, 484});
  endtask


  // clear_saturated: BUSY_COUNT driven to 0xFFFF by 63 probe slots per MAP
  // while a stalled tap lane holds the store searching, then cleared in traffic
  task automatic run_clear_saturated();
    group_t map [$];
    logic [27:0] words [$];
    int kept, held;
    scene = new(32'd151);
    scene.channel(0, 128);
    scene.channel(1, 1008);
    scene.noise = 300.0;
    scene.burst(0, 0, 8, 0, 0, 9000.0, 20.0, 0.4);
    scene.burst(1, 0, 63, 0, 0, 4000.0, -35.0, 1.0);

    load_table('{header_word(0, 0, 1), descriptor_word(500, 0, 0, 8)});
    commit();
    tap_mode = TAP_HOLD;
    model.hold_search = 1;
    send_run(0, 0, 1);
    wait_sent();

    words.push_back(header_word(0, 0, 1));
    for (int n = 0; n < 63; n++) words.push_back(descriptor_word(n, 1, n, 1));
    load_table(words);
    commit();
    scene.run(1, 0, 1, map);

    // 1040 MAPs of 63 events stop 15 short of the limit
    send_copies(map, 1040);
    wait_sent();
    expect_register(ADDRESS_BUSY_COUNT, 65520, "BUSY_COUNT 15 below saturation");
    send_copies(map);
    wait_sent();
    expect_register(ADDRESS_BUSY_COUNT, 32'h0000_FFFF, "BUSY_COUNT saturated after 63 more events");
    send_copies(map);
    wait_sent();
    expect_register(ADDRESS_BUSY_COUNT, 32'h0000_FFFF, "BUSY_COUNT stays saturated");

    // clear among the events of the next two MAPs
    send_copies(map, 2);
    begin_clear(ADDRESS_BUSY_COUNT, 32'h0000_FFFF, 300);
    end_clear(ADDRESS_BUSY_COUNT, kept, held);
    check(clear_prior == 65535 && kept > 0 && kept < held,
          $sformatf("saturated BUSY_COUNT cleared among traffic; %0d of %0d events in and after the write kept", kept, held));
    send_copies(map);
    wait_sent();
    expect_register(ADDRESS_BUSY_COUNT, kept + 63, "BUSY_COUNT counts from the cleared value");

    tap_mode = TAP_ALWAYS;
    drain(8000);
    wait_store_idle();
    model.end_search();
    final_checks('{500, 0, 31, 62});
  endtask


  // clear_saturated_list: FULL_COUNT and ABORT_COUNT driven to 0xFFFF by MAPs
  // in which sixteen probes are stored and cut, and sixteen more find the list full

  task automatic list_round(group_t start [$], group_t stored [$], group_t refused [$]);
    send_copies(start);
    wait_sent();
    wait_store_idle();
    send_copies(stored);
    send_copies(refused);
  endtask

  task automatic run_clear_saturated_list();
    group_t start [$], stored [$], refused [$];
    logic [27:0] words [$];
    int kept, held;
    scene = new(32'd171);
    scene.channel(0, 256);
    scene.channel(1, 256);
    scene.channel_size[3] = 4;
    scene.noise = 300.0;
    scene.burst(0, 0, 16, 0, 0, 5000.0, 25.0, 0.3);
    scene.burst(1, 0, 16, 0, 0, 5000.0, -25.0, 0.9);
    words.push_back(header_word(0, 1, 1));
    for (int n = 0; n < 16; n++) words.push_back(descriptor_word(360 + n, 0, n, 1));
    for (int n = 0; n < 16; n++) words.push_back(descriptor_word(376 + n, 1, n, 1));
    load_table(words);
    commit();
    scene.run(3, 0, 1, start);
    scene.run(0, 0, 0, stored);
    scene.run(1, 0, 0, refused);

    // each MAP start discards the sixteen of the MAP before
    repeat (4095) list_round(start, stored, refused);
    wait_sent();
    expect_register(ADDRESS_FULL_COUNT, 65520, "FULL_COUNT 15 below saturation");
    expect_register(ADDRESS_ABORT_COUNT, 65504, "ABORT_COUNT 31 below saturation");
    list_round(start, stored, refused);
    wait_sent();
    expect_register(ADDRESS_FULL_COUNT, 32'h0000_FFFF, "FULL_COUNT saturated by 16 more events");
    expect_register(ADDRESS_ABORT_COUNT, 65520, "ABORT_COUNT 15 below saturation");
    list_round(start, stored, refused);
    wait_sent();
    expect_register(ADDRESS_FULL_COUNT, 32'h0000_FFFF, "FULL_COUNT stays saturated");
    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT saturated by 16 discards at one MAP start");

    // FULL_COUNT cleared among its events, ABORT_COUNT just before a MAP start
    send_copies(start);
    wait_sent();
    wait_store_idle();
    send_copies(stored);
    send_copies(refused);
    begin_clear(ADDRESS_FULL_COUNT, 32'h1234_5678, 40);
    end_clear(ADDRESS_FULL_COUNT, kept, held);
    check(clear_prior == 65535 && kept > 0 && kept < held,
          $sformatf("saturated FULL_COUNT cleared among traffic; %0d of %0d events in and after the write kept", kept, held));
    begin_clear(ADDRESS_ABORT_COUNT, 32'h0000_0000, 0);
    send_copies(start);
    wait_sent();
    wait_store_idle();
    end_clear(ADDRESS_ABORT_COUNT, kept, held);
    check(clear_prior == 65535 && kept == 16,
          $sformatf("saturated ABORT_COUNT cleared; %0d of %0d discards after the write kept", kept, held));

    // both count from the cleared values
    send_copies(stored);
    send_copies(refused);
    send_copies(start);
    wait_sent();
    wait_store_idle();
    drain();
    final_checks('{360, 375, 376, 391});
  endtask


  // clear_reset: counter clears during rst_n, in flight when it asserts, and just after it

  task automatic count_aborts();
    load_table('{
      header_word(0, 1, 1),
      descriptor_word(505, 0, 0, 1),
      descriptor_word(506, 0, 1, 1),
      descriptor_word(507, 0, 2, 1)});
    commit();
    send_run(3, 0, 1);
    wait_sent();
    wait_swap();
    send_run(0, 0, 0);
    send_run(3, 0, 1);
    wait_sent();
    wait_store_idle();
    expect_register(ADDRESS_ABORT_COUNT, 3, "ABORT_COUNT before the reset");
  endtask

  task automatic run_clear_reset();
    logic [11:0] counters [3] = '{ADDRESS_BUSY_COUNT, ADDRESS_FULL_COUNT, ADDRESS_ABORT_COUNT};
    string names [3] = '{"setup", "first access cycle", "late wait"};
    int delays [3] = '{0, 1, 5};
    logic [31:0] data;
    bit error;
    realtime ready_at;

    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error);
    check(!error && data === 32'h4152_4E02 && apb_cycles == 2,
          $sformatf("ID reads 0x%08h (block 0x%06h, revision %0d) in %0d pclk cycles",
                    data, data[31:8], data[7:0], apb_cycles));

    scene = new(32'd161);
    scene.channel(0, 48);
    scene.channel_size[3] = 4;
    scene.noise = 250.0;
    scene.burst(0, 0, 3, 0, 1, 9000.0, -25.0);
    count_aborts();

    // refused on the pclk side while DSP_STATUS shows the reset
    assert_dsp_reset();
    repeat (6) @(posedge pclk);
    apb_transfer(1'b0, ADDRESS_DSP_STATUS, 32'd0, data, error);
    check(!error && data === 32'd1, $sformatf("DSP_STATUS during rst_n: pslverr %b data 0x%08h", error, data));
    foreach (counters[n]) begin
      apb_transfer(1'b1, counters[n], 32'hFFFF_FFFF, data, error);
      check(error && apb_cycles == 2,
            $sformatf("%s clear during rst_n fails in %0d pclk cycles", counter_name(counters[n]), apb_cycles));
    end
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error);
    check(!error && data === 32'h4152_4E02, $sformatf("ID during rst_n reads 0x%08h", data));

    // the first pclk cycle after rst_n rises, and the first access once ready
    release_dsp_reset(0);
    apb_transfer(1'b1, ADDRESS_ABORT_COUNT, 32'd0, data, error, 1);
    check(error ? apb_cycles == 2 : apb_cycles > 2,
          $sformatf("ABORT_COUNT clear as rst_n rises: pslverr %b in %0d pclk cycles", error, apb_cycles));
    wait_dsp_ready(ready_at);
    apb_transfer(1'b1, ADDRESS_FULL_COUNT, 32'h8000_0001, data, error, 1);
    check(!error && apb_cycles > 2,
          $sformatf("first access once ready: FULL_COUNT clear pslverr %b in %0d pclk cycles", error, apb_cycles));
    foreach (counters[n]) expect_register(counters[n], 0, $sformatf("%s after rst_n", counter_name(counters[n])));

    // rst_n asserts while a clear is in flight
    foreach (delays[n]) begin
      bit in_flight;
      count_aborts();
      fork
        apb_transfer(1'b1, ADDRESS_ABORT_COUNT, 32'h5A5A_5A5A, data, error);
        begin
          @(apb_started);
          repeat (delays[n]) @(posedge pclk);
          #2;
          in_flight = apb_busy;
          assert_dsp_reset();
        end
      join
      // late in the access the answer may come back before the reset is seen
      if (n < 2)
        check(in_flight && error, $sformatf("rst_n in the %s phase of a clear ends it with pslverr (%b, cycle %0d)",
                                            names[n], error, apb_cycles));
      else
        check(in_flight, $sformatf("rst_n in the %s phase of a clear ends it with pslverr %b in cycle %0d",
                                   names[n], error, apb_cycles));
      repeat (5) @(posedge pclk);
      release_dsp_reset(n + 1);
      wait_dsp_ready(ready_at);
      foreach (counters[c])
        expect_register(counters[c], 0, $sformatf("%s after a clear cut by rst_n in the %s phase",
                                                  counter_name(counters[c]), names[n]));
    end

    // counting and clearing work again
    count_aborts();
    write_register(ADDRESS_ABORT_COUNT, 32'h0000_0003);
    expect_register(ADDRESS_ABORT_COUNT, 0, "ABORT_COUNT cleared after the resets");
    send_run(0, 0, 0);
    send_run(3, 0, 1);
    wait_sent();
    wait_store_idle();
    drain();
    final_checks('{505, 506, 507});
  endtask


  // map_start_search: the first group of a MAP discards the last open probe,
  // which starts a search, and is also the first group of a probe slot
  task automatic run_map_start_search();
    scene = new(32'd181);
    scene.channel(0, 64);
    scene.channel(1, 64);
    scene.noise = 100.0;
    scene.burst(0, 0, 1, 0, 1, 9000.0, 30.0, 0.4);
    scene.burst(1, 2, 1, 1, 2, 8000.0, -50.0, 1.3);
    load_table('{
      header_word(0, 1, 1),
      descriptor_word(10, 0, 0, 1),
      header_word(1, 1, 1),
      descriptor_word(11, 1, 2, 1)});
    commit();
    tap_mode = TAP_HOLD;
    model.hold_search = 1;

    // MAP A ends with probe 10 complete and probe 11 open
    send_run(0, 0, 1);
    send_run(1, 0, 0);
    send_run(1, 1, 0);
    send_run(0, 1, 0);
    wait_sent();
    expect_register(ADDRESS_STATUS, 32'h0000_0025, "STATUS at the end of MAP A (averaging, 2 probes)");

    // MAP B starts on probe 10's slot
    send_run(0, 0, 1);
    wait_sent();
    expect_register(ADDRESS_ABORT_COUNT, 32'd1, "ABORT_COUNT after the start of MAP B");
    expect_register(ADDRESS_BUSY_COUNT, 32'd1, "BUSY_COUNT after the start of MAP B");
    expect_register(ADDRESS_STATUS, 32'h0000_0029, "STATUS after the start of MAP B (searching, 2 probes)");

    // probe 10 of MAP A is searched and sends its taps
    tap_mode = TAP_ALWAYS;
    drain();
    wait_store_idle();
    model.end_search();
    model.hold_search = 0;
    check(searches_matched == 1 && beats_matched == 4 && beats_seen == 4,
          $sformatf("search record and 4 tap beats of probe 10 (%0d search records and %0d of %0d tap beats matched)",
                    searches_matched, beats_matched, beats_seen));

    // the same two MAPs with the tap lane free, so the model ends its search within the group
    send_run(0, 0, 1);
    send_run(1, 0, 0);
    send_run(1, 1, 0);
    send_run(0, 1, 0);
    send_run(0, 0, 1);
    wait_sent();
    drain();
    wait_store_idle();
    expect_register(ADDRESS_BUSY_COUNT, 32'd2, "BUSY_COUNT after the second start of MAP B");
    check(searches_matched == 2 && beats_matched == 8, $sformatf("%0d of 2 search records, %0d of 8 tap beats", searches_matched, beats_matched));
    final_checks('{10, 11});
  endtask


  // stale_entry: a probe whose first repeats give no detection result, in a
  // list entry that last held a passing probe
  task automatic run_stale_entry();
    logic [63:0] search = '0;
    int repeats_seen = 0;
    scene = new(32'd191);
    scene.channel(0, 512);
    scene.noise = 300.0;
    write_register(ADDRESS_THRESHOLD, 32'd120);

    // list entry 0 holds a passing probe first
    load_table('{header_word(0, 0, 1), descriptor_word(170, 0, 4, 2)});
    commit();
    scene.burst(0, 4, 2, 0, 0, 9000.0, 40.0, 0.2);
    send_symbols(0, 0);
    wait_sent();
    drain();
    wait_store_idle();
    check(searches_matched == 1 && beats_matched == 8, $sformatf("probe 170 passed and sent %0d of 8 tap beats", beats_matched));

    // The ranging slot has the lower index and takes block 17 in symbols 0
    // and 1, so probe 160 gets results only in repeats 2 and 3, from noise.
    load_table('{
      header_word(0, 1, 0),
      descriptor_word(161, 0, 17, 1),
      header_word(0, 2, 1),
      descriptor_word(160, 0, 16, 2)});
    commit();
    scene.clear();
    scene.burst(0, 17, 1, 0, 1, 9000.0, -60.0, 1.1);
    send_symbols(0, 3);
    wait_sent();
    drain();
    wait_store_idle();

    foreach (record_log[n]) begin
      logic [63:0] record = record_log[n].data;
      if (record[63] && record[62:54] == 160) search = record;
      if (!record[63] && record[62:54] == 160) begin
        repeats_seen |= 1 << record[48:46];
        if (record[53]) fail($sformatf("probe 160 passed in repeat %0d: %s", record[48:46], describe(record)));
      end
    end
    check(repeats_seen == 4'b1100, $sformatf("probe 160 has detection records of repeats 2 and 3 alone (mask %04b)", repeats_seen));
    check(search === 64'hA800_0000_0000_0000,
          $sformatf("probe 160 search record %016h (expected a800000000000000, not detected)", search));
    check(beats_seen == 8, $sformatf("no tap beats for probe 160 (%0d tap beats after probe 170's 8)", beats_seen - 8));
    final_checks('{170, 160, 161});
  endtask


  // apb_short_reset: short rst_n pulses early in a write that crosses
  // The setup phase starts 0.7 ns after a pclk edge, so the block samples the
  // access 9.3 ns later. rst_n falls position ns into the access and stays
  // low for width ns. Once DSP_STATUS reads 0 the register is read at once.
  task automatic short_reset_write(logic [11:0] address, logic [31:0] value, real position, real width,
                                   output bit error, output logic [31:0] after);
    logic [31:0] data;
    bit read_error;
    realtime ready_at;
    @(posedge pclk);
    #0.7;
    fork
      apb_transfer(1'b1, address, value, data, error, 1);
      begin
        #(position);
        assert_dsp_reset();
        #(width);
        end_dsp_reset();
      end
    join
    wait_dsp_ready(ready_at);
    apb_transfer(1'b0, address, 32'd0, after, read_error, 1);
    if (read_error) fail($sformatf("first access once ready: read of 0x%03h ends with pslverr", address));
  endtask

  // A write that completes is answered before rst_n falls, so the reset
  // clears it too. Either way the register must read its reset value.
  task automatic run_apb_short_reset();
    int widths [$] = '{1, 2, 3, 5, 7, 9, 10, 12, 14, 16, 18, 20};
    int control_widths [$] = '{1, 3, 5, 9, 12};
    int trials = 0, changed = 0;
    logic [31:0] data;
    bit error;

    // the case as first seen
    short_reset_write(ADDRESS_THRESHOLD, 32'h0000_2222, 2.7, 4.9, error, data);
    check(error && data === 32'h0000_FF00,
          $sformatf("rst_n from 2.7 to 7.6 ns into a THRESHOLD write: pslverr %b, then THRESHOLD reads 0x%08h (expected pslverr 1, 0x0000ff00)",
                    error, data));
    short_reset_write(ADDRESS_CONTROL, 32'd1, 2.7, 4.9, error, data);
    check(error && data === 32'd0,
          $sformatf("rst_n from 2.7 to 7.6 ns into a write of 1 to CONTROL: pslverr %b, then CONTROL reads 0x%08h (expected pslverr 1, 0)",
                    error, data));

    // positions 0 to 29.7 ns in steps of 2.7 ns
    foreach (widths[w]) begin
      int refused = 0, acted = 0;
      for (int p = 0; p < 12; p++) begin
        short_reset_write(ADDRESS_THRESHOLD, 32'h0000_2222, 2.7 * p, widths[w] * root_period, error, data);
        refused += error;
        trials++;
        if (data !== 32'h0000_FF00) begin
          acted++;
          fail($sformatf("rst_n %0.1f ns into a THRESHOLD write for %0d root cycles: pslverr %b, then THRESHOLD reads 0x%08h, expected 0x0000ff00",
                         2.7 * p, widths[w], error, data));
        end
      end
      $display("rst_n of %0d root cycles: %0d of 12 THRESHOLD writes ended with pslverr, %0d changed THRESHOLD",
               widths[w], refused, acted);
      changed += acted;
    end

    foreach (control_widths[w]) begin
      int refused = 0, acted = 0;
      for (int p = 0; p < 12; p++) begin
        short_reset_write(ADDRESS_CONTROL, 32'd1, 2.7 * p, control_widths[w] * root_period, error, data);
        refused += error;
        trials++;
        if (data !== 32'd0) begin
          acted++;
          fail($sformatf("rst_n %0.1f ns into a write of 1 to CONTROL for %0d root cycles: pslverr %b, then CONTROL reads 0x%08h, expected 0",
                         2.7 * p, control_widths[w], error, data));
        end
      end
      $display("rst_n of %0d root cycles: %0d of 12 CONTROL writes ended with pslverr, %0d left COMMIT set",
               control_widths[w], refused, acted);
      changed += acted;
    end
    check(changed == 0, $sformatf("%0d of %0d writes met by a short rst_n acted after the reset", changed, trials));

    // the crossing still works
    write_register(ADDRESS_THRESHOLD, 32'h0000_0321);
    expect_register(ADDRESS_THRESHOLD, 32'h0000_0321, "THRESHOLD after the sweep");
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after the sweep");
  endtask


  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", root_period));
    $display("test %s, clk_root period %0.6f ns", test, root_period);
    start_up();
    case (test)
      "workload":      run_workload();
      "resets":        run_resets();
      "qphase":        run_qphase();
      "apb_reset":     run_apb_reset();
      "slow_tap":      run_slow_tap();
      "swap_race":     run_swap_race();
      "probe_mix":     run_probe_mix();
      "full_scale":    run_full_scale();
      "before_commit": run_before_commit();
      "overlap":       run_overlap();
      "result_race":   run_result_race();
      "scan_clock":    run_scan_clock();
      "counter_clear":   run_counter_clear();
      "clear_race":      run_clear_race();
      "clear_saturated": run_clear_saturated();
      "clear_saturated_list": run_clear_saturated_list();
      "clear_reset":     run_clear_reset();
      "map_start_search": run_map_start_search();
      "stale_entry":     run_stale_entry();
      "apb_short_reset": run_apb_short_reset();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
