// 256 x 32 SRAM

module sram_256x32 (
    input  logic           clk,
    input  logic           ce,
    input  logic           we,
    input  logic [7:0]     addr,
    input  logic [31:0]    wdata,
    output logic [31:0]    rdata
);

    logic [31:0]    macro_rdata;
    logic           read_issued;

    fakeram7_256x32 u_macro (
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
