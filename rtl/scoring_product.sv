// Rotation product in carry-save form

module scoring_product (
  input  logic               clk,
  input  logic signed [15:0] coefficient,
  input  logic signed [12:0] coordinate,
  output logic [31:0]        sum,
  output logic [31:0]        carry
);

  logic [31:0] operand [8];
  logic [31:0] level_sum [6];
  logic [31:0] level_carry [6];

  // Form radix-4 Booth partial products. Each negated one gets its carry-in from the last operand. Each sign
  // bit is inverted in place of a sign extension, and the last operand carries the constant that this needs.
  always_comb begin
    logic [14:0] digits;
    logic        one;
    logic        two;
    logic        negative;
    logic signed [17:0] magnitude;
    digits     = {coordinate[12], coordinate, 1'b0};
    operand[7] = 32'hD556_0000;
    for (int k = 0; k < 7; k++) begin
      one      = digits[2 * k + 1] ^ digits[2 * k];
      two      = (digits[2 * k + 2] && !digits[2 * k + 1] && !digits[2 * k])
               || (!digits[2 * k + 2] && digits[2 * k + 1] && digits[2 * k]);
      negative = digits[2 * k + 2];
      if (one) begin
        magnitude = 18'(coefficient);
      end else if (two) begin
        magnitude = 18'(coefficient) <<< 1;
      end else begin
        magnitude = '0;
      end
      operand[k]        = 32'({!(magnitude[17] ^ negative), magnitude[16:0] ^ {17{negative}}}) << (2 * k);
      operand[7][2 * k] = negative;
    end
  end

  // Reduce eight operands to two
  always_comb begin
    level_sum[0]   = operand[0] ^ operand[1] ^ operand[2];
    level_carry[0] = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
    level_sum[1]   = operand[3] ^ operand[4] ^ operand[5];
    level_carry[1] = ((operand[3] & operand[4]) | (operand[3] & operand[5]) | (operand[4] & operand[5])) << 1;
    level_sum[2]   = level_sum[0] ^ level_carry[0] ^ level_sum[1];
    level_carry[2] = ((level_sum[0] & level_carry[0]) | (level_sum[0] & level_sum[1])
                     | (level_carry[0] & level_sum[1])) << 1;
    level_sum[3]   = level_carry[1] ^ operand[6] ^ operand[7];
    level_carry[3] = ((level_carry[1] & operand[6]) | (level_carry[1] & operand[7])
                     | (operand[6] & operand[7])) << 1;
    level_sum[4]   = level_sum[2] ^ level_carry[2] ^ level_sum[3];
    level_carry[4] = ((level_sum[2] & level_carry[2]) | (level_sum[2] & level_sum[3])
                     | (level_carry[2] & level_sum[3])) << 1;
    level_sum[5]   = level_sum[4] ^ level_carry[4] ^ level_carry[3];
    level_carry[5] = ((level_sum[4] & level_carry[4]) | (level_sum[4] & level_carry[3])
                     | (level_carry[4] & level_carry[3])) << 1;
  end

  always_ff @(posedge clk) begin
    sum   <= level_sum[5];
    carry <= level_carry[5];
  end

endmodule
