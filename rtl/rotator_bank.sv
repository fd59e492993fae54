// Fine-timing search over the stored probes, and replay of the winning de-rotation.
// Once ingress signals the search we walk the probe list in order and reread every detected probe
// 24/LANES times, each lane summing the probe de-rotated by its own delay hypothesis. The best
// hypothesis goes out in the search record, and after egress takes the record lane 0 replays the
// probe with that hypothesis into the tap unit, reading only as far ahead as the tap credits allow.
module rotator_bank #(
  parameter int LANES = 4,
  parameter int TAP_LATENCY = 8
) (
  input  logic             root_clk,
  input  logic             root_reset,
  input  logic [1:0]       phase,
  input  logic             scan_en,

  // detection results
  input  logic             det_valid,
  input  logic             det_store,
  input  logic [3:0]       det_probe,
  // Every repeat follows the same rule, so the repeat number goes unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       det_repeat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             det_detected,
  input  logic [15:0]      det_metric,
  input  logic [15:0]      det_timing,

  // probe list
  input  logic             search_start,
  input  logic [4:0]       probe_count,
  input  logic [15:0][7:0] probe_base,
  input  logic [15:0][7:0] probe_length,
  input  logic [15:0][8:0] probe_modem,
  input  logic [15:0]      probe_discarded,
  output logic             search_done,

  // store read port
  output logic             read_request,
  output logic [10:0]      read_word,
  input  logic             read_valid,
  input  logic [63:0]      read_data,

  // egress
  output logic             search_record_valid,
  output logic [63:0]      search_record,
  input  logic             search_record_taken,
  input  logic             tap_credit_return,

  // tap unit
  output logic             replay_valid,
  output logic [15:0]      replay_i,
  output logic [15:0]      replay_q,
  output logic             replay_last
);

  localparam int PASSES = 24 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int PASS_BITS = $clog2(PASSES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);
  localparam int EVALUATE_DEPTH = 7;

  typedef enum logic [3:0] {
    IDLE,
    START_WAIT,
    SELECT,
    CHECK,
    LAUNCH,
    RUN,
    EVALUATE,
    RECORD,
    DRAIN,
    DONE
  } state_t;

  state_t state;

  logic [5:0]  wait_count;
  logic [4:0]  probe_index;
  logic        replaying;
  logic [LANES-1:0] lane_enable;
  logic        lane_start;

  logic [4:0]  probe_total;
  logic [7:0]  current_base;
  logic [7:0]  current_length;
  logic [8:0]  current_modem;
  logic        current_discarded;
  logic        current_detected;
  logic [15:0] current_timing;

  logic [PASS_BITS-1:0] pass_count;
  logic [4:0]  pass_first;
  logic [15:0] pass_delay;
  logic [4:0]  best_h;
  logic [15:0] best_delay;
  logic [63:0] best_metric;
  logic [31:0] best_field;

  logic        start_seen;
  logic        taken_seen;
  logic        credit_seen;
  logic        record_taken;
  logic        credit_returned;
  logic [5:0]  credits;
  logic        issue;
  logic [10:0] words_to_issue;
  logic [10:0] words_to_receive;

  logic        odd_pending;
  logic [31:0] odd_word;
  logic        odd_last;
  logic        stream_valid;
  logic        stream_last;
  logic [15:0] stream_i;
  logic [15:0] stream_q;
  logic [4:1]  valid_stage;
  logic [4:1]  last_stage;
  logic        pass_end;

  logic signed [16:0] lane_rotated_i [LANES];
  logic signed [16:0] lane_rotated_q [LANES];
  logic signed [31:0] lane_sum_i [LANES];
  logic signed [31:0] lane_sum_q [LANES];

  logic        evaluating;
  logic [LANE_BITS-1:0] evaluate_lane;
  logic        evaluate_quadrature;
  logic [EVALUATE_DEPTH:1] stage_valid;
  logic [5:1]  stage_quadrature;
  logic [LANE_BITS-1:0] stage_lane [1:EVALUATE_DEPTH];
  logic signed [31:0] selected_sum;
  logic signed [31:0] waiting_sum;
  logic [31:0] sum_magnitude;
  logic [3:0][15:0] byte_square;
  logic [15:0] cross_01;
  logic [15:0] cross_02;
  logic [15:0] cross_03;
  logic [15:0] cross_12;
  logic [15:0] cross_13;
  logic [15:0] cross_23;
  logic [63:0] square_outer;
  logic [16:0] square_middle;
  logic [63:0] square;
  logic [63:0] square_in_phase;
  logic [63:0] power;
  logic [63:0] power_held;
  logic [5:0]  lead_next;
  logic [5:0]  power_lead;
  logic [31:0] lane_field;
  logic        metric_valid;
  logic [LANE_BITS-1:0] metric_index;
  logic        evaluation_done;

  // Only bits 62:37 of the normalized power go into the record field.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    return value[31] ? 32'(-value) : 32'(value);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // per-probe detection summary
  // Results are registered, compared with their entry and written over three cycles. Two results
  // for one probe are always at least 16 cycles apart, so an update never reads an entry that
  // the one before it is still writing. We clear every entry at reset and while search_done is
  // high, which is before the list hands it out again. A probe that gets no repeat 0 result (a
  // lower-index slot took its last group) then still starts as failed.
  logic        result_valid;
  logic [3:0]  result_probe;
  logic        result_detected;
  logic [15:0] result_metric;
  logic [15:0] result_timing;
  logic        update_valid;
  logic [3:0]  update_probe;
  logic [15:0] update_metric;
  logic [15:0] update_timing;

  logic              summary_clear;
  logic [15:0]       entry_detected;
  logic [15:0][15:0] entry_metric;
  logic [15:0][15:0] entry_timing;

  assign summary_clear = root_reset || search_done;

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      result_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      result_valid <= det_valid && det_store;
      update_valid <= result_valid
                      && result_detected
                      && (!entry_detected[result_probe]
                          || $signed(result_metric) > $signed(entry_metric[result_probe]));
    end
  end

  always_ff @(posedge root_clk) begin
    result_probe <= det_probe;
    result_detected <= det_detected;
    result_metric <= det_metric;
    result_timing <= det_timing;

    update_probe <= result_probe;
    update_metric <= result_metric;
    update_timing <= result_timing;

    if (summary_clear) begin
      entry_detected <= '0;
      entry_metric <= '0;
      entry_timing <= '0;
    end else if (update_valid) begin
      entry_detected[update_probe] <= 1'b1;
      entry_metric[update_probe] <= update_metric;
      entry_timing[update_probe] <= update_timing;
    end
  end

  // quarter-domain inputs
  // The quarter registers are sampled plainly every root cycle. A taken or credit pulse lasts a
  // whole quarter cycle, so it counts once, from the sample of the phase 0 cycle.
  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      start_seen <= 1'b0;
      taken_seen <= 1'b0;
      credit_seen <= 1'b0;
    end else begin
      start_seen <= search_start;
      taken_seen <= search_record_taken;
      credit_seen <= tap_credit_return;
    end
  end

  assign record_taken = taken_seen && phase == 2'd1;
  assign credit_returned = credit_seen && phase == 2'd1;

  // current probe
  always_ff @(posedge root_clk) begin
    if (state == SELECT) begin
      probe_total <= probe_count;
      current_base <= probe_base[probe_index[3:0]];
      current_length <= probe_length[probe_index[3:0]];
      current_modem <= probe_modem[probe_index[3:0]];
      current_discarded <= probe_discarded[probe_index[3:0]];
      current_detected <= entry_detected[probe_index[3:0]];
      current_timing <= entry_timing[probe_index[3:0]];
    end
  end

  // search control
  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      state <= IDLE;
      wait_count <= '0;
      probe_index <= '0;
      replaying <= 1'b0;
      lane_enable <= '0;
      lane_start <= 1'b0;
      search_record_valid <= 1'b0;
      search_done <= 1'b0;
    end else begin
      lane_start <= state == LAUNCH;

      case (state)
        IDLE: begin
          if (start_seen) begin
            wait_count <= 6'd63;
            state <= START_WAIT;
          end
        end

        // Give the last detection results and averaging writes time to land.
        START_WAIT: begin
          if (wait_count == '0) begin
            probe_index <= '0;
            state <= SELECT;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        SELECT: begin
          state <= CHECK;
        end

        CHECK: begin
          replaying <= 1'b0;
          if (probe_index == probe_total) begin
            wait_count <= 6'(TAP_LATENCY);
            state <= DRAIN;
          end else if (current_discarded) begin
            probe_index <= probe_index + 5'd1;
            state <= SELECT;
          end else if (!current_detected) begin
            search_record_valid <= 1'b1;
            state <= RECORD;
          end else begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          lane_enable <= replaying ? LANES'(1) : '1;
          state <= RUN;
        end

        RUN: begin
          if (pass_end) begin
            lane_enable <= '0;
            if (replaying) begin
              probe_index <= probe_index + 5'd1;
              state <= SELECT;
            end else begin
              state <= EVALUATE;
            end
          end
        end

        EVALUATE: begin
          if (evaluation_done) begin
            if (pass_count == LAST_PASS) begin
              search_record_valid <= 1'b1;
              state <= RECORD;
            end else begin
              state <= LAUNCH;
            end
          end
        end

        RECORD: begin
          if (record_taken) begin
            search_record_valid <= 1'b0;
            if (current_detected) begin
              replaying <= 1'b1;
              state <= LAUNCH;
            end else begin
              probe_index <= probe_index + 5'd1;
              state <= SELECT;
            end
          end
        end

        // Let the last replayed estimate leave the tap unit.
        DRAIN: begin
          if (wait_count == '0) begin
            search_done <= 1'b1;
            state <= DONE;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        DONE: begin
          if (!start_seen) begin
            search_done <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // passes and best hypothesis
  always_ff @(posedge root_clk) begin
    if (state == CHECK) begin
      pass_count <= '0;
      pass_first <= '0;
      pass_delay <= current_timing - 16'd12;
      best_h <= '0;
      best_delay <= current_detected ? current_timing - 16'd12 : '0;
      best_metric <= '0;
      best_field <= '0;
    end

    if (state == EVALUATE) begin
      if (metric_valid && power_held > best_metric) begin
        best_metric <= power_held;
        best_field <= lane_field;
        best_h <= pass_first + 5'(metric_index);
        best_delay <= pass_delay + 16'(metric_index);
      end
      if (evaluation_done) begin
        pass_count <= pass_count + PASS_BITS'(1);
        pass_first <= pass_first + 5'(LANES);
        pass_delay <= pass_delay + 16'(LANES);
      end
    end
  end

  assign search_record = {1'b1, current_modem, current_detected, best_h, best_delay, best_field};

  // store reads
  // A request is decided in a phase 0 or 2 cycle and the request registers change only at the
  // edges that end those cycles, so they are stable across the clk_half edge that takes them.
  // Replay reads first reserve room for their two taps in egress.
  assign issue = state == RUN
                 && !phase[0]
                 && words_to_issue != '0
                 && (!replaying || credits >= 6'd2);

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      read_request <= 1'b0;
      credits <= 6'd32;
    end else begin
      if (!phase[0]) begin
        read_request <= issue;
      end
      credits <= credits + (credit_returned ? 6'd4 : 6'd0) - (issue && replaying ? 6'd2 : 6'd0);
    end
  end

  always_ff @(posedge root_clk) begin
    if (state == LAUNCH) begin
      read_word <= {current_base, 3'b000};
      words_to_issue <= {current_length, 3'b000};
      words_to_receive <= {current_length, 3'b000};
    end else begin
      if (read_request && !phase[0]) begin
        read_word <= read_word + 11'd1;
      end
      if (issue) begin
        words_to_issue <= words_to_issue - 11'd1;
      end
      if (read_valid) begin
        words_to_receive <= words_to_receive - 11'd1;
      end
    end
  end

  // word to estimate stream
  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      odd_pending <= 1'b0;
      stream_valid <= 1'b0;
      valid_stage <= '0;
    end else begin
      odd_pending <= read_valid;
      stream_valid <= read_valid || odd_pending;
      valid_stage <= {valid_stage[3:1], stream_valid};
    end
  end

  always_ff @(posedge root_clk) begin
    if (read_valid) begin
      {stream_q, stream_i} <= read_data[31:0];
      odd_word <= read_data[63:32];
      odd_last <= words_to_receive == 11'd1;
      stream_last <= 1'b0;
    end else begin
      {stream_q, stream_i} <= odd_word;
      stream_last <= odd_last;
    end

    last_stage <= {last_stage[3:1], stream_last};
  end

  assign pass_end = valid_stage[4] && last_stage[4];

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic        lane_clock;
    logic [15:0] increment;
    logic [14:0] delay;

    assign delay = (lane == 0 && replaying) ? best_delay[14:0] : pass_delay[14:0] + 15'(lane);
    assign increment = {delay, 1'b0};

    clock_gate gate (
      .clock       (root_clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    rotator_lane rotator (
      .clock       (lane_clock),
      .start       (lane_start),
      .increment   (increment),
      .advance     (stream_valid),
      .estimate_i  (stream_i),
      .estimate_q  (stream_q),
      .accumulate  (valid_stage[4]),
      .rotated_i   (lane_rotated_i[lane]),
      .rotated_q   (lane_rotated_q[lane]),
      .sum_i       (lane_sum_i[lane]),
      .sum_q       (lane_sum_q[lane])
    );
  end

  // pass evaluation
  // Each lane's power SI^2 + SQ^2 comes from one squarer that takes SI in one cycle and SQ in
  // the next. It is compared at its full 64 bits, and only the record field is shortened.
  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      evaluating <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (state == RUN && pass_end && !replaying) begin
        evaluating <= 1'b1;
      end else if (evaluating && evaluate_lane == LAST_LANE && evaluate_quadrature) begin
        evaluating <= 1'b0;
      end
      stage_valid[5:1] <= {stage_valid[4:1], evaluating};
      stage_valid[6] <= stage_valid[5] && stage_quadrature[5];
      stage_valid[7] <= stage_valid[6];
    end
  end

  always_ff @(posedge root_clk) begin
    if (!evaluating) begin
      evaluate_lane <= '0;
      evaluate_quadrature <= 1'b0;
    end else begin
      evaluate_quadrature <= !evaluate_quadrature;
      if (evaluate_quadrature) begin
        evaluate_lane <= evaluate_lane + LANE_BITS'(1);
      end
    end

    stage_lane[1] <= evaluate_lane;
    for (int stage = 2; stage <= EVALUATE_DEPTH; stage++) begin
      stage_lane[stage] <= stage_lane[stage - 1];
    end
    stage_quadrature <= {stage_quadrature[4:1], evaluate_quadrature};
  end

  // selected sum and its magnitude
  // The lanes lie apart, so the selected sum gets a register of its own ahead of the
  // absolute value. SQ of a lane is taken with its SI and waits one cycle.
  always_ff @(posedge root_clk) begin
    if (!evaluate_quadrature) begin
      selected_sum <= lane_sum_i[evaluate_lane];
      waiting_sum <= lane_sum_q[evaluate_lane];
    end else begin
      selected_sum <= waiting_sum;
    end
    sum_magnitude <= magnitude(selected_sum);
  end

  // byte products of the square
  // A 16x16 product does not fit one root cycle at the slow corner. With the magnitude as bytes
  // a3..a0, the square is the four byte squares side by side plus twice the six cross products.
  always_ff @(posedge root_clk) begin
    for (int k = 0; k < 4; k++) begin
      byte_square[k] <= 16'(sum_magnitude[8*k +: 8]) * 16'(sum_magnitude[8*k +: 8]);
    end
    cross_01 <= 16'(sum_magnitude[7:0]) * 16'(sum_magnitude[15:8]);
    cross_02 <= 16'(sum_magnitude[7:0]) * 16'(sum_magnitude[23:16]);
    cross_03 <= 16'(sum_magnitude[7:0]) * 16'(sum_magnitude[31:24]);
    cross_12 <= 16'(sum_magnitude[15:8]) * 16'(sum_magnitude[23:16]);
    cross_13 <= 16'(sum_magnitude[15:8]) * 16'(sum_magnitude[31:24]);
    cross_23 <= 16'(sum_magnitude[23:16]) * 16'(sum_magnitude[31:24]);
  end

  // square
  // Cross products of equal weight meet only at 2^24, so the rest pack side by side into
  // two words and the square takes two adds.
  always_ff @(posedge root_clk) begin
    square_outer <= byte_square
                    + {7'd0, cross_23, 16'd0, cross_01, 9'd0}
                    + {15'd0, cross_13, cross_02, 17'd0};
    square_middle <= 17'(cross_03) + 17'(cross_12);
    square <= square_outer + {22'd0, square_middle, 25'd0};
  end

  // power of the lane
  always_ff @(posedge root_clk) begin
    if (!stage_quadrature[5]) begin
      square_in_phase <= square;
    end
    power <= square_in_phase + square;
  end

  // leading one of the power
  always_comb begin
    lead_next = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (power[bit_index]) begin
        lead_next = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge root_clk) begin
    power_lead <= lead_next;
    power_held <= power;
  end

  // record field: leading one and the 26 bits below it
  assign normalized = power_held << (6'd63 - power_lead);
  assign lane_field = {power_lead, normalized[62:37]};

  assign metric_valid = stage_valid[EVALUATE_DEPTH];
  assign metric_index = stage_lane[EVALUATE_DEPTH];
  assign evaluation_done = metric_valid && metric_index == LAST_LANE;

  // replay to the tap unit
  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      replay_valid <= 1'b0;
      replay_last <= 1'b0;
    end else begin
      replay_valid <= replaying && valid_stage[4];
      replay_last <= replaying && pass_end;
    end
  end

  always_ff @(posedge root_clk) begin
    if (replaying && valid_stage[4]) begin
      replay_i <= saturate(lane_rotated_i[0]);
      replay_q <= saturate(lane_rotated_q[0]);
    end
  end

endmodule
