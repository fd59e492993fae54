// Unit testbench for the detector against the specification's formulas
module detector_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_LATENCY = 17;

  // DUT
  logic               root_clk = 1'b0;
  logic               root_reset;
  logic               est_valid;
  logic signed [15:0] est_i;
  logic signed [15:0] est_q;
  logic               est_match;
  logic               est_first;
  logic               est_last;
  logic               est_kind;
  logic [2:0]         est_channel;
  logic [8:0]         est_modem;
  logic [2:0]         est_repeat;
  logic               est_store;
  logic [3:0]         est_probe;
  logic signed [15:0] threshold;
  logic               det_valid;
  logic [8:0]         det_modem;
  logic [2:0]         det_channel;
  logic               det_kind;
  logic [2:0]         det_repeat;
  logic               det_store;
  logic [3:0]         det_probe;
  logic               det_detected;
  logic signed [15:0] det_metric;
  logic signed [15:0] det_timing;
  logic [13:0]        det_power;

  detector dut (.*);

  always #444 root_clk = ~root_clk;

  // Stimulus and expected results
  typedef struct {
    bit          reset;
    bit          valid;
    bit          match;
    bit          first;
    bit          last;
    shortint     i;
    shortint     q;
    bit          kind;
    bit [2:0]    channel;
    bit [8:0]    modem;
    bit [2:0]    repeat_number;
    bit          store;
    bit [3:0]    probe;
    shortint     threshold;
  } cycle_t;

  typedef struct {
    string       label;
    bit          kind;
    bit [2:0]    channel;
    bit [8:0]    modem;
    bit [2:0]    repeat_number;
    bit          store;
    bit [3:0]    probe;
    bit          detected;
    shortint     metric;
    shortint     timing;
    bit [13:0]   power;
  } result_t;

  typedef struct {
    longint      real_sum;
    longint      imag_sum;
    longint      power_sum;
    int          shift;
    int          x0;
    int          y0;
    int          magnitude;
    int          theta;
  } trace_t;

  cycle_t  stream[$];
  result_t expected[$];
  shortint current_threshold = -256;
  int      passed = 0;
  int      failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endfunction

  // Specification model
  int atan_table[16];

  function automatic int round_away(input real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic int bit_length(input longint unsigned value);
    int length = 0;
    while (value != 0) begin
      length++;
      value >>= 1;
    end
    return length;
  endfunction

  function automatic int mitchell_log(input longint unsigned x);
    int n;
    int f;
    if (x == 0) return 0;
    n = bit_length(x) - 1;
    f = (n >= 8) ? int'((x >> (n - 8)) & 255) : int'((x << (8 - n)) & 255);
    return 256 * n + f;
  endfunction

  function automatic int sat16(input int value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  function automatic void cordic(input int x0, input int y0, output int magnitude, output int theta);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic signed [15:0] z;
    if (x0 < 0) begin
      x = 20'(-x0);
      y = 20'(-y0);
      z = -16'sd32768;
    end else begin
      x = 20'(x0);
      y = 20'(y0);
      z = 16'sd0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + 16'(atan_table[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - 16'(atan_table[i]);
      end
      x = x_next;
      y = y_next;
    end
    magnitude = int'(x);
    theta = int'(z);
  endfunction

  function automatic void model_slot(input shortint i_values[$], input shortint q_values[$], input shortint threshold_value,
                                     output result_t result, output trace_t trace);
    longint real_sum = 0;
    longint imag_sum = 0;
    longint power_sum = 0;
    longint unsigned largest;
    int metric;
    for (int k = 0; k < i_values.size(); k++) begin
      longint i_now = longint'(i_values[k]);
      longint q_now = longint'(q_values[k]);
      power_sum += (i_now * i_now + q_now * q_now) >> 8;
      if (k > 0) begin
        longint i_before = longint'(i_values[k - 1]);
        longint q_before = longint'(q_values[k - 1]);
        real_sum += (i_now * i_before + q_now * q_before) >>> 8;
        imag_sum += (q_now * i_before - i_now * q_before) >>> 8;
      end
    end
    largest = (real_sum < 0 ? -real_sum : real_sum);
    if ((imag_sum < 0 ? -imag_sum : imag_sum) > largest) largest = (imag_sum < 0 ? -imag_sum : imag_sum);
    trace.real_sum = real_sum;
    trace.imag_sum = imag_sum;
    trace.power_sum = power_sum;
    trace.shift = (bit_length(largest) > 15) ? bit_length(largest) - 15 : 0;
    trace.x0 = int'(real_sum >>> trace.shift);
    trace.y0 = int'(imag_sum >>> trace.shift);
    cordic(trace.x0, trace.y0, trace.magnitude, trace.theta);

    metric = sat16(mitchell_log(longint'(trace.magnitude)) + 256 * trace.shift - mitchell_log(power_sum));
    if (power_sum == 0 || (real_sum == 0 && imag_sum == 0)) metric = -32768;
    result.metric = shortint'(metric);
    result.detected = metric >= int'(threshold_value);
    result.timing = -shortint'(16'(trace.theta) >>> 1);
    result.power = 14'(mitchell_log(power_sum));
  endfunction

  // Stream building
  function automatic cycle_t idle_cycle();
    cycle_t c;
    c.reset = 1'b0;
    c.valid = 1'b0;
    c.match = 1'($urandom_range(0, 1));
    c.first = 1'($urandom_range(0, 1));
    c.last = 1'($urandom_range(0, 1));
    c.i = shortint'($urandom);
    c.q = shortint'($urandom);
    c.kind = 1'($urandom);
    c.channel = 3'($urandom);
    c.modem = 9'($urandom);
    c.repeat_number = 3'($urandom);
    c.store = 1'($urandom);
    c.probe = 4'($urandom);
    c.threshold = current_threshold;
    return c;
  endfunction

  task automatic push(input cycle_t c);
    stream.push_back(c);
  endtask

  // Unmatched estimates between slots carry random flags that must be ignored.
  task automatic gap(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      cycle_t c = idle_cycle();
      c.valid = 1'($urandom_range(0, 2) == 0);
      if (c.valid) c.match = 1'b0;
      push(c);
    end
  endtask

  task automatic set_threshold(input shortint value);
    gap(MAX_LATENCY + 4);
    current_threshold = value;
  endtask

  task automatic add_slot(input string label, input shortint i_values[$], input shortint q_values[$],
                          input int gap_percent, output trace_t trace);
    result_t result;
    cycle_t tags = idle_cycle();
    model_slot(i_values, q_values, current_threshold, result, trace);
    result.label = label;
    result.kind = tags.kind;
    result.channel = tags.channel;
    result.modem = tags.modem;
    result.repeat_number = tags.repeat_number;
    result.store = tags.store;
    result.probe = tags.probe;
    for (int k = 0; k < i_values.size(); k++) begin
      cycle_t c = tags;
      while (k > 0 && $urandom_range(0, 99) < gap_percent) begin
        cycle_t hole = idle_cycle();
        push(hole);
      end
      c.valid = 1'b1;
      c.match = 1'b1;
      c.first = (k == 0);
      c.last = (k == i_values.size() - 1);
      c.i = i_values[k];
      c.q = q_values[k];
      c.threshold = current_threshold;
      push(c);
    end
    expected.push_back(result);
  endtask

  // Slot contents
  function automatic shortint clip(input int value);
    return shortint'((value > 32767) ? 32767 : (value < -32768) ? -32768 : value);
  endfunction

  task automatic random_slot(input int length, input int style, input int gap_percent);
    shortint i_values[$];
    shortint q_values[$];
    trace_t trace;
    int delay = $urandom_range(0, 24000) - 12000;
    int amplitude = $urandom_range(2000, 30000);
    real phase = $urandom_range(0, 6283) / 1000.0;
    shortint constant_i = shortint'($urandom);
    shortint constant_q = shortint'($urandom);
    shortint extremes[4] = '{-32768, 32767, -32767, 0};
    for (int k = 0; k < length; k++) begin
      case (style)
        0: begin
          i_values.push_back(shortint'($urandom));
          q_values.push_back(shortint'($urandom));
        end
        1: begin
          real angle = phase - 2.0 * 3.14159265358979 * real'(2 * delay) * real'(k) / 65536.0;
          i_values.push_back(clip(int'(amplitude * $cos(angle)) + $urandom_range(0, 32) - 16));
          q_values.push_back(clip(int'(amplitude * $sin(angle)) + $urandom_range(0, 32) - 16));
        end
        2: begin
          i_values.push_back(shortint'($urandom_range(0, 24) - 12));
          q_values.push_back(shortint'($urandom_range(0, 24) - 12));
        end
        3: begin
          i_values.push_back(constant_i);
          q_values.push_back(constant_q);
        end
        default: begin
          i_values.push_back(extremes[$urandom_range(0, 3)]);
          q_values.push_back(extremes[$urandom_range(0, 3)]);
        end
      endcase
    end
    add_slot($sformatf("random style %0d length %0d", style, length), i_values, q_values, gap_percent, trace);
    if (style == 1) begin
      int error = -(int'(shortint'(trace.theta)) >>> 1) - delay;
      check(error >= -6 && error <= 6, $sformatf("phase ramp delay %0d gives model timing off by %0d", delay, error));
    end
  endtask

  // Sixteen estimates whose sums are exactly Cr = x and Ci = y: e(0) = (256, 0),
  // e(1) = (x, y) and zeros after.
  task automatic vector_slot(input string label, input int x, input int y, output trace_t trace);
    shortint i_values[$];
    shortint q_values[$];
    i_values.push_back(256);
    q_values.push_back(0);
    i_values.push_back(shortint'(x));
    q_values.push_back(shortint'(y));
    for (int k = 2; k < 16; k++) begin
      i_values.push_back(0);
      q_values.push_back(0);
    end
    add_slot(label, i_values, q_values, 0, trace);
  endtask

  task automatic listed_slot(input string label, input shortint i_head[$], input shortint q_head[$], input int length,
                             output trace_t trace);
    shortint i_values[$] = i_head;
    shortint q_values[$] = q_head;
    while (i_values.size() < length) begin
      i_values.push_back(0);
      q_values.push_back(0);
    end
    add_slot(label, i_values, q_values, 0, trace);
  endtask

  task automatic directed_corners();
    trace_t trace;
    shortint i_values[$];
    shortint q_values[$];

    // x0 = -32768 after a shift of one (Cr = -65535), which also gives
    // theta = -32768 and timing = +16384
    listed_slot("x0 and theta at -32768", '{256, -32768, 256, 1}, '{0, 0, 0, 0}, 16, trace);
    check(trace.real_sum == -65535 && trace.shift == 1 && trace.x0 == -32768 && trace.theta == -32768,
          "corner x0 = theta = -32768 not reached");

    vector_slot("theta at -32768", -20000, 0, trace);
    check(trace.theta == -32768, "corner theta = -32768 not reached");

    // P == 0 with a nonzero correlation
    listed_slot("zero power", '{0, 1}, '{1, 0}, 16, trace);
    check(trace.power_sum == 0 && trace.imag_sum == -1, "corner P = 0 with Ci = -1 not reached");

    // Cr == Ci == 0 with power
    listed_slot("zero correlation", '{100}, '{0}, 16, trace);
    check(trace.power_sum != 0 && trace.real_sum == 0 && trace.imag_sum == 0, "corner C = 0 not reached");

    // all zero
    listed_slot("all zero", '{0}, '{0}, 32, trace);

    // L() below n = 8 for both power and magnitude
    i_values = {};
    q_values = {};
    for (int k = 0; k < 16; k++) begin
      i_values.push_back(20);
      q_values.push_back(0);
    end
    add_slot("small logarithms", i_values, q_values, 0, trace);
    check(trace.power_sum == 16 && trace.magnitude < 256, "corner L() with n < 8 not reached");

    // high metric: tiny power, correlation of -1 per term
    i_values = '{16};
    q_values = '{0};
    for (int k = 1; k < 256; k++) begin
      i_values.push_back(shortint'((k % 4 == 0) ? 1 : (k % 4 == 2) ? -1 : 0));
      q_values.push_back(shortint'((k % 4 == 1) ? -1 : (k % 4 == 3) ? 1 : 0));
    end
    add_slot("high metric", i_values, q_values, 0, trace);
    check(trace.power_sum == 1, "corner high metric not reached");

    // low metric: large power, correlation terms cancel
    i_values = {};
    q_values = {};
    for (int k = 0; k < 256; k++) begin
      i_values.push_back(shortint'((k % 2 == 0) ? 32767 : 0));
      q_values.push_back(shortint'((k % 2 == 1) ? 32767 : 0));
    end
    add_slot("low metric", i_values, q_values, 0, trace);

    // longest slot at full scale
    i_values = {};
    q_values = {};
    for (int k = 0; k < 4080; k++) begin
      i_values.push_back(-32768);
      q_values.push_back(-32768);
    end
    add_slot("4080 estimates at full scale", i_values, q_values, 0, trace);
    check(trace.power_sum > (64'd1 << 34) && trace.real_sum > (64'd1 << 34), "corner full-scale sums not reached");

    // special metric against the lowest thresholds
    set_threshold(-32768);
    listed_slot("special metric, threshold -32768", '{0}, '{0}, 16, trace);
    vector_slot("ordinary metric, threshold -32768", 1000, 1000, trace);
    set_threshold(-32767);
    listed_slot("special metric, threshold -32767", '{0}, '{0}, 16, trace);
    set_threshold(32767);
    vector_slot("ordinary metric, threshold 32767", 1000, 1000, trace);
    set_threshold(-256);
  endtask

  // Reset in mid-traffic: a slot in flight and a slot presented during reset
  // give no result, and a slot that starts in the first cycle after reset does.
  task automatic reset_case();
    trace_t trace;
    shortint i_values[$];
    shortint q_values[$];
    for (int k = 0; k < 16; k++) begin
      i_values.push_back(shortint'($urandom));
      q_values.push_back(shortint'($urandom));
    end
    add_slot("in flight at reset", i_values, q_values, 0, trace);
    void'(expected.pop_back());
    gap(5);
    for (int n = 0; n < 20; n++) begin
      cycle_t c = idle_cycle();
      c.reset = 1'b1;
      c.valid = 1'b1;
      c.match = 1'b1;
      c.first = (n == 2);
      c.last = (n == 17);
      push(c);
    end
    add_slot("first cycle after reset", i_values, q_values, 0, trace);
    gap(2);
  endtask

  // Drive and monitor
  result_t current;
  bit      have_current = 1'b0;
  int      cycle = 0;
  int      results = 0;
  int      worst_latency = 0;

  initial begin
    int     seed;
    int     x;
    int     y;
    cycle_t c;
    trace_t trace;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int i = 0; i < 16; i++) begin
      atan_table[i] = round_away(65536.0 * $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979));
    end

    // start in reset
    for (int n = 0; n < 4; n++) begin
      c = idle_cycle();
      c.reset = 1'b1;
      push(c);
    end
    gap(3);

    directed_corners();

    // back-to-back sixteen-estimate slots
    for (int n = 0; n < 200; n++) begin
      random_slot(16, $urandom_range(0, 4), 0);
    end

    // random lengths and gaps
    for (int n = 0; n < 1500; n++) begin
      random_slot(16 * $urandom_range(1, 16), $urandom_range(0, 4), $urandom_range(0, 1) * 20);
      if ($urandom_range(0, 3) == 0) gap($urandom_range(1, 6));
      if ($urandom_range(0, 99) == 0) set_threshold(shortint'($urandom_range(0, 1200)) - 600);
    end

    // CORDIC input sweep through directly built sums
    for (int n = 0; n < 20000; n++) begin
      x = int'(shortint'($urandom));
      y = int'(shortint'($urandom));
      if (n % 4 == 1) x = $urandom_range(0, 64) - 32;
      if (n % 4 == 2) y = $urandom_range(0, 64) - 32;
      vector_slot("vector sweep", x, y, trace);
    end

    reset_case();
    gap(MAX_LATENCY + 8);

    // replay, one entry per cycle, driven on the falling edge
    foreach (stream[n]) begin
      c = stream[n];
      @(negedge root_clk);
      root_reset = c.reset;
      est_valid = c.valid;
      est_match = c.match;
      est_first = c.first;
      est_last = c.last;
      est_i = c.i;
      est_q = c.q;
      est_kind = c.kind;
      est_channel = c.channel;
      est_modem = c.modem;
      est_repeat = c.repeat_number;
      est_store = c.store;
      est_probe = c.probe;
      threshold = c.threshold;
    end
    @(negedge root_clk);

    check(expected.size() == 0, $sformatf("%0d results never arrived", expected.size()));
    $display("%0d results, worst latency %0d root cycles", results, worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Latency is counted from the cycle in which est_last is seen, and a reset
  // drops every slot in flight.
  int      last_cycles[$];
  result_t want;
  int      latency;
  bit      match;

  always @(posedge root_clk) begin
    if (root_reset === 1'b1) begin
      last_cycles = {};
    end else if (est_valid === 1'b1 && est_match === 1'b1 && est_last === 1'b1) begin
      last_cycles.push_back(cycle);
    end

    if (det_valid === 1'b1) begin
      if (expected.size() == 0 || last_cycles.size() == 0) begin
        check(1'b0, $sformatf("det_valid in cycle %0d with no result due", cycle));
      end else begin
        want = expected.pop_front();
        latency = cycle - last_cycles.pop_front();
        match = det_modem == want.modem && det_channel == want.channel && det_kind == want.kind
                && det_repeat == want.repeat_number && det_store == want.store && det_probe == want.probe
                && det_detected == want.detected && det_metric == want.metric
                && det_timing == want.timing && det_power == want.power;
        results++;
        if (latency > worst_latency) worst_latency = latency;
        check(match && latency <= MAX_LATENCY,
              $sformatf("%s: latency %0d, got modem %0d detected %0d metric %0d timing %0d power %0d, want modem %0d detected %0d metric %0d timing %0d power %0d",
                        want.label, latency, det_modem, det_detected, det_metric, det_timing, det_power,
                        want.modem, want.detected, want.metric, want.timing, want.power));
        current = want;
        have_current = 1'b1;
      end
    end else if (have_current) begin
      if (det_metric != current.metric || det_timing != current.timing || det_power != current.power
          || det_detected != current.detected || det_modem != current.modem) begin
        check(1'b0, $sformatf("det fields of %s changed before the next det_valid", current.label));
        have_current = 1'b0;
      end
    end
    cycle++;
  end

endmodule
