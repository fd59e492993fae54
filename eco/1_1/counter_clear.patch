diff -ruN a/model/arabis_model_pkg.sv b/model/arabis_model_pkg.sv
--- a/model/arabis_model_pkg.sv
+++ b/model/arabis_model_pkg.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] ADDRESS_NEXT_TABLE    = 12'h100;
   localparam logic [11:0] ADDRESS_CURRENT_TABLE = 12'h200;
   localparam logic [11:0] ADDRESS_RESULT        = 12'h800;
-  localparam logic [31:0] ID_VALUE              = 32'h41524E01;
+  localparam logic [31:0] ID_VALUE              = 32'h41524E02;
 
   localparam int STORE_IDLE      = 0;
   localparam int STORE_AVERAGING = 1;
@@ -358,6 +358,18 @@
         threshold = signed16(data[15:0]);
         return 0;
       end
+      if (word_address == ADDRESS_BUSY_COUNT) begin
+        busy_count = 0;
+        return 0;
+      end
+      if (word_address == ADDRESS_FULL_COUNT) begin
+        full_count = 0;
+        return 0;
+      end
+      if (word_address == ADDRESS_ABORT_COUNT) begin
+        abort_count = 0;
+        return 0;
+      end
       if (word_address >= ADDRESS_NEXT_TABLE && word_address < ADDRESS_CURRENT_TABLE) begin
         if (commit_pending) return 1;
         table_word[next_table()][word_address[7:2]] = data[27:0];
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -48,6 +48,9 @@
   input  logic [15:0] full_count,
   input  logic [15:0] abort_count,
   output logic [15:0] threshold,
+  output logic        busy_clear,
+  output logic        full_clear,
+  output logic        abort_clear,
 
   // result tables
   output logic        result_request,
@@ -58,7 +61,7 @@
   input  logic [31:0] result_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h41524E01;
+  localparam logic [31:0] BLOCK_ID = 32'h41524E02;
 
   // Word addresses (byte address >> 2)
   localparam logic [9:0] WORD_ID          = 10'h000;
