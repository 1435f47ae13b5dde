// Cycle counter

module cycle_counter (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,
    input  logic        count,
    output logic [31:0] value
);

    logic carry;

    // Count in the lower half
    always_ff @(posedge clk) begin
        if (rst | clear) begin
            value[15:0] <= '0;
        end else if (count) begin
            value[15:0] <= value[15:0] + 16'd1;
        end
    end

    // Carry into the upper half one cycle late to keep the add short.
    // The value is read long after counting stops.
    always_ff @(posedge clk) begin
        if (rst | clear) begin
            carry <= 1'b0;
        end else begin
            carry <= count & (value[15:0] == 16'hFFFF);
        end
    end

    always_ff @(posedge clk) begin
        if (rst | clear) begin
            value[31:16] <= '0;
        end else if (carry) begin
            value[31:16] <= value[31:16] + 16'd1;
        end
    end

endmodule
