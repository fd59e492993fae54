// Probe list and estimate store state. The first group of repeat 0 of a probe
// slot takes the next list entry and the next free store space if both are
// there, and later groups of that slot find their entry by descriptor index.
// The store goes from averaging to searching once every stored probe is
// complete or discarded, and back to idle with an empty list on search_done.
// At a map start the discards come first, then the search test, and then the
// group's own store decision.
module probe_list (
  input  logic             clock,
  input  logic             reset,

  // matched group
  input  logic             group_valid,
  input  logic             group_map_start,
  input  logic             found,
  input  logic [5:0]       slot,
  input  logic             slot_first,
  input  logic             slot_last,
  input  logic             slot_kind,
  input  logic [1:0]       slot_log2r,
  input  logic [2:0]       slot_repeat,
  input  logic [7:0]       slot_offset,
  input  logic [7:0]       slot_length,
  input  logic [8:0]       slot_modem,

  // store decision of the group
  output logic             store,
  output logic [3:0]       store_probe,
  output logic [7:0]       store_unit,

  // list and state
  output logic [1:0]       state,
  output logic             search_start,
  input  logic             search_done,
  output logic [4:0]       count,
  output logic [15:0][7:0] base,
  output logic [15:0][7:0] length,
  output logic [15:0][8:0] modem,
  output logic [15:0]      discarded,

  // counters
  input  logic             busy_clear,
  input  logic             full_clear,
  input  logic             abort_clear,
  output logic [15:0]      busy_count,
  output logic [15:0]      full_count,
  output logic [15:0]      abort_count
);

  localparam int ENTRIES = 16;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] AVERAGING = 2'd1;
  localparam logic [1:0] SEARCHING = 2'd2;

  logic [ENTRIES-1:0][5:0] entry_slot;
  logic [ENTRIES-1:0]      complete;
  logic [8:0]              free_unit;
  logic                    search_done_seen;

  logic [ENTRIES-1:0]      used;
  logic [ENTRIES-1:0]      open;
  logic                    known;
  logic [3:0]              known_entry;
  logic                    searching;
  logic                    try_store;
  logic                    space_left;
  logic                    list_left;
  logic                    allocate;
  logic                    busy_event;
  logic                    full_event;
  logic                    finishing;
  logic [ENTRIES-1:0]      discarding;
  logic [ENTRIES-1:0]      complete_next;
  logic [ENTRIES-1:0]      discarded_next;
  logic                    closed;
  logic [4:0]              discard_total;
  logic [16:0]             abort_sum;
  logic [1:0]              state_next;

  // open entries
  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      used[e] = 5'(e) < count;
      open[e] = used[e] && !complete[e] && !discarded[e];
    end

  // An in_map_start group never finds an entry, because every open entry
  // is being discarded by that same group.
  always_comb begin
    known = 1'b0;
    known_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (group_valid && found && !group_map_start && open[e] && entry_slot[e] == slot) begin
        known = 1'b1;
        known_entry = 4'(e);
      end
  end

  // store decision at the first group of repeat 0
  // A map start discards every open entry, so in averaging it always starts the
  // search. We test the map start directly to keep the entry match out of the
  // store decision.
  assign searching = state == SEARCHING || (state == AVERAGING && group_map_start);
  assign try_store = group_valid && found && slot_kind && slot_first && slot_repeat == 3'd0 && !known;
  assign space_left = {1'b0, free_unit} + {2'b00, slot_length} <= 10'd256;
  assign list_left = !count[4];
  assign allocate = try_store && !searching && space_left && list_left;
  assign busy_event = try_store && searching;
  assign full_event = try_store && !searching && !(space_left && list_left);

  assign store = known || allocate;
  assign store_probe = known ? known_entry : count[3:0];
  assign store_unit = (known ? base[known_entry] : free_unit[7:0]) + slot_offset;

  // completion and discard
  assign finishing = known && slot_last && slot_repeat == (3'd1 << slot_log2r) - 3'd1;
  assign discarding = (group_valid && group_map_start) ? open : '0;

  always_comb begin
    complete_next = complete;
    if (finishing)
      complete_next[known_entry] = 1'b1;
  end

  // search test on the discards of this group alone
  assign discarded_next = discarded | discarding;
  assign closed = &(~used | complete_next | discarded_next);

  // store state
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (allocate)
          state_next = AVERAGING;
      AVERAGING:
        if (closed)
          state_next = SEARCHING;
      SEARCHING:
        if (search_done_seen)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  // search_done comes from a root register that is held until search_start
  // falls, so a plain register takes it over.
  always_ff @(posedge clock)
    if (reset) begin
      state <= IDLE;
      search_start <= 1'b0;
      search_done_seen <= 1'b0;
      count <= '0;
      free_unit <= '0;
    end else begin
      state <= state_next;
      search_start <= state_next == SEARCHING;
      search_done_seen <= search_done;
      if (state == SEARCHING && search_done_seen) begin
        count <= '0;
        free_unit <= '0;
      end else if (allocate) begin
        count <= count + 5'd1;
        free_unit <= free_unit + {1'b0, slot_length};
      end
    end

  // list entries
  always_ff @(posedge clock)
    for (int e = 0; e < ENTRIES; e++)
      if (allocate && count[3:0] == 4'(e)) begin
        entry_slot[e] <= slot;
        base[e] <= free_unit[7:0];
        length[e] <= slot_length;
        modem[e] <= slot_modem;
        complete[e] <= 1'b0;
        discarded[e] <= 1'b0;
      end else begin
        complete[e] <= complete_next[e];
        discarded[e] <= discarded_next[e];
      end

  // saturating counters
  // A clear keeps the events of its own cycle, so none is lost.
  always_comb begin
    discard_total = '0;
    for (int e = 0; e < ENTRIES; e++)
      discard_total = discard_total + {4'd0, discarding[e]};
  end

  assign abort_sum = {1'b0, abort_count} + {12'd0, discard_total};

  always_ff @(posedge clock)
    if (reset) begin
      busy_count <= '0;
      full_count <= '0;
      abort_count <= '0;
    end else begin
      if (busy_clear)
        busy_count <= {15'd0, busy_event};
      else if (busy_event && busy_count != 16'hFFFF)
        busy_count <= busy_count + 16'd1;

      if (full_clear)
        full_count <= {15'd0, full_event};
      else if (full_event && full_count != 16'hFFFF)
        full_count <= full_count + 16'd1;

      if (abort_clear)
        abort_count <= {11'd0, discard_total};
      else
        abort_count <= abort_sum[16] ? 16'hFFFF : abort_sum[15:0];
    end

endmodule
