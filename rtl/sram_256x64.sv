// 256 x 64 SRAM

module sram_256x64 (
    input  logic           clk,
    input  logic           ce,
    input  logic           we,
    input  logic [7:0]     addr,
    input  logic [63:0]    wdata,
    output logic [63:0]    rdata
);

    logic [63:0]    macro_rdata;
    logic           read_issued;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // Note a read in flight
    always_ff @(posedge clk) begin
        read_issued <= ce & ~we;
    end

    // Hold read data until the next read returns
    always_ff @(posedge clk) begin
        if (read_issued) begin
            rdata <= macro_rdata;
        end
    end

endmodule
