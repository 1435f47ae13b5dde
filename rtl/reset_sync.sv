// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic rst
);

    logic first_stage;
    logic second_stage;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b1;
            second_stage <= 1'b1;
        end else begin
            first_stage <= 1'b0;
            second_stage <= first_stage;
        end
    end

    // Let the pin drive the reset in test mode, so that scan controls it
    assign rst = test_mode ? ~reset_n : second_stage;

endmodule
