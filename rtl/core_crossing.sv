// Core side of the register crossing

module core_crossing #(
    parameter int CONFIGURATION_BITS = 105,
    parameter int RESULT_BITS = 367
) (
    input  logic                          clk,
    input  logic                          rst,

    input  logic                          register_rst,
    input  logic                          start_toggle,
    input  logic                          done_mask,
    input  logic [CONFIGURATION_BITS-1:0] register_configuration,

    output logic                          start,
    input  logic                          engine_done,
    output logic [CONFIGURATION_BITS-1:0] configuration,
    input  logic [RESULT_BITS-1:0]        result,
    output logic [RESULT_BITS-1:0]        held_result,

    output logic                          start_mask,
    output logic                          done_toggle,
    output logic                          idle
);

    logic register_reset;
    logic receive_mask;
    logic start_toggle_seen;
    logic start_toggle_last;
    logic start_event;
    logic done_clear;
    logic [1:0] finish_delay;
    logic finish;

    // Bring the register reset and the register levels across
    sync_bit u_register_reset_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (register_rst),
        .q   (register_reset)
    );

    assign receive_mask = rst | register_reset;

    sync_bit u_start_sync (
        .clk (clk),
        .rst (receive_mask),
        .d   (start_toggle),
        .q   (start_toggle_seen)
    );

    sync_bit u_done_mask_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (done_mask),
        .q   (done_clear)
    );

    // Tell the register side that start events are masked
    always_ff @(posedge clk) begin
        start_mask <= receive_mask;
    end

    // Detect a start
    always_ff @(posedge clk) begin
        if (receive_mask) begin
            start_toggle_last <= 1'b0;
        end else begin
            start_toggle_last <= start_toggle_seen;
        end
    end

    assign start_event = (start_toggle_seen != start_toggle_last) & ~receive_mask;
    assign start = start_event & idle;

    // Copy the configuration as the start arrives
    always_ff @(posedge clk) begin
        if (start) begin
            configuration <= register_configuration;
        end
    end

    // Wait two cycles for the cycle counters to settle their carry
    always_ff @(posedge clk) begin
        if (rst) begin
            finish_delay <= '0;
        end else begin
            finish_delay <= {finish_delay[0], engine_done};
        end
    end

    assign finish = finish_delay[1];

    // Keep the results through a core reset, which the register side may see only after it has taken them
    always_ff @(posedge clk) begin
        if (finish) begin
            held_result <= result;
        end
    end

    // Engine state seen by the register side
    always_ff @(posedge clk) begin
        if (rst) begin
            idle <= 1'b1;
        end else if (start) begin
            idle <= 1'b0;
        end else if (finish) begin
            idle <= 1'b1;
        end
    end

    // Echo the start toggle at the finish. Clear it only once the register side masks its receiver.
    always_ff @(posedge clk) begin
        if (done_clear) begin
            done_toggle <= 1'b0;
        end else if (finish) begin
            done_toggle <= start_toggle_last;
        end
    end

endmodule
