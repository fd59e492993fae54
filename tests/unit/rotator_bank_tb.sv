// Unit testbench for rotator_bank with tap_unit behind it.
module rotator_bank_tb;
  import arabis_tables_pkg::*;

  parameter int LANES = 4;
  localparam int PASSES = 24 / LANES;
  localparam int TAP_LATENCY = 8;
  localparam longint SEARCH_TIMEOUT = 200000;

  logic   root_clk = 1'b0;
  logic   root_reset = 1'b1;
  logic   reset_sampled = 1'b1;
  logic   [1:0] phase = 2'd0;
  logic   scan_en = 1'b0;
  logic   last_request = 1'b0;
  logic   [10:0] last_word = '0;
  longint reset_cycle = 0;
  longint cycle = 0;

  always #0.5 root_clk = ~root_clk;

  always @(posedge root_clk) begin
    phase <= phase + 2'd1;
    cycle <= cycle + 1;
    reset_sampled <= root_reset;
    if (root_reset) begin
      reset_cycle <= cycle;
    end
  end

  // bank ports
  logic             det_valid = 1'b0;
  logic             det_store = 1'b0;
  logic [3:0]       det_probe = '0;
  logic [2:0]       det_repeat = '0;
  logic             det_detected = 1'b0;
  logic [15:0]      det_metric = '0;
  logic [15:0]      det_timing = '0;
  logic             search_start = 1'b0;
  logic [4:0]       probe_count = '0;
  logic [15:0][7:0] probe_base = '0;
  logic [15:0][7:0] probe_length = '0;
  logic [15:0][8:0] probe_modem = '0;
  logic [15:0]      probe_discarded = '0;
  logic             search_done;
  logic             read_request;
  logic [10:0]      read_word;
  logic             read_valid = 1'b0;
  logic [63:0]      read_data = '0;
  logic             search_record_valid;
  logic [63:0]      search_record;
  logic             search_record_taken = 1'b0;
  logic             tap_credit_return = 1'b0;
  logic             replay_valid;
  logic [15:0]      replay_i;
  logic [15:0]      replay_q;
  logic             replay_last;
  logic             tap_word_valid;
  logic [31:0]      tap_word;
  logic             tap_word_last;

  rotator_bank #(
    .LANES       (LANES),
    .TAP_LATENCY (TAP_LATENCY)
  ) dut (
    .root_clk            (root_clk),
    .root_reset          (root_reset),
    .phase               (phase),
    .scan_en             (scan_en),
    .det_valid           (det_valid),
    .det_store           (det_store),
    .det_probe           (det_probe),
    .det_repeat          (det_repeat),
    .det_detected        (det_detected),
    .det_metric          (det_metric),
    .det_timing          (det_timing),
    .search_start        (search_start),
    .probe_count         (probe_count),
    .probe_base          (probe_base),
    .probe_length        (probe_length),
    .probe_modem         (probe_modem),
    .probe_discarded     (probe_discarded),
    .search_done         (search_done),
    .read_request        (read_request),
    .read_word           (read_word),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .search_record_valid (search_record_valid),
    .search_record       (search_record),
    .search_record_taken (search_record_taken),
    .tap_credit_return   (tap_credit_return),
    .replay_valid        (replay_valid),
    .replay_i            (replay_i),
    .replay_q            (replay_q),
    .replay_last         (replay_last)
  );

  tap_unit taps (
    .root_clk       (root_clk),
    .root_reset     (root_reset),
    .replay_valid   (replay_valid),
    .replay_i       (replay_i),
    .replay_q       (replay_q),
    .replay_last    (replay_last),
    .tap_word_valid (tap_word_valid),
    .tap_word       (tap_word),
    .tap_word_last  (tap_word_last)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // probe plan
  int          plan_count;
  int          plan_base [16];
  int          plan_length [16];
  int          plan_modem [16];
  bit          plan_discarded [16];
  int          plan_repeats [16];
  int          plan_offset [16];
  int          plan_amplitude [16];
  int          plan_noise [16];
  bit          plan_pass [16][8];
  bit          plan_sent [16][8];
  logic [15:0] plan_metric [16][8];
  logic [15:0] plan_timing [16][8];
  bit          plan_detected [16];
  logic [15:0] plan_coarse [16];
  int          plan_phase [16];
  int          ramps_searched = 0;
  int          ramps_found = 0;

  // expected traffic
  typedef struct {
    logic [10:0] word;
    bit          replay;
  } read_t;

  typedef struct {
    logic [15:0] i;
    logic [15:0] q;
    bit          last;
  } replay_t;

  typedef struct {
    logic [31:0] word;
    bit          last;
  } tap_t;

  typedef struct {
    longint      due;
    logic [10:0] word;
  } pending_t;

  logic [63:0] store_memory [2048];
  int          store_latency = 4;
  pending_t    pending_reads[$];
  read_t       expected_reads[$];
  logic [63:0] expected_records[$];
  replay_t     expected_replays[$];
  tap_t        expected_taps[$];
  logic [31:0] egress_taps[$];
  int          reserved_taps = 0;
  int          most_reserved = 0;
  longint      withhold_until = 0;
  bit          stall_seen = 1'b0;
  bit          sampled_valid = 1'b0;
  logic [63:0] sampled_record = '0;
  int          take_chance = 3;
  longint      last_tap_cycle = 0;
  longint      replay_count = 0;

  // reference functions from the specification
  function automatic void estimate_at(input int address, output logic signed [15:0] i,
                                      output logic signed [15:0] q);
    logic [63:0] word;
    logic [31:0] half;
    word = store_memory[address >> 1];
    half = address[0] ? word[63:32] : word[31:0];
    i = half[15:0];
    q = half[31:16];
  endfunction

  function automatic void rotate(input logic signed [15:0] i, input logic signed [15:0] q,
                                 input logic [15:0] angle, output longint xr, output longint xi);
    longint c;
    longint s;
    c = longint'(cos_entry(angle[15:8]));
    s = longint'(sin_entry(angle[15:8]));
    xr = (longint'(i) * c - longint'(q) * s) >>> 14;
    xi = (longint'(i) * s + longint'(q) * c) >>> 14;
  endfunction

  function automatic logic [15:0] hypothesis_delay(input logic [15:0] coarse, input int h);
    return coarse + 16'(h) - 16'd12;
  endfunction

  function automatic logic [63:0] hypothesis_power(input int probe, input int h);
    logic [15:0]        delay;
    logic [15:0]        step;
    logic [15:0]        angle;
    logic signed [15:0] i;
    logic signed [15:0] q;
    longint             xr;
    longint             xi;
    int                 sum_i;
    int                 sum_q;

    delay = hypothesis_delay(plan_coarse[probe], h);
    step = {delay[14:0], 1'b0};
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < plan_length[probe] * 16; k++) begin
      angle = 16'(32'(step) * 32'(k));
      estimate_at(plan_base[probe] * 16 + k, i, q);
      rotate(i, q, angle, xr, xi);
      sum_i += int'(xr);
      sum_q += int'(xi);
    end
    return 64'(longint'(sum_i) * longint'(sum_i)) + 64'(longint'(sum_q) * longint'(sum_q));
  endfunction

  // record field: leading-one position n and the 26 bits below the leading one
  function automatic logic [31:0] power_field(input logic [63:0] power);
    int          lead;
    logic [25:0] below;
    lead = 0;
    for (int b = 63; b > 0; b--) begin
      if (power[b] && lead == 0) begin
        lead = b;
      end
    end
    below = '0;
    for (int b = 0; b < 26; b++) begin
      if (lead - 1 - b >= 0) begin
        below[25 - b] = power[lead - 1 - b];
      end
    end
    return {6'(lead), below};
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] reference_tap(input logic signed [15:0] i, input logic signed [15:0] q);
    longint power;
    longint lead;
    longint fraction;
    longint reciprocal;
    longint tap_i;
    longint tap_q;

    power = longint'(i) * longint'(i) + longint'(q) * longint'(q);
    lead = 0;
    for (int b = 0; b < 32; b++) begin
      if (power[b]) begin
        lead = longint'(b);
      end
    end
    fraction = ((power << (31 - lead)) >> 23) & 255;
    reciprocal = longint'(recip_entry(fraction[7:0]));
    tap_i = (longint'(i) * reciprocal) >>> 19;
    tap_q = (-longint'(q) * reciprocal) >>> 19;
    return {tap_i[12:0], tap_q[12:0], lead[5:0]};
  endfunction

  // Store contents: a clean delay ramp of -2D angle units per subcarrier, plus noise. An
  // amplitude of 0 asks for the four full-scale corners in turn instead.
  task automatic fill_probe(input int probe);
    logic [15:0] true_delay;
    logic [15:0] step;
    logic [15:0] start;
    logic [15:0] angle;
    real         radians;
    int          i;
    int          q;
    int          address;

    true_delay = plan_coarse[probe] + 16'(plan_offset[probe]);
    step = {true_delay[14:0], 1'b0};
    start = plan_phase[probe] < 0 ? 16'($urandom()) : 16'(plan_phase[probe]);
    plan_phase[probe] = start;
    for (int k = 0; k < plan_length[probe] * 16; k++) begin
      angle = start - 16'(32'(step) * 32'(k));
      radians = 2.0 * 3.14159265358979 * real'(angle) / 65536.0;
      i = $rtoi(real'(plan_amplitude[probe]) * $cos(radians)) + $urandom_range(0, 2 * plan_noise[probe]) - plan_noise[probe];
      q = $rtoi(real'(plan_amplitude[probe]) * $sin(radians)) + $urandom_range(0, 2 * plan_noise[probe]) - plan_noise[probe];
      i = i > 32767 ? 32767 : (i < -32768 ? -32768 : i);
      q = q > 32767 ? 32767 : (q < -32768 ? -32768 : q);
      if (plan_amplitude[probe] == 0) begin
        i = k[0] ? 32767 : -32768;
        q = k[1] ? 32767 : -32768;
      end
      address = plan_base[probe] * 16 + k;
      if (address[0]) begin
        store_memory[address >> 1][63:32] = {16'(q), 16'(i)};
      end else begin
        store_memory[address >> 1][31:0] = {16'(q), 16'(i)};
      end
    end
  endtask

  // coarse timing: highest metric among passing repeats, earliest on a tie
  task automatic decide_coarse(input int probe);
    bit          found;
    logic [15:0] best;
    found = 1'b0;
    best = '0;
    plan_coarse[probe] = '0;
    for (int r = 0; r < plan_repeats[probe]; r++) begin
      if (plan_sent[probe][r] && plan_pass[probe][r] && (!found || $signed(plan_metric[probe][r]) > $signed(best))) begin
        found = 1'b1;
        best = plan_metric[probe][r];
        plan_coarse[probe] = plan_timing[probe][r];
      end
    end
    plan_detected[probe] = found;
  endtask

  // Expected reads, records, replay and taps in list order.
  task automatic build_expected();
    int          best_h;
    logic [63:0] best_power;
    logic [63:0] power;
    logic [15:0] delay;
    logic [15:0] step;
    logic [15:0] angle;
    logic signed [15:0] i;
    logic signed [15:0] q;
    longint      xr;
    longint      xi;
    replay_t     replay;

    for (int p = 0; p < plan_count; p++) begin
      if (plan_discarded[p]) begin
        continue;
      end
      if (!plan_detected[p]) begin
        expected_records.push_back({1'b1, 9'(plan_modem[p]), 54'd0});
        continue;
      end

      for (int pass = 0; pass < PASSES; pass++) begin
        for (int w = 0; w < plan_length[p] * 8; w++) begin
          expected_reads.push_back('{11'(plan_base[p] * 8 + w), 1'b0});
        end
      end

      best_h = 0;
      best_power = hypothesis_power(p, 0);
      for (int h = 1; h < 24; h++) begin
        power = hypothesis_power(p, h);
        if (power > best_power) begin
          best_power = power;
          best_h = h;
        end
      end
      expected_records.push_back({1'b1, 9'(plan_modem[p]), 1'b1, 5'(best_h),
                                  hypothesis_delay(plan_coarse[p], best_h), power_field(best_power)});

      // A long clean probe must land exactly on the delay of its ramp. The RTL record is
      // compared with this choice, so the count covers the RTL as well.
      if (plan_length[p] >= 64 && plan_noise[p] == 0 && plan_amplitude[p] != 0) begin
        ramps_searched++;
        if (best_h == plan_offset[p] + 12) begin
          ramps_found++;
        end
        check(best_h == plan_offset[p] + 12,
              $sformatf("probe %0d: ramp at h %0d from phase %0d, search found h %0d", p, plan_offset[p] + 12,
                        plan_phase[p], best_h));
      end

      for (int w = 0; w < plan_length[p] * 8; w++) begin
        expected_reads.push_back('{11'(plan_base[p] * 8 + w), 1'b1});
      end
      delay = hypothesis_delay(plan_coarse[p], best_h);
      step = {delay[14:0], 1'b0};
      for (int k = 0; k < plan_length[p] * 16; k++) begin
        angle = 16'(32'(step) * 32'(k));
        estimate_at(plan_base[p] * 16 + k, i, q);
        rotate(i, q, angle, xr, xi);
        replay.i = saturate(xr);
        replay.q = saturate(xi);
        replay.last = k == plan_length[p] * 16 - 1;
        expected_replays.push_back(replay);
        expected_taps.push_back('{reference_tap(replay.i, replay.q), replay.last});
      end
    end
  endtask

  // store, egress and output checks, all on the falling edge
  always @(negedge root_clk) begin
    read_valid = 1'b0;

    if (reset_sampled) begin
      if (cycle > 1) begin
        check(!read_request && !search_record_valid && !replay_valid && !search_done && !tap_word_valid,
              "an output is active in reset");
      end
      search_record_taken = 1'b0;
      tap_credit_return = 1'b0;
    end else begin
      // store read port
      // The request registers may change only at root edges that are not
      // clk_half edges, and the store takes them at the end of phase 1 or 3.
      if (!phase[0] && cycle > reset_cycle + 2 && (read_request !== last_request || (last_request && read_word !== last_word))) begin
        check(1'b0, $sformatf("read request changed at a clk_half edge (%0b->%0b word %0d->%0d phase %0d)", last_request, read_request, last_word, read_word, phase));
      end
      last_request = read_request;
      last_word = read_word;
      if (read_request && phase[0]) begin
        if (expected_reads.size() == 0) begin
          check(1'b0, $sformatf("unexpected read of word %0d", read_word));
        end else begin
          check(read_word == expected_reads[0].word,
                $sformatf("read word %0d, expected %0d", read_word, expected_reads[0].word));
          if (expected_reads[0].replay) begin
            reserved_taps += 2;
            if (reserved_taps > most_reserved) begin
              most_reserved = reserved_taps;
            end
            check(reserved_taps <= 32, $sformatf("replay read with %0d taps reserved", reserved_taps));
          end
          void'(expected_reads.pop_front());
          pending_reads.push_back('{cycle + longint'(store_latency), read_word});
        end
      end
      if (pending_reads.size() != 0 && pending_reads[0].due <= cycle) begin
        read_valid = 1'b1;
        read_data = store_memory[pending_reads[0].word];
        void'(pending_reads.pop_front());
      end

      // replay and taps
      if (replay_valid) begin
        replay_count++;
        if (expected_replays.size() == 0) begin
          check(1'b0, "unexpected replay estimate");
        end else begin
          check(replay_i == expected_replays[0].i && replay_q == expected_replays[0].q
                && replay_last == expected_replays[0].last,
                $sformatf("replay %h %h last %b, expected %h %h last %b", replay_i, replay_q, replay_last,
                          expected_replays[0].i, expected_replays[0].q, expected_replays[0].last));
          void'(expected_replays.pop_front());
        end
      end
      if (tap_word_valid) begin
        last_tap_cycle = cycle;
        if (expected_taps.size() == 0) begin
          check(1'b0, "unexpected tap word");
        end else begin
          check(tap_word == expected_taps[0].word && tap_word_last == expected_taps[0].last,
                $sformatf("tap %h last %b, expected %h last %b", tap_word, tap_word_last,
                          expected_taps[0].word, expected_taps[0].last));
          void'(expected_taps.pop_front());
        end
        egress_taps.push_back(tap_word);
        check(egress_taps.size() <= 32, "egress tap space overflows");
      end
      if (cycle < withhold_until && reserved_taps == 32 && expected_reads.size() != 0
          && expected_reads[0].replay) begin
        stall_seen = 1'b1;
      end

      // quarter edge: egress samples the record lane in the phase 3 cycle and answers after the edge
      if (phase == 2'd3) begin
        sampled_valid = search_record_valid;
        sampled_record = search_record;
      end
      if (phase == 2'd0) begin
        search_record_taken = 1'b0;
        if (sampled_valid && $urandom_range(0, take_chance - 1) == 0) begin
          search_record_taken = 1'b1;
          if (expected_records.size() == 0) begin
            check(1'b0, $sformatf("unexpected search record %h", sampled_record));
          end else begin
            check(sampled_record == expected_records[0],
                  $sformatf("search record %h, expected %h", sampled_record, expected_records[0]));
            void'(expected_records.pop_front());
          end
        end
        tap_credit_return = 1'b0;
        if (egress_taps.size() >= 4 && cycle >= withhold_until && $urandom_range(0, 1) == 0) begin
          repeat (4) void'(egress_taps.pop_front());
          reserved_taps -= 4;
          tap_credit_return = 1'b1;
        end
      end
    end
  end

  // stimulus helpers, all driven on the falling edge
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge root_clk);
  endtask

  task automatic wait_quarter_edge();
    @(negedge root_clk);
    while (phase != 2'd0) begin
      @(negedge root_clk);
    end
  endtask

  task automatic detection(input int probe, input int r, input bit store);
    @(negedge root_clk);
    det_valid = 1'b1;
    det_store = store;
    det_probe = 4'(probe);
    det_repeat = 3'(r);
    det_detected = plan_pass[probe][r];
    det_metric = plan_metric[probe][r];
    det_timing = plan_timing[probe][r];
    @(negedge root_clk);
    det_valid = 1'b0;
    det_store = 1'b0;
  endtask

  // Detection results in repeat order, with foreign results that must not count. Results of
  // different probes may follow each other in consecutive cycles, and results of one probe are
  // at least 16 cycles apart, as from the detector. A repeat whose last group a lower-index slot
  // took sends no result.
  task automatic send_detections(input bit skip_first = 1'b0);
    for (int r = 0; r < 8; r++) begin
      wait_cycles(16);
      for (int p = 0; p < plan_count; p++) begin
        if (r < plan_repeats[p] && plan_sent[p][r] && !(skip_first && p == 0 && r == 0)) begin
          detection(p, r, 1'b1);
          if ($urandom_range(0, 2) == 0) begin
            @(negedge root_clk);
            det_valid = 1'b1;
            det_store = 1'b0;
            det_probe = 4'(p);
            det_repeat = 3'($urandom_range(1, 7));
            det_detected = 1'b1;
            det_metric = 16'h7fff;
            det_timing = 16'($urandom());
            @(negedge root_clk);
            det_valid = 1'b0;
            det_store = 1'b1;
            @(negedge root_clk);
            det_store = 1'b0;
          end
          if ($urandom_range(0, 1) == 0) begin
            wait_cycles($urandom_range(1, 3));
          end
        end
      end
    end
  endtask

  task automatic random_plan(input int count, input int longest);
    int next_base;
    next_base = $urandom_range(0, 4);
    plan_count = count;
    for (int p = 0; p < count; p++) begin
      plan_length[p] = $urandom_range(1, longest);
      if (next_base + plan_length[p] > 256) begin
        plan_length[p] = 1;
        next_base = 0;
      end
      plan_base[p] = next_base;
      next_base += plan_length[p] + $urandom_range(0, 2);
      plan_modem[p] = $urandom_range(0, 511);
      plan_discarded[p] = $urandom_range(0, 7) == 0;
      plan_repeats[p] = 1 << $urandom_range(0, 3);
      plan_amplitude[p] = $urandom_range(1000, 46000);
      plan_noise[p] = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 4000);
      plan_offset[p] = $urandom_range(0, 23) - 12;
      plan_phase[p] = -1;
      for (int r = 0; r < 8; r++) begin
        plan_pass[p][r] = $urandom_range(0, 2) != 0;
        plan_sent[p][r] = $urandom_range(0, 7) != 0;
        plan_metric[p][r] = 16'($urandom_range(0, 4) * 40 - 60);
        plan_timing[p][r] = 16'($urandom_range(0, 8000) - 4000);
      end
      if ($urandom_range(0, 4) == 0) begin
        for (int r = 0; r < 8; r++) begin
          plan_pass[p][r] = 1'b0;
        end
      end
    end
  endtask

  task automatic set_repeat(input int probe, input int r, input bit pass, input logic [15:0] metric,
                            input logic [15:0] timing);
    plan_pass[probe][r] = pass;
    plan_sent[probe][r] = 1'b1;
    plan_metric[probe][r] = metric;
    plan_timing[probe][r] = timing;
  endtask

  // The first probes cover ties, failed and discarded probes, back-to-back records and a long
  // clean ramp.
  task automatic directed_plan();
    random_plan(8, 4);
    for (int p = 0; p < 8; p++) begin
      for (int r = 0; r < 8; r++) begin
        plan_sent[p][r] = 1'b1;
      end
    end
    plan_discarded[0] = 1'b0;
    plan_length[0] = 2;
    plan_repeats[0] = 4;
    set_repeat(0, 0, 1'b0, 16'd300, 16'd700);
    set_repeat(0, 1, 1'b1, 16'd120, 16'd1234);
    set_repeat(0, 2, 1'b1, 16'd120, 16'd1500);
    set_repeat(0, 3, 1'b1, 16'd50, 16'd1800);

    for (int p = 1; p <= 2; p++) begin
      plan_discarded[p] = 1'b0;
      plan_repeats[p] = 2;
      set_repeat(p, 0, 1'b0, 16'd100, 16'd10);
      set_repeat(p, 1, 1'b0, 16'd100, 16'd20);
    end

    plan_discarded[3] = 1'b0;
    plan_base[3] = 32;
    plan_length[3] = 128;
    plan_repeats[3] = 1;
    set_repeat(3, 0, 1'b1, 16'd150, 16'hfb2e);
    plan_noise[3] = 0;
    plan_amplitude[3] = 20000;
    plan_offset[3] = 5;

    // Full-scale estimates that saturate in the replay. Negative metrics, a late tie and a
    // higher metric on a failed repeat.
    plan_discarded[4] = 1'b0;
    plan_base[4] = 200;
    plan_length[4] = 1;
    plan_amplitude[4] = 46000;
    plan_repeats[4] = 8;
    set_repeat(4, 0, 1'b1, 16'hff00, 16'd3000);
    set_repeat(4, 1, 1'b0, 16'h7000, 16'd3100);
    set_repeat(4, 2, 1'b1, 16'hff80, 16'd3200);
    set_repeat(4, 3, 1'b1, 16'h0010, 16'd3300);
    set_repeat(4, 4, 1'b0, 16'h0000, 16'd3400);
    set_repeat(4, 5, 1'b1, 16'h0010, 16'd3500);
    set_repeat(4, 6, 1'b1, 16'hfff0, 16'd3600);
    set_repeat(4, 7, 1'b1, 16'h0005, 16'd3700);

    // Full-scale corners under every table index: hypothesis 0 steps the phase by 256.
    plan_discarded[5] = 1'b0;
    plan_base[5] = 210;
    plan_length[5] = 16;
    plan_amplitude[5] = 0;
    plan_noise[5] = 0;
    plan_repeats[5] = 1;
    set_repeat(5, 0, 1'b1, 16'd10, 16'd140);

    // A discarded probe between two records
    plan_discarded[6] = 1'b1;
    plan_base[6] = 230;
    plan_discarded[7] = 1'b0;
    plan_base[7] = 240;
    plan_repeats[7] = 1;
    set_repeat(7, 0, 1'b0, 16'd100, 16'd30);
  endtask

  task automatic prepare_search();
    for (int p = 0; p < plan_count; p++) begin
      decide_coarse(p);
      fill_probe(p);
    end
    build_expected();
  endtask

  task automatic present_list();
    wait_quarter_edge();
    probe_count = 5'(plan_count);
    for (int p = 0; p < 16; p++) begin
      probe_base[p] = p < plan_count ? 8'(plan_base[p]) : 8'($urandom());
      probe_length[p] = p < plan_count ? 8'(plan_length[p]) : 8'($urandom());
      probe_modem[p] = p < plan_count ? 9'(plan_modem[p]) : 9'($urandom());
      probe_discarded[p] = p < plan_count ? plan_discarded[p] : 1'($urandom());
    end
    wait_quarter_edge();
    search_start = 1'b1;
  endtask

  task automatic finish_search(input string name);
    longint limit;
    longint done_cycle;
    limit = cycle + SEARCH_TIMEOUT;
    while (!search_done && cycle < limit) begin
      @(negedge root_clk);
    end
    check(search_done, $sformatf("%s: search_done never rose", name));
    done_cycle = cycle;
    check(expected_reads.size() == 0 && expected_records.size() == 0 && expected_replays.size() == 0
          && expected_taps.size() == 0,
          $sformatf("%s: done with %0d reads, %0d records, %0d replays, %0d taps outstanding", name,
                    expected_reads.size(), expected_records.size(), expected_replays.size(),
                    expected_taps.size()));
    check(last_tap_cycle < done_cycle, $sformatf("%s: search_done before the last tap", name));

    // search_done holds until search_start falls, then drops
    wait_cycles(20);
    check(search_done, $sformatf("%s: search_done dropped early", name));
    wait_quarter_edge();
    search_start = 1'b0;
    wait_cycles(8);
    check(!search_done, $sformatf("%s: search_done stays high", name));
    wait_cycles(100);
    check(!search_done && !search_record_valid && !read_request,
          $sformatf("%s: activity after the search", name));

    // egress drains before the next search
    while (egress_taps.size() != 0) begin
      @(negedge root_clk);
    end
    wait_cycles(8);
    check(reserved_taps == 0, $sformatf("%s: %0d taps still reserved", name, reserved_taps));
  endtask

  task automatic run_search(input string name, input bit skip_first = 1'b0);
    send_detections(skip_first);
    prepare_search();
    present_list();
    finish_search(name);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int w = 0; w < 2048; w++) begin
      store_memory[w] = {$urandom(), $urandom()};
    end

    wait_cycles(4);
    root_reset = 1'b0;

    // directed search, with tap_ready withheld through most of the long replay
    directed_plan();
    store_latency = 5;
    send_detections();
    prepare_search();
    present_list();
    while (expected_reads.size() != 0 && !(expected_reads[0].replay && expected_reads[0].word >= 11'd256)) begin
      @(negedge root_clk);
    end
    withhold_until = cycle + 3000;
    finish_search("directed");
    check(stall_seen, "replay never stalled on tap credits");
    check(plan_coarse[0] == 16'd1234 && plan_coarse[4] == 16'd3300 && !plan_detected[1] && !plan_detected[2]
          && !plan_detected[7], "directed plan");

    // Entries 0 and 4 passed above. Now neither probe gets a repeat 0 result: probe 0 fails its
    // other repeat, and probe 4 passes later repeats with lower metrics than the entry held.
    random_plan(6, 4);
    plan_discarded[0] = 1'b0;
    plan_repeats[0] = 2;
    set_repeat(0, 1, 1'b0, 16'hfe0c, 16'd40);
    plan_sent[0][0] = 1'b0;
    plan_discarded[4] = 1'b0;
    plan_repeats[4] = 4;
    set_repeat(4, 1, 1'b1, 16'hff9c, 16'd2100);
    set_repeat(4, 2, 1'b0, 16'd90, 16'd2200);
    set_repeat(4, 3, 1'b1, 16'hffce, 16'd2300);
    plan_sent[4][0] = 1'b0;
    run_search("no repeat 0 result");
    check(!plan_detected[0] && plan_detected[4] && plan_coarse[4] == 16'd2300, "no repeat 0 plan");

    // random searches at other store latencies
    for (int n = 0; n < 6; n++) begin
      random_plan($urandom_range(1, 7), 12);
      store_latency = $urandom_range(2, 11);
      take_chance = $urandom_range(1, 4);
      run_search($sformatf("random %0d", n));
    end

    // The test enable holds every lane clock on, which must not change the results.
    random_plan(3, 6);
    scan_en = 1'b1;
    run_search("clock gates open");
    scan_en = 1'b0;

    // every probe discarded
    random_plan(2, 3);
    plan_discarded[0] = 1'b1;
    plan_discarded[1] = 1'b1;
    run_search("all discarded");

    // reset during a replay
    random_plan(3, 8);
    plan_discarded[0] = 1'b0;
    for (int r = 0; r < 8; r++) begin
      plan_pass[0][r] = 1'b1;
    end
    send_detections();
    prepare_search();
    present_list();
    begin
      longint replays_before;
      replays_before = replay_count;
      while (replay_count == replays_before) begin
        @(negedge root_clk);
      end
    end
    wait_cycles($urandom_range(0, 20));
    root_reset = 1'b1;
    search_start = 1'b0;
    wait_cycles(2);
    pending_reads.delete();
    expected_reads.delete();
    expected_records.delete();
    expected_replays.delete();
    expected_taps.delete();
    egress_taps.delete();
    reserved_taps = 0;
    sampled_valid = 1'b0;
    wait_cycles(6);

    // Repeat 0 of probe 0 arrives in the first cycle after reset and sets its coarse timing.
    random_plan(4, 6);
    plan_discarded[0] = 1'b0;
    set_repeat(0, 0, 1'b1, 16'd500, 16'd2222);
    root_reset = 1'b0;
    det_valid = 1'b1;
    det_store = 1'b1;
    det_probe = 4'd0;
    det_repeat = 3'd0;
    det_detected = 1'b1;
    det_metric = plan_metric[0][0];
    det_timing = plan_timing[0][0];
    @(negedge root_clk);
    det_valid = 1'b0;
    det_store = 1'b0;
    run_search("after reset", 1'b1);
    check(plan_coarse[0] == 16'd2222, "coarse timing after reset");

    // Clean 2,048-subcarrier ramps from 150 evenly spread start phases, two to a search
    ramps_searched = 0;
    ramps_found = 0;
    for (int n = 0; n < 75; n++) begin
      random_plan(2, 1);
      for (int p = 0; p < 2; p++) begin
        plan_base[p] = 128 * p;
        plan_length[p] = 128;
        plan_discarded[p] = 1'b0;
        plan_repeats[p] = 1;
        plan_noise[p] = 0;
        plan_phase[p] = (2 * n + p) * 65536 / 150;
        set_repeat(p, 0, 1'b1, 16'd100, 16'($urandom_range(0, 8000) - 4000));
      end
      store_latency = $urandom_range(2, 11);
      run_search($sformatf("ramp %0d", n));
    end
    $display("clean ramps: true hypothesis found in %0d of %0d", ramps_found, ramps_searched);

    check(most_reserved == 32, $sformatf("credits reached %0d taps", most_reserved));
    $display("LANES %0d", LANES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rotator_bank_tb failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: time-out");
    $display("LANES %0d", LANES);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "rotator_bank_tb timed out");
  end

endmodule
