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
