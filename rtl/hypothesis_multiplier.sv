// Solver multiplier

module hypothesis_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic [31:0] operand [9];
  logic [63:0] level [6];
  logic [31:0] sum;
  logic [31:0] carry;

  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Form radix-4 Booth partial products. Each negated one gets its carry-in from the last operand. Each sign
  // bit is inverted in place of a sign extension, and the last operand carries the constant that this needs.
  always_comb begin
    logic [16:0] digits;
    logic        one;
    logic        two;
    logic        negative;
    logic signed [17:0] magnitude;
    digits     = {b, 1'b0};
    operand[8] = 32'h5556_0000;
    for (int k = 0; k < 8; k++) begin
      one      = digits[2 * k + 1] ^ digits[2 * k];
      two      = (digits[2 * k + 2] && !digits[2 * k + 1] && !digits[2 * k])
               || (!digits[2 * k + 2] && digits[2 * k + 1] && digits[2 * k]);
      negative = digits[2 * k + 2];
      if (one) begin
        magnitude = 18'(a);
      end else if (two) begin
        magnitude = 18'(a) <<< 1;
      end else begin
        magnitude = '0;
      end
      operand[k]        = 32'({!(magnitude[17] ^ negative), magnitude[16:0] ^ {17{negative}}}) << (2 * k);
      operand[8][2 * k] = negative;
    end
  end

  // Reduce nine operands to two
  always_comb begin
    level[0] = compress(operand[0], operand[1], operand[2]);
    level[1] = compress(operand[3], operand[4], operand[5]);
    level[2] = compress(operand[6], operand[7], operand[8]);
    level[3] = compress(level[0][31:0], level[0][63:32], level[1][31:0]);
    level[4] = compress(level[1][63:32], level[2][31:0], level[2][63:32]);
    level[5] = compress(level[3][31:0], level[3][63:32], level[4][31:0]);
  end

  always_ff @(posedge clk) begin
    {carry, sum} <= compress(level[5][31:0], level[5][63:32], level[4][63:32]);
  end

  // Add the carry-save pair
  always_ff @(posedge clk) begin
    product <= $signed(sum + carry);
  end

endmodule
