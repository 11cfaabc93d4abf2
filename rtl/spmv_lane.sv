// The four exact FP16 products of one 2x2 block, as signed fixed-point terms with the LSB at 2^-48.
// Stage 1 compresses the 11 by 11 partial products to a carry-save pair, with a row of ones for a negative
// product, stage 2 adds the pair and inverts it for a negative product, and stage 3 shifts the signed
// significand product by the exponent sum. The data stages run on a gated clock and hold zero while empty,
// and the reduction relies on that.
module spmv_lane
  import spmv_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     in_valid,
  input  logic [63:0]              in_value,
  input  logic [31:0]              in_x,
  output logic                     out_valid,
  output logic signed [PROD_W-1:0] out_y0_term0,
  output logic signed [PROD_W-1:0] out_y0_term1,
  output logic signed [PROD_W-1:0] out_y1_term0,
  output logic signed [PROD_W-1:0] out_y1_term1,
  output logic                     out_y0_special,
  output logic                     out_y1_special
);

  localparam int PRODUCTS = 4;
  localparam int SIGNIFICAND_W = 11;
  localparam int SIGNED_W = 2 * SIGNIFICAND_W + 1;
  localparam int SHIFT_W = 6;

  // 3:2 compressor, carry-out of the top bit dropped
  function automatic logic [2*SIGNED_W-1:0] compress(
    input logic [SIGNED_W-1:0] first,
    input logic [SIGNED_W-1:0] second,
    input logic [SIGNED_W-1:0] third
  );
    logic [SIGNED_W-1:0] sum;
    logic [SIGNED_W-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // valid bits
  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign out_valid = valid_3;

  // pipeline clock
  logic gclk;

  spmv_clock_gate gate (
    .clk(clk),
    .enable(in_valid | valid_1 | valid_2 | valid_3 | rst),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // products
  // Product p is value field p times x field p mod 2: a00*x0, a01*x1, a10*x0, a11*x1.
  logic [PRODUCTS-1:0] operand_special;
  logic signed [PROD_W-1:0] term [PRODUCTS];

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [15:0] multiplicand;
    logic [15:0] multiplier;
    logic [SIGNIFICAND_W-1:0] multiplicand_significand;
    logic [SIGNIFICAND_W-1:0] multiplier_significand;
    logic [4:0] multiplicand_exponent;
    logic [4:0] multiplier_exponent;
    logic sign;
    logic [SIGNED_W-1:0] row [12];
    logic [SIGNED_W-1:0] level_1 [8];
    logic [SIGNED_W-1:0] level_2 [6];
    logic [SIGNED_W-1:0] level_3 [4];
    logic [SIGNED_W-1:0] level_4 [3];
    logic [SIGNED_W-1:0] tree_sum;
    logic [SIGNED_W-1:0] tree_carry;

    assign multiplicand = in_value[16*product +: 16];
    assign multiplier = in_x[16*(product%2) +: 16];
    assign multiplicand_significand = {|multiplicand[14:10], multiplicand[9:0]};
    assign multiplier_significand = {|multiplier[14:10], multiplier[9:0]};
    assign multiplicand_exponent = (multiplicand[14:10] == 5'd0) ? 5'd1 : multiplicand[14:10];
    assign multiplier_exponent = (multiplier[14:10] == 5'd0) ? 5'd1 : multiplier[14:10];
    assign sign = multiplicand[15] ^ multiplier[15];
    assign operand_special[product] = (&multiplicand[14:10]) | (&multiplier[14:10]);

    // partial products
    // Row 11 adds -1 to a negative product, which stage 2 then inverts to give its negation.
    always_comb begin
      for (int bit_index = 0; bit_index < SIGNIFICAND_W; bit_index++) begin
        row[bit_index] = multiplier_significand[bit_index] ? SIGNED_W'(multiplicand_significand) << bit_index : '0;
      end
      row[11] = {SIGNED_W{sign}};
    end

    // carry-save tree, 12 rows to 2
    always_comb begin
      {level_1[1], level_1[0]} = compress(row[0], row[1], row[2]);
      {level_1[3], level_1[2]} = compress(row[3], row[4], row[5]);
      {level_1[5], level_1[4]} = compress(row[6], row[7], row[8]);
      {level_1[7], level_1[6]} = compress(row[9], row[10], row[11]);

      {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
      {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
      level_2[4] = level_1[6];
      level_2[5] = level_1[7];

      {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
      {level_3[3], level_3[2]} = compress(level_2[3], level_2[4], level_2[5]);

      {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
      level_4[2] = level_3[3];

      {tree_carry, tree_sum} = compress(level_4[0], level_4[1], level_4[2]);
    end

    // stage 1
    logic [SIGNED_W-1:0] sum_1;
    logic [SIGNED_W-1:0] carry_1;
    logic sign_1;
    logic [SHIFT_W-1:0] shift_1;

    always_ff @(posedge gclk) begin
      sum_1 <= tree_sum;
      carry_1 <= tree_carry;
      sign_1 <= sign;
      shift_1 <= SHIFT_W'(multiplicand_exponent) + SHIFT_W'(multiplier_exponent) - SHIFT_W'(2);
    end

    // stage 2
    // An empty stage loads zero, so the aligned term is zero while out_valid is low. The shift is cleared too,
    // since an unknown shift would make the term unknown in a four-state simulation.
    logic signed [SIGNED_W-1:0] significand_2;
    logic [SHIFT_W-1:0] shift_2;

    always_ff @(posedge gclk) begin
      if (valid_1) begin
        significand_2 <= (sum_1 + carry_1) ^ {SIGNED_W{sign_1}};
        shift_2 <= shift_1;
      end else begin
        significand_2 <= '0;
        shift_2 <= '0;
      end
    end

    // stage 3
    logic signed [PROD_W-1:0] term_3;

    always_ff @(posedge gclk) begin
      term_3 <= {{(PROD_W-SIGNED_W){significand_2[SIGNED_W-1]}}, significand_2} << shift_2;
    end

    assign term[product] = term_3;
  end

  // special flags
  logic y0_special_1;
  logic y1_special_1;
  logic y0_special_2;
  logic y1_special_2;
  logic y0_special_3;
  logic y1_special_3;

  always_ff @(posedge gclk) begin
    y0_special_1 <= operand_special[0] | operand_special[1];
    y1_special_1 <= operand_special[2] | operand_special[3];
    y0_special_2 <= valid_1 & y0_special_1;
    y1_special_2 <= valid_1 & y1_special_1;
    y0_special_3 <= y0_special_2;
    y1_special_3 <= y1_special_2;
  end

  assign out_y0_term0 = term[0];
  assign out_y0_term1 = term[1];
  assign out_y1_term0 = term[2];
  assign out_y1_term1 = term[3];
  assign out_y0_special = y0_special_3;
  assign out_y1_special = y1_special_3;

endmodule