@@ -267,12 +270,15 @@
         register_rdata = {23'd0, probe_count, store_state, commit_pending, table_valid};
       end
       WORD_BUSY_COUNT: begin
+        register_error = 1'b0;
         register_rdata = {16'd0, busy_count};
       end
       WORD_FULL_COUNT: begin
+        register_error = 1'b0;
         register_rdata = {16'd0, full_count};
       end
       WORD_ABORT_COUNT: begin
+        register_error = 1'b0;
         register_rdata = {16'd0, abort_count};
       end
       default: begin
@@ -281,6 +287,15 @@
     endcase
   end
 
+  // Counter clears
+  // A write to a counter clears it in the decode cycle, whatever the data.
+  logic clear_cycle;
+
+  assign clear_cycle = quarter_state == QUARTER_DECODE && access_write;
+  assign busy_clear  = clear_cycle && access_word == WORD_BUSY_COUNT;
+  assign full_clear  = clear_cycle && access_word == WORD_FULL_COUNT;
+  assign abort_clear = clear_cycle && access_word == WORD_ABORT_COUNT;
+
   // Access sequence
   // An access whose request was withdrawn by presetn finishes without an
   // acknowledge, so that a later request never receives its answer.
diff -ruN a/rtl/arabis_rng.sv b/rtl/arabis_rng.sv
--- a/rtl/arabis_rng.sv
+++ b/rtl/arabis_rng.sv
@@ -98,6 +98,9 @@
   logic        table_valid;
   logic [1:0]  store_state;
   logic [4:0]  probe_count;
+  logic        busy_clear;
+  logic        full_clear;
+  logic        abort_clear;
   logic [15:0] busy_count;
   logic [15:0] full_count;
   logic [15:0] abort_count;
@@ -139,6 +142,9 @@
     .full_count     (full_count),
     .abort_count    (abort_count),
     .threshold      (threshold),
+    .busy_clear     (busy_clear),
+    .full_clear     (full_clear),
+    .abort_clear    (abort_clear),
     .result_request (result_request),
     .result_write   (result_write),
     .result_modem   (result_modem),
@@ -195,6 +201,9 @@
     .table_valid     (table_valid),
     .store_state     (store_state),
     .probe_count     (probe_count),
+    .busy_clear      (busy_clear),
+    .full_clear      (full_clear),
+    .abort_clear     (abort_clear),
     .busy_count      (busy_count),
     .full_count      (full_count),
     .abort_count     (abort_count),
diff -ruN a/rtl/ingress.sv b/rtl/ingress.sv
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -38,6 +38,9 @@
   output logic              table_valid,
   output logic [1:0]        store_state,
   output logic [4:0]        probe_count,
+  input  logic              busy_clear,
+  input  logic              full_clear,
+  input  logic              abort_clear,
   output logic [15:0]       busy_count,
   output logic [15:0]       full_count,
   output logic [15:0]       abort_count,
@@ -392,6 +395,9 @@
     .length          (probe_length),
     .modem           (probe_modem),
     .discarded       (probe_discarded),
+    .busy_clear      (busy_clear),
+    .full_clear      (full_clear),
+    .abort_clear     (abort_clear),
     .busy_count      (busy_count),
     .full_count      (full_count),
     .abort_count     (abort_count)
diff -ruN a/rtl/probe_list.sv b/rtl/probe_list.sv
--- a/rtl/probe_list.sv
+++ b/rtl/probe_list.sv
@@ -37,6 +37,9 @@
   output logic [15:0]      discarded,
 
   // counters
+  input  logic             busy_clear,
+  input  logic             full_clear,
+  input  logic             abort_clear,
   output logic [15:0]      busy_count,
   output logic [15:0]      full_count,
   output logic [15:0]      abort_count
@@ -171,6 +174,7 @@
       end
 
   // saturating counters
+  // A clear keeps the events of its own cycle, so none is lost.
   always_comb begin
     discard_total = '0;
     for (int e = 0; e < ENTRIES; e++)
@@ -185,11 +189,20 @@
       full_count <= '0;
       abort_count <= '0;
     end else begin
-      if (busy_event && busy_count != 16'hFFFF)
+      if (busy_clear)
+        busy_count <= {15'd0, busy_event};
+      else if (busy_event && busy_count != 16'hFFFF)
         busy_count <= busy_count + 16'd1;
-      if (full_event && full_count != 16'hFFFF)
+
+      if (full_clear)
+        full_count <= {15'd0, full_event};
+      else if (full_event && full_count != 16'hFFFF)
         full_count <= full_count + 16'd1;
-      abort_count <= abort_sum[16] ? 16'hFFFF : abort_sum[15:0];
+
+      if (abort_clear)
+        abort_count <= {11'd0, discard_total};
+      else
+        abort_count <= abort_sum[16] ? 16'hFFFF : abort_sum[15:0];
     end
 
 endmodule
diff -ruN a/tb/arabis_rng_tb.sv b/tb/arabis_rng_tb.sv
--- a/tb/arabis_rng_tb.sv
+++ b/tb/arabis_rng_tb.sv
@@ -52,6 +52,7 @@
   localparam int LATENCY_LIMIT = 40;
   localparam int WATCHED_MODEM = 70;
   localparam real WATCHDOG_NS = 120000.0;
+  localparam real SATURATED_WATCHDOG_NS = 3000000.0;
 
 
   // Reporting
@@ -91,6 +92,7 @@
 
   initial begin
     #(WATCHDOG_NS);
+    if (test == "clear_saturated" || test == "clear_saturated_list") #(SATURATED_WATCHDOG_NS - WATCHDOG_NS);
     $display("ERROR: watchdog expired at %0.1f ns in test %s", $realtime, test);
     $display("BENCH FAIL");
     $finish;
@@ -1234,8 +1236,8 @@
   // before_commit: traffic before the first commit gives no records
   task automatic run_before_commit();
     logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h028, 12'h0FC, 12'h300, 12'h7FC};
-    logic [11:0] read_only [$] = '{ADDRESS_ID, ADDRESS_DSP_STATUS, ADDRESS_STATUS, ADDRESS_BUSY_COUNT,
-                                   ADDRESS_FULL_COUNT, ADDRESS_ABORT_COUNT, ADDRESS_CURRENT_TABLE + 12'h0FC};
+    logic [11:0] read_only [$] = '{ADDRESS_ID, ADDRESS_DSP_STATUS, ADDRESS_STATUS, ADDRESS_CURRENT_TABLE + 12'h0FC};
+    logic [11:0] read_clear [$] = '{ADDRESS_BUSY_COUNT, ADDRESS_FULL_COUNT, ADDRESS_ABORT_COUNT};
     logic [31:0] data;
     bit error;
     scene = new(32'd91);
@@ -1271,6 +1273,11 @@
       apb_transfer(1'b1, read_only[n], 32'hFFFF_FFFF, data, error);
       check(error, $sformatf("write to read-only 0x%03h fails", read_only[n]));
     end
+    foreach (read_clear[n]) begin
+      apb_transfer(1'b1, read_clear[n], 32'hFFFF_FFFF, data, error);
+      check(error === model.apb_write(read_clear[n], 32'hFFFF_FFFF),
+            $sformatf("write to read-and-clear 0x%03h ends with pslverr %b as the model gives", read_clear[n], error));
+    end
     expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
     expect_register(ADDRESS_BUSY_COUNT, 32'd0, "BUSY_COUNT after a write");
     write_register(ADDRESS_CONTROL, 32'd0);
@@ -1514,6 +1521,647 @@
   endtask
 
 
+  // Counter clears
+  // A clear that meets counted events is placed by its outcome. The model
+  // holds every group from just before the write until the count after it has
+  // been read, and the clear then goes in among the held groups where it gives
+  // that count.
+
+  function automatic int model_count(logic [11:0] address);
+    if (address == ADDRESS_BUSY_COUNT) return model.busy_count;
+    if (address == ADDRESS_FULL_COUNT) return model.full_count;
+    return model.abort_count;
+  endfunction
+
+  function automatic void set_model_count(logic [11:0] address, int value);
+    if (address == ADDRESS_BUSY_COUNT) model.busy_count = value;
+    else if (address == ADDRESS_FULL_COUNT) model.full_count = value;
+    else model.abort_count = value;
+  endfunction
+
+  function automatic string counter_name(logic [11:0] address);
+    if (address == ADDRESS_BUSY_COUNT) return "BUSY_COUNT";
+    if (address == ADDRESS_FULL_COUNT) return "FULL_COUNT";
+    return "ABORT_COUNT";
+  endfunction
+
+  // Every event sampled after the write ended must be kept, and every one
+  // sampled at or before the edge that preceded its start must be cleared.
+  // Returns the events kept; first_event is the edge of the first held event.
+  function automatic int place_clear(logic [11:0] address, logic [31:0] count,
+                                     longint write_start, longint write_end,
+                                     output longint first_event, output int held_events);
+    int weights [$];
+    longint edges [$];
+    int tail = 0, must_keep = 0, may_keep = 0;
+    bit placed = (count == 0);
+
+    // held events, counted from a clear before all of them
+    void'(model.apb_write(address, 32'd0));
+    while (held_groups.size() > 0) begin
+      int previous = model_count(address);
+      edges.push_back(held_edges[0]);
+      model.group(held_groups.pop_front(), held_edges.pop_front());
+      weights.push_back(model_count(address) - previous);
+    end
+    model_hold = 0;
+
+    first_event = -1;
+    held_events = 0;
+    foreach (weights[n]) begin
+      if (weights[n] == 0) continue;
+      if (first_event < 0) first_event = edges[n];
+      held_events += weights[n];
+      if (edges[n] > write_start) may_keep += weights[n];
+      if (edges[n] > write_end) must_keep += weights[n];
+    end
+    for (int n = weights.size() - 1; n >= 0; n--) begin
+      tail += weights[n];
+      if (count == tail) placed = 1;
+    end
+
+    if (!placed || count < must_keep || count > may_keep)
+      fail($sformatf("%s reads %0d after its clear; the held events allow %0d to %0d, in steps of whole groups",
+                     counter_name(address), count, must_keep, may_keep));
+    set_model_count(address, int'(count));
+    return int'(count);
+  endfunction
+
+  longint clear_write_start;
+  longint clear_write_end;
+  int     clear_prior;
+
+  // A clear once groups_left groups are still to be sent
+  task automatic begin_clear(logic [11:0] address, logic [31:0] data, int groups_left = 0);
+    logic [31:0] unused;
+    bit error;
+    while (stimulus.size() > groups_left) @(quarter_edge);
+    clear_prior = model_count(address);
+    model_hold = 1;
+    apb_transfer(1'b1, address, data, unused, error);
+    clear_write_start = apb_start_edge;
+    clear_write_end = apb_end_edge;
+    check(!error && apb_cycles > 2,
+          $sformatf("clear of %s with data 0x%08h crosses and ends without pslverr (%0d pclk cycles)",
+                    counter_name(address), data, apb_cycles));
+  endtask
+
+  // Once the traffic has ended, read the count and place the clear
+  task automatic end_clear(logic [11:0] address, output int kept, output int held_events);
+    logic [31:0] count;
+    bit error;
+    longint first_event;
+    wait_sent();
+    repeat (4) @(quarter_edge);
+    apb_transfer(1'b0, address, 32'd0, count, error);
+    if (error || count[31:16] !== 16'd0)
+      fail($sformatf("read of %s after its clear: pslverr %b data 0x%08h", counter_name(address), error, count));
+    kept = place_clear(address, count, clear_write_start, clear_write_end, first_event, held_events);
+    compare_outputs();
+  endtask
+
+  task automatic send_copies(group_t groups [$], int copies = 1);
+    repeat (copies) begin
+      while (stimulus.size() > 512) @(quarter_edge);
+      foreach (groups[n]) stimulus.push_back('{valid: 1'b1, group: groups[n]});
+    end
+  endtask
+
+  task automatic send_run(int channel, int symbol, bit map_start);
+    group_t groups [$];
+    scene.run(channel, symbol, map_start, groups);
+    send(groups);
+  endtask
+
+  // symbols of the set channels within the current MAP
+  task automatic send_continued(int first_symbol, int last_symbol);
+    for (int symbol = first_symbol; symbol <= last_symbol; symbol++)
+      foreach (scene.channel_order[n]) send_run(scene.channel_order[n], symbol, 0);
+  endtask
+
+
+  // counter_clear: each counter cleared in mid-traffic, with events before and after
+  task automatic run_counter_clear();
+    logic [27:0] words [$];
+    int kept, held;
+
+    // BUSY_COUNT while a stalled tap lane holds the store searching
+    scene = new(32'd131);
+    scene.channel(0, 128);
+    scene.channel(1, 64);
+    scene.channel(2, 64);
+    scene.noise = 300.0;
+    scene.burst(0, 0, 8, 0, 0, 9000.0, -45.0, 0.2);
+    scene.burst(1, 0, 1, 1, 2, 8000.0, 70.0);
+    scene.burst(1, 2, 1, 1, 2, 7000.0, -20.0);
+    scene.burst(2, 1, 2, 0, 3, 10000.0, 15.0);
+    load_table('{
+      header_word(0, 0, 1),
+      descriptor_word(400, 0, 0, 8),
+      header_word(1, 1, 1),
+      descriptor_word(401, 1, 0, 1),
+      descriptor_word(402, 1, 2, 1),
+      header_word(0, 2, 0),
+      descriptor_word(403, 2, 1, 2)});
+    commit();
+    tap_mode = TAP_HOLD;
+    model.hold_search = 1;
+    for (int map = 0; map < 4; map++) send_symbols(0, 3);
+    begin_clear(ADDRESS_BUSY_COUNT, 32'h0000_0000, 330);
+    end_clear(ADDRESS_BUSY_COUNT, kept, held);
+    check(clear_prior > 0 && kept > 0,
+          $sformatf("BUSY_COUNT cleared from %0d among traffic; %0d of %0d events in and after the write kept",
+                    clear_prior, kept, held));
+    send_symbols(0, 3);
+    wait_sent();
+    expect_register(ADDRESS_BUSY_COUNT, model.busy_count, "BUSY_COUNT counts on after the clear");
+    tap_mode = TAP_MOSTLY;
+    drain(8000);
+    wait_store_idle();
+    model.end_search();
+    model.hold_search = 0;
+
+    // FULL_COUNT while sixteen stored probes fill the list
+    scene = new(32'd132);
+    scene.channel(0, 256);
+    scene.channel(1, 64);
+    scene.channel_size[3] = 4;
+    scene.noise = 250.0;
+    words.push_back(header_word(0, 3, 1));
+    for (int n = 0; n < 16; n++) begin
+      words.push_back(descriptor_word(410 + n, 0, n, 1));
+      scene.burst(0, n, 1, 0, 5, 6000.0 + 200.0 * n, 12.0 * n - 90.0, 0.1 * n);
+    end
+    for (int symbol = 1; symbol <= 5; symbol++) begin
+      words.push_back(header_word(symbol, 0, 1));
+      words.push_back(descriptor_word(424 + 2 * symbol, 1, 0, 1));
+      words.push_back(descriptor_word(425 + 2 * symbol, 1, 2, 1));
+    end
+    scene.burst(1, 0, 1, 1, 5, 9000.0, 33.0);
+    load_table(words);
+    commit();
+    send_symbols(0, 5);
+    begin_clear(ADDRESS_FULL_COUNT, 32'hFFFF_FFFF, 200);
+    end_clear(ADDRESS_FULL_COUNT, kept, held);
+    check(clear_prior > 0 && kept > 0,
+          $sformatf("FULL_COUNT cleared from %0d among traffic; %0d of %0d events in and after the write kept",
+                    clear_prior, kept, held));
+    drain();
+
+    // the next MAP start discards the sixteen
+    send_run(3, 0, 1);
+    wait_sent();
+    wait_store_idle();
+    expect_register(ADDRESS_ABORT_COUNT, model.abort_count, "ABORT_COUNT after the sixteen are discarded");
+
+    // ABORT_COUNT over MAPs that cut a window of four repeats
+    scene = new(32'd133);
+    scene.channel(0, 48);
+    scene.channel(1, 32);
+    scene.channel_size[3] = 4;
+    scene.noise = 250.0;
+    scene.burst(0, 0, 3, 0, 1, 9000.0, 55.0);
+    scene.burst(1, 0, 2, 0, 1, 8000.0, -75.0);
+    load_table('{
+      header_word(0, 2, 1),
+      descriptor_word(440, 0, 0, 1),
+      descriptor_word(441, 0, 1, 1),
+      descriptor_word(442, 0, 2, 1),
+      header_word(0, 1, 0),
+      descriptor_word(443, 1, 0, 2)});
+    commit();
+    for (int map = 0; map < 5; map++) begin
+      // the window opens only once the discarded probes have left the store
+      send_run(3, 0, 1);
+      wait_sent();
+      wait_store_idle();
+      if (map == 4) break;
+      send_continued(0, 1);
+      if (map == 2) begin_clear(ADDRESS_ABORT_COUNT, 32'h0001_0000, 20);
+      wait_sent();
+    end
+    end_clear(ADDRESS_ABORT_COUNT, kept, held);
+    check(clear_prior > 0 && kept > 0,
+          $sformatf("ABORT_COUNT cleared from %0d among traffic; %0d of %0d events in and after the write kept",
+                    clear_prior, kept, held));
+    drain();
+    final_checks('{400, 401, 402, 403, 410, 425, 426, 435, 440, 442, 443});
+  endtask
+
+
+  // clear_race: a clear against one counted event, swept one quarter cycle at a time
+  // Each write starts 1.0 to 1.25 ns after a quarter edge, so that it reaches
+  // clk_quarter a fixed number of quarter cycles later, and the event steps
+  // past it. The step whose event falls in the clear's own cycle is the first
+  // that keeps it.
+
+  typedef struct {
+    longint distance;
+    int     kept;
+    int     weight;
+  } race_t;
+
+  task automatic race_clear(logic [11:0] address, int offset, group_t groups [$], output race_t step);
+    logic [31:0] data, count;
+    bit error, read_error;
+    longint write_start, write_end, first_event;
+
+    model_hold = 1;
+    do @(posedge pclk);
+    while ($realtime - quarter_edge_time < 1.0 || $realtime - quarter_edge_time >= 1.25);
+    fork
+      begin
+        // 16 pclk cycles are 45 quarter cycles, so the phase stays
+        repeat (16) @(posedge pclk);
+        #1;
+        apb_transfer(1'b1, address, {4{8'(offset)}}, data, error, 1);
+        write_start = apb_start_edge;
+        write_end = apb_end_edge;
+      end
+      begin
+        repeat (45 + offset) @(quarter_edge);
+        foreach (groups[n]) stimulus.push_back('{valid: 1'b1, group: groups[n]});
+      end
+    join
+    wait_sent();
+    apb_transfer(1'b0, address, 32'd0, count, read_error);
+    if (error || read_error || count[31:16] !== 16'd0)
+      fail($sformatf("%s clear and read at offset %0d: pslverr %b and %b, data 0x%08h",
+                     counter_name(address), offset, error, read_error, count));
+    step.kept = place_clear(address, count, write_start, write_end, first_event, step.weight);
+    step.distance = first_event - write_start;
+    compare_outputs();
+    $display("%s: event sampled %0d quarter cycles after the write began, which took %0d: %0s (%0d of %0d)",
+             counter_name(address), step.distance, write_end - write_start,
+             step.kept == 0 ? "cleared" : "kept", step.kept, step.weight);
+  endtask
+
+  function automatic void race_summary(logic [11:0] address, race_t steps [$]);
+    int cleared = 0, kept = 0;
+    longint last_cleared = -1000, first_kept = 1000;
+    bit order = 1;
+    foreach (steps[n]) begin
+      if (steps[n].weight == 0) fail($sformatf("%s sweep step %0d has no event", counter_name(address), n));
+      if (steps[n].kept == 0) begin
+        cleared++;
+        if (steps[n].distance > last_cleared) last_cleared = steps[n].distance;
+        if (kept > 0) order = 0;
+      end else begin
+        kept++;
+        if (steps[n].distance < first_kept) first_kept = steps[n].distance;
+      end
+    end
+    check(cleared > 0 && kept > 0 && order && first_kept == last_cleared + 1,
+          $sformatf("%s: events sampled up to %0d quarter cycles after the write began are cleared, from %0d on kept (%0d and %0d steps)",
+                    counter_name(address), last_cleared, first_kept, cleared, kept));
+  endfunction
+
+  task automatic run_clear_race();
+    int offsets [$];
+    race_t steps [$], step;
+    group_t groups [$];
+    logic [27:0] words [$];
+    logic [31:0] data;
+    for (int offset = -3; offset <= 22; offset++) offsets.push_back(offset);
+
+    scene = new(32'd141);
+    scene.channel(0, 256);
+    scene.channel(1, 32);
+    scene.channel(2, 16);
+    scene.channel_size[3] = 4;
+    scene.noise = 250.0;
+    scene.burst(0, 0, 8, 0, 0, 9000.0, 20.0);
+    scene.burst(1, 0, 1, 0, 0, 8000.0, 60.0);
+    scene.burst(2, 0, 1, 0, 0, 8000.0, -60.0);
+
+    // BUSY_COUNT: a stalled tap lane holds the store searching; every step
+    // starts a MAP whose first group counts once before the race
+    load_table('{
+      header_word(0, 0, 1),
+      descriptor_word(450, 0, 0, 8),
+      descriptor_word(451, 1, 0, 1),
+      descriptor_word(452, 2, 0, 1)});
+    commit();
+    tap_mode = TAP_HOLD;
+    model.hold_search = 1;
+    scene.channel_size[0] = 128;
+    send_run(0, 0, 1);
+    wait_sent();
+    read_register(ADDRESS_STATUS, data);
+    foreach (offsets[n]) begin
+      send_run(1, 0, 1);
+      wait_sent();
+      read_register(ADDRESS_BUSY_COUNT, data);
+      if (data == 0) fail("BUSY_COUNT is 0 before the race");
+      scene.run(2, 0, 0, groups);
+      race_clear(ADDRESS_BUSY_COUNT, offsets[n], groups, step);
+      groups.delete();
+      steps.push_back(step);
+    end
+    race_summary(ADDRESS_BUSY_COUNT, steps);
+    tap_mode = TAP_ALWAYS;
+    drain(8000);
+    wait_store_idle();
+    model.end_search();
+    model.hold_search = 0;
+
+    // FULL_COUNT: sixteen probes stored in a window of eight repeats fill the list
+    words.push_back(header_word(0, 3, 1));
+    for (int n = 0; n < 16; n++) words.push_back(descriptor_word(460 + n, 0, n, 1));
+    words.push_back(descriptor_word(476, 1, 0, 1));
+    words.push_back(descriptor_word(477, 2, 0, 1));
+    load_table(words);
+    commit();
+    scene.channel_size[0] = 256;
+    send_run(0, 0, 1);
+    wait_sent();
+    steps.delete();
+    foreach (offsets[n]) begin
+      send_run(1, 0, 0);
+      wait_sent();
+      read_register(ADDRESS_FULL_COUNT, data);
+      if (data == 0) fail("FULL_COUNT is 0 before the race");
+      scene.run(2, 0, 0, groups);
+      race_clear(ADDRESS_FULL_COUNT, offsets[n], groups, step);
+      groups.delete();
+      steps.push_back(step);
+    end
+    race_summary(ADDRESS_FULL_COUNT, steps);
+    send_run(3, 0, 1);
+    wait_sent();
+    wait_store_idle();
+    drain();
+
+    // ABORT_COUNT: two probes discarded before the race, three at the MAP start that meets it
+    load_table('{
+      header_word(0, 1, 1),
+      descriptor_word(480, 1, 0, 1),
+      descriptor_word(481, 1, 1, 1),
+      descriptor_word(482, 0, 0, 1),
+      descriptor_word(483, 0, 1, 1),
+      descriptor_word(484, 0, 2, 1)});
+    commit();
+    scene.channel_size[0] = 48;
+    send_run(3, 0, 1);
+    wait_sent();
+    steps.delete();
+    foreach (offsets[n]) begin
+      wait_store_idle();
+      send_run(1, 0, 0);
+      send_run(3, 0, 1);
+      wait_sent();
+      wait_store_idle();
+      read_register(ADDRESS_ABORT_COUNT, data);
+      if (data == 0) fail("ABORT_COUNT is 0 before the race");
+      send_run(0, 0, 0);
+      wait_sent();
+      scene.run(3, 0, 1, groups);
+      race_clear(ADDRESS_ABORT_COUNT, offsets[n], groups, step);
+      groups.delete();
+      if (step.weight != 3) fail($sformatf("the MAP start discarded %0d probes, not 3", step.weight));
+      steps.push_back(step);
+    end
+    race_summary(ADDRESS_ABORT_COUNT, steps);
+    wait_store_idle();
+    drain();
+    final_checks('{450, 451, 452, 460, 475, 476, 477, 480, 481, 482, 484});
+  endtask
+
+
+  // clear_saturated: BUSY_COUNT driven to 0xFFFF by 63 probe slots per MAP
+  // while a stalled tap lane holds the store searching, then cleared in traffic
+  task automatic run_clear_saturated();
+    group_t map [$];
+    logic [27:0] words [$];
+    int kept, held;
+    scene = new(32'd151);
+    scene.channel(0, 128);
+    scene.channel(1, 1008);
+    scene.noise = 300.0;
+    scene.burst(0, 0, 8, 0, 0, 9000.0, 20.0, 0.4);
+    scene.burst(1, 0, 63, 0, 0, 4000.0, -35.0, 1.0);
+
+    load_table('{header_word(0, 0, 1), descriptor_word(500, 0, 0, 8)});
+    commit();
+    tap_mode = TAP_HOLD;
+    model.hold_search = 1;
+    send_run(0, 0, 1);
+    wait_sent();
+
+    words.push_back(header_word(0, 0, 1));
+    for (int n = 0; n < 63; n++) words.push_back(descriptor_word(n, 1, n, 1));
+    load_table(words);
+    commit();
+    scene.run(1, 0, 1, map);
+
+    // 1040 MAPs of 63 events stop 15 short of the limit
+    send_copies(map, 1040);
+    wait_sent();
+    expect_register(ADDRESS_BUSY_COUNT, 65520, "BUSY_COUNT 15 below saturation");
+    send_copies(map);
+    wait_sent();
+    expect_register(ADDRESS_BUSY_COUNT, 32'h0000_FFFF, "BUSY_COUNT saturated after 63 more events");
+    send_copies(map);
+    wait_sent();
+    expect_register(ADDRESS_BUSY_COUNT, 32'h0000_FFFF, "BUSY_COUNT stays saturated");
+
+    // clear among the events of the next two MAPs
+    send_copies(map, 2);
+    begin_clear(ADDRESS_BUSY_COUNT, 32'h0000_FFFF, 300);
+    end_clear(ADDRESS_BUSY_COUNT, kept, held);
+    check(clear_prior == 65535 && kept > 0 && kept < held,
+          $sformatf("saturated BUSY_COUNT cleared among traffic; %0d of %0d events in and after the write kept", kept, held));
+    send_copies(map);
+    wait_sent();
+    expect_register(ADDRESS_BUSY_COUNT, kept + 63, "BUSY_COUNT counts from the cleared value");
+
+    tap_mode = TAP_ALWAYS;
+    drain(8000);
+    wait_store_idle();
+    model.end_search();
+    final_checks('{500, 0, 31, 62});
+  endtask
+
+
+  // clear_saturated_list: FULL_COUNT and ABORT_COUNT driven to 0xFFFF by MAPs
+  // in which sixteen probes are stored and cut, and sixteen more find the list full
+
+  task automatic list_round(group_t start [$], group_t stored [$], group_t refused [$]);
+    send_copies(start);
+    wait_sent();
+    wait_store_idle();
+    send_copies(stored);
+    send_copies(refused);
+  endtask
+
+  task automatic run_clear_saturated_list();
+    group_t start [$], stored [$], refused [$];
+    logic [27:0] words [$];
+    int kept, held;
+    scene = new(32'd171);
+    scene.channel(0, 256);
+    scene.channel(1, 256);
+    scene.channel_size[3] = 4;
+    scene.noise = 300.0;
+    scene.burst(0, 0, 16, 0, 0, 5000.0, 25.0, 0.3);
+    scene.burst(1, 0, 16, 0, 0, 5000.0, -25.0, 0.9);
+    words.push_back(header_word(0, 1, 1));
+    for (int n = 0; n < 16; n++) words.push_back(descriptor_word(360 + n, 0, n, 1));
+    for (int n = 0; n < 16; n++) words.push_back(descriptor_word(376 + n, 1, n, 1));
+    load_table(words);
+    commit();
+    scene.run(3, 0, 1, start);
+    scene.run(0, 0, 0, stored);
+    scene.run(1, 0, 0, refused);
+
+    // each MAP start discards the sixteen of the MAP before
+    repeat (4095) list_round(start, stored, refused);
+    wait_sent();
+    expect_register(ADDRESS_FULL_COUNT, 65520, "FULL_COUNT 15 below saturation");
+    expect_register(ADDRESS_ABORT_COUNT, 65504, "ABORT_COUNT 31 below saturation");
+    list_round(start, stored, refused);
+    wait_sent();
+    expect_register(ADDRESS_FULL_COUNT, 32'h0000_FFFF, "FULL_COUNT saturated by 16 more events");
+    expect_register(ADDRESS_ABORT_COUNT, 65520, "ABORT_COUNT 15 below saturation");
+    list_round(start, stored, refused);
+    wait_sent();
+    expect_register(ADDRESS_FULL_COUNT, 32'h0000_FFFF, "FULL_COUNT stays saturated");
+    expect_register(ADDRESS_ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT saturated by 16 discards at one MAP start");
+
+    // FULL_COUNT cleared among its events, ABORT_COUNT just before a MAP start
+    send_copies(start);
+    wait_sent();
+    wait_store_idle();
+    send_copies(stored);
+    send_copies(refused);
+    begin_clear(ADDRESS_FULL_COUNT, 32'h1234_5678, 40);
+    end_clear(ADDRESS_FULL_COUNT, kept, held);
+    check(clear_prior == 65535 && kept > 0 && kept < held,
+          $sformatf("saturated FULL_COUNT cleared among traffic; %0d of %0d events in and after the write kept", kept, held));
+    begin_clear(ADDRESS_ABORT_COUNT, 32'h0000_0000, 0);
+    send_copies(start);
+    wait_sent();
+    wait_store_idle();
+    end_clear(ADDRESS_ABORT_COUNT, kept, held);
+    check(clear_prior == 65535 && kept == 16,
+          $sformatf("saturated ABORT_COUNT cleared; %0d of %0d discards after the write kept", kept, held));
+
+    // both count from the cleared values
+    send_copies(stored);
+    send_copies(refused);
+    send_copies(start);
+    wait_sent();
+    wait_store_idle();
+    drain();
+    final_checks('{360, 375, 376, 391});
+  endtask
+
+
+  // clear_reset: counter clears during rst_n, in flight when it asserts, and just after it
+
+  task automatic count_aborts();
+    load_table('{
+      header_word(0, 1, 1),
+      descriptor_word(505, 0, 0, 1),
+      descriptor_word(506, 0, 1, 1),
+      descriptor_word(507, 0, 2, 1)});
+    commit();
+    send_run(3, 0, 1);
+    wait_sent();
+    wait_swap();
+    send_run(0, 0, 0);
+    send_run(3, 0, 1);
+    wait_sent();
+    wait_store_idle();
+    expect_register(ADDRESS_ABORT_COUNT, 3, "ABORT_COUNT before the reset");
+  endtask
+
+  task automatic run_clear_reset();
+    logic [11:0] counters [3] = '{ADDRESS_BUSY_COUNT, ADDRESS_FULL_COUNT, ADDRESS_ABORT_COUNT};
+    string names [3] = '{"setup", "first access cycle", "late wait"};
+    int delays [3] = '{0, 1, 5};
+    logic [31:0] data;
+    bit error;
+    realtime ready_at;
+
+    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error);
+    check(!error && data === 32'h4152_4E02 && apb_cycles == 2,
+          $sformatf("ID reads 0x%08h (block 0x%06h, revision %0d) in %0d pclk cycles",
+                    data, data[31:8], data[7:0], apb_cycles));
+
+    scene = new(32'd161);
+    scene.channel(0, 48);
+    scene.channel_size[3] = 4;
+    scene.noise = 250.0;
+    scene.burst(0, 0, 3, 0, 1, 9000.0, -25.0);
+    count_aborts();
+
+    // refused on the pclk side while DSP_STATUS shows the reset
+    assert_dsp_reset();
+    repeat (6) @(posedge pclk);
+    apb_transfer(1'b0, ADDRESS_DSP_STATUS, 32'd0, data, error);
+    check(!error && data === 32'd1, $sformatf("DSP_STATUS during rst_n: pslverr %b data 0x%08h", error, data));
+    foreach (counters[n]) begin
+      apb_transfer(1'b1, counters[n], 32'hFFFF_FFFF, data, error);
+      check(error && apb_cycles == 2,
+            $sformatf("%s clear during rst_n fails in %0d pclk cycles", counter_name(counters[n]), apb_cycles));
+    end
+    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error);
+    check(!error && data === 32'h4152_4E02, $sformatf("ID during rst_n reads 0x%08h", data));
+
+    // the first pclk cycle after rst_n rises, and the first access once ready
+    release_dsp_reset(0);
+    apb_transfer(1'b1, ADDRESS_ABORT_COUNT, 32'd0, data, error, 1);
+    check(error ? apb_cycles == 2 : apb_cycles > 2,
+          $sformatf("ABORT_COUNT clear as rst_n rises: pslverr %b in %0d pclk cycles", error, apb_cycles));
+    wait_dsp_ready(ready_at);
+    apb_transfer(1'b1, ADDRESS_FULL_COUNT, 32'h8000_0001, data, error, 1);
+    check(!error && apb_cycles > 2,
+          $sformatf("first access once ready: FULL_COUNT clear pslverr %b in %0d pclk cycles", error, apb_cycles));
+    foreach (counters[n]) expect_register(counters[n], 0, $sformatf("%s after rst_n", counter_name(counters[n])));
+
+    // rst_n asserts while a clear is in flight
+    foreach (delays[n]) begin
+      bit in_flight;
+      count_aborts();
+      fork
+        apb_transfer(1'b1, ADDRESS_ABORT_COUNT, 32'h5A5A_5A5A, data, error);
+        begin
+          @(apb_started);
+          repeat (delays[n]) @(posedge pclk);
+          #2;
+          in_flight = apb_busy;
+          assert_dsp_reset();
+        end
+      join
+      // late in the access the answer may come back before the reset is seen
+      if (n < 2)
+        check(in_flight && error, $sformatf("rst_n in the %s phase of a clear ends it with pslverr (%b, cycle %0d)",
+                                            names[n], error, apb_cycles));
+      else
+        check(in_flight, $sformatf("rst_n in the %s phase of a clear ends it with pslverr %b in cycle %0d",
+                                   names[n], error, apb_cycles));
+      repeat (5) @(posedge pclk);
+      release_dsp_reset(n + 1);
+      wait_dsp_ready(ready_at);
+      foreach (counters[c])
+        expect_register(counters[c], 0, $sformatf("%s after a clear cut by rst_n in the %s phase",
+                                                  counter_name(counters[c]), names[n]));
+    end
+
+    // counting and clearing work again
+    count_aborts();
+    write_register(ADDRESS_ABORT_COUNT, 32'h0000_0003);
+    expect_register(ADDRESS_ABORT_COUNT, 0, "ABORT_COUNT cleared after the resets");
+    send_run(0, 0, 0);
+    send_run(3, 0, 1);
+    wait_sent();
+    wait_store_idle();
+    drain();
+    final_checks('{505, 506, 507});
+  endtask
+
+
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("period_ns=%f", root_period));
@@ -1532,6 +2180,11 @@
       "overlap":       run_overlap();
       "result_race":   run_result_race();
       "scan_clock":    run_scan_clock();
+      "counter_clear":   run_counter_clear();
+      "clear_race":      run_clear_race();
+      "clear_saturated": run_clear_saturated();
+      "clear_saturated_list": run_clear_saturated_list();
+      "clear_reset":     run_clear_reset();
       default:         fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
