// Rounding of one accumulated y entry to binary32.
// Stage 1 adds the carry-save pair. Stage 2 takes the magnitude and, in parallel, counts the leading zeros of its
// ones' complement, stage 3 normalizes and gathers the sticky bit, and stage 4 rounds to nearest even and packs.
// The field LSB is 2^-48 and the magnitude is at most 2^92, so every nonzero result is a normal number.
module spmv_round
  import spmv_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [FIELD_W-1:0] in_sum,
  input  logic [FIELD_W-1:0] in_carry,
  input  logic               in_special,
  output logic               out_valid,
  output logic [31:0]        out_result
);

  // The detector sees the ones' complement with the sign appended below it, padded to a power of two.
  localparam int DETECT_W = FIELD_W + 1;
  localparam int ZEROS_W = $clog2(DETECT_W);
  localparam int PADDED_W = 2 ** ZEROS_W;
  localparam int KEEP_W = 26;
  localparam int EXPONENT_TOP = FIELD_W - 1 - 48 + 127;
  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // valid bits
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign out_valid = valid_4;

  // stage 1: carry-propagate add
  logic [FIELD_W-1:0] total_1;
  logic special_1;

  always_ff @(posedge clk) begin
    total_1 <= in_sum + in_carry;
    special_1 <= in_special;
  end

  // stage 2: magnitude and leading zeros
  // The magnitude is the ones' complement plus the sign. Its leading one is where the detector finds one, or a
  // place higher when the increment carries out of it (a negative power of two), which stage 4 corrects.
  logic sign;
  logic [FIELD_W-1:0] ones;
  logic [PADDED_W-1:0] detect_valid [ZEROS_W+1];
  logic [ZEROS_W-1:0] detect_zeros [ZEROS_W+1][PADDED_W];

  assign sign = total_1[FIELD_W-1];
  assign ones = total_1 ^ {FIELD_W{sign}};

  for (genvar leaf = 0; leaf < PADDED_W; leaf++) begin : g_leaf
    if (leaf >= PADDED_W - DETECT_W) begin : g_used
      assign detect_valid[0][leaf] = (leaf == PADDED_W - DETECT_W) ? sign : ones[leaf-(PADDED_W-DETECT_W)-1];
    end else begin : g_pad
      assign detect_valid[0][leaf] = 1'b0;
    end
    assign detect_zeros[0][leaf] = '0;
  end

  for (genvar level = 1; level <= ZEROS_W; level++) begin : g_detect
    for (genvar node = 0; node < PADDED_W >> level; node++) begin : g_node
      logic upper_valid;

      assign upper_valid = detect_valid[level-1][2*node+1];
      assign detect_valid[level][node] = upper_valid | detect_valid[level-1][2*node];
      assign detect_zeros[level][node] = upper_valid ? detect_zeros[level-1][2*node+1]
                                                     : detect_zeros[level-1][2*node] | ZEROS_W'(1 << (level - 1));
    end

    for (genvar spare = PADDED_W >> level; spare < PADDED_W; spare++) begin : g_spare
      assign detect_valid[level][spare] = 1'b0;
      assign detect_zeros[level][spare] = '0;
    end
  end

  logic [FIELD_W-1:0] magnitude_2;
  logic [ZEROS_W-1:0] zeros_2;
  logic zero_2;
  logic sign_2;
  logic special_2;

  always_ff @(posedge clk) begin
    magnitude_2 <= ones + FIELD_W'(sign);
    zeros_2 <= detect_zeros[ZEROS_W][0];
    zero_2 <= ~detect_valid[ZEROS_W][0];
    sign_2 <= sign;
    special_2 <= special_1;
  end

  // stage 3: normalize
  // The leading one lands on bit FIELD_W-1 of the shifted magnitude, or on bit FIELD_W after a carry-out.
  logic [FIELD_W:0] normalized;
  logic [KEEP_W-1:0] kept_3;
  logic sticky_3;
  logic [7:0] exponent_3;
  logic zero_3;
  logic sign_3;
  logic special_3;

  assign normalized = {1'b0, magnitude_2} << zeros_2;

  always_ff @(posedge clk) begin
    kept_3 <= normalized[FIELD_W -: KEEP_W];
    sticky_3 <= |normalized[FIELD_W-KEEP_W:0];
    exponent_3 <= 8'(EXPONENT_TOP) - 8'(zeros_2);
    zero_3 <= zero_2;
    sign_3 <= sign_2;
    special_3 <= special_2;
  end

  // stage 4: round to nearest even and pack
  // A round-up carry out of the fraction increments the exponent field.
  logic carried;
  logic [22:0] fraction;
  logic guard;
  logic sticky;
  logic round_up;
  logic [30:0] packed_magnitude;

  assign carried = kept_3[KEEP_W-1];
  assign fraction = carried ? kept_3[KEEP_W-2 -: 23] : kept_3[KEEP_W-3 -: 23];
  assign guard = carried ? kept_3[1] : kept_3[0];
  assign sticky = sticky_3 | (carried & kept_3[0]);
  assign round_up = guard & (sticky | fraction[0]);
  assign packed_magnitude = {exponent_3 + 8'(carried), fraction} + 31'(round_up);

  always_ff @(posedge clk) begin
    if (special_3) begin
      out_result <= QUIET_NAN;
    end else if (zero_3) begin
      out_result <= '0;
    end else begin
      out_result <= {sign_3, packed_magnitude};
    end
  end

endmodule
