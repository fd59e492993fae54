// Unit testbench of ingress against a reference model written from the specification
module ingress_tb;

  localparam int IDLE = 0;
  localparam int AVERAGING = 1;
  localparam int SEARCHING = 2;
  localparam int HEADER = 7;

  typedef struct {
    bit          valid;
    logic [63:0] i;
    logic [63:0] q;
    int          index;
    int          channel;
    int          symbol;
    bit          map_start;
  } group_t;

  typedef struct {
    int          edge_number;
    logic [15:0] i;
    logic [15:0] q;
    bit          match;
    bit          first;
    bit          last;
    bit          kind;
    int          channel;
    int          modem;
    int          repeat_number;
    int          log2r;
    bit          store;
    int          probe;
    int          address;
  } estimate_t;

  // DUT
  logic              root_clk;
  logic              quarter_clk;
  logic              root_reset;
  logic              quarter_reset;
  logic [1:0]        phase;
  logic              in_valid;
  logic [63:0]       in_i;
  logic [63:0]       in_q;
  logic [11:0]       in_index;
  logic [2:0]        in_channel;
  logic [7:0]        in_symbol;
  logic              in_map_start;
  logic              table_request;
  logic              table_write;
  logic              table_current;
  logic [5:0]        table_index;
  logic [27:0]       table_wdata;
  logic              table_done;
  logic              table_error;
  logic [27:0]       table_rdata;
  logic              commit_write;
  logic              commit_pending;
  logic              table_valid;
  logic [1:0]        store_state;
  logic [4:0]        probe_count;
  logic [15:0]       busy_count;
  logic [15:0]       full_count;
  logic [15:0]       abort_count;
  logic              busy_clear;
  logic              full_clear;
  logic              abort_clear;
  logic              search_start;
  logic [15:0][7:0]  probe_base;
  logic [15:0][7:0]  probe_length;
  logic [15:0][8:0]  probe_modem;
  logic [15:0]       probe_discarded;
  logic              search_done;
  logic              est_valid;
  logic [15:0]       est_i;
  logic [15:0]       est_q;
  logic              est_match;
  logic              est_first;
  logic              est_last;
  logic              est_kind;
  logic [2:0]        est_channel;
  logic [8:0]        est_modem;
  logic [2:0]        est_repeat;
  logic [1:0]        est_log2r;
  logic              est_store;
  logic [3:0]        est_probe;
  logic [11:0]       est_address;

  logic              macro_block = 1'b0;

  ingress dut (.*);

  // results
  int passed;
  int failed;

  // reference model state
  bit          pilot [4096];
  logic [27:0] model_next [64];
  bit          model_next_valid [64];
  logic [27:0] model_current [64];
  bit          model_current_valid [64];
  bit          model_table_valid;
  bit          model_commit_pending;
  int          model_state;
  int          model_count;
  int          model_free;
  int          entry_slot [16];
  int          entry_base [16];
  int          entry_length [16];
  int          entry_modem [16];
  bit          entry_complete [16];
  bit          entry_discarded [16];
  int          model_busy;
  int          model_full;
  int          model_abort;
  estimate_t   expected [$];

  // rotator emulation
  bit          rotator_enable;
  int          rotator_delay;
  int          rotator_wait;
  int          search_done_edge;
  int          searches;

  // traffic beside table reads and resets
  int          contention;
  bit          reads_done;
  event        start_reads;
  event        start_reset;
  event        start_clear;
  bit          clear_armed;

  int          root_edge;
  int          quarter_edge;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // a run that hangs is a failure
  initial begin
    #1000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // clocks, edge-aligned, and the root phase counter
  initial begin
    root_clk = 1'b0;
    forever begin
      #2 root_clk = 1'b1;
      #2 root_clk = 1'b0;
    end
  end

  initial begin
    quarter_clk = 1'b0;
    forever begin
      #2 quarter_clk = 1'b1;
      #8 quarter_clk = 1'b0;
      #6;
    end
  end

  initial phase = 2'd3;

  always @(posedge root_clk)
    phase <= phase + 2'd1;

  // pilot sequence from the specification's LFSR
  function automatic void make_pilots();
    logic [11:0] state;
    state = 12'hFFF;
    for (int k = 0; k < 4096; k++) begin
      pilot[k] = state[11];
      state = {state[10:0], state[11] ^ state[8] ^ state[7] ^ state[4]};
    end
  endfunction

  function automatic logic [15:0] despread(input logic [15:0] sample, input bit negate);
    if (!negate)
      return sample;
    if (sample == 16'h8000)
      return 16'h7FFF;
    return 16'(-int'($signed(sample)));
  endfunction

  // table words
  function automatic logic [27:0] descriptor(input int modem, input int channel, input int first, input int length);
    return {9'(modem), 3'(channel), 8'(first), 8'(length)};
  endfunction

  function automatic logic [27:0] header(input int first_symbol, input int log2r, input bit kind);
    return {9'd0, 3'd7, 8'(first_symbol), 2'(log2r), kind, 5'd0};
  endfunction

  // averaging ends when every stored probe is complete or discarded
  function automatic void search_test();
    bit closed;
    if (model_state != AVERAGING)
      return;
    closed = 1'b1;
    for (int e = 0; e < model_count; e++)
      closed = closed && (entry_complete[e] || entry_discarded[e]);
    if (closed)
      model_state = SEARCHING;
  endfunction

  // model of one accepted group
  task automatic model_group(input group_t g, input bit commit, input int edge_quarter, input int edge_root);
    int          slot;
    int          header_index;
    logic [27:0] word;
    int          first_symbol;
    int          log2r;
    bit          kind;
    int          unit;
    int          repeat_number;
    bit          is_first;
    bit          is_last;
    int          entry;
    bit          allocated;
    estimate_t   estimate;

    if (search_done_edge >= 0 && edge_quarter >= search_done_edge) begin
      model_state = IDLE;
      model_count = 0;
      model_free = 0;
      search_done_edge = -1;
    end

    // swap, then the commit of this cycle
    if (g.valid && g.map_start && model_commit_pending) begin
      for (int i = 0; i < 64; i++) begin
        logic [27:0] held;
        held = model_current[i];
        model_current[i] = model_next[i];
        model_next[i] = held;
        model_current_valid[i] = model_next_valid[i];
        model_next_valid[i] = 1'b0;
      end
      model_table_valid = 1'b1;
      model_commit_pending = 1'b0;
    end
    if (commit)
      model_commit_pending = 1'b1;
    if (!g.valid)
      return;

    // a counter clear that meets this group keeps its events alone
    if (g.map_start && clear_armed) begin
      model_busy = 0;
      model_abort = 0;
      clear_armed = 1'b0;
    end

    // discard at the start of a MAP, then the search test, ahead of the
    // group's own store decision
    if (g.map_start) begin
      for (int e = 0; e < model_count; e++)
        if (!entry_complete[e] && !entry_discarded[e]) begin
          entry_discarded[e] = 1'b1;
          if (model_abort < 65535)
            model_abort++;
        end
      search_test();
    end

    // match, lowest index first
    slot = -1;
    unit = g.index / 16;
    for (int i = 0; i < 64 && slot < 0 && model_table_valid; i++) begin
      word = model_current[i];
      if (!model_current_valid[i] || int'(word[18:16]) == HEADER)
        continue;
      header_index = -1;
      for (int h = i - 1; h >= 0 && header_index < 0; h--)
        if (model_current_valid[h] && int'(model_current[h][18:16]) == HEADER)
          header_index = h;
      if (header_index < 0)
        continue;
      first_symbol = int'(model_current[header_index][15:8]);
      log2r = int'(model_current[header_index][7:6]);
      kind = model_current[header_index][5];
      if (g.symbol < first_symbol || g.symbol >= first_symbol + (1 << log2r))
        continue;
      if (int'(word[18:16]) != g.channel)
        continue;
      if (unit < int'(word[15:8]) || unit >= int'(word[15:8]) + int'(word[7:0]))
        continue;
      slot = i;
    end

    estimate = '{default: 0};
    if (slot >= 0) begin
      word = model_current[slot];
      repeat_number = g.symbol - first_symbol;
      is_first = g.index == 16 * int'(word[15:8]);
      is_last = g.index + 4 == 16 * (int'(word[15:8]) + int'(word[7:0]));

      // probe list
      entry = -1;
      allocated = 1'b0;
      if (!g.map_start)
        for (int e = 0; e < model_count && entry < 0; e++)
          if (!entry_complete[e] && !entry_discarded[e] && entry_slot[e] == slot)
            entry = e;
      if (kind && repeat_number == 0 && is_first && entry < 0) begin
        if (model_state == SEARCHING) begin
          if (model_busy < 65535)
            model_busy++;
        end else if (model_count < 16 && model_free + int'(word[7:0]) <= 256) begin
          entry = model_count;
          allocated = 1'b1;
          entry_slot[entry] = slot;
          entry_base[entry] = model_free;
          entry_length[entry] = int'(word[7:0]);
          entry_modem[entry] = int'(word[27:19]);
          entry_complete[entry] = 1'b0;
          entry_discarded[entry] = 1'b0;
          model_count++;
          model_free += int'(word[7:0]);
          model_state = AVERAGING;
        end else if (model_full < 65535) begin
          model_full++;
        end
      end
      if (entry >= 0 && !allocated && is_last && repeat_number == (1 << log2r) - 1)
        entry_complete[entry] = 1'b1;

      estimate.match = 1'b1;
      estimate.kind = kind;
      estimate.channel = g.channel;
      estimate.modem = int'(word[27:19]);
      estimate.repeat_number = repeat_number;
      estimate.log2r = log2r;
      estimate.store = entry >= 0;
      estimate.probe = entry;
      if (entry >= 0)
        estimate.address = 16 * entry_base[entry] + g.index - 16 * int'(word[15:8]);
      for (int j = 0; j < 4; j++) begin
        estimate.first = is_first && j == 0;
        estimate.last = is_last && j == 3;
        estimate.i = despread(g.i[16*j +: 16], pilot[g.index + j]);
        estimate.q = despread(g.q[16*j +: 16], pilot[g.index + j]);
        estimate.edge_number = edge_root + 10 + j;
        expected.push_back(estimate);
        estimate.address++;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        estimate.i = despread(g.i[16*j +: 16], pilot[g.index + j]);
        estimate.q = despread(g.q[16*j +: 16], pilot[g.index + j]);
        estimate.edge_number = edge_root + 10 + j;
        expected.push_back(estimate);
      end
    end

    search_test();
  endtask

  // one clk_quarter cycle of input
  task automatic step(input group_t g, input bit commit);
    @(posedge quarter_clk);
    #1;
    in_valid = g.valid;
    commit_write = commit;
    if (g.valid) begin
      in_i = g.i;
      in_q = g.q;
      in_index = 12'(g.index);
      in_channel = 3'(g.channel);
      in_symbol = 8'(g.symbol);
      in_map_start = g.map_start;
    end else begin
      in_i = {$urandom, $urandom};
      in_q = {$urandom, $urandom};
      in_index = 12'($urandom);
      in_channel = 3'($urandom);
      in_symbol = 8'($urandom);
      in_map_start = 1'($urandom);
    end
    if (!quarter_reset)
      model_group(g, commit, quarter_edge + 1, root_edge + 4);
  endtask

  task automatic idle(input int cycles);
    group_t none;
    none = '{default: 0};
    repeat (cycles)
      step(none, 1'b0);
  endtask

  function automatic logic [15:0] sample();
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7FFF;
      default: return 16'($urandom);
    endcase
  endfunction

  // one symbol of one channel, with random gaps
  task automatic run(input int channel, input int symbol, input int groups, input bit map_start, input bit commit_with_first, input int gap_percent);
    group_t g;
    for (int n = 0; n < groups; n++) begin
      while ($urandom_range(0, 99) < gap_percent)
        idle(1);
      g.valid = 1'b1;
      for (int j = 0; j < 4; j++) begin
        g.i[16*j +: 16] = sample();
        g.q[16*j +: 16] = sample();
      end
      g.index = 4 * n;
      g.channel = channel;
      g.symbol = symbol;
      g.map_start = map_start && n == 0;
      step(g, commit_with_first && n == 0);
    end
  endtask

  // apb_regs side of the table port
  task automatic table_access(input bit write, input bit current, input int index, input logic [27:0] data, output bit error, output logic [27:0] read_data);
    bit expected_error;
    expected_error = write && (current || model_commit_pending);
    idle(1);
    table_request = 1'b1;
    table_write = write;
    table_current = current;
    table_index = 6'(index);
    table_wdata = data;
    do
      @(posedge quarter_clk);
    while (!table_done);
    error = table_error;
    read_data = table_rdata;
    #1;
    table_request = 1'b0;
    table_write = 1'($urandom);
    table_current = 1'($urandom);
    table_index = 6'($urandom);
    check(error == expected_error, $sformatf("table access error %0b, expected %0b", error, expected_error));
    if (write && !error) begin
      model_next[index] = data;
      model_next_valid[index] = 1'b1;
    end
    if (!write)
      check(read_data == (current ? model_current[index] : model_next[index]),
            $sformatf("table read of word %0d gave %h", index, read_data));
  endtask

  task automatic write_next(input int index, input logic [27:0] data);
    bit          error;
    logic [27:0] read_data;
    table_access(1'b1, 1'b0, index, data, error, read_data);
  endtask

  task automatic commit_now();
    group_t none;
    none = '{default: 0};
    step(none, 1'b1);
  endtask

  // status against the model, with the pipeline drained
  task automatic check_status(input string where);
    $display("-- %s", where);
    idle(4);
    check(table_valid == model_table_valid, {where, ": table_valid"});
    check(commit_pending == model_commit_pending, {where, ": commit_pending"});
    check(int'(store_state) == model_state, $sformatf("%s: store_state %0d, expected %0d", where, store_state, model_state));
    check(int'(probe_count) == model_count, $sformatf("%s: probe_count %0d, expected %0d", where, probe_count, model_count));
    check(int'(busy_count) == model_busy, $sformatf("%s: busy_count %0d, expected %0d", where, busy_count, model_busy));
    check(int'(full_count) == model_full, $sformatf("%s: full_count %0d, expected %0d", where, full_count, model_full));
    check(int'(abort_count) == model_abort, $sformatf("%s: abort_count %0d, expected %0d", where, abort_count, model_abort));
    check(search_start == (model_state == SEARCHING), {where, ": search_start"});
  endtask

  task automatic check_probe_list();
    check(int'(probe_count) == model_count, $sformatf("probe_count %0d at search start, expected %0d", probe_count, model_count));
    for (int e = 0; e < model_count; e++) begin
      check(int'(probe_base[e]) == entry_base[e], $sformatf("probe_base[%0d] %0d, expected %0d", e, probe_base[e], entry_base[e]));
      check(int'(probe_length[e]) == entry_length[e], $sformatf("probe_length[%0d]", e));
      check(int'(probe_modem[e]) == entry_modem[e], $sformatf("probe_modem[%0d]", e));
      check(probe_discarded[e] == entry_discarded[e], $sformatf("probe_discarded[%0d]", e));
    end
  endtask

  // estimate monitor
  always @(posedge root_clk) begin
    estimate_t e;
    root_edge++;
    if (root_reset) begin
      expected.delete();
    end else if (est_valid) begin
      if (expected.size() == 0) begin
        check(1'b0, "estimate with none expected");
      end else begin
        e = expected.pop_front();
        check(e.edge_number == root_edge, $sformatf("estimate at root edge %0d, expected %0d", root_edge, e.edge_number));
        check(est_i == e.i && est_q == e.q, $sformatf("despread %h %h, expected %h %h", est_i, est_q, e.i, e.q));
        check(est_match == e.match, "est_match");
        if (e.match) begin
          check(est_first == e.first && est_last == e.last, $sformatf("est_first %0b est_last %0b", est_first, est_last));
          check(est_kind == e.kind && int'(est_channel) == e.channel, "est_kind, est_channel");
          check(int'(est_modem) == e.modem, $sformatf("est_modem %0d, expected %0d", est_modem, e.modem));
          check(int'(est_repeat) == e.repeat_number && int'(est_log2r) == e.log2r, "est_repeat, est_log2r");
          check(est_store == e.store, "est_store");
          if (e.store)
            check(int'(est_probe) == e.probe && int'(est_address) == e.address,
                  $sformatf("est_probe %0d est_address %0d, expected %0d %0d", est_probe, est_address, e.probe, e.address));
        end
      end
    end else if (expected.size() > 0 && expected[0].edge_number <= root_edge) begin
      check(1'b0, $sformatf("estimate missing at root edge %0d", root_edge));
      void'(expected.pop_front());
    end
  end

  // cycles in which an APB read of the current table waits for ingress
  always @(posedge quarter_clk)
    if (table_request && !table_write && table_current && dut.access_state == 2'd0 && dut.word_read)
      contention++;

  // rotator bank: raise search_done some cycles after search_start, hold it until search_start falls
  always @(posedge quarter_clk) begin
    quarter_edge++;
    if (search_start && !search_done) begin
      if (rotator_wait == 0) begin
        check_probe_list();
        searches++;
      end
      rotator_wait++;
      if (rotator_enable && rotator_wait >= rotator_delay) begin
        search_done <= 1'b1;
        search_done_edge = quarter_edge + 1;
      end
    end else if (!search_start) begin
      search_done <= 1'b0;
      rotator_wait = 0;
    end
  end

  // apb_regs reading the current table at random times
  task automatic read_current_table(input int reads);
    repeat (3)
      @(posedge quarter_clk);
    for (int n = 0; n < reads; n++) begin
      repeat ($urandom_range(1, 3))
        @(posedge quarter_clk);
      #1;
      table_request = 1'b1;
      table_write = 1'b0;
      table_current = 1'b1;
      table_index = 6'($urandom_range(1, 15));
      do
        @(posedge quarter_clk);
      while (!table_done);
      check(table_rdata == model_current[table_index] && !table_error,
            $sformatf("current table word %0d read during traffic", table_index));
      #1;
      table_request = 1'b0;
    end
    reads_done = 1'b1;
  endtask

  task automatic traffic_until_reads_done();
    run(4, 0, 64, 1'b1, 1'b0, 0);
    while (!reads_done)
      idle(1);
  endtask

  // The reader and the reset run as processes of their own, started by
  // events, because Verilator mishandles fork inside this long initial block.
  initial
    forever begin
      @(start_reads);
      read_current_table(16);
    end

  initial
    forever begin
      @(start_reset);
      reset_after(6);
    end

  // Clear BUSY_COUNT and ABORT_COUNT in the quarter cycle in which the probe
  // list takes the next in_map_start group.
  initial
    forever begin
      @(start_clear);
      do begin
        @(posedge quarter_clk);
        #1;
      end while (!(dut.match_valid && dut.match_map_start));
      busy_clear = 1'b1;
      abort_clear = 1'b1;
      @(posedge quarter_clk);
      #1;
      busy_clear = 1'b0;
      abort_clear = 1'b0;
    end

  task automatic reads_during_traffic();
    reads_done = 1'b0;
    -> start_reads;
    traffic_until_reads_done();
  endtask

  task automatic reset_after(input int cycles);
    repeat (cycles)
      @(posedge quarter_clk);
    #1;
    quarter_reset = 1'b1;
    root_reset = 1'b1;
  endtask

  // random MAP: random headers and descriptors, random runs
  task automatic random_map(input int symbols);
    int channels [$];
    for (int i = 0; i < 64; i++) begin
      if ($urandom_range(0, 3) == 0)
        continue;
      if ($urandom_range(0, 5) == 0)
        write_next(i, header($urandom_range(0, 3), $urandom_range(0, 3), 1'($urandom)));
      else
        write_next(i, descriptor($urandom_range(0, 511), $urandom_range(0, 6), $urandom_range(0, 5), $urandom_range(0, 3)));
    end
    commit_now();
    for (int symbol = 0; symbol < symbols; symbol++) begin
      channels = {};
      for (int c = 0; c < 7; c++)
        if ($urandom_range(0, 2) != 0)
          channels.push_back(c);
      channels.shuffle();
      if (channels.size() == 0)
        channels.push_back(0);
      foreach (channels[n])
        run(channels[n], symbol, 32, symbol == 0 && n == 0, 1'b0, 20);
    end
  endtask

  logic [27:0] read_data;
  bit          error;

  initial begin
    void'($urandom(7));
    make_pilots();
    passed = 0;
    failed = 0;
    model_table_valid = 1'b0;
    model_commit_pending = 1'b0;
    model_state = IDLE;
    model_count = 0;
    model_free = 0;
    model_busy = 0;
    model_full = 0;
    model_abort = 0;
    for (int i = 0; i < 64; i++) begin
      model_next_valid[i] = 1'b0;
      model_current_valid[i] = 1'b0;
    end
    rotator_enable = 1'b0;
    rotator_delay = 8;
    rotator_wait = 0;
    search_done_edge = -1;
    searches = 0;
    clear_armed = 1'b0;
    contention = 0;
    root_edge = 0;
    quarter_edge = 0;
    search_done = 1'b0;
    busy_clear = 1'b0;
    full_clear = 1'b0;
    abort_clear = 1'b0;
    in_valid = 1'b0;
    commit_write = 1'b0;
    table_request = 1'b0;
    table_write = 1'b0;
    table_current = 1'b0;
    table_index = 6'd0;
    table_wdata = 28'd0;
    root_reset = 1'b1;
    quarter_reset = 1'b1;
    repeat (3)
      @(posedge quarter_clk);
    #1;
    root_reset = 1'b0;
    quarter_reset = 1'b0;

    // after reset
    check_status("after reset");
    check(!est_valid, "est_valid after reset");

    // traffic before any commit matches nothing
    run(0, 0, 8, 1'b1, 1'b0, 0);
    check_status("before commit");

    // first table: a descriptor ahead of every header, a ranging window,
    // two probe windows, a shadowed slot, an empty slot and a hole at word 9
    write_next(0, descriptor(3, 0, 0, 2));
    write_next(1, header(0, 0, 1'b0));
    write_next(2, descriptor(17, 0, 2, 2));
    write_next(3, descriptor(300, 1, 0, 1));
    write_next(4, header(1, 1, 1'b1));
    write_next(5, descriptor(5, 0, 4, 3));
    write_next(6, descriptor(511, 2, 1, 2));
    write_next(7, descriptor(6, 0, 5, 2));
    write_next(8, descriptor(9, 0, 0, 0));
    write_next(10, header(3, 2, 1'b1));
    write_next(11, descriptor(100, 1, 2, 4));
    table_access(1'b1, 1'b1, 12, descriptor(1, 1, 1, 1), error, read_data);
    table_access(1'b0, 1'b0, 5, 28'd0, error, read_data);
    commit_now();
    check_status("after commit");
    table_access(1'b1, 1'b0, 12, descriptor(1, 1, 1, 1), error, read_data);

    // MAP 1: the probes of symbols 1 and 2 fill the list, and the window
    // opening at symbol 3 finds the store searching
    for (int symbol = 0; symbol < 7; symbol++) begin
      run(0, symbol, 32, symbol == 0, 1'b0, 10);
      run(1, symbol, 32, 1'b0, 1'b0, 10);
      run(2, symbol, 16, 1'b0, 1'b0, 10);
    end
    check_status("MAP 1");
    check(searches == 1 && model_busy == 1, "MAP 1 searched once and refused one window");

    // end of search
    rotator_enable = 1'b1;
    idle(16);
    check_status("after search");
    rotator_enable = 1'b0;

    // second table: one long probe fills most of the store, the next does
    // not fit, the third fills it exactly, and the MAP is cut after symbol 2
    write_next(0, header(0, 3, 1'b1));
    write_next(1, descriptor(40, 0, 0, 200));
    write_next(2, descriptor(41, 1, 0, 60));
    write_next(3, descriptor(42, 2, 0, 56));
    commit_now();
    for (int symbol = 0; symbol < 3; symbol++) begin
      run(0, symbol, 800, symbol == 0, 1'b0, 0);
      run(1, symbol, 240, 1'b0, 1'b0, 0);
      run(2, symbol, 224, 1'b0, 1'b0, 0);
    end
    check_status("MAP 2");
    run(0, 0, 8, 1'b1, 1'b0, 0);
    check_status("MAP 2 cut");
    check(model_abort == 2 && searches == 2, "MAP 2 discarded two probes and searched");
    rotator_enable = 1'b1;
    idle(16);
    rotator_enable = 1'b0;

    // A map start that discards the open probe starts the search, and the
    // probe slot of its own first group is counted busy and not stored. The
    // counter clears meet that group.
    write_next(0, header(0, 1, 1'b1));
    write_next(1, descriptor(10, 0, 0, 1));
    write_next(2, header(1, 1, 1'b1));
    write_next(3, descriptor(11, 1, 2, 1));
    commit_now();
    run(0, 0, 16, 1'b1, 1'b0, 0);
    run(1, 0, 16, 1'b0, 1'b0, 0);
    run(1, 1, 16, 1'b0, 1'b0, 0);
    run(0, 1, 16, 1'b0, 1'b0, 0);
    check_status("MAP A");
    check(model_state == AVERAGING && model_count == 2, "MAP A stored both probes");
    clear_armed = 1'b1;
    -> start_clear;
    run(0, 0, 16, 1'b1, 1'b0, 0);
    check_status("MAP B start");
    check(store_state == 2'd2 && probe_count == 5'd2 && busy_count == 16'd1 && abort_count == 16'd1,
          "MAP B start searches two probes, counts one busy slot and one discard");
    check(searches == 3, "MAP B start signalled the search");
    rotator_enable = 1'b1;
    idle(16);
    rotator_enable = 1'b0;
    check_status("after MAP B search");

    // commit in the cycle of in_map_start waits for the next one; the words
    // of the old table are not valid in the new next table
    write_next(5, header(0, 0, 1'b0));
    write_next(6, descriptor(77, 3, 0, 1));
    run(3, 0, 4, 1'b1, 1'b1, 0);
    check_status("same-cycle commit");
    table_access(1'b1, 1'b0, 7, descriptor(78, 3, 1, 1), error, read_data);
    run(3, 0, 4, 1'b1, 1'b0, 0);
    check_status("swap after same-cycle commit");
    commit_now();
    run(3, 0, 4, 1'b1, 1'b0, 0);
    run(0, 0, 4, 1'b0, 1'b0, 0);
    check_status("swap to a table with no valid words");

    // reads of the current table while ingress reads the same macro
    write_next(0, header(0, 0, 1'b0));
    for (int i = 1; i < 16; i++)
      write_next(i, descriptor(200 + i, 4, i, 1));
    commit_now();
    reads_during_traffic();
    check_status("reads during traffic");
    check(contention > 0, "no APB read met an ingress read");

    // random tables and traffic, with the rotator answering on its own
    rotator_enable = 1'b1;
    for (int map = 0; map < 12; map++) begin
      rotator_delay = $urandom_range(4, 40);
      random_map(4);
    end
    idle(60);
    check_status("random MAPs");
    $display("-- random MAPs: %0d searches, busy %0d, full %0d, abort %0d", searches, model_busy, model_full, model_abort);

    // reset in mid-traffic: estimates in flight are dropped and the state clears
    -> start_reset;
    run(5, 1, 16, 1'b0, 1'b0, 0);
    idle(2);
    check(!est_valid && !table_valid && !commit_pending && store_state == 2'd0 && probe_count == 5'd0,
          "state cleared by reset");
    check(busy_count == 16'd0 && full_count == 16'd0 && abort_count == 16'd0, "counters cleared by reset");
    #1;
    quarter_reset = 1'b0;
    root_reset = 1'b0;
    model_table_valid = 1'b0;
    model_commit_pending = 1'b0;
    model_state = IDLE;
    model_count = 0;
    model_free = 0;
    model_busy = 0;
    model_full = 0;
    model_abort = 0;
    search_done_edge = -1;
    for (int i = 0; i < 64; i++)
      model_next_valid[i] = 1'b0;
    write_next(0, header(0, 0, 1'b0));
    write_next(1, descriptor(12, 6, 0, 1));
    commit_now();
    run(6, 0, 8, 1'b1, 1'b0, 0);
    check_status("after reset in traffic");

    idle(8);
    check(expected.size() == 0, $sformatf("%0d estimates never arrived", expected.size()));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
