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
  logic [17:0] triple;
  logic [21:0] shifted;
  logic [21:0] trial [1:3];
  logic [22:0] rest [1:3];
  logic [1:3]  fits;

  // Trial subtrahends for root digits 1 to 3. The triple register holds 3 * root + 1, so no trial needs an adder.
  assign shifted  = {remainder, radicand[31:28]};
  assign trial[1] = {3'd0, root, 3'b001};
  assign trial[2] = {2'd0, root, 4'b0100};
  assign trial[3] = {1'b0, triple, 3'b001};

  for (genvar digit = 1; digit <= 3; digit++) begin : g_trial
    assign rest[digit] = {1'b0, shifted} - {1'b0, trial[digit]};
    assign fits[digit] = !rest[digit][22];
  end

  // Take two root bits per cycle, four radicand bits at a time
  always_ff @(posedge clk) begin
    if (load) begin
      radicand  <= value;
      remainder <= '0;
      root      <= '0;
      triple    <= 18'd1;
    end else if (iterate) begin
      radicand <= radicand << 4;
      if (fits[3]) begin
        remainder <= rest[3][17:0];
        root      <= {root[13:0], 2'd3};
        triple    <= {triple[15:0], 2'b00} + 18'd6;
      end else if (fits[2]) begin
        remainder <= rest[2][17:0];
        root      <= {root[13:0], 2'd2};
        triple    <= {triple[15:0], 2'b11};
      end else if (fits[1]) begin
        remainder <= rest[1][17:0];
        root      <= {root[13:0], 2'd1};
        triple    <= {triple[15:0], 2'b00};
      end else begin
        remainder <= shifted[17:0];
        root      <= {root[13:0], 2'd0};
        triple    <= {triple[15:0], 2'b00} - 18'd3;
      end
    end
  end

endmodule
