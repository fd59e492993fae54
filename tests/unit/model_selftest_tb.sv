// Known-answer tests of the reference model
module model_selftest_tb;

  import arabis_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string name, longint actual, longint expected);
    if (actual !== expected) begin
      $display("FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected);
      failures++;
    end
  endtask

  task automatic expect_near(string name, real actual, real expected, real tolerance);
    if (actual > expected + tolerance || actual < expected - tolerance) begin
      $display("FAIL %s: got %f, expected %f +- %f", name, actual, expected, tolerance);
      failures++;
    end
  endtask

  // Clean phase ramp of delay D (1/8 sample), 16 subcarriers from the slot start
  function automatic void ramp(int delay, real amplitude, output longint i_part [16], output longint q_part [16]);
    real angle;
    for (int k = 0; k < 16; k++) begin
      angle = 2.0 * 3.141592653589793 * (-2 * delay) * k / 65536.0;
      i_part[k] = longint'(amplitude * $cos(angle));
      q_part[k] = longint'(amplitude * $sin(angle));
    end
  endfunction

  function automatic group_t make_group(bit pilot [4096], longint i_part [16], longint q_part [16],
                                        int index, int channel, int symbol, int slot_start);
    group_t group;
    group.index = 12'(index);
    group.channel = 3'(channel);
    group.symbol = 8'(symbol);
    group.map_start = (index == 0 && symbol == 0);
    for (int lane = 0; lane < 4; lane++) begin
      int k = index + lane;
      longint i_value = 0;
      longint q_value = 0;
      if (k >= slot_start && k < slot_start + 16) begin
        i_value = i_part[k - slot_start];
        q_value = q_part[k - slot_start];
      end
      if (pilot[k]) begin
        i_value = -i_value;
        q_value = -q_value;
      end
      group.i[16*lane +: 16] = 16'(i_value);
      group.q[16*lane +: 16] = 16'(q_value);
    end
    return group;
  endfunction

  initial begin
    bit bits [4096];
    longint magnitude, angle, metric, timing, power;
    bit detected;
    int expected_bits [21] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1, 0};

    // pilot sequence
    pilot_sequence(bits);
    for (int k = 0; k < 21; k++) expect_equal($sformatf("pilot bit %0d", k), bits[k], expected_bits[k]);
    for (int k = 12; k < 4096; k++)
      if (bits[k] != (bits[k-12] ^ bits[k-9] ^ bits[k-8] ^ bits[k-5])) begin
        expect_equal($sformatf("pilot recurrence at %0d", k), bits[k], bits[k-12] ^ bits[k-9] ^ bits[k-8] ^ bits[k-5]);
        break;
      end

    // Mitchell logarithm
    expect_equal("L(0)", mitchell_log(0), 0);
    expect_equal("L(1)", mitchell_log(1), 0);
    expect_equal("L(3)", mitchell_log(3), 384);
    expect_equal("L(255)", mitchell_log(255), 2046);
    expect_equal("L(256)", mitchell_log(256), 2048);
    expect_equal("L(0x180000000)", mitchell_log(64'h1_8000_0000), 8320);

    // despreading and averaging
    expect_equal("despread -32768 by -1", despread(16'h8000, 1), 32767);
    expect_equal("despread -32768 by +1", despread(16'h8000, 0), -32768);
    expect_equal("despread 5 by -1", despread(16'd5, 1), -5);
    expect_equal("average R2 first", average(32767, 0, 0, 1), 16384);
    expect_equal("average R2 saturates", average(32767, 16384, 1, 1), 32767);
    expect_equal("average R2 negative", average(-32768, -16384, 1, 1), -32768);
    expect_equal("average R4 of 5", average(5, 0, 0, 2), 1);
    expect_equal("average R4 of -5", average(-5, 0, 0, 2), -1);
    expect_equal("average R8 of -4", average(-4, 0, 0, 3), 0);
    expect_equal("average R8 of -5", average(-5, 0, 0, 3), -1);
    expect_equal("average R1", average(-123, 999, 0, 0), -123);

    // CORDIC
    cordic(1000, 0, magnitude, angle);
    expect_equal("cordic (1000,0) mag", magnitude, 1649);
    expect_equal("cordic (1000,0) angle", angle, 12);
    cordic(0, 1000, magnitude, angle);
    expect_equal("cordic (0,1000) angle", angle, 16392);
    cordic(-1000, 0, magnitude, angle);
    expect_equal("cordic (-1000,0) angle", angle, -32756);
    cordic(1000, 1000, magnitude, angle);
    expect_equal("cordic (1000,1000) mag", magnitude, 2335);
    expect_equal("cordic (1000,1000) angle", angle, 8188);
    cordic(-32768, -32768, magnitude, angle);
    expect_equal("cordic full scale mag", magnitude, 76313);
    expect_equal("cordic full scale angle", angle, -24578);

    // detection of clean 16-subcarrier ramps
    detect(14997134, -287619, 15999911, -256, metric, timing, power, detected);
    expect_equal("ramp D=100 metric", metric, 144);
    expect_equal("ramp D=100 timing", timing, 100);
    expect_equal("ramp D=100 power", power, 6120);
    expect_equal("ramp D=100 detected", detected, 1);
    detect(4738319, 272863, 5062556, 170, metric, timing, power, detected);
    expect_equal("ramp D=-300 metric", metric, 169);
    expect_equal("ramp D=-300 timing", timing, -301);
    expect_equal("ramp D=-300 detected above threshold", detected, 0);
    detect(0, 0, 0, -32768, metric, timing, power, detected);
    expect_equal("empty slot metric", metric, -32768);
    expect_equal("empty slot detected at lowest threshold", detected, 1);

    // rotator, magnitude and taps
    begin
      longint xr, xi;
      rotate(1234, -567, 0, 99, xr, xi);
      expect_equal("rotate by zero I", xr, 1234);
      expect_equal("rotate by zero Q", xi, -567);
      rotate(1000, 0, 16384, 1, xr, xi);
      expect_equal("rotate quarter turn I", xr, 0);
      expect_equal("rotate quarter turn Q", xi, 1000);
    end
    expect_equal("power (3,-4)", hypothesis_power(3, -4), 25);
    expect_equal("power full scale", hypothesis_power(-2147483648, -2147483648), 64'h8000_0000_0000_0000);
    expect_equal("field of 25", power_field(25), 32'h1240_0000);
    expect_equal("field of 0", power_field(0), 0);
    expect_equal("field of 1", power_field(1), 0);
    expect_equal("field of 2^63", power_field(64'h8000_0000_0000_0000), 32'hFC00_0000);
    expect_equal("tap (16384,0)", tap_word(16384, 0), 32'h3FF8001C);
    expect_equal("tap (0,0)", tap_word(0, 0), 0);
    expect_equal("tap full scale", tap_word(-32768, -32768), 32'h8003FFDF);

    // result words
    expect_equal("result word detection", result_word({1'b0, 9'd3, 1'b1, 1'b0, 3'd1, 3'd0, 16'hF448, 16'd10000, 14'd9215}),
                 32'h9FFF808F);
    expect_equal("result word search", result_word({1'b1, 9'd3, 1'b1, 5'd7, 16'd100, 32'h1240_0000}),
                 32'hC064_1207);
    expect_equal("result word failed search", result_word({1'b1, 9'd3, 54'd0}), 32'h4000_0000);

    // one R = 2 probe through the whole model
    begin
      arabis_model model = new;
      longint i_part [16], q_part [16];
      logic [31:0] data;
      bit known;

      expect_equal("write current table refused", model.apb_write(12'h204, 1), 1);
      expect_equal("unmapped address refused", model.apb_read(12'h008, data, known), 1);
      expect_equal("refused read returns 0", data, 0);
      expect_equal("write next table", model.apb_write(12'h100, header_word(1, 1, 1)), 0);
      expect_equal("write next table", model.apb_write(12'h104, descriptor_word(9, 2, 1, 1)), 0);
      expect_equal("commit", model.apb_write(ADDRESS_CONTROL, 1), 0);
      void'(model.apb_read(ADDRESS_STATUS, data, known));
      expect_equal("status with commit pending", data, 2);
      expect_equal("write next table while pending", model.apb_write(12'h108, 5), 1);

      ramp(40, 16000.0, i_part, q_part);
      for (int symbol = 0; symbol < 4; symbol++)
        for (int index = 0; index < 32; index += 4)
          model.group(make_group(model.pilot, i_part, q_part, index, 2, symbol, 16), 100 * symbol + index);

      void'(model.apb_read(ADDRESS_STATUS, data, known));
      expect_equal("status after the swap", data, 1);
      expect_equal("detection records", model.detections.size(), 2);
      expect_equal("repeat 0 record", model.detections[0].data,
                   {1'b0, 9'd9, 1'b1, 1'b1, 3'd2, 3'd0, 16'd144, 16'd41, 14'd6120});
      expect_equal("repeat 1 record", model.detections[1].data,
                   {1'b0, 9'd9, 1'b1, 1'b1, 3'd2, 3'd1, 16'd144, 16'd41, 14'd6120});
      expect_equal("repeat 1 sampled at", model.detections[1].quarter, 228);
      expect_equal("search records", model.searches.size(), 1);
      expect_equal("search record", model.searches[0].data, {1'b1, 9'd9, 1'b1, 5'd11, 16'd40, 32'h8fa1083d});
      expect_equal("beats", model.beats.size(), 4);
      expect_equal("beat 0", model.beats[0].data[127:64], 64'h20c0061b20c803db);
      expect_equal("beat 0", model.beats[0].data[63:0], 64'h20c801db20c8001b);
      expect_equal("beat 3", model.beats[3].data[127:64], 64'h20c0045b20c8025b);
      expect_equal("beat 3", model.beats[3].data[63:0], 64'h20c8005b20c004db);
      expect_equal("last beat", model.beats[3].last, 1);
      expect_equal("not last beat", model.beats[2].last, 0);
      expect_equal("store idle", model.store_state, STORE_IDLE);
      expect_near("tap 0 of a clean ramp", real'($signed(model.beats[0].data[31:19])) * (2.0 ** (3 - 27)),
                  1.0 / 16000.0, 1.0 / 16000.0 * 0.02);
    end

    // list full, busy store and a window cut off by a new MAP
    begin
      arabis_model model = new;
      longint i_part [16], q_part [16];
      logic [31:0] data;
      bit known;
      for (int n = 0; n < 17; n++) void'(model.apb_write(12'h100 + 4 * n + 4, descriptor_word(100 + n, 0, n, 1)));
      void'(model.apb_write(12'h100, header_word(0, 1, 1)));
      void'(model.apb_write(ADDRESS_CONTROL, 1));
      ramp(0, 8000.0, i_part, q_part);
      model.hold_search = 1;
      for (int index = 0; index < 17 * 16; index += 4)
        model.group(make_group(model.pilot, i_part, q_part, index, 0, 0, 16 * (index / 16)), index);
      expect_equal("list full", model.full_count, 1);
      expect_equal("list entries", model.probes.size(), 16);
      for (int index = 0; index < 17 * 16; index += 4)
        model.group(make_group(model.pilot, i_part, q_part, index, 0, 1, 16 * (index / 16)), 100 + index);
      expect_equal("searching", model.store_state, STORE_SEARCHING);
      expect_equal("search records of the full list", model.searches.size(), 16);
      for (int index = 0; index < 17 * 16; index += 4)
        model.group(make_group(model.pilot, i_part, q_part, index, 0, 0, 16 * (index / 16)), 200 + index);
      expect_equal("busy store", model.busy_count, 17);
      model.end_search();
      void'(model.apb_read(ADDRESS_STATUS, data, known));
      expect_equal("idle after the search", data, 1);

      // a new MAP cuts the next window after its first repeat
      model.hold_search = 0;
      for (int index = 0; index < 32; index += 4)
        model.group(make_group(model.pilot, i_part, q_part, index, 0, 0, 16 * (index / 16)), 300 + index);
      expect_equal("two stored", model.probes.size(), 2);
      for (int index = 0; index < 32; index += 4)
        model.group(make_group(model.pilot, i_part, q_part, index, 0, 0, 16 * (index / 16)), 400 + index);
      expect_equal("aborted", model.abort_count, 2);
      expect_equal("no search record for discarded probes", model.searches.size(), 16);
      expect_equal("first slot of the cutting MAP busy", model.busy_count, 18);
      expect_equal("one stored again", model.probes.size(), 1);
      model.reset();
      void'(model.apb_read(ADDRESS_THRESHOLD, data, known));
      expect_equal("threshold after reset", data, 32'h0000FF00);
      expect_equal("counters after reset", model.abort_count + model.busy_count + model.full_count, 0);
    end

    if (failures == 0) $display("MODEL SELFTEST PASS");
    else $display("MODEL SELFTEST FAIL (%0d)", failures);
    $finish;
  end

endmodule
