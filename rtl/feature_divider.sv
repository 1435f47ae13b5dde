// Feature bin divider

module feature_divider (
    input  logic        clk,
    input  logic [17:0] sum,
    input  logic [17:0] total,
    output logic [6:0]  quotient
);

    localparam int STEPS = 7;

    logic [STEPS:0][25:0]       remainder;
    logic [STEPS:0][6:0]        partial;
    logic [18:0]                divisor;
    logic [STEPS-1:0][19:0]     window;
    logic [STEPS-1:0][20:0]     trial;
    logic [STEPS-1:0][25:0]     low_mask;

    // Double the total for the divisor
    assign divisor = {total, 1'b0};

    // Start from 200 * sum + total
    always_ff @(posedge clk) begin
        remainder[0] <= (26'(sum) << 7) + (26'(sum) << 6) + (26'(sum) << 3) + 26'(total);
        partial[0] <= 7'd0;
    end

    // Restore one quotient bit a stage, most significant first
    always_comb begin
        for (int step = 0; step < STEPS; step++) begin
            window[step] = 20'(remainder[step] >> (STEPS - 1 - step));
            trial[step] = {1'b0, window[step]} - {2'b00, divisor};
            low_mask[step] = (26'd1 << (STEPS - 1 - step)) - 26'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int step = 0; step < STEPS; step++) begin
            if (!trial[step][20]) begin
                remainder[step+1] <= (26'(trial[step][19:0]) << (STEPS - 1 - step)) | (remainder[step] & low_mask[step]);
                partial[step+1] <= partial[step] | 7'(1 << (STEPS - 1 - step));
            end else begin
                remainder[step+1] <= remainder[step];
                partial[step+1] <= partial[step];
            end
        end
    end

    // Give 0 for a keypoint without neighbors
    assign quotient = total == 18'd0 ? 7'd0 : partial[STEPS];

endmodule
