// Estimate store. The root side pairs each even estimate with the odd one
// after it and hands the word to clk_half, where it is read, added to its
// rounded share and written back three half cycles later. Search reads share
// the banks and return to the root domain eight root cycles after the request.
module estimate_store (
  input  logic        root_clk,
  input  logic        root_reset,
  input  logic        half_clk,
  input  logic        half_reset,
  // phase[1] is not needed, since the half edges follow phase[0] alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        macro_block,

  input  logic        est_valid,
  input  logic [15:0] est_i,
  input  logic [15:0] est_q,
  input  logic        est_store,
  input  logic [2:0]  est_repeat,
  input  logic [1:0]  est_log2r,
  input  logic [11:0] est_address,

  input  logic        read_request,
  input  logic [10:0] read_word,
  output logic        read_valid,
  output logic [63:0] read_data
);

  localparam int BANKS = 8;

  function automatic logic [15:0] scaled(input logic [15:0] value, input logic [1:0] log2r);
    logic signed [16:0] rounded;
    rounded = $signed({value[15], value}) + $signed(17'((17'd1 << log2r) >> 1));
    return 16'(rounded >>> log2r);
  endfunction

  function automatic logic [15:0] saturated_sum(input logic [15:0] old_value, input logic [15:0] term);
    logic signed [16:0] sum;
    sum = $signed({old_value[15], old_value}) + $signed({term[15], term});
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7FFF;
    end
    return sum[15:0];
  endfunction

  // Pair packing (root)
  logic        even_load;
  logic        odd_load;
  logic [31:0] even_estimate;
  logic [31:0] odd_estimate;
  logic [10:0] odd_address;
  logic        odd_first;
  logic [1:0]  odd_log2r;
  logic        odd_pending;

  assign even_load = est_valid && est_store && !est_address[0];
  assign odd_load  = est_valid && est_store && est_address[0];

  always_ff @(posedge root_clk) begin
    if (even_load) begin
      even_estimate <= {est_q, est_i};
    end
  end

  always_ff @(posedge root_clk) begin
    if (odd_load && phase[0]) begin
      odd_estimate <= {est_q, est_i};
      odd_address  <= est_address[11:1];
      odd_first    <= est_repeat == 3'd0;
      odd_log2r    <= est_log2r;
    end
  end

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      odd_pending <= 1'b0;
    end else begin
      odd_pending <= odd_load && phase[0];
    end
  end

  // Hand-off word
  // The word registers change only at the root edge in the middle of a half
  // cycle, so each word is stable across exactly one clk_half edge. An odd
  // estimate that arrives just before a half edge waits one cycle for this.
  logic        word_valid;
  logic [63:0] word_data;
  logic [10:0] word_address;
  logic        word_first;
  logic [1:0]  word_log2r;

  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      word_valid <= 1'b0;
    end else if (!phase[0]) begin
      word_valid <= odd_load || odd_pending;
    end
  end

  always_ff @(posedge root_clk) begin
    if (!phase[0] && odd_load) begin
      word_data    <= {est_q, est_i, even_estimate};
      word_address <= est_address[11:1];
      word_first   <= est_repeat == 3'd0;
      word_log2r   <= est_log2r;
    end else if (!phase[0] && odd_pending) begin
      word_data    <= {odd_estimate, even_estimate};
      word_address <= odd_address;
      word_first   <= odd_first;
      word_log2r   <= odd_log2r;
    end
  end

  // Capture from root
  logic        incoming_valid;
  logic [63:0] incoming_data;
  logic [10:0] incoming_address;
  logic        incoming_first;
  logic [1:0]  incoming_log2r;
  logic        request_valid;
  logic [10:0] request_word;

  always_ff @(posedge half_clk) begin
    if (half_reset) begin
      incoming_valid <= 1'b0;
      request_valid  <= 1'b0;
    end else begin
      incoming_valid <= word_valid;
      request_valid  <= read_request;
    end
  end

  always_ff @(posedge half_clk) begin
    incoming_data    <= word_data;
    incoming_address <= word_address;
    incoming_first   <= word_first;
    incoming_log2r   <= word_log2r;
    request_word     <= read_word;
  end

  // Read select
  logic        average_read;
  logic        bank_read;
  logic [10:0] bank_read_word;

  assign average_read   = incoming_valid && !incoming_first;
  assign bank_read      = average_read || request_valid;
  assign bank_read_word = average_read ? incoming_address : request_word;

  // Rounded share
  logic [63:0] incoming_terms;

  for (genvar j = 0; j < 4; j++) begin : gen_term
    assign incoming_terms[16*j +: 16] = scaled(incoming_data[16*j +: 16], incoming_log2r);
  end

  // Stage 1: bank read in flight
  // The bank select is kept one-hot, one register a bank, so each select
  // drives only its own bank's 64 gates beside that bank.
  logic             term_valid;
  logic             term_first;
  logic [63:0]      term_data;
  logic [10:0]      term_address;
  logic             search_pending;
  logic [BANKS-1:0] read_select;

  always_ff @(posedge half_clk) begin
    if (half_reset) begin
      term_valid     <= 1'b0;
      search_pending <= 1'b0;
    end else begin
      term_valid     <= incoming_valid;
      search_pending <= request_valid;
    end
  end

  always_ff @(posedge half_clk) begin
    term_first   <= incoming_first;
    term_data    <= incoming_terms;
    term_address <= incoming_address;
    for (int i = 0; i < BANKS; i++) begin
      read_select[i] <= bank_read_word[2:0] == 3'(i);
    end
  end

  // Stage 2: read data merge
  // The eight banks span the middle of the die, so the merged word gets a
  // register of its own ahead of the adder.
  logic [63:0] bank_read_data [BANKS];
  logic [63:0] merged_word;
  logic        merge_valid;
  logic        merge_first;
  logic [63:0] merge_term;
  logic [10:0] merge_address;
  logic        merge_search;
  logic [63:0] old_word;

  always_comb begin
    merged_word = '0;
    for (int i = 0; i < BANKS; i++) begin
      merged_word = merged_word | (bank_read_data[i] & {64{read_select[i]}});
    end
  end

  always_ff @(posedge half_clk) begin
    if (half_reset) begin
      merge_valid  <= 1'b0;
      merge_search <= 1'b0;
    end else begin
      merge_valid  <= term_valid;
      merge_search <= search_pending;
    end
  end

  always_ff @(posedge half_clk) begin
    merge_first   <= term_first;
    merge_term    <= term_data;
    merge_address <= term_address;
    old_word      <= merged_word;
  end

  // Saturating add
  logic [63:0] new_word;

  for (genvar j = 0; j < 4; j++) begin : gen_sum
    assign new_word[16*j +: 16] = merge_first ? merge_term[16*j +: 16] : saturated_sum(old_word[16*j +: 16], merge_term[16*j +: 16]);
  end

  // Stage 3: write back
  logic        write_valid;
  logic [63:0] write_data;
  logic [10:0] write_address;

  always_ff @(posedge half_clk) begin
    if (half_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge half_clk) begin
    write_data    <= new_word;
    write_address <= merge_address;
  end

  // Banks
  // The write wins the port, although a read never competes for it. Every slot
  // covers whole rows, so stored words arrive in bank order and the word read
  // in the cycle of a write is at least three banks further on. macro_block
  // keeps a stale write from reaching a bank when clk_half restarts after rst_n.
  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    logic bank_write;
    logic bank_read_hit;

    assign bank_write    = write_valid && write_address[2:0] == 3'(i);
    assign bank_read_hit = bank_read && bank_read_word[2:0] == 3'(i);

    sram_256x64 u_bank (
      .clock      (half_clk),
      .enable     ((bank_write || bank_read_hit) && !macro_block),
      .write      (bank_write),
      .address    (bank_write ? write_address[10:3] : bank_read_word[10:3]),
      .write_data (write_data),
      .read_data  (bank_read_data[i])
    );
  end

  // Return to root
  // The half register is taken in the first root cycle of its half period.
  always_ff @(posedge root_clk) begin
    if (root_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= merge_search && !phase[0];
    end
  end

  always_ff @(posedge root_clk) begin
    if (merge_search && !phase[0]) begin
      read_data <= old_word;
    end
  end

endmodule
