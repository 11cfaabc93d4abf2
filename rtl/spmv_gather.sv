// Request window, oldest-row arbiter, bank read issue and crossbar to the lanes
// The window keeps its entries in fixed slots ordered by an age matrix, and the arbiter serves only the
// head row: on each bank it picks the row's oldest request, and the LANES oldest picks go to lanes 0 on.
// The head row closes, taking one output credit, once its end entry has been written and none of its
// blocks is left. Grants load the bank address registers, and the values follow two cycles behind so
// that value and x reach the lanes together.
module spmv_gather
  import spmv_pkg::*;
#(
  // Every row id in the window belongs to one of at most WINDOW consecutive open rows.
  parameter int ROW_W = $clog2(WINDOW),
  parameter int CREDITS = 17
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  input  logic [3:0]                    entry_write,
  input  logic                          entry_commit,
  input  logic [3:0]                    entry_block,
  input  logic [3:0]                    entry_close,
  input  logic [3:0]                    entry_pass_end,
  input  logic [3:0]                    entry_end,
  input  logic [4*COL_W-1:0]            entry_column,
  input  logic [4*ROW_W-1:0]            entry_row,
  input  logic [255:0]                  entry_value,
  output logic [$clog2(WINDOW+1)-1:0]   free_count,
  output logic                          window_has_block,

  input  logic                          credit_return,

  output logic [BANKS-1:0]              read_enable,
  output logic [BANKS*$clog2(XWORDS)-1:0] read_address,
  input  logic [BANKS*32-1:0]           read_data,

  output logic [LANES-1:0]              lane_valid,
  output logic [LANES*64-1:0]           lane_value,
  output logic [LANES*32-1:0]           lane_x,
  output logic                          group_valid,
  output logic                          group_close,
  output logic                          group_pass_end,

  output logic [$clog2(LANES+1)-1:0]    block_count,
  output logic                          stall_event,
  output logic                          busy
);

  localparam int BEAT_BLOCKS = 4;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ADDR_W = $clog2(XWORDS);
  localparam int FREE_W = $clog2(WINDOW + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int LANE_W = $clog2(LANES + 1);
  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;

  // Bit of a slot pair (a < b) in the pairwise matrices
  function automatic int pair_index(input int a, input int b);
    return a * (2 * WINDOW - a - 1) / 2 + (b - a - 1);
  endfunction

  // Saturating counts in thermometer code: bit n is set when more than n inputs are set. A balanced tree of
  // these merges is much shallower than a binary adder tree, which the arbiter's loop cannot afford.
  localparam int LEVELS = (LANES + 1 > BEAT_BLOCKS) ? LANES + 1 : BEAT_BLOCKS;

  function automatic logic [LEVELS-1:0] merge_counts(input logic [LEVELS-1:0] a, input logic [LEVELS-1:0] b);
    logic [LEVELS:0] a_at_least;
    logic [LEVELS:0] b_at_least;
    logic [LEVELS-1:0] total;
    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    for (int n = 0; n < LEVELS; n++) begin
      total[n] = 1'b0;
      for (int j = 0; j <= n + 1; j++) begin
        total[n] = total[n] | (a_at_least[j] & b_at_least[n+1-j]);
      end
    end
    return total;
  endfunction

  function automatic logic [LEVELS-1:0] count_ones(input logic [WINDOW-1:0] bits);
    logic [LEVELS-1:0] partial [WINDOW];
    for (int i = 0; i < WINDOW; i++) begin
      partial[i] = LEVELS'(bits[i]);
    end
    for (int width = WINDOW; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        partial[i] = merge_counts(partial[2*i], partial[2*i+1]);
      end
    end
    return partial[0];
  endfunction

  // Exactly n set, from a thermometer count
  function automatic logic count_is(input logic [LEVELS-1:0] count, input int n);
    logic [LEVELS:0] at_least;
    at_least = {count, 1'b1};
    return at_least[n] & ~at_least[n+1];
  endfunction

  // Slots
  logic [WINDOW-1:0]   valid_q;
  logic [WINDOW-1:0]   head_q;
  logic [WINDOW-1:0]   request_q;
  logic [WINDOW-1:0]   slot_block_q;
  logic [WINDOW-1:0]   slot_close_q;
  logic [WINDOW-1:0]   slot_pass_end_q;
  logic [WINDOW-1:0]   slot_end_q;
  logic [COL_W-1:0]    slot_column_q [WINDOW];
  logic [ROW_W-1:0]    slot_row_q [WINDOW];
  logic [63:0]         slot_value_q [WINDOW];
  logic [PAIRS-1:0]    age_q;
  logic [PAIRS-1:0]    same_bank_q;

  // Head row and credit
  logic [ROW_W-1:0]    head_row_q;
  logic                head_end_q;
  logic [FREE_W-1:0]   free_q;
  logic [CREDIT_W-1:0] credit_q;
  logic                credit_ok_q;

  // older[i][j]: slot j is older than slot i; same_bank[i][j]: both on one bank
  logic [WINDOW-1:0] older [WINDOW];
  logic [WINDOW-1:0] same_bank [WINDOW];

  for (genvar i = 0; i < WINDOW; i++) begin : g_pair_row
    for (genvar j = 0; j < WINDOW; j++) begin : g_pair_column
      if (j < i) begin : g_below
        assign older[i][j] = age_q[pair_index(j, i)];
        assign same_bank[i][j] = same_bank_q[pair_index(j, i)];
      end else if (j > i) begin : g_above
        assign older[i][j] = ~age_q[pair_index(i, j)];
        assign same_bank[i][j] = same_bank_q[pair_index(i, j)];
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
        assign same_bank[i][j] = 1'b0;
      end
    end
  end

  // Per-bank oldest request of the head row
  logic [WINDOW-1:0] blocked;
  logic [WINDOW-1:0] candidate;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      blocked[i] = |(request_q & older[i] & same_bank[i]);
    end
    candidate = request_q & ~blocked;
  end

  // Lane of each candidate by age rank
  logic [LEVELS-1:0]  rank [WINDOW];
  logic [WINDOW-1:0]  grant;
  logic [WINDOW-1:0]  select [LANES];
  logic [LEVELS-1:0]  candidate_count;
  logic [LEVELS-1:0]  request_count;
  logic [LANE_W-1:0]  grant_count;

  for (genvar i = 0; i < WINDOW; i++) begin : g_rank
    assign rank[i] = count_ones(candidate & older[i]);
  end

  assign candidate_count = count_ones(candidate);
  assign request_count = count_ones(request_q);

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      grant[i] = credit_ok_q & candidate[i] & ~rank[i][LANES-1];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < WINDOW; i++) begin
        select[lane][i] = credit_ok_q & candidate[i] & count_is(rank[i], lane);
      end
    end
    grant_count = '0;
    for (int n = 0; n < LANES; n++) begin
      grant_count = grant_count + LANE_W'(credit_ok_q & candidate_count[n]);
    end
  end

  // Close and pass end
  // The request count comes straight from the slots, so the close does not wait for the ranks.
  logic [WINDOW-1:0] head_valid;
  logic end_present;
  logic all_granted;
  logic close;
  logic close_entry;
  logic pass_end_issue;
  logic advance;
  logic stall;

  always_comb begin
    head_valid = valid_q & head_q;
    end_present = head_end_q | |(head_valid & (slot_close_q | (slot_block_q & slot_end_q)));
    all_granted = ~request_count[LANES] & ~|(request_q & blocked);
    close = credit_ok_q & end_present & all_granted;
    close_entry = |(head_valid & slot_close_q);
    pass_end_issue = |(head_valid & slot_pass_end_q);
    advance = close | pass_end_issue;
    stall = credit_ok_q & |(request_q & blocked) & ~candidate_count[LANES-1];
  end

  // Bank reads
  // Every bank with a candidate is read, granted or not, so the reads do not wait for the ranks. The x
  // registers load only for granted lanes.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = 1'b0;
      read_address[bank*ADDR_W +: ADDR_W] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        if (slot_column_q[i][BANK_W-1:0] == BANK_W'(bank)) begin
          read_enable[bank] = read_enable[bank] | (credit_ok_q & candidate[i]);
          read_address[bank*ADDR_W +: ADDR_W] = read_address[bank*ADDR_W +: ADDR_W]
                                              | ({ADDR_W{candidate[i]}} & slot_column_q[i][COL_W-1:BANK_W]);
        end
      end
    end
  end

  // Free slots for new entries, lowest index first
  // Each entry's slot comes from the registered slots and the entry mask alone, so only the slot enables
  // wait for the unpacker's commit. The free slots up to each slot are counted by a Sklansky prefix of
  // thermometer counts.
  logic [WINDOW-1:0]      free_slot;
  logic [LEVELS-1:0]      free_prefix [WINDOW];
  logic [LEVELS-1:0]      free_rank [WINDOW];
  logic [FREE_W-1:0]      entry_rank [BEAT_BLOCKS];
  logic [FREE_W-1:0]      write_count;
  logic [BEAT_BLOCKS-1:0] slot_take [WINDOW];
  logic [WINDOW-1:0]      slot_new;

  assign free_slot = ~valid_q;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      free_prefix[i] = LEVELS'(free_slot[i]);
    end
    for (int level = 0; level < $clog2(WINDOW); level++) begin
      for (int i = 0; i < WINDOW; i++) begin
        if (((i >> level) & 1) != 0) begin
          free_prefix[i] = merge_counts(free_prefix[i], free_prefix[((i >> level) << level) - 1]);
        end
      end
    end
    free_rank[0] = '0;
    for (int i = 1; i < WINDOW; i++) begin
      free_rank[i] = free_prefix[i-1];
    end
  end

  always_comb begin
    write_count = '0;
    for (int k = 0; k < BEAT_BLOCKS; k++) begin
      entry_rank[k] = write_count;
      write_count = write_count + FREE_W'(entry_write[k]);
    end
    for (int i = 0; i < WINDOW; i++) begin
      for (int k = 0; k < BEAT_BLOCKS; k++) begin
        slot_take[i][k] = 1'b0;
        for (int position = 0; position < BEAT_BLOCKS; position++) begin
          slot_take[i][k] = slot_take[i][k]
                          | (count_is(free_rank[i], position) & (entry_rank[k] == FREE_W'(position)));
        end
        slot_take[i][k] = slot_take[i][k] & free_slot[i] & entry_write[k];
      end
      slot_new[i] = entry_commit & |slot_take[i];
    end
  end

  // Head row match after this cycle
  logic [ROW_W-1:0]       next_row;
  logic [BEAT_BLOCKS-1:0] entry_head;
  logic [WINDOW-1:0]      match_next;
  logic [WINDOW-1:0]      head_next;
  logic [WINDOW-1:0]      request_next;
  logic [WINDOW-1:0]      freed;
  logic [WINDOW-1:0]      valid_next;

  always_comb begin
    next_row = head_row_q + ROW_W'(1);
    for (int k = 0; k < BEAT_BLOCKS; k++) begin
      if (advance) begin
        entry_head[k] = entry_row[k*ROW_W +: ROW_W] == next_row;
      end else begin
        entry_head[k] = entry_row[k*ROW_W +: ROW_W] == head_row_q;
      end
    end
    for (int i = 0; i < WINDOW; i++) begin
      match_next[i] = slot_row_q[i] == next_row;
      freed[i] = grant[i] | (head_valid[i] & ((close & slot_close_q[i]) | (pass_end_issue & slot_pass_end_q[i])));
      valid_next[i] = slot_new[i] | (valid_q[i] & ~freed[i]);
      if (slot_new[i]) begin
        head_next[i] = |(slot_take[i] & entry_head);
        request_next[i] = |(slot_take[i] & entry_head & entry_block);
      end else if (advance) begin
        head_next[i] = match_next[i];
        request_next[i] = valid_q[i] & slot_block_q[i] & match_next[i];
      end else begin
        head_next[i] = head_q[i];
        request_next[i] = request_q[i] & ~grant[i];
      end
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      head_q <= '0;
      request_q <= '0;
    end else begin
      valid_q <= valid_next;
      head_q <= head_next;
      request_q <= request_next;
    end
  end

  // Slot contents
  logic [COL_W-1:0] column_in [WINDOW];
  logic [ROW_W-1:0] row_in [WINDOW];
  logic [63:0]      value_in [WINDOW];
  logic [BEAT_BLOCKS-1:0] entry_slot_same [WINDOW];
  logic [BEAT_BLOCKS-1:0] entry_entry_same [BEAT_BLOCKS];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      column_in[i] = '0;
      row_in[i] = '0;
      value_in[i] = '0;
      for (int k = 0; k < BEAT_BLOCKS; k++) begin
        column_in[i] = column_in[i] | ({COL_W{slot_take[i][k]}} & entry_column[k*COL_W +: COL_W]);
        row_in[i] = row_in[i] | ({ROW_W{slot_take[i][k]}} & entry_row[k*ROW_W +: ROW_W]);
        value_in[i] = value_in[i] | ({64{slot_take[i][k]}} & entry_value[k*64 +: 64]);
      end
    end
  end

  function automatic logic new_pair_same(input logic [BEAT_BLOCKS-1:0] take_a,
                                         input logic [BEAT_BLOCKS-1:0] take_b);
    logic same;
    same = 1'b0;
    for (int k = 0; k < BEAT_BLOCKS; k++) begin
      same = same | (take_a[k] & |(take_b & entry_entry_same[k]));
    end
    return same;
  endfunction

  // Bank matches of the new entries, ahead of their slots
  always_comb begin
    for (int k = 0; k < BEAT_BLOCKS; k++) begin
      for (int i = 0; i < WINDOW; i++) begin
        entry_slot_same[i][k] = entry_column[k*COL_W +: BANK_W] == slot_column_q[i][BANK_W-1:0];
      end
      for (int l = 0; l < BEAT_BLOCKS; l++) begin
        entry_entry_same[l][k] = entry_column[k*COL_W +: BANK_W] == entry_column[l*COL_W +: BANK_W];
      end
    end
  end

  // Each slot's contents sit behind a clock gate opened by a write
  for (genvar i = 0; i < WINDOW; i++) begin : g_slot
    logic             slot_clock;
    logic             block_q;
    logic             close_q;
    logic             pass_end_q;
    logic             end_q;
    logic [COL_W-1:0] column_q;
    logic [ROW_W-1:0] row_q;
    logic [63:0]      value_q;

    spmv_clock_gate slot_gate (
      .clk(clk),
      .enable(slot_new[i] | rst),
      .test_enable(test_enable),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      block_q <= |(slot_take[i] & entry_block);
      close_q <= |(slot_take[i] & entry_close);
      pass_end_q <= |(slot_take[i] & entry_pass_end);
      end_q <= |(slot_take[i] & entry_end);
      column_q <= column_in[i];
      row_q <= row_in[i];
      value_q <= value_in[i];
    end

    assign slot_block_q[i] = block_q;
    assign slot_close_q[i] = close_q;
    assign slot_pass_end_q[i] = pass_end_q;
    assign slot_end_q[i] = end_q;
    assign slot_column_q[i] = column_q;
    assign slot_row_q[i] = row_q;
    assign slot_value_q[i] = value_q;
  end

  // Age and bank matrices
  // New entries are younger than every slot in use, and among themselves the lower slot holds the older entry.
  for (genvar a = 0; a < WINDOW; a++) begin : g_age_row
    for (genvar b = a + 1; b < WINDOW; b++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (slot_new[b]) begin
          age_q[pair_index(a, b)] <= 1'b1;
        end else if (slot_new[a]) begin
          age_q[pair_index(a, b)] <= 1'b0;
        end
        if (slot_new[a] & slot_new[b]) begin
          same_bank_q[pair_index(a, b)] <= new_pair_same(slot_take[a], slot_take[b]);
        end else if (slot_new[b]) begin
          same_bank_q[pair_index(a, b)] <= |(slot_take[b] & entry_slot_same[a]);
        end else if (slot_new[a]) begin
          same_bank_q[pair_index(a, b)] <= |(slot_take[a] & entry_slot_same[b]);
        end
      end
    end
  end

  // Head row, free count and output credit
  logic [FREE_W-1:0]   freed_count;
  logic [CREDIT_W-1:0] credit_next;

  always_comb begin
    freed_count = FREE_W'(grant_count) + FREE_W'(close & close_entry) + FREE_W'(pass_end_issue);
    credit_next = credit_q - CREDIT_W'(close) + CREDIT_W'(credit_return);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_row_q <= '0;
      head_end_q <= 1'b0;
      free_q <= FREE_W'(WINDOW);
      credit_q <= CREDIT_W'(CREDITS);
      credit_ok_q <= 1'b1;
    end else begin
      head_row_q <= head_row_q + ROW_W'(advance);
      head_end_q <= ~advance & (head_end_q | |(grant & slot_end_q));
      free_q <= free_q + freed_count - (entry_commit ? write_count : '0);
      credit_q <= credit_next;
      credit_ok_q <= credit_next != '0;
    end
  end

  assign free_count = free_q;
  assign window_has_block = |(valid_q & slot_block_q);

  // Group flags through the issue, read and lane stages: {pass end, close, group, lane valids}
  localparam int FLAGS_W = LANES + 3;
  localparam int STAGES = 3;

  logic [FLAGS_W-1:0] flags_q [STAGES];
  logic [LANES-1:0]   issue_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_valid[lane] = |select[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        flags_q[stage] <= '0;
      end
    end else begin
      flags_q[0] <= {pass_end_issue, close, (grant_count != '0) | advance, issue_valid};
      for (int stage = 1; stage < STAGES; stage++) begin
        flags_q[stage] <= flags_q[stage-1];
      end
    end
  end

  // Read stage: value and bank come out of the slots one cycle after the grant
  // A granted slot can only be rewritten at the end of the cycle after its grant, so it still holds both.
  logic [WINDOW-1:0]  issue_select_q [LANES];
  logic [63:0]        issue_value [LANES];
  logic [BANK_W-1:0]  issue_bank [LANES];
  logic [63:0]        read_value_q [LANES];
  logic [BANK_W-1:0]  read_bank_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_select_q[lane] <= select[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_value[lane] = '0;
      issue_bank[lane] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        issue_value[lane] = issue_value[lane] | ({64{issue_select_q[lane][i]}} & slot_value_q[i]);
        issue_bank[lane] = issue_bank[lane] | ({BANK_W{issue_select_q[lane][i]}} & slot_column_q[i][BANK_W-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_value_q[lane] <= issue_value[lane];
      read_bank_q[lane] <= issue_bank[lane];
    end
  end

  // Lane stage: crossbar from the banks into the x registers
  // The banks drive unknown data in cycles without a read, so only a valid lane loads its x register.
  logic [63:0] lane_value_q [LANES];
  logic [31:0] lane_x_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_value_q[lane] <= read_value_q[lane];
      if (flags_q[1][lane]) begin
        lane_x_q[lane] <= read_data[read_bank_q[lane]*32 +: 32];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_out
    assign lane_value[lane*64 +: 64] = lane_value_q[lane];
    assign lane_x[lane*32 +: 32] = lane_x_q[lane];
  end

  assign lane_valid = flags_q[2][LANES-1:0];
  assign group_valid = flags_q[2][LANES];
  assign group_close = flags_q[2][LANES+1];
  assign group_pass_end = flags_q[2][LANES+2];

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= '0;
      stall_event <= 1'b0;
    end else begin
      block_count <= grant_count;
      stall_event <= stall;
    end
  end

  assign busy = (|valid_q) | flags_q[0][LANES] | flags_q[1][LANES] | flags_q[2][LANES];

endmodule
