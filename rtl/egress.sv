// Egress: record lane, result tables and tap stream on clk_quarter.
// Detection results and finished tap beats wait in root registers until a
// clk_quarter edge takes them into the record register or the tap FIFO. Every
// record on the lane also writes its modem's result word in the same quarter
// cycle, and APB result accesses use the cycles that egress leaves free.
module egress (
  input  logic         root_clk,
  input  logic         root_reset,
  input  logic         quarter_clk,
  input  logic         quarter_reset,
  input  logic [1:0]   phase,
  input  logic         macro_block,

  input  logic         det_valid,
  input  logic [8:0]   det_modem,
  input  logic [2:0]   det_channel,
  input  logic         det_kind,
  input  logic [2:0]   det_repeat,
  input  logic         det_detected,
  input  logic [15:0]  det_metric,
  input  logic [15:0]  det_timing,
  input  logic [13:0]  det_power,

  input  logic         search_record_valid,
  input  logic [63:0]  search_record,
  output logic         search_record_taken,

  input  logic         tap_word_valid,
  input  logic [31:0]  tap_word,
  input  logic         tap_word_last,
  output logic         tap_credit_return,

  input  logic         result_request,
  input  logic         result_write,
  input  logic [8:0]   result_modem,
  input  logic [31:0]  result_wdata,
  output logic         result_done,
  output logic [31:0]  result_rdata,

  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic         tap_valid,
  output logic [127:0] tap_data,
  output logic         tap_last,
  input  logic         tap_ready
);

  // Detection holding register (root)
  // Every root register that clk_quarter samples changes only at root edges
  // that are not quarter edges, so the value taken never depends on which
  // clock arrives first. A result in the cycle with phase 3 therefore raises
  // held_valid one cycle late, and held_valid falls after the phase 0 cycle.
  logic [63:0] detection_record;
  logic [63:0] held_record;
  logic        held_valid;
  logic        late_detection;

  assign detection_record = {1'b0, det_modem, det_detected, det_kind, det_channel, det_repeat, det_metric, det_timing, det_power};

  always_ff @(posedge root_clk) begin
    if (det_valid) begin
      held_record <= detection_record;
    end
  end

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      late_detection <= 1'b0;
      held_valid     <= 1'b0;
    end else begin
      late_detection <= det_valid && phase == 2'd3;
      if ((det_valid && phase != 2'd3) || late_detection) begin
        held_valid <= 1'b1;
      end else if (phase == 2'd0) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Tap gather (root)
  // The fourth tap of a beat that ends in the cycle with phase 3 is parked
  // for one cycle, so the beat register keeps the same timing rule.
  logic [1:0]   tap_count;
  logic [95:0]  tap_gather;
  logic         beat_load;
  logic         late_beat;
  logic [31:0]  late_tap;
  logic         late_last;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  assign beat_load = tap_word_valid && tap_count == 2'd3;

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      tap_count <= 2'd0;
    end else if (tap_word_valid) begin
      tap_count <= tap_count + 2'd1;
    end
  end

  always_ff @(posedge root_clk) begin
    if (tap_word_valid && tap_count != 2'd3) begin
      tap_gather <= {tap_word, tap_gather[95:32]};
    end
  end

  always_ff @(posedge root_clk) begin
    if (beat_load && phase == 2'd3) begin
      late_tap  <= tap_word;
      late_last <= tap_word_last;
    end
  end

  always_ff @(posedge root_clk) begin
    if (beat_load && phase != 2'd3) begin
      beat_data <= {tap_word, tap_gather};
      beat_last <= tap_word_last;
    end else if (late_beat) begin
      beat_data <= {late_tap, tap_gather};
      beat_last <= late_last;
    end
  end

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      late_beat  <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      late_beat <= beat_load && phase == 2'd3;
      if ((beat_load && phase != 2'd3) || late_beat) begin
        beat_valid <= 1'b1;
      end else if (phase == 2'd0) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Record lane
  logic record_valid;

  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      record_valid        <= 1'b0;
      search_record_taken <= 1'b0;
    end else begin
      record_valid        <= held_valid || search_record_valid;
      search_record_taken <= !held_valid && search_record_valid;
    end
  end

  always_ff @(posedge quarter_clk) begin
    if (held_valid) begin
      rec_data <= held_record;
    end else if (search_record_valid) begin
      rec_data <= search_record;
    end
  end

  assign rec_valid = record_valid && !quarter_reset;

  // Result word
  logic        record_search;
  logic [15:0] record_timing;
  logic [13:0] result_timing;
  logic [7:0]  result_score;
  logic [7:0]  result_low;
  logic [31:0] result_word;

  assign record_search = rec_data[63];
  assign record_timing = record_search ? rec_data[47:32] : rec_data[29:14];

  always_comb begin
    if (record_timing[15:13] == 3'b000 || record_timing[15:13] == 3'b111) begin
      result_timing = record_timing[13:0];
    end else begin
      result_timing = {record_timing[15], {13{!record_timing[15]}}};
    end
  end

  // Detection metric >>> 4 is rec_data[45:34], limited to signed 8 bits
  always_comb begin
    if (record_search) begin
      result_score = rec_data[31:24];
    end else if (rec_data[45:41] == 5'b00000 || rec_data[45:41] == 5'b11111) begin
      result_score = rec_data[41:34];
    end else begin
      result_score = {rec_data[45], {7{!rec_data[45]}}};
    end
  end

  assign result_low  = record_search ? {3'b000, rec_data[52:48]} : rec_data[13:6];
  assign result_word = {rec_data[53], record_search, result_timing, result_score, result_low};

  // Result table ports
  // Both enables are gated by macro_block because the quarter clock restarts
  // under reset with the old record and request still in their registers, and
  // a stale write must not reach the tables. quarter_reset would change the
  // pins at the assertion of rst_n, possibly at a quarter edge.
  logic       record_write;
  logic       result_access;
  logic       result_held;
  logic       result_issued;
  logic       result_read;
  logic       result_bank;
  logic [1:0] bank_record;
  logic [1:0] bank_access;
  logic [31:0] bank_read_data [2];

  assign record_write  = record_valid && !macro_block;
  assign result_access = result_request && !result_held && !macro_block && !(record_write && rec_data[54] == result_modem[0]);

  assign bank_record[0] = record_write && !rec_data[54];
  assign bank_record[1] = record_write && rec_data[54];
  assign bank_access[0] = result_access && !result_modem[0];
  assign bank_access[1] = result_access && result_modem[0];

  sram_256x32 u_result0 (
    .clock      (quarter_clk),
    .enable     (bank_record[0] || bank_access[0]),
    .write      (bank_record[0] || result_write),
    .address    (bank_record[0] ? rec_data[62:55] : result_modem[8:1]),
    .write_data (bank_record[0] ? result_word : result_wdata),
    .read_data  (bank_read_data[0])
  );

  sram_256x32 u_result1 (
    .clock      (quarter_clk),
    .enable     (bank_record[1] || bank_access[1]),
    .write      (bank_record[1] || result_write),
    .address    (bank_record[1] ? rec_data[62:55] : result_modem[8:1]),
    .write_data (bank_record[1] ? result_word : result_wdata),
    .read_data  (bank_read_data[1])
  );

  // APB result access
  // A new access needs result_request to have dropped since the last one, so
  // a request still high in the cycle of result_done is not served twice.
  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      result_held   <= 1'b0;
      result_issued <= 1'b0;
      result_done   <= 1'b0;
    end else begin
      result_held   <= result_access || (result_held && result_request);
      result_issued <= result_access;
      result_done   <= result_issued;
    end
  end

  always_ff @(posedge quarter_clk) begin
    if (result_access) begin
      result_bank <= result_modem[0];
      result_read <= !result_write;
    end
  end

  always_ff @(posedge quarter_clk) begin
    if (result_issued && result_read) begin
      result_rdata <= bank_read_data[result_bank];
    end
  end

  // Tap FIFO
  logic         beat_pop;
  logic         head_valid;
  logic [128:0] head_data;

  assign beat_pop = head_valid && tap_ready;

  tap_fifo #(
    .WIDTH (129),
    .DEPTH (8)
  ) u_tap_fifo (
    .clock      (quarter_clk),
    .reset      (quarter_reset),
    .push       (beat_valid),
    .push_data  ({beat_last, beat_data}),
    .pop        (beat_pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign tap_valid = head_valid && !quarter_reset;
  assign tap_data  = head_data[127:0];
  // The FIFO entries carry no reset, so tap_last is held low while no beat waits.
  assign tap_last  = head_valid && head_data[128];

  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      tap_credit_return <= 1'b0;
    end else begin
      tap_credit_return <= beat_pop;
    end
  end

endmodule
