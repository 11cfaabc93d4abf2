// Reduction and carry-save accumulator of one y entry.
// A tree of 3:2 compressors takes the two terms of every lane to one carry-save pair in the first stage. The
// second stage adds that pair to the accumulator pair with a 4:2 compressor every cycle. After a close the
// accumulator presents the row's sum for one cycle, and the next row then starts from zero.
module spmv_reduce
  import spmv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic                      in_group_valid,
  input  logic                      in_close,
  input  logic [LANES-1:0]          in_valid,
  input  logic [LANES*PROD_W-1:0]   in_term0,
  input  logic [LANES*PROD_W-1:0]   in_term1,
  input  logic [LANES-1:0]          in_special,
  output logic                      out_valid,
  output logic [FIELD_W-1:0]        out_sum,
  output logic [FIELD_W-1:0]        out_carry,
  output logic                      out_special
);

  localparam int TERMS = 2 * LANES;

  // vectors left after a number of 3:2 levels
  function automatic int vectors_after(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (vectors_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // tree inputs
  // An idle lane presents zero terms and no special flag, so no lane mask is needed here.
  logic [FIELD_W-1:0] tree [LEVELS+1][TERMS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    logic [PROD_W-1:0] term0;
    logic [PROD_W-1:0] term1;

    assign term0 = in_term0[lane*PROD_W +: PROD_W];
    assign term1 = in_term1[lane*PROD_W +: PROD_W];
    assign tree[0][2*lane] = {{(FIELD_W-PROD_W){term0[PROD_W-1]}}, term0};
    assign tree[0][2*lane+1] = {{(FIELD_W-PROD_W){term1[PROD_W-1]}}, term1};
  end

  // 3:2 levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = vectors_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [FIELD_W-1:0] first;
      logic [FIELD_W-1:0] second;
      logic [FIELD_W-1:0] third;

      assign first = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third = tree[level][3*group+2];
      assign tree[level+1][2*group] = first ^ second ^ third;
      assign tree[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign tree[level+1][rest-GROUPS] = tree[level][rest];
    end

    for (genvar spare = vectors_after(level + 1); spare < TERMS; spare++) begin : g_spare
      assign tree[level+1][spare] = '0;
    end
  end

  // valid and close
  logic tree_valid;
  logic tree_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
      tree_close <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tree_valid <= in_group_valid;
      tree_close <= in_group_valid & in_close;
      out_valid <= tree_close;
    end
  end

  // tree stage
  // The tree register loads once more after the last group, so it holds zero while idle.
  logic tree_clock;
  logic [FIELD_W-1:0] tree_sum;
  logic [FIELD_W-1:0] tree_carry;
  logic tree_special;

  spmv_clock_gate tree_gate (
    .clk(clk),
    .enable(in_group_valid | (|in_valid) | tree_valid | rst),
    .test_enable(test_enable),
    .gclk(tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    tree_sum <= tree[LEVELS][0];
    tree_carry <= tree[LEVELS][1];
    tree_special <= |in_special;
  end

  // accumulator
  // The accumulator holds a closed row's sum for the one cycle in which out_valid is high, and the next row
  // starts from zero because that cycle's update masks the accumulator with out_valid.
  logic [FIELD_W-1:0] accumulator_sum;
  logic [FIELD_W-1:0] accumulator_carry;
  logic accumulator_special;
  logic [FIELD_W-1:0] kept_sum;
  logic [FIELD_W-1:0] kept_carry;
  logic [FIELD_W-1:0] partial_sum;
  logic [FIELD_W-1:0] partial_carry;

  // 4:2 compressor of accumulator and tree
  always_comb begin
    kept_sum = out_valid ? '0 : accumulator_sum;
    kept_carry = out_valid ? '0 : accumulator_carry;
    partial_sum = kept_sum ^ kept_carry ^ tree_sum;
    partial_carry = ((kept_sum & kept_carry) | (kept_sum & tree_sum) | (kept_carry & tree_sum)) << 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_sum <= '0;
      accumulator_carry <= '0;
      accumulator_special <= 1'b0;
    end else begin
      accumulator_sum <= partial_sum ^ partial_carry ^ tree_carry;
      accumulator_carry <= ((partial_sum & partial_carry) | (partial_sum & tree_carry) | (partial_carry & tree_carry)) << 1;
      accumulator_special <= (accumulator_special & ~out_valid) | tree_special;
    end
  end

  assign out_sum = accumulator_sum;
  assign out_carry = accumulator_carry;
  assign out_special = accumulator_special;

endmodule
