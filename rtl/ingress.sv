// Ingress takes one group of four subcarriers per clk_quarter cycle, matches
// it against the current slot table, despreads it with the regenerated pilots
// and decides whether a probe slot goes to the estimate store. The group is
// registered at the ports, after matching and at the output, and the gearbox
// then hands its four lanes to the root domain in the next four root cycles.
module ingress (
  input  logic              quarter_clk,
  input  logic              quarter_reset,
  input  logic              root_clk,
  input  logic              root_reset,
  input  logic [1:0]        phase,
  input  logic              macro_block,

  // groups from the FFT
  input  logic              in_valid,
  input  logic [63:0]       in_i,
  input  logic [63:0]       in_q,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 1:0 are always zero because a group starts on a multiple of four
  input  logic [11:0]       in_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]        in_channel,
  input  logic [7:0]        in_symbol,
  input  logic              in_map_start,

  // slot table access from apb_regs
  input  logic              table_request,
  input  logic              table_write,
  input  logic              table_current,
  input  logic [5:0]        table_index,
  input  logic [27:0]       table_wdata,
  output logic              table_done,
  output logic              table_error,
  output logic [27:0]       table_rdata,
  input  logic              commit_write,

  // status
  output logic              commit_pending,
  output logic              table_valid,
  output logic [1:0]        store_state,
  output logic [4:0]        probe_count,
  input  logic              busy_clear,
  input  logic              full_clear,
  input  logic              abort_clear,
  output logic [15:0]       busy_count,
  output logic [15:0]       full_count,
  output logic [15:0]       abort_count,

  // probe list to the rotator bank
  output logic              search_start,
  output logic [15:0][7:0]  probe_base,
  output logic [15:0][7:0]  probe_length,
  output logic [15:0][8:0]  probe_modem,
  output logic [15:0]       probe_discarded,
  input  logic              search_done,

  // estimates (clk_root)
  output logic              est_valid,
  output logic [15:0]       est_i,
  output logic [15:0]       est_q,
  output logic              est_match,
  output logic              est_first,
  output logic              est_last,
  output logic              est_kind,
  output logic [2:0]        est_channel,
  output logic [8:0]        est_modem,
  output logic [2:0]        est_repeat,
  output logic [1:0]        est_log2r,
  output logic              est_store,
  output logic [3:0]        est_probe,
  output logic [11:0]       est_address
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_READ = 2'd1;
  localparam logic [1:0] ACCESS_DONE = 2'd2;

  // port registers
  logic         input_valid;
  logic [63:0]  input_i;
  logic [63:0]  input_q;
  logic [11:2]  input_index;
  logic [2:0]   input_channel;
  logic [7:0]   input_symbol;
  logic         input_map_start;

  // table roles
  logic         swap;
  logic         current_select;

  // matching and despreading
  logic         found;
  logic [5:0]   slot;
  logic         slot_kind;
  logic [1:0]   slot_log2r;
  logic [2:0]   slot_repeat;
  logic [3:0]   pilot;
  logic [63:0]  despread_i;
  logic [63:0]  despread_q;
  logic         word_read;
  logic         word_held;
  logic [5:0]   held_slot;

  // match register
  logic         match_valid;
  logic [63:0]  match_i;
  logic [63:0]  match_q;
  logic         match_found;
  logic [5:0]   match_slot;
  logic         match_kind;
  logic [1:0]   match_log2r;
  logic [2:0]   match_repeat;
  logic [2:0]   match_channel;
  logic [7:0]   match_unit;
  logic [1:0]   match_quad;
  logic         match_map_start;
  logic         match_read;
  logic         match_read_table;

  // slot table macros
  logic [1:0]   access_state;
  logic         access_target;
  logic         access_start;
  logic         access_refuse;
  logic         access_read_table;
  logic         apb_write;
  logic         apb_read;
  logic         table0_ingress;
  logic         table1_ingress;
  logic         table0_apb;
  logic         table1_apb;
  logic [27:0]  table0_rdata;
  logic [27:0]  table1_rdata;

  // slot word and store decision
  /* verilator lint_off UNUSEDSIGNAL */
  // the channel of the matched word is known already
  logic [27:0]  slot_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0]  held_word;
  logic [8:0]   slot_modem;
  logic [7:0]   slot_first_unit;
  logic [7:0]   slot_length;
  logic [7:0]   slot_offset;
  logic         slot_first;
  logic         slot_last;
  logic         store;
  logic [3:0]   store_probe;
  logic [7:0]   store_unit;

  // group register
  logic         group_valid;
  logic [63:0]  group_i;
  logic [63:0]  group_q;
  logic         group_match;
  logic         group_first;
  logic         group_last;
  logic         group_kind;
  logic [2:0]   group_channel;
  logic [8:0]   group_modem;
  logic [2:0]   group_repeat;
  logic [1:0]   group_log2r;
  logic         group_store;
  logic [3:0]   group_probe;
  logic [7:0]   group_unit;
  logic [1:0]   group_quad;

  function automatic logic [15:0] despread(input logic [15:0] sample, input logic negate);
    if (!negate)
      return sample;
    if (sample == 16'h8000)
      return 16'h7FFF;
    return ~sample + 16'd1;
  endfunction

  // port registers
  always_ff @(posedge quarter_clk)
    if (quarter_reset)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;

  always_ff @(posedge quarter_clk) begin
    input_i <= in_i;
    input_q <= in_q;
    input_index <= in_index[11:2];
    input_channel <= in_channel;
    input_symbol <= in_symbol;
    input_map_start <= in_map_start;
  end

  // commit and swap
  // The swap is decided from the ports rather than the port registers,
  // because the in_map_start group is matched against the new table in the
  // very next cycle. A commit arriving with that group is not yet in
  // commit_pending, so it waits for the next in_map_start.
  assign swap = in_valid && in_map_start && commit_pending;

  always_ff @(posedge quarter_clk)
    if (quarter_reset) begin
      commit_pending <= 1'b0;
      table_valid <= 1'b0;
      current_select <= 1'b0;
    end else begin
      commit_pending <= commit_write || (commit_pending && !swap);
      if (swap) begin
        table_valid <= 1'b1;
        current_select <= !current_select;
      end
    end

  // match
  slot_match u_match (
    .clock         (quarter_clk),
    .reset         (quarter_reset),
    .write_enable  (apb_write),
    .write_index   (table_index),
    .write_word    (table_wdata[18:0]),
    .swap          (swap),
    .table_valid   (table_valid),
    .group_unit    (input_index[11:4]),
    .group_channel (input_channel),
    .group_symbol  (input_symbol),
    .found         (found),
    .slot          (slot),
    .slot_kind     (slot_kind),
    .slot_log2r    (slot_log2r),
    .slot_repeat   (slot_repeat)
  );

  // pilots and despreading
  pilot_generator u_pilot (
    .clock   (quarter_clk),
    .advance (input_valid),
    .restart (input_index == 10'd0),
    .pilot   (pilot)
  );

  always_comb
    for (int j = 0; j < 4; j++) begin
      despread_i[16*j +: 16] = despread(input_i[16*j +: 16], pilot[j]);
      despread_q[16*j +: 16] = despread(input_q[16*j +: 16], pilot[j]);
    end

  // slot word read
  // Ingress reads the matched word from the macro only when the matched slot
  // changes, so that APB reads of the current table find free cycles during
  // long slots.
  assign word_read = input_valid && found && !(word_held && held_slot == slot);

  always_ff @(posedge quarter_clk)
    if (quarter_reset)
      word_held <= 1'b0;
    else if (swap)
      word_held <= 1'b0;
    else if (word_read)
      word_held <= 1'b1;

  always_ff @(posedge quarter_clk)
    if (word_read)
      held_slot <= slot;

  // match register
  always_ff @(posedge quarter_clk)
    if (quarter_reset)
      match_valid <= 1'b0;
    else
      match_valid <= input_valid;

  always_ff @(posedge quarter_clk) begin
    match_i <= despread_i;
    match_q <= despread_q;
    match_found <= input_valid && found;
    match_slot <= slot;
    match_kind <= slot_kind;
    match_log2r <= slot_log2r;
    match_repeat <= slot_repeat;
    match_channel <= input_channel;
    match_unit <= input_index[11:4];
    match_quad <= input_index[3:2];
    match_map_start <= input_map_start;
    match_read <= word_read;
    match_read_table <= current_select;
  end

  // slot table macros
  // Ingress has the current table's macro first. Writes go only to the next
  // table, so they never meet an ingress read. macro_block keeps a stale
  // request from reaching the tables when clk_quarter restarts after rst_n.
  assign access_target = table_current ? current_select : !current_select;
  assign access_start = access_state == ACCESS_IDLE && table_request;
  assign access_refuse = table_write && (table_current || commit_pending);
  assign apb_write = access_start && table_write && !access_refuse;
  assign apb_read = access_start && !table_write && !(table_current && word_read);

  assign table0_ingress = word_read && !current_select;
  assign table1_ingress = word_read && current_select;
  assign table0_apb = (apb_write || apb_read) && !access_target;
  assign table1_apb = (apb_write || apb_read) && access_target;

  sram_64x28 u_table0 (
    .clock      (quarter_clk),
    .enable     ((table0_ingress || table0_apb) && !macro_block),
    .write      (table0_apb && table_write),
    .address    (table0_ingress ? slot : table_index),
    .write_data (table_wdata),
    .read_data  (table0_rdata)
  );

  sram_64x28 u_table1 (
    .clock      (quarter_clk),
    .enable     ((table1_ingress || table1_apb) && !macro_block),
    .write      (table1_apb && table_write),
    .address    (table1_ingress ? slot : table_index),
    .write_data (table_wdata),
    .read_data  (table1_rdata)
  );

  // table access
  // table_request stays high until apb_regs has seen table_done, so we wait
  // for it to fall before taking the next access.
  always_ff @(posedge quarter_clk)
    if (quarter_reset) begin
      access_state <= ACCESS_IDLE;
      table_done <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_done <= 1'b0;
      table_error <= 1'b0;
      case (access_state)
        ACCESS_IDLE:
          if (access_start && table_write) begin
            table_done <= 1'b1;
            table_error <= access_refuse;
            access_state <= ACCESS_DONE;
          end else if (apb_read) begin
            access_state <= ACCESS_READ;
          end
        ACCESS_READ: begin
          table_done <= 1'b1;
          access_state <= ACCESS_DONE;
        end
        ACCESS_DONE:
          if (!table_request)
            access_state <= ACCESS_IDLE;
        default:
          access_state <= ACCESS_IDLE;
      endcase
    end

  always_ff @(posedge quarter_clk) begin
    if (apb_read)
      access_read_table <= access_target;
    if (access_state == ACCESS_READ)
      table_rdata <= access_read_table ? table1_rdata : table0_rdata;
  end

  // word of the matched slot
  assign slot_word = match_read_table ? table1_rdata : table0_rdata;
  assign slot_modem = match_read ? slot_word[27:19] : held_word[24:16];
  assign slot_first_unit = match_read ? slot_word[15:8] : held_word[15:8];
  assign slot_length = match_read ? slot_word[7:0] : held_word[7:0];

  always_ff @(posedge quarter_clk)
    if (match_read)
      held_word <= {slot_word[27:19], slot_word[15:0]};

  // position in the slot
  assign slot_offset = match_unit - slot_first_unit;
  assign slot_first = match_found && slot_offset == 8'd0 && match_quad == 2'd0;
  assign slot_last = match_found && slot_offset == slot_length - 8'd1 && match_quad == 2'd3;

  // probe list and store decision
  probe_list u_probes (
    .clock           (quarter_clk),
    .reset           (quarter_reset),
    .group_valid     (match_valid),
    .group_map_start (match_map_start),
    .found           (match_found),
    .slot            (match_slot),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_kind       (match_kind),
    .slot_log2r      (match_log2r),
    .slot_repeat     (match_repeat),
    .slot_offset     (slot_offset),
    .slot_length     (slot_length),
    .slot_modem      (slot_modem),
    .store           (store),
    .store_probe     (store_probe),
    .store_unit      (store_unit),
    .state           (store_state),
    .search_start    (search_start),
    .search_done     (search_done),
    .count           (probe_count),
    .base            (probe_base),
    .length          (probe_length),
    .modem           (probe_modem),
    .discarded       (probe_discarded),
    .busy_clear      (busy_clear),
    .full_clear      (full_clear),
    .abort_clear     (abort_clear),
    .busy_count      (busy_count),
    .full_count      (full_count),
    .abort_count     (abort_count)
  );

  // group register
  always_ff @(posedge quarter_clk)
    if (quarter_reset)
      group_valid <= 1'b0;
    else
      group_valid <= match_valid;

  always_ff @(posedge quarter_clk) begin
    group_i <= match_i;
    group_q <= match_q;
    group_match <= match_found;
    group_first <= slot_first;
    group_last <= slot_last;
    group_kind <= match_kind;
    group_channel <= match_channel;
    group_modem <= slot_modem;
    group_repeat <= match_repeat;
    group_log2r <= match_log2r;
    group_store <= store;
    group_probe <= store_probe;
    group_unit <= store_unit;
    group_quad <= match_quad;
  end

  // gearbox
  ingress_gearbox u_gearbox (
    .clock         (root_clk),
    .reset         (root_reset),
    .phase         (phase),
    .group_valid   (group_valid),
    .group_i       (group_i),
    .group_q       (group_q),
    .group_match   (group_match),
    .group_first   (group_first),
    .group_last    (group_last),
    .group_kind    (group_kind),
    .group_channel (group_channel),
    .group_modem   (group_modem),
    .group_repeat  (group_repeat),
    .group_log2r   (group_log2r),
    .group_store   (group_store),
    .group_probe   (group_probe),
    .group_unit    (group_unit),
    .group_quad    (group_quad),
    .est_valid     (est_valid),
    .est_i         (est_i),
    .est_q         (est_q),
    .est_match     (est_match),
    .est_first     (est_first),
    .est_last      (est_last),
    .est_kind      (est_kind),
    .est_channel   (est_channel),
    .est_modem     (est_modem),
    .est_repeat    (est_repeat),
    .est_log2r     (est_log2r),
    .est_store     (est_store),
    .est_probe     (est_probe),
    .est_address   (est_address)
  );

endmodule
