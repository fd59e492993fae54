// Unit testbench for egress
`timescale 1ps/1ps
module egress_tb;

  logic         root_clk = 1'b0;
  logic         quarter_clk = 1'b0;
  logic         root_reset = 1'b1;
  logic         quarter_reset = 1'b1;
  logic [1:0]   phase = 2'd3;
  logic         det_valid = 1'b0;
  logic [8:0]   det_modem = '0;
  logic [2:0]   det_channel = '0;
  logic         det_kind = 1'b0;
  logic [2:0]   det_repeat = '0;
  logic         det_detected = 1'b0;
  logic [15:0]  det_metric = '0;
  logic [15:0]  det_timing = '0;
  logic [13:0]  det_power = '0;
  logic         search_record_valid = 1'b0;
  logic [63:0]  search_record = '0;
  logic         search_record_taken;
  logic         tap_word_valid = 1'b0;
  logic [31:0]  tap_word = '0;
  logic         tap_word_last = 1'b0;
  logic         tap_credit_return;
  logic         result_request = 1'b0;
  logic         result_write = 1'b0;
  logic [8:0]   result_modem = '0;
  logic [31:0]  result_wdata = '0;
  logic         result_done;
  logic [31:0]  result_rdata;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         tap_valid;
  logic [127:0] tap_data;
  logic         tap_last;
  logic         tap_ready = 1'b0;

  logic macro_block = 1'b0;

  egress dut (.*);

  // Clocks
  // Root edge k starts the cycle with phase k % 4, and clk_quarter rises when
  // it is 0. With +divider_flop clk_quarter comes from a flop on the root
  // clock, as in the clock generator, so that in simulation it rises after the
  // root registers have changed. Egress must give the same results both ways.
  bit          divider_flop;
  logic        quarter_divider = 1'b0;
  int unsigned root_edges = 0;

  initial begin
    divider_flop = $test$plusargs("divider_flop");
  end

  always begin
    #444;
    root_clk = 1'b1;
    if (!divider_flop) begin
      quarter_clk = root_edges % 4 == 0 ? 1'b1 : root_edges % 4 == 2 ? 1'b0 : quarter_clk;
    end
    root_edges++;
    #444;
    root_clk = 1'b0;
  end

  always @(posedge root_clk) begin
    phase <= phase + 2'd1;
    if (phase == 2'd3) begin
      quarter_divider <= 1'b1;
    end else if (phase == 2'd1) begin
      quarter_divider <= 1'b0;
    end
  end

  always @(quarter_divider) begin
    if (divider_flop) begin
      quarter_clk = quarter_divider;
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

  // Result word of a record
  function automatic logic [13:0] limit14(input logic [15:0] value);
    if ($signed(value) > 8191) begin
      return 14'h1FFF;
    end
    if ($signed(value) < -8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  function automatic logic [31:0] result_of(input logic [63:0] record);
    logic signed [15:0] score;
    if (record[63]) begin
      return {record[53], 1'b1, limit14(record[47:32]), record[31:24], 3'b000, record[52:48]};
    end
    score = $signed(record[45:30]) >>> 4;
    if (score > 127) begin
      score = 127;
    end
    if (score < -128) begin
      score = -128;
    end
    return {record[53], 1'b0, limit14(record[29:14]), score[7:0], record[13:6]};
  endfunction

  // Test controls
  int  detection_gap_min = 16;
  int  detection_gap_span = 24;
  int  detection_modems = 8;
  bit  detections_on = 1'b0;
  int  search_to_send = 0;
  int  taps_to_send = 0;
  int  tap_pause_percent = 0;
  int  ready_percent = 100;
  bit  apb_on = 1'b0;
  int  apb_modems = 8;

  // Expectations
  int          detection_edge [$];
  logic [63:0] detection_expected [$];
  logic [63:0] search_expected [$];
  logic [128:0] beat_expected [$];
  logic [31:0] table_model [512];
  bit          table_known [512];

  // Root side models of detector, rotator bank and tap unit
  int          cycle = -1;
  int          next_detection = 40;
  int          credits = 32;
  int          pair_left = 0;
  int          probe_taps = 0;
  int          gather_count = 0;
  logic [127:0] gather;
  logic        seen_taken;
  logic        seen_credit;

  always @(posedge root_clk) begin
    cycle++;
    seen_taken  = search_record_taken;
    seen_credit = tap_credit_return;

    #20;

    // Handshakes are counted in the cycle with phase 0
    if (!root_reset && (cycle - 1) % 4 == 0) begin
      if (seen_taken) begin
        check(search_record_valid, "search_record_taken with no record");
        search_record_valid = 1'b0;
      end
      if (seen_credit) begin
        credits += 4;
      end
    end

    // Detection results
    det_valid = 1'b0;
    if (detections_on && cycle >= next_detection) begin
      logic [63:0] record;
      int          first_edge;
      det_valid    = 1'b1;
      det_modem    = 9'($urandom % detection_modems);
      det_channel  = 3'($urandom);
      det_kind     = 1'($urandom);
      det_repeat   = 3'($urandom);
      det_detected = 1'($urandom);
      det_metric   = 16'($urandom);
      det_timing   = 16'($urandom);
      det_power    = 14'($urandom);
      record = {1'b0, det_modem, det_detected, det_kind, det_channel, det_repeat, det_metric, det_timing, det_power};
      // A result is taken by the first quarter edge at least two root edges away.
      first_edge = cycle + 2;
      while (first_edge % 4 != 0) begin
        first_edge++;
      end
      detection_edge.push_back(first_edge + 4);
      detection_expected.push_back(record);
      next_detection = cycle + detection_gap_min + $urandom % detection_gap_span;
    end

    // Search records
    if (!search_record_valid && search_to_send > 0 && $urandom % 8 == 0) begin
      search_record_valid = 1'b1;
      search_record = {1'b1, 9'($urandom % detection_modems), 1'($urandom), 5'($urandom % 24), 16'($urandom), 32'($urandom)};
      search_expected.push_back(search_record);
      search_to_send--;
    end

    // Taps, two per reserved store read
    tap_word_valid = 1'b0;
    tap_word_last  = 1'b0;
    if (pair_left == 0 && taps_to_send > 0 && credits >= 2 && $urandom % 100 >= tap_pause_percent) begin
      credits -= 2;
      pair_left = 2;
    end
    if (pair_left > 0) begin
      tap_word_valid = 1'b1;
      tap_word       = $urandom;
      probe_taps++;
      tap_word_last  = probe_taps % 48 == 0 || taps_to_send == 1;
      gather[32*gather_count +: 32] = tap_word;
      gather_count++;
      if (gather_count == 4) begin
        beat_expected.push_back({tap_word_last, gather});
        gather_count = 0;
      end
      pair_left--;
      taps_to_send--;
    end
  end

  // MAC and APB side, at every clk_quarter edge
  bit          beat_waiting = 1'b0;
  logic [128:0] beat_waiting_data;
  int          beats_taken = 0;
  int          credits_seen = 0;
  int          apb_state = 0;
  int          apb_done_edge = 0;
  logic [31:0] apb_expected;
  int          apb_idle = 0;
  int          apb_accesses = 0;
  int          apb_conflicts = 0;
  int          records_seen = 0;
  int          mac_edge = -1;

  always @(posedge root_clk) begin
    mac_edge++;
    if (mac_edge % 4 == 0) begin
      if (!quarter_reset) begin
        // Record lane
        if (detection_edge.size() > 0 && detection_edge[0] == mac_edge) begin
          void'(detection_edge.pop_front());
          check(rec_valid && rec_data == detection_expected[0], $sformatf("detection record %0d %h, expected %h", rec_valid, rec_data, detection_expected[0]));
          void'(detection_expected.pop_front());
          check(!search_record_taken, "search record taken with a detection record");
        end else if (rec_valid) begin
          check(search_expected.size() > 0 && rec_data == search_expected[0], $sformatf("search record %h unexpected", rec_data));
          check(search_record_taken, "search record without search_record_taken");
          if (search_expected.size() > 0) begin
            void'(search_expected.pop_front());
          end
        end else begin
          check(!search_record_taken, "search_record_taken with no record");
        end
        if (rec_valid) begin
          records_seen++;
        end

        // Tap stream
        if (beat_waiting) begin
          check(tap_valid && {tap_last, tap_data} == beat_waiting_data, "waiting beat dropped or changed");
        end
        if (tap_credit_return) begin
          credits_seen++;
        end
        if (tap_valid && tap_ready) begin
          check(beat_expected.size() > 0 && {tap_last, tap_data} == beat_expected[0], $sformatf("beat %0d differs", beats_taken));
          if (beat_expected.size() > 0) begin
            void'(beat_expected.pop_front());
          end
          beats_taken++;
        end
        beat_waiting      = tap_valid && !tap_ready;
        beat_waiting_data = {tap_last, tap_data};
        check(!dut.u_tap_fifo.push || !(&dut.u_tap_fifo.occupied) || dut.u_tap_fifo.pop, "tap FIFO overflow");

        // Result access model
        // An access is made in the first cycle of its request in which egress
        // writes the other bank or nothing.
        if (apb_state == 1) begin
          check(!result_done, "result_done before the access");
          if (rec_valid && rec_data[54] == result_modem[0]) begin
            apb_conflicts++;
          end else begin
            apb_state     = 2;
            apb_done_edge = mac_edge + 8;
            apb_expected  = table_model[result_modem];
            if (result_write) begin
              table_model[result_modem] = result_wdata;
              table_known[result_modem] = 1'b1;
            end else begin
              check(table_known[result_modem], "read of a word never written");
            end
          end
        end else if (apb_state == 2) begin
          check(result_done == (mac_edge == apb_done_edge), "result_done early or late");
          if (result_done) begin
            if (!result_write) begin
              check(result_rdata == apb_expected, $sformatf("modem %0d read %h, expected %h", result_modem, result_rdata, apb_expected));
            end
            apb_state = 0;
            apb_idle  = 1 + $urandom % 3;
            apb_accesses++;
          end
        end else begin
          check(!result_done, "result_done with no access");
        end
        if (rec_valid) begin
          table_model[rec_data[62:54]] = result_of(rec_data);
          table_known[rec_data[62:54]] = 1'b1;
        end
      end

      #20;
      tap_ready = $urandom % 100 < ready_percent;
      if (apb_state == 0) begin
        result_request = 1'b0;
        if (apb_idle > 0) begin
          apb_idle--;
        end else if (apb_on) begin
          result_modem   = 9'($urandom % apb_modems);
          result_write   = !table_known[result_modem] || $urandom % 3 == 0;
          result_wdata   = $urandom;
          result_request = 1'b1;
          apb_state      = 1;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge root_clk);
    #30;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((search_to_send > 0 || search_record_valid || taps_to_send > 0 || detection_expected.size() > 0 ||
            beat_expected.size() > 0 || apb_state != 0) && guard < 20000) begin
      @(posedge root_clk);
      guard++;
    end
    check(guard < 20000, $sformatf("traffic did not drain: %0d %0d %0d %0d %0d state %0d", search_to_send, search_record_valid, taps_to_send,
                                   detection_expected.size(), beat_expected.size(), apb_state));
    wait_cycles(16);
  endtask

  initial begin
    #2ms;
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    wait_cycles(9);
    root_reset    = 1'b0;
    quarter_reset = 1'b0;
    wait_cycles(8);

    // Detection records alone, modems 0 to 7 so results land on few words
    detections_on = 1'b1;
    wait_cycles(600);
    detections_on = 1'b0;
    drain();

    // Records and search records, with APB accesses on the same words
    detections_on = 1'b1;
    search_to_send = 30;
    apb_on = 1'b1;
    wait_cycles(1500);
    detections_on = 1'b0;
    drain();

    // Taps at full rate with the MAC always ready
    taps_to_send = 192;
    drain();

    // Taps with a slow and stalling MAC, records alongside
    ready_percent = 15;
    tap_pause_percent = 30;
    taps_to_send = 240;
    detections_on = 1'b1;
    search_to_send = 6;
    drain();
    detections_on = 1'b0;
    ready_percent = 0;
    taps_to_send = 96;
    wait_cycles(400);
    check(credits == 0 && beat_expected.size() == 8, "stalled MAC must hold exactly eight beats");
    ready_percent = 60;
    drain();
    apb_on = 1'b0;
    drain();
    check(credits_seen == beats_taken, "one credit per beat");
    check(credits == 32, "all tap credits returned");
    check(apb_conflicts > 0, "no APB access met a result write");

    // Asynchronous reset drops both valids at once
    ready_percent = 0;
    taps_to_send = 8;
    wait_cycles(40);
    search_to_send = 1;
    wait (rec_valid && tap_valid);
    #100;
    quarter_reset = 1'b1;
    root_reset    = 1'b1;
    #1;
    check(!rec_valid && !tap_valid, "valids stay up in reset");

    $display("%0d records, %0d beats, %0d result accesses", records_seen, beats_taken, apb_accesses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
