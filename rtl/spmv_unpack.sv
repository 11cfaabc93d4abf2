// Stream unpacker: pairs index entries with value beats and writes block requests into the window
// It holds one index beat and, for each of its four value beats, writes a BLOCK entry per block and a
// CLOSE entry per empty entry with the end bit, once the window has room for all of them. After a pass's
// TLAST beat it takes the group's unpaired entries as empty, closes an open row and writes the PASSEND
// marker. x beats go straight to the x store while the window holds no block.
module spmv_unpack
  import spmv_pkg::*;
#(
  parameter int ROW_W = $clog2(WINDOW)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,

  input  logic                         head_valid,
  input  logic [1:0]                   head_type,
  input  logic                         head_last,
  input  logic [255:0]                 head_data,
  output logic                         head_take,

  input  logic [$clog2(WINDOW+1)-1:0]  free_count,
  input  logic                         window_has_block,
  output logic [3:0]                   entry_write,
  output logic                         entry_commit,
  output logic [3:0]                   entry_block,
  output logic [3:0]                   entry_close,
  output logic [3:0]                   entry_pass_end,
  output logic [3:0]                   entry_end,
  output logic [4*COL_W-1:0]           entry_column,
  output logic [4*ROW_W-1:0]           entry_row,

  output logic                         x_write,
  output logic [$clog2(XWORDS)-1:0]    x_address,

  output logic                         error_event,
  output logic                         busy
);

  localparam int BEAT_BLOCKS = 4;
  localparam int INDEX_ENTRIES = 16;
  localparam int FREE_W = $clog2(WINDOW + 1);
  localparam int ADDR_W = $clog2(XWORDS);

  // Held index beat and pass state
  logic [COL_W-1:0]         index_column_q [INDEX_ENTRIES];
  logic [INDEX_ENTRIES-1:0] index_end_q;
  logic [INDEX_ENTRIES-1:0] index_empty_q;
  logic                     group_q;
  logic [1:0]               value_beat_q;
  logic                     index_seen_q;
  logic [ADDR_W:0]          x_count_q;
  logic                     tail_q;
  logic                     flush_q;
  logic                     open_row_q;
  logic                     pass_open_q;
  logic [ROW_W-1:0]         row_q;

  // Entries of the next value beat
  logic [COL_W-1:0]       column [BEAT_BLOCKS];
  logic [BEAT_BLOCKS-1:0] end_bit;
  logic [BEAT_BLOCKS-1:0] empty_bit;

  always_comb begin
    for (int k = 0; k < BEAT_BLOCKS; k++) begin
      column[k] = index_column_q[{value_beat_q, 2'(k)}];
      end_bit[k] = index_end_q[{value_beat_q, 2'(k)}];
      empty_bit[k] = index_empty_q[{value_beat_q, 2'(k)}];
    end
  end

  // Window entries of that beat
  // A group cut short by an index beat or by TLAST is flushed with every entry taken as empty. An index
  // beat at the head starts the flush a cycle later, from a register, so that the entries and their
  // window slots never wait for the head's type.
  logic                   head_x;
  logic                   head_index;
  logic                   head_value;
  logic                   head_reserved;
  logic                   flush;
  logic [BEAT_BLOCKS-1:0] block_bits;
  logic [BEAT_BLOCKS-1:0] close_bits;
  logic [BEAT_BLOCKS-1:0] write_bits;
  logic [FREE_W-1:0]      need;
  logic [FREE_W-1:0]      need_q [BEAT_BLOCKS];
  logic [FREE_W-1:0]      need_flush_q [BEAT_BLOCKS];

  always_comb begin
    head_x = head_valid & ~tail_q & (head_type == BEAT_X);
    head_index = head_valid & ~tail_q & (head_type == BEAT_INDEX);
    head_value = head_valid & ~tail_q & (head_type == BEAT_VALUE);
    head_reserved = head_valid & ~tail_q & (head_type == 2'd3);
    flush = group_q & (tail_q | flush_q);
    block_bits = flush ? '0 : ~empty_bit;
    close_bits = end_bit & (empty_bit | {BEAT_BLOCKS{flush}});
    write_bits = block_bits | close_bits;
    need = flush ? need_flush_q[value_beat_q] : need_q[value_beat_q];
  end

  // Actions, at most one beat per cycle
  logic group_step;
  logic take_value;
  logic drop_value;
  logic take_index;
  logic index_reserved;
  logic drop_x;
  logic take_x;
  logic tail_close;
  logic tail_pass_end;

  always_comb begin
    group_step = group_q & (free_count >= need) & (flush | head_value);
    take_value = group_step & ~flush;
    drop_value = head_value & ~group_q;
    take_index = head_index & ~group_q;
    index_reserved = 1'b0;
    for (int e = 0; e < INDEX_ENTRIES; e++) begin
      index_reserved = index_reserved | (|head_data[16*e+13 +: 3]);
    end
    drop_x = head_x & (index_seen_q | x_count_q[ADDR_W]);
    take_x = head_x & ~drop_x & ~window_has_block;
    tail_close = tail_q & ~group_q & open_row_q & (free_count != '0);
    tail_pass_end = tail_q & ~group_q & ~open_row_q & (free_count != '0);
    head_take = take_value | drop_value | take_index | drop_x | take_x | head_reserved;
  end

  // Entry outputs
  logic [ROW_W-1:0] row;

  // The entries depend on registered state alone, and entry_commit says whether the window takes them, so
  // that the window can pick their slots before the head and the room check settle.
  always_comb begin
    entry_write = '0;
    entry_block = '0;
    entry_close = '0;
    entry_pass_end = '0;
    if (group_q) begin
      entry_write = write_bits;
      entry_block = block_bits;
      entry_close = close_bits;
    end else begin
      entry_write[0] = tail_q;
      entry_close[0] = open_row_q;
      entry_pass_end[0] = ~open_row_q;
    end
    entry_commit = group_step | tail_close | tail_pass_end;
    entry_end = end_bit;
    for (int k = 0; k < BEAT_BLOCKS; k++) begin
      entry_column[k*COL_W +: COL_W] = column[k];
    end
    row = row_q;
    for (int k = 0; k < BEAT_BLOCKS; k++) begin
      entry_row[k*ROW_W +: ROW_W] = row;
      row = row + ROW_W'(end_bit[k]);
    end
  end

  // Open row after this beat: the last block or end entry decides
  logic             open_row_next;
  logic [ROW_W-1:0] row_count;

  always_comb begin
    open_row_next = open_row_q;
    row_count = '0;
    if (group_step) begin
      for (int k = 0; k < BEAT_BLOCKS; k++) begin
        if (end_bit[k]) begin
          open_row_next = 1'b0;
        end else if (block_bits[k]) begin
          open_row_next = 1'b1;
        end
        row_count = row_count + ROW_W'(end_bit[k]);
      end
    end
    if (tail_close) begin
      open_row_next = 1'b0;
    end
    if (tail_close | tail_pass_end) begin
      row_count = ROW_W'(1);
    end
  end

  // Pass and group state
  always_ff @(posedge clk) begin
    if (rst) begin
      group_q <= 1'b0;
      value_beat_q <= '0;
      index_seen_q <= 1'b0;
      x_count_q <= '0;
      tail_q <= 1'b0;
      flush_q <= 1'b0;
      open_row_q <= 1'b0;
      pass_open_q <= 1'b0;
      row_q <= '0;
      error_event <= 1'b0;
    end else begin
      if (take_index) begin
        group_q <= 1'b1;
        value_beat_q <= '0;
        index_seen_q <= 1'b1;
      end else if (group_step) begin
        group_q <= value_beat_q != 2'd3;
        value_beat_q <= value_beat_q + 2'd1;
      end
      flush_q <= group_q & head_index & ~(group_step & (value_beat_q == 2'd3));
      if (take_x) begin
        x_count_q <= x_count_q + 1'b1;
      end
      if (head_take) begin
        pass_open_q <= 1'b1;
      end
      if (head_take & head_last) begin
        tail_q <= 1'b1;
      end
      if (tail_pass_end) begin
        tail_q <= 1'b0;
        pass_open_q <= 1'b0;
        index_seen_q <= 1'b0;
        x_count_q <= '0;
      end
      open_row_q <= open_row_next;
      row_q <= row_q + row_count;
      error_event <= drop_value | drop_x | head_reserved | (group_step & flush)
                   | (take_index & index_reserved) | tail_close;
    end
  end

  // Index beat, with the window entries that each value beat will need
  logic [FREE_W-1:0] need_in [BEAT_BLOCKS];
  logic [FREE_W-1:0] need_flush_in [BEAT_BLOCKS];

  always_comb begin
    for (int v = 0; v < BEAT_BLOCKS; v++) begin
      need_in[v] = '0;
      need_flush_in[v] = '0;
      for (int k = 0; k < BEAT_BLOCKS; k++) begin
        logic end_flag;
        logic entry_used;
        end_flag = head_data[16*(4*v+k)+ENTRY_END];
        entry_used = end_flag | ~head_data[16*(4*v+k)+ENTRY_EMPTY];
        need_in[v] = need_in[v] + FREE_W'(entry_used);
        need_flush_in[v] = need_flush_in[v] + FREE_W'(end_flag);
      end
    end
  end

  // The columns and block counts of the held index beat are on a clock gate, open only on take_index. The
  // end and empty bits stay on the free clock, since their paths into the window have the least setup slack
  // of the unpacker and a gated branch may arrive later.
  logic index_clk;

  spmv_clock_gate index_gate (
    .clk(clk),
    .enable(take_index),
    .test_enable(test_enable),
    .gclk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    for (int e = 0; e < INDEX_ENTRIES; e++) begin
      index_column_q[e] <= head_data[16*e +: COL_W];
    end
    for (int v = 0; v < BEAT_BLOCKS; v++) begin
      need_q[v] <= need_in[v];
      need_flush_q[v] <= need_flush_in[v];
    end
  end

  always_ff @(posedge clk) begin
    if (take_index) begin
      for (int e = 0; e < INDEX_ENTRIES; e++) begin
        index_end_q[e] <= head_data[16*e+ENTRY_END];
        index_empty_q[e] <= head_data[16*e+ENTRY_EMPTY];
      end
    end
  end

  assign x_write = take_x;
  assign x_address = x_count_q[ADDR_W-1:0];
  assign busy = pass_open_q;

endmodule
