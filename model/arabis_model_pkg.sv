// Bit-accurate reference model of arabis_rng
package arabis_model_pkg;

  import arabis_tables_pkg::*;

  // Register map
  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_DSP_STATUS    = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL       = 12'h010;
  localparam logic [11:0] ADDRESS_THRESHOLD     = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h018;
  localparam logic [11:0] ADDRESS_BUSY_COUNT    = 12'h01C;
  localparam logic [11:0] ADDRESS_FULL_COUNT    = 12'h020;
  localparam logic [11:0] ADDRESS_ABORT_COUNT   = 12'h024;
  localparam logic [11:0] ADDRESS_NEXT_TABLE    = 12'h100;
  localparam logic [11:0] ADDRESS_CURRENT_TABLE = 12'h200;
  localparam logic [11:0] ADDRESS_RESULT        = 12'h800;
  localparam logic [31:0] ID_VALUE              = 32'h41524E02;

  localparam int STORE_IDLE      = 0;
  localparam int STORE_AVERAGING = 1;
  localparam int STORE_SEARCHING = 2;

  localparam int LIST_ENTRIES  = 16;
  localparam int STORE_UNITS   = 256;   // 4,096 estimates in units of 16
  localparam int HYPOTHESES    = 24;
  localparam int COUNTER_LIMIT = 65535;

  typedef struct {
    logic [63:0] i;
    logic [63:0] q;
    logic [11:0] index;
    logic [2:0]  channel;
    logic [7:0]  symbol;
    logic        map_start;
  } group_t;

  typedef struct {
    logic [63:0] data;
    longint      quarter;   // detection: quarter edge that sampled the slot's last group
    int          ordinal;   // search: position among all search records since reset
  } record_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
    int           ordinal;  // the search record that the beat must follow
  } beat_t;

  typedef struct {
    int     modem;
    bit     detected;
    int     best_repeat;
    int     coarse;
    int     hypothesis;
    int     fine;
    longint magnitude;
  } search_summary_t;

  typedef struct {
    int descriptor;
    int modem;
    int base;
    int length;
    int log2r;
    bit complete;
    bit discarded;
    bit passed;
    int best_metric;
    int best_timing;
    int best_repeat;
  } probe_t;

  // Arithmetic helpers

  function automatic longint wrap(longint value, int bits);
    longint span = longint'(1) << bits;
    value = value & (span - 1);
    if (value >= span / 2) value = value - span;
    return value;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) << (bits - 1)) - 1;
    longint low  = -(longint'(1) << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    return saturate(value, 16);
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint absolute(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // Mitchell logarithm with eight fraction bits
  function automatic int mitchell_log(longint unsigned value);
    int n;
    longint unsigned fraction;
    if (value == 0) return 0;
    n = bit_length(value) - 1;
    if (n >= 8) fraction = (value >> (n - 8)) & 255;
    else fraction = (value << (8 - n)) & 255;
    return 256 * n + int'(fraction);
  endfunction

  // Pilot bits of one symbol, 1 meaning a pilot of -1
  function automatic void pilot_sequence(output bit bits [4096]);
    logic [11:0] state = 12'hFFF;
    for (int k = 0; k < 4096; k++) begin
      bits[k] = state[11];
      state = {state[10:0], state[11] ^ state[8] ^ state[7] ^ state[4]};
    end
  endfunction

  function automatic longint despread(logic [15:0] sample, bit negate);
    return negate ? sat16(-signed16(sample)) : signed16(sample);
  endfunction

  // Rounded shift by log2 R and saturating add of one repeat
  function automatic longint average(longint value, longint old, int repeat_number, int log2r);
    longint term = (log2r == 0) ? value : ((value + (longint'(1) << (log2r - 1))) >>> log2r);
    return (repeat_number == 0) ? term : sat16(old + term);
  endfunction

  function automatic bit clipped(longint value, longint old, int log2r);
    longint sum = old + average(value, 0, 0, log2r);
    return sum != sat16(sum);
  endfunction

  function automatic void cordic(longint x0, longint y0, output longint magnitude, output longint angle);
    longint x, y, z, x_step, y_step;
    if (x0 < 0) begin
      x = -x0;
      y = -y0;
      z = -32768;
    end else begin
      x = x0;
      y = y0;
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      x_step = x >>> i;
      y_step = y >>> i;
      if (y >= 0) begin
        x = x + y_step;
        y = y - x_step;
        z = z + signed16(atan_entry(i));
      end else begin
        x = x - y_step;
        y = y + x_step;
        z = z - signed16(atan_entry(i));
      end
      x = wrap(x, 20);
      y = wrap(y, 20);
      z = wrap(z, 16);
    end
    magnitude = x;
    angle = z;
  endfunction

  // Metric, threshold test and coarse timing of one slot
  function automatic void detect(longint cr, longint ci, longint p, longint threshold,
                                 output longint metric, output longint timing,
                                 output longint power, output bit detected);
    longint largest, shift, magnitude, angle;
    largest = (absolute(cr) > absolute(ci)) ? absolute(cr) : absolute(ci);
    shift = bit_length(largest) > 15 ? bit_length(largest) - 15 : 0;
    cordic(cr >>> shift, ci >>> shift, magnitude, angle);
    power = mitchell_log(p);
    if (p == 0 || (cr == 0 && ci == 0)) metric = -32768;
    else metric = sat16(mitchell_log(magnitude) + 256 * shift - power);
    detected = (metric >= threshold);
    timing = wrap(-(angle >>> 1), 16);
  endfunction

  // One lane step of the rotator: estimate k of a probe turned by inc*k
  function automatic void rotate(longint i_value, longint q_value, longint increment, longint k,
                                 output longint xr, output longint xi);
    longint phase = (increment * k) & 16'hFFFF;
    longint c = signed16(cos_entry(phase >> 8));
    longint s = signed16(sin_entry(phase >> 8));
    xr = (i_value * c - q_value * s) >>> 14;
    xi = (i_value * s + q_value * c) >>> 14;
  endfunction

  function automatic logic [63:0] hypothesis_power(longint si, longint sq);
    return 64'(si * si) + 64'(sq * sq);
  endfunction

  // leading-one position and the 26 bits below it
  function automatic logic [31:0] power_field(logic [63:0] power);
    logic [63:0] normalized;
    int n = 0;
    for (int b = 0; b < 64; b++) if (power[b]) n = b;
    normalized = power << (63 - n);
    return {6'(n), normalized[62:37]};
  endfunction

  function automatic logic [31:0] tap_word(longint i_value, longint q_value);
    longint p = i_value * i_value + q_value * q_value;
    int n = (p == 0) ? 0 : bit_length(p) - 1;
    longint f = (((p << (31 - n)) & 32'hFFFF_FFFF) >> 23) & 255;
    longint r = longint'(recip_entry(f));
    longint tap_i = (i_value * r) >>> 19;
    longint tap_q = (-q_value * r) >>> 19;
    return {tap_i[12:0], tap_q[12:0], n[5:0]};
  endfunction

  function automatic logic [31:0] result_word(logic [63:0] record);
    longint timing, metric, fine, magnitude;
    if (!record[63]) begin
      timing = signed16(record[29:14]);
      metric = signed16(record[45:30]);
      timing = saturate(timing, 14);
      metric = saturate(metric >>> 4, 8);
      return {record[53], 1'b0, timing[13:0], metric[7:0], record[13:6]};
    end
    fine = saturate(signed16(record[47:32]), 14);
    magnitude = longint'(record[31:24]);
    return {record[53], 1'b1, fine[13:0], magnitude[7:0], 3'b000, record[52:48]};
  endfunction

  function automatic string describe(logic [63:0] record);
    if (!record[63])
      return $sformatf("detection modem %0d det %0d kind %0d ch %0d r %0d metric %0d timing %0d power %0d",
                       record[62:54], record[53], record[52], record[51:49], record[48:46],
                       $signed(record[45:30]), $signed(record[29:14]), record[13:0]);
    return $sformatf("search modem %0d det %0d h %0d fine %0d M %0d",
                     record[62:54], record[53], record[52:48], $signed(record[47:32]), record[31:0]);
  endfunction

  // Table words

  function automatic logic [27:0] header_word(int first_symbol, int log2r, bit probe);
    return {9'd0, 3'd7, 8'(first_symbol), 2'(log2r), probe, 5'd0};
  endfunction

  function automatic logic [27:0] descriptor_word(int modem, int channel, int first, int length);
    return {9'(modem), 3'(channel), 8'(first), 8'(length)};
  endfunction


  // Groups and APB accesses go in the order in which they reach the block,
  // and the expected records and beats come out in queues. The model has no
  // cycles: a search gives its records as soon as the store becomes
  // searching, and the store is idle again after the group that started it.
  // With hold_search set, the store stays searching until the
  // testbench calls end_search, for runs that open a window during a search.
  class arabis_model;

    bit pilot [4096];

    // slot tables
    logic [27:0] table_word  [2][64];
    bit          word_valid  [2][64];
    bit          word_known  [2][64];
    int          current;
    bit          current_valid;
    bit          commit_pending;

    // registers and counters
    longint threshold;
    int     busy_count;
    int     full_count;
    int     abort_count;

    // detector accumulators per descriptor
    longint acc_cr     [64];
    longint acc_ci     [64];
    longint acc_p      [64];
    longint previous_i [64];
    longint previous_q [64];

    // estimate store and probe list
    logic [31:0] store [4096];
    probe_t      probes [$];
    int          stored_entry [64];
    int          store_state;
    int          next_free;
    bit          hold_search;
    int          saturated_averages;

    // result tables
    logic [31:0] result       [512];
    bit          result_known [512];

    // expected outputs
    record_t         detections [$];
    record_t         searches   [$];
    beat_t           beats      [$];
    search_summary_t search_log [$];
    int              search_count;

    function new();
      pilot_sequence(pilot);
      current = 0;
      foreach (table_word[t, i]) table_word[t][i] = '0;
      foreach (store[a]) store[a] = '0;
      foreach (result[m]) begin
        result[m] = '0;
        result_known[m] = 0;
      end
      hold_search = 0;
      reset();
    endfunction

    // rst_n: SRAM contents stay, everything else starts again
    function void reset();
      foreach (word_valid[t, i]) begin
        word_valid[t][i] = 0;
        word_known[t][i] = 0;
      end
      current_valid = 0;
      commit_pending = 0;
      threshold = -256;
      busy_count = 0;
      full_count = 0;
      abort_count = 0;
      probes.delete();
      foreach (stored_entry[d]) stored_entry[d] = -1;
      store_state = STORE_IDLE;
      next_free = 0;
      saturated_averages = 0;
      detections.delete();
      searches.delete();
      beats.delete();
      search_count = 0;
    endfunction

    function int next_table();
      return 1 - current;
    endfunction

    // APB write; returns the expected apb_pslverr
    function bit apb_write(logic [11:0] address, logic [31:0] data);
      logic [11:0] word_address = {address[11:2], 2'b00};
      if (word_address == ADDRESS_CONTROL) begin
        if (data[0]) commit_pending = 1;
        return 0;
      end
      if (word_address == ADDRESS_THRESHOLD) begin
        threshold = signed16(data[15:0]);
        return 0;
      end
      if (word_address == ADDRESS_BUSY_COUNT) begin
        busy_count = 0;
        return 0;
      end
      if (word_address == ADDRESS_FULL_COUNT) begin
        full_count = 0;
        return 0;
      end
      if (word_address == ADDRESS_ABORT_COUNT) begin
        abort_count = 0;
        return 0;
      end
      if (word_address >= ADDRESS_NEXT_TABLE && word_address < ADDRESS_CURRENT_TABLE) begin
        if (commit_pending) return 1;
        table_word[next_table()][word_address[7:2]] = data[27:0];
        word_valid[next_table()][word_address[7:2]] = 1;
        word_known[next_table()][word_address[7:2]] = 1;
        return 0;
      end
      if (word_address >= ADDRESS_RESULT) begin
        result[word_address[10:2]] = data;
        result_known[word_address[10:2]] = 1;
        return 0;
      end
      return 1;
    endfunction

    // APB read; returns the expected apb_pslverr, with the data where the model knows it
    function bit apb_read(logic [11:0] address, output logic [31:0] data, output bit known);
      logic [11:0] word_address = {address[11:2], 2'b00};
      known = 1;
      data = '0;
      case (word_address)
        ADDRESS_ID:          data = ID_VALUE;
        ADDRESS_DSP_STATUS:  known = 0;
        ADDRESS_CONTROL:     data = {31'd0, commit_pending};
        ADDRESS_THRESHOLD:   data = {16'd0, 16'(threshold)};
        ADDRESS_STATUS:      data = status();
        ADDRESS_BUSY_COUNT:  data = busy_count;
        ADDRESS_FULL_COUNT:  data = full_count;
        ADDRESS_ABORT_COUNT: data = abort_count;
        default: begin
          if (word_address >= ADDRESS_NEXT_TABLE && word_address < ADDRESS_CURRENT_TABLE) begin
            data = {4'd0, table_word[next_table()][word_address[7:2]]};
            known = word_known[next_table()][word_address[7:2]];
          end else if (word_address >= ADDRESS_CURRENT_TABLE && word_address < 12'h300) begin
            data = {4'd0, table_word[current][word_address[7:2]]};
            known = word_known[current][word_address[7:2]];
          end else if (word_address >= ADDRESS_RESULT) begin
            data = result[word_address[10:2]];
            known = result_known[word_address[10:2]];
          end else begin
            return 1;
          end
        end
      endcase
      return 0;
    endfunction

    function logic [31:0] status();
      return {23'd0, 5'(probes.size()), 2'(store_state), commit_pending, current_valid};
    endfunction

    // A record left on the record lane; its result word is written with it
    function void record_out(logic [63:0] record);
      result[record[62:54]] = result_word(record);
      result_known[record[62:54]] = 1;
    endfunction

    // Slot matching of one group: descriptor, governing header and repeat
    function bit find_slot(group_t group, output int descriptor, output int header, output int repeat_number);
      logic [27:0] word, head;
      int header_index;
      longint first_symbol, repeats, position;
      if (!current_valid) return 0;
      position = group.index[11:4];
      header_index = -1;
      for (int i = 0; i < 64; i++) begin
        if (!word_valid[current][i]) continue;
        word = table_word[current][i];
        if (word[18:16] == 3'd7) begin
          header_index = i;
          continue;
        end
        if (header_index < 0) continue;
        head = table_word[current][header_index];
        first_symbol = head[15:8];
        repeats = longint'(1) << head[7:6];
        if (group.symbol < first_symbol || group.symbol >= first_symbol + repeats) continue;
        if (word[18:16] != group.channel) continue;
        if (position < word[15:8] || position >= longint'(word[15:8]) + longint'(word[7:0])) continue;
        descriptor = i;
        header = header_index;
        repeat_number = int'(group.symbol - first_symbol);
        return 1;
      end
      return 0;
    endfunction

    // A search that this group starts ends only after the group's own store
    // decision, because the block's search lasts far longer than one group.
    function void group(group_t group, longint quarter);
      if (group.map_start) map_start();
      slot_group(group, quarter);
      if (!hold_search) end_search();
    endfunction

    function void slot_group(group_t group, longint quarter);
      int descriptor, header, repeat_number, entry;
      logic [27:0] word, head;
      int first, length, log2r;
      bit probe_kind, first_group, last_group;
      longint i_value, q_value, old_i, old_q, address;

      if (!find_slot(group, descriptor, header, repeat_number)) return;

      word = table_word[current][descriptor];
      head = table_word[current][header];
      first = word[15:8];
      length = word[7:0];
      log2r = head[7:6];
      probe_kind = head[5];
      first_group = (group.index == 16 * first);
      last_group = (group.index + 4 == 16 * (first + length));

      if (probe_kind && first_group && repeat_number == 0) decide_storage(descriptor, word[27:19], length, log2r);
      entry = probe_kind ? stored_entry[descriptor] : -1;

      for (int lane = 0; lane < 4; lane++) begin
        int k = group.index + lane;
        i_value = despread(group.i[16*lane +: 16], pilot[k]);
        q_value = despread(group.q[16*lane +: 16], pilot[k]);

        if (first_group && lane == 0) begin
          acc_cr[descriptor] = 0;
          acc_ci[descriptor] = 0;
          acc_p[descriptor] = 0;
        end else begin
          acc_cr[descriptor] += (i_value * previous_i[descriptor] + q_value * previous_q[descriptor]) >>> 8;
          acc_ci[descriptor] += (q_value * previous_i[descriptor] - i_value * previous_q[descriptor]) >>> 8;
        end
        acc_p[descriptor] += (i_value * i_value + q_value * q_value) >> 8;
        previous_i[descriptor] = i_value;
        previous_q[descriptor] = q_value;

        if (entry >= 0) begin
          address = 16 * probes[entry].base + (k - 16 * first);
          old_i = signed16(store[address][15:0]);
          old_q = signed16(store[address][31:16]);
          if (repeat_number > 0 && (clipped(i_value, old_i, log2r) || clipped(q_value, old_q, log2r))) saturated_averages++;
          i_value = average(i_value, old_i, repeat_number, log2r);
          q_value = average(q_value, old_q, repeat_number, log2r);
          store[address] = {16'(q_value), 16'(i_value)};
        end
      end

      if (last_group) slot_result(descriptor, word, head, repeat_number, entry, quarter);
    endfunction

    function void slot_result(int descriptor, logic [27:0] word, logic [27:0] head,
                              int repeat_number, int entry, longint quarter);
      longint metric, timing, power;
      bit detected;
      record_t record;
      detect(acc_cr[descriptor], acc_ci[descriptor], acc_p[descriptor], threshold,
             metric, timing, power, detected);
      record.data = {1'b0, word[27:19], detected, head[5], word[18:16], 3'(repeat_number),
                     16'(metric), 16'(timing), 14'(power)};
      record.quarter = quarter;
      record.ordinal = -1;
      detections.push_back(record);

      if (entry < 0) return;
      if (detected && (!probes[entry].passed || metric > probes[entry].best_metric)) begin
        probes[entry].passed = 1;
        probes[entry].best_metric = int'(metric);
        probes[entry].best_timing = int'(timing);
        probes[entry].best_repeat = repeat_number;
      end
      if (repeat_number == (1 << head[7:6]) - 1) begin
        probes[entry].complete = 1;
        start_search();
      end
    endfunction

    function void decide_storage(int descriptor, int modem, int length, int log2r);
      probe_t entry;
      stored_entry[descriptor] = -1;
      if (store_state == STORE_SEARCHING) begin
        if (busy_count < COUNTER_LIMIT) busy_count++;
        return;
      end
      if (probes.size() == LIST_ENTRIES || next_free + length > STORE_UNITS) begin
        if (full_count < COUNTER_LIMIT) full_count++;
        return;
      end
      entry = '{descriptor: descriptor, modem: modem, base: next_free, length: length, log2r: log2r,
                complete: 0, discarded: 0, passed: 0, best_metric: 0, best_timing: 0, best_repeat: 0};
      probes.push_back(entry);
      stored_entry[descriptor] = probes.size() - 1;
      next_free += length;
      store_state = STORE_AVERAGING;
    endfunction

    function void map_start();
      foreach (probes[n]) begin
        if (!probes[n].complete && !probes[n].discarded) begin
          probes[n].discarded = 1;
          if (abort_count < COUNTER_LIMIT) abort_count++;
        end
      end
      if (commit_pending) begin
        current = next_table();
        current_valid = 1;
        commit_pending = 0;
        for (int i = 0; i < 64; i++) word_valid[next_table()][i] = 0;
      end
      foreach (stored_entry[d]) stored_entry[d] = -1;
      start_search();
    endfunction

    function void start_search();
      if (store_state != STORE_AVERAGING) return;
      foreach (probes[n]) if (!probes[n].complete && !probes[n].discarded) return;
      store_state = STORE_SEARCHING;
      foreach (probes[n]) begin
        if (probes[n].discarded) continue;
        search(probes[n]);
      end
    endfunction

    // The rotator bank reported the end of the search
    function void end_search();
      if (store_state != STORE_SEARCHING) return;
      store_state = STORE_IDLE;
      probes.delete();
      next_free = 0;
      foreach (stored_entry[d]) stored_entry[d] = -1;
    endfunction

    function void search(probe_t probe);
      record_t record;
      search_summary_t summary;
      longint coarse, delay, increment, si, sq, xr, xi;
      logic [63:0] best_power, power;
      int best, count;
      logic [31:0] taps [$];
      logic [31:0] estimate;

      summary = '{modem: probe.modem, detected: probe.passed, best_repeat: probe.best_repeat,
                  coarse: probe.best_timing, hypothesis: 0, fine: 0, magnitude: 0};
      record.quarter = -1;
      record.ordinal = search_count;
      if (!probe.passed) begin
        record.data = {1'b1, 9'(probe.modem), 1'b0, 53'd0};
        searches.push_back(record);
        search_log.push_back(summary);
        search_count++;
        return;
      end

      coarse = probe.best_timing;
      count = 16 * probe.length;
      best = 0;
      best_power = '0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        increment = wrap(2 * wrap(coarse + h - 12, 16), 16);
        si = 0;
        sq = 0;
        for (int k = 0; k < count; k++) begin
          estimate = store[16 * probe.base + k];
          rotate(signed16(estimate[15:0]), signed16(estimate[31:16]), increment, k, xr, xi);
          si = wrap(si + xr, 32);
          sq = wrap(sq + xi, 32);
        end
        power = hypothesis_power(si, sq);
        if (h == 0 || power > best_power) begin
          best_power = power;
          best = h;
        end
      end

      delay = wrap(coarse + best - 12, 16);
      record.data = {1'b1, 9'(probe.modem), 1'b1, 5'(best), 16'(delay), power_field(best_power)};
      searches.push_back(record);
      summary.hypothesis = best;
      summary.fine = int'(delay);
      summary.magnitude = longint'(power_field(best_power));
      search_log.push_back(summary);

      // replay of the winning hypothesis into the tap unit
      increment = wrap(2 * delay, 16);
      for (int k = 0; k < count; k++) begin
        estimate = store[16 * probe.base + k];
        rotate(signed16(estimate[15:0]), signed16(estimate[31:16]), increment, k, xr, xi);
        taps.push_back(tap_word(sat16(xr), sat16(xi)));
      end
      for (int n = 0; n < count; n += 4) begin
        beat_t beat;
        beat.data = {taps[n + 3], taps[n + 2], taps[n + 1], taps[n]};
        beat.last = (n + 4 == count);
        beat.ordinal = search_count;
        beats.push_back(beat);
      end
      search_count++;
    endfunction

  endclass

endpackage
