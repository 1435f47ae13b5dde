// SRAM macro models for Verilator

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] memory [256];

    // Write whole words. The kit model ORs them into the old contents.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read the old word, also on a write
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule

module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [256];

    // Write whole words. The kit model ORs them into the old contents.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read the old word, also on a write
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [63:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [63:0] memory [256];

    // Write whole words. The kit model ORs them into the old contents.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read the old word, also on a write
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [31:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [31:0] memory [256];

    // Write whole words. The kit model ORs them into the old contents.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read the old word, also on a write
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
