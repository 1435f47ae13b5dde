// Integer square root

module hypothesis_root (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [31:0] value,
  output logic [15:0] root
);

  logic [31:0] radicand;
  logic [17:0] remainder;
  logic [19:0] shifted;
  logic [19:0] trial;

  assign shifted = {remainder, radicand[31:30]};
  assign trial   = {2'b00, root, 2'b01};

  // Take one root bit per cycle, two radicand bits at a time
  always_ff @(posedge clk) begin
    if (load) begin
      radicand  <= value;
      remainder <= '0;
      root      <= '0;
    end else if (iterate) begin
      radicand <= radicand << 2;
      if (shifted >= trial) begin
        remainder <= 18'(shifted - trial);
        root      <= {root[14:0], 1'b1};
      end else begin
        remainder <= shifted[17:0];
        root      <= {root[14:0], 1'b0};
      end
    end
  end

endmodule
