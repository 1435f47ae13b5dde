// Restoring divider

module hypothesis_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [30:0] numerator,
  input  logic [16:0] divisor,
  output logic [14:0] quotient
);

  logic [16:0] remainder;
  logic [14:0] dividend;
  logic [17:0] shifted;

  assign shifted = {remainder, dividend[14]};

  // Take one quotient bit per cycle. The upper numerator bits stay below the divisor, so the quotient fits 15 bits.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= {1'b0, numerator[30:15]};
      dividend  <= numerator[14:0];
      quotient  <= '0;
    end else if (iterate) begin
      dividend <= dividend << 1;
      if (shifted >= {1'b0, divisor}) begin
        remainder <= 17'(shifted - {1'b0, divisor});
        quotient  <= {quotient[13:0], 1'b1};
      end else begin
        remainder <= shifted[16:0];
        quotient  <= {quotient[13:0], 1'b0};
      end
    end
  end

endmodule
