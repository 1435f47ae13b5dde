// Gather radius test
module gather_distance (
    input  logic        clk,
    input  logic        rst,
    input  logic        valid,
    input  logic [9:0]  index,
    input  logic [38:0] point,
    input  logic [38:0] query,
    input  logic [15:0] radius_squared,
    output logic        neighbor_valid,
    output logic [9:0]  neighbor_index
);

    logic [2:0][13:0] difference;
    logic [2:0][7:0]  magnitude;
    logic [2:0]       near;

    logic             near_valid;
    logic [9:0]       near_index;
    logic [2:0][7:0]  near_magnitude;
    logic [2:0][15:0] folded_square;

    logic             square_valid;
    logic [9:0]       square_index;
    logic [2:0][15:0] square;
    logic [18:0]      minuend;
    logic [2:0][18:0] subtrahend;
    logic [18:0]      partial_sum;
    logic [18:0]      partial_carry;
    logic [18:0]      reduced_sum;
    logic [18:0]      reduced_carry;
    logic [18:0]      margin;

    // take each axis magnitude up to 255
    // A larger difference on any axis alone exceeds every radius, so the point is dropped there.
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            difference[axis] = {point[13*axis+12], point[13*axis +: 13]} - {query[13*axis+12], query[13*axis +: 13]};
            magnitude[axis] = difference[axis][13] ? 8'd0 - difference[axis][7:0] : difference[axis][7:0];
            near[axis] = difference[axis][13:8] == 6'd0 || (difference[axis][13:8] == 6'h3f && difference[axis][7:0] != 8'd0);
        end
    end

    // stage 1: axis magnitudes
    always_ff @(posedge clk) begin
        if (rst) begin
            near_valid <= 1'b0;
        end else begin
            near_valid <= valid && (&near);
        end
        near_index <= index;
        near_magnitude <= magnitude;
    end

    // square each magnitude
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        gather_square u_square (
            .value  (near_magnitude[axis]),
            .square (folded_square[axis])
        );
    end

    // stage 2: squares
    always_ff @(posedge clk) begin
        if (rst) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= near_valid;
        end
        square_index <= near_index;
        square <= folded_square;
    end

    // reduce radius squared minus the three squares to two terms
    // The squares enter inverted, and the three missing ones go in as carry inputs below, so only
    // one carry chain is left in the stage.
    always_comb begin
        minuend = 19'(radius_squared);
        for (int axis = 0; axis < 3; axis++) begin
            subtrahend[axis] = ~19'(square[axis]);
        end
        partial_sum = minuend ^ subtrahend[0] ^ subtrahend[1];
        partial_carry = {(minuend[17:0] & subtrahend[0][17:0]) | (minuend[17:0] & subtrahend[1][17:0])
                         | (subtrahend[0][17:0] & subtrahend[1][17:0]), 1'b1};
        reduced_sum = partial_sum ^ partial_carry ^ subtrahend[2];
        reduced_carry = {(partial_sum[17:0] & partial_carry[17:0]) | (partial_sum[17:0] & subtrahend[2][17:0])
                         | (partial_carry[17:0] & subtrahend[2][17:0]), 1'b1};
        margin = reduced_sum + reduced_carry + 19'd1;
    end

    // stage 3: neighbor decision
    always_ff @(posedge clk) begin
        if (rst) begin
            neighbor_valid <= 1'b0;
        end else begin
            neighbor_valid <= square_valid && !margin[18];
        end
        neighbor_index <= square_index;
    end

endmodule
