// APB slave and its crossing to the quarter domain.
// ID and DSP_STATUS are answered on pclk in the second cycle. Every other
// access goes to the clk_quarter side by a four-phase request and acknowledge
// through two-flop synchronizers, with address, data and answer waiting in
// registers until the synchronized handshake says they are stable. The
// quarter side decodes the control registers and passes table and result
// accesses on to ingress and egress. After each DSP reset it takes no request
// until the pclk side has seen that reset and dropped its request.
module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        quarter_clk,
  input  logic        quarter_reset,

  // APB port
  input  logic        apb_psel,
  // The slave tracks each access from psel and its own pready, so it needs
  // no enable phase.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  // Byte address bits 1:0 are ignored by the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // slot tables
  output logic        table_request,
  output logic        table_write,
  output logic        table_current,
  output logic [5:0]  table_index,
  output logic [27:0] table_wdata,
  input  logic        table_done,
  input  logic        table_error,
  input  logic [27:0] table_rdata,

  // control and status
  output logic        commit_write,
  input  logic        commit_pending,
  input  logic        table_valid,
  input  logic [1:0]  store_state,
  input  logic [4:0]  probe_count,
  input  logic [15:0] busy_count,
  input  logic [15:0] full_count,
  input  logic [15:0] abort_count,
  output logic [15:0] threshold,
  output logic        busy_clear,
  output logic        full_clear,
  output logic        abort_clear,

  // result tables
  output logic        result_request,
  output logic        result_write,
  output logic [8:0]  result_modem,
  output logic [31:0] result_wdata,
  input  logic        result_done,
  input  logic [31:0] result_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h41524E02;

  // Word addresses (byte address >> 2)
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_DSP_STATUS  = 10'h001;
  localparam logic [9:0] WORD_CONTROL     = 10'h004;
  localparam logic [9:0] WORD_THRESHOLD   = 10'h005;
  localparam logic [9:0] WORD_STATUS      = 10'h006;
  localparam logic [9:0] WORD_BUSY_COUNT  = 10'h007;
  localparam logic [9:0] WORD_FULL_COUNT  = 10'h008;
  localparam logic [9:0] WORD_ABORT_COUNT = 10'h009;

  // pclk side

  // DSP reset view
  // quarter_reset can be shorter than one pclk period, so we catch it with an
  // asynchronous set first and then synchronize the result. presetn leaves
  // this path alone, because an access right after an APB reset must not see
  // a DSP reset that never happened.
  logic dsp_reset_caught;
  logic dsp_ready;
  logic dsp_in_reset;

  reset_sync #(
    .STAGES (2)
  ) u_dsp_reset_catch (
    .clock   (apb_clk),
    .reset_n (!quarter_reset),
    .reset   (dsp_reset_caught)
  );

  sync_2ff u_dsp_ready_sync (
    .clock  (apb_clk),
    .reset  (1'b0),
    .data   (!dsp_reset_caught),
    .synced (dsp_ready)
  );

  assign dsp_in_reset = !dsp_ready;

  // Handshake
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [31:0] answer_rdata;
  logic        answer_error;

  sync_2ff u_acknowledge_sync (
    .clock  (apb_clk),
    .reset  (apb_reset),
    .data   (acknowledge),
    .synced (acknowledge_synced)
  );

  // Access control
  logic       access_start;
  logic       local_access;
  logic       crossing;
  logic [9:0] access_start_word;

  // An access is taken in any cycle of it that we have not answered yet, not
  // only in its setup phase, so one that began while apb_reset was still
  // high is served once the reset ends.
  assign access_start  = apb_psel && !apb_pready;
  assign access_start_word   = apb_paddr[11:2];
  assign local_access = access_start_word == WORD_ID || access_start_word == WORD_DSP_STATUS;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      crossing    <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;

      if (!crossing) begin
        if (access_start && local_access) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= apb_pwrite;
        end else if (access_start && dsp_in_reset) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (access_start) begin
          crossing <= 1'b1;
        end
      end else if (dsp_in_reset) begin
        // The quarter side will never answer, so we give up on the access.
        crossing    <= 1'b0;
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (!request && !acknowledge_synced) begin
        request <= 1'b1;
      end else if (request && acknowledge_synced) begin
        crossing    <= 1'b0;
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= answer_error;
      end
    end
  end

  // Reset seen, with no request up
  // This flag rises at least one pclk cycle after the request falls, so the
  // quarter side sees the request low before it sees the flag. presetn does
  // not clear it, so the DSP side can restart while the APB side is in reset.
  logic dsp_reset_seen;

  always_ff @(posedge apb_clk) begin
    dsp_reset_seen <= dsp_in_reset && !request;
  end

  // Held request, taken by the quarter side after its synchronizer
  // We load it together with the request, at least three pclk cycles after
  // any request that presetn withdrew, so a late capture of that request on
  // the quarter side never sees these registers move.
  always_ff @(posedge apb_clk) begin
    if (crossing && !dsp_in_reset && !request && !acknowledge_synced) begin
      request_address <= apb_paddr[11:2];
      request_write   <= apb_pwrite;
      request_wdata   <= apb_pwdata;
    end
  end

  // Read data
  always_ff @(posedge apb_clk) begin
    if (!crossing && access_start) begin
      if (!local_access || apb_pwrite) begin
        apb_prdata <= 32'd0;
      end else if (access_start_word == WORD_ID) begin
        apb_prdata <= BLOCK_ID;
      end else begin
        apb_prdata <= {31'd0, dsp_in_reset};
      end
    end else if (crossing && dsp_in_reset) begin
      apb_prdata <= 32'd0;
    end else if (crossing && request && acknowledge_synced) begin
      apb_prdata <= answer_rdata;
    end
  end

  // Quarter side

  typedef enum logic [2:0] {
    QUARTER_IDLE,
    QUARTER_DECODE,
    QUARTER_TABLE,
    QUARTER_RESULT,
    QUARTER_ANSWER
  } quarter_state_t;

  quarter_state_t quarter_state;
  logic           request_synced;
  logic           request_taken;
  logic           dsp_reset_seen_synced;
  logic           restart_pending;
  logic           withdrawn;
  logic [9:0]     access_word;
  logic           access_write;
  logic [31:0]    access_wdata;

  sync_2ff u_request_sync (
    .clock  (quarter_clk),
    .reset  (quarter_reset),
    .data   (request),
    .synced (request_synced)
  );

  sync_2ff u_reset_seen_sync (
    .clock  (quarter_clk),
    .reset  (quarter_reset),
    .data   (dsp_reset_seen),
    .synced (dsp_reset_seen_synced)
  );

  // Restart after a DSP reset
  // The pclk side sees our reset two pclk edges late and then fails every
  // access in flight, including one that it started after our reset had
  // ended. We therefore take no request until it has seen the reset.
  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      restart_pending <= 1'b1;
    end else if (dsp_reset_seen_synced) begin
      restart_pending <= 1'b0;
    end
  end

  assign request_taken = quarter_state == QUARTER_IDLE && request_synced && !restart_pending;

  // Taken request
  always_ff @(posedge quarter_clk) begin
    if (request_taken) begin
      access_word  <= request_address;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  assign table_write   = access_write;
  assign table_current = access_word[7];
  assign table_index   = access_word[5:0];
  assign table_wdata   = access_wdata[27:0];
  assign result_write  = access_write;
  assign result_modem  = access_word[8:0];
  assign result_wdata  = access_wdata;

  // Register decode
  logic        next_table_word;
  logic        current_table_word;
  logic        result_word;
  logic        register_error;
  logic [31:0] register_rdata;
  logic        decode_error;

  assign next_table_word    = access_word[9:6] == 4'b0001;
  assign current_table_word = access_word[9:6] == 4'b0010;
  assign result_word        = access_word[9];

  // Writes to the current table are refused here and never reach ingress.
  assign decode_error = current_table_word ? access_write
                      : next_table_word || result_word ? 1'b0
                      : register_error;

  always_comb begin
    register_error = access_write;
    register_rdata = 32'd0;
    case (access_word)
      WORD_CONTROL: begin
        register_error = 1'b0;
        register_rdata = {31'd0, commit_pending};
      end
      WORD_THRESHOLD: begin
        register_error = 1'b0;
        register_rdata = {16'd0, threshold};
      end
      WORD_STATUS: begin
        register_rdata = {23'd0, probe_count, store_state, commit_pending, table_valid};
      end
      WORD_BUSY_COUNT: begin
        register_error = 1'b0;
        register_rdata = {16'd0, busy_count};
      end
      WORD_FULL_COUNT: begin
        register_error = 1'b0;
        register_rdata = {16'd0, full_count};
      end
      WORD_ABORT_COUNT: begin
        register_error = 1'b0;
        register_rdata = {16'd0, abort_count};
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
  end

  // Counter clears
  // A write to a counter clears it in the decode cycle, whatever the data.
  logic clear_cycle;

  assign clear_cycle = quarter_state == QUARTER_DECODE && access_write;
  assign busy_clear  = clear_cycle && access_word == WORD_BUSY_COUNT;
  assign full_clear  = clear_cycle && access_word == WORD_FULL_COUNT;
  assign abort_clear = clear_cycle && access_word == WORD_ABORT_COUNT;

  // Access sequence
  // An access whose request was withdrawn by presetn finishes without an
  // acknowledge, so that a later request never receives its answer.
  logic finished;
  logic answer_wanted;

  assign finished = (quarter_state == QUARTER_TABLE && table_done)
                 || (quarter_state == QUARTER_RESULT && result_done);

  assign answer_wanted = request_synced && !withdrawn;

  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      quarter_state  <= QUARTER_IDLE;
      acknowledge    <= 1'b0;
      withdrawn      <= 1'b0;
      table_request  <= 1'b0;
      result_request <= 1'b0;
      commit_write   <= 1'b0;
      threshold      <= 16'hFF00;
    end else begin
      commit_write <= 1'b0;

      if (quarter_state != QUARTER_IDLE && quarter_state != QUARTER_ANSWER && !request_synced) begin
        withdrawn <= 1'b1;
      end

      case (quarter_state)
        QUARTER_IDLE: begin
          withdrawn <= 1'b0;
          if (request_taken) begin
            quarter_state <= QUARTER_DECODE;
          end
        end

        QUARTER_DECODE: begin
          if (!decode_error && (next_table_word || current_table_word)) begin
            table_request <= 1'b1;
            quarter_state <= QUARTER_TABLE;
          end else if (result_word) begin
            result_request <= 1'b1;
            quarter_state  <= QUARTER_RESULT;
          end else begin
            commit_write  <= access_word == WORD_CONTROL && access_write && access_wdata[0];
            if (access_word == WORD_THRESHOLD && access_write) begin
              threshold <= access_wdata[15:0];
            end
            if (answer_wanted) begin
              quarter_state <= QUARTER_ANSWER;
              acknowledge   <= 1'b1;
            end else begin
              quarter_state <= QUARTER_IDLE;
            end
          end
        end

        QUARTER_TABLE, QUARTER_RESULT: begin
          if (finished) begin
            table_request  <= 1'b0;
            result_request <= 1'b0;
            if (answer_wanted) begin
              quarter_state <= QUARTER_ANSWER;
              acknowledge   <= 1'b1;
            end else begin
              quarter_state <= QUARTER_IDLE;
            end
          end
        end

        QUARTER_ANSWER: begin
          if (!request_synced) begin
            quarter_state <= QUARTER_IDLE;
            acknowledge   <= 1'b0;
          end
        end

        default: begin
          quarter_state <= QUARTER_IDLE;
        end
      endcase
    end
  end

  // Answer, held until the request falls
  always_ff @(posedge quarter_clk) begin
    if (quarter_state == QUARTER_DECODE) begin
      answer_error <= decode_error;
      answer_rdata <= decode_error || access_write ? 32'd0 : register_rdata;
    end else if (quarter_state == QUARTER_TABLE && table_done) begin
      answer_error <= table_error;
      answer_rdata <= table_error || access_write ? 32'd0 : {4'd0, table_rdata};
    end else if (quarter_state == QUARTER_RESULT && result_done) begin
      answer_error <= 1'b0;
      answer_rdata <= access_write ? 32'd0 : result_rdata;
    end
  end

endmodule
