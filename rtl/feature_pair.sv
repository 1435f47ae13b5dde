// Feature pair bins

module feature_pair #(
    parameter int TAG_BITS = 3
) (
    input  logic                clk,
    input  logic                rst,

    input  logic                in_valid,
    input  logic [TAG_BITS-1:0] in_tag,
    input  logic [26:0]         offset,
    input  logic [23:0]         source_normal,
    input  logic [23:0]         target_normal,

    output logic                out_valid,
    output logic [TAG_BITS-1:0] out_tag,
    output logic [3:0]          alpha_bin,
    output logic [3:0]          phi_bin,
    output logic [3:0]          theta_bin
);

    localparam int STAGES = 18;
    localparam logic [3:0] MIDDLE = 4'd5;

    logic [STAGES:1]               valid;
    logic [STAGES:1][TAG_BITS-1:0] tag;

    // shared units
    logic signed [8:0]       scaled_1 [3];
    logic signed [7:0]       normal_narrow [3][2];
    logic signed [8:0]       normal_left [3];
    logic signed [8:0]       normal_right [3][3];
    logic signed [17:0]      normal_product [3][3];
    logic signed [9:0]       square_left [3];
    logic signed [9:0]       square_right [3];
    logic signed [19:0]      square_product [3];
    logic [11:0]             bin_value;
    logic [11:0]             bin_edge;
    logic                    bin_negative;
    logic [18:0]             bin_scaled;
    logic [4:0]              bin_steps;
    logic [11:0]             theta_left;
    logic [11:0]             theta_right;
    logic [23:0]             theta_product;
    logic                    edge_turn;
    logic [16:0]             edge_sum;
    logic [7:0]              edge_cosine;
    logic [24:0]             edge_product;

    // stage 1
    logic signed [8:0]       offset_in [3];
    logic [7:0]              offset_magnitude [3];
    logic [7:0]              magnitude_or;
    logic [2:0]              scale;
    logic signed [8:0]       offset_1 [3];
    logic [2:0]              scale_1;
    logic                    zero_1;

    // stage 2
    logic [2:0][17:0]        product_2;
    logic [1:0][2:0][15:0]   product_2_low;
    logic signed [13:0]      normal_pair [3][3];
    logic                    zero_2;

    // stage 3
    logic signed [15:0]      source_part [3];
    logic signed [15:0]      target_part [3];
    logic signed [17:0]      square_part [3];
    logic signed [14:0]      normal_dot_3;
    logic signed [14:0]      normal_cross_3 [3];
    logic signed [8:0]       scaled_3 [3];
    logic                    zero_3;

    // stage 4
    logic signed [15:0]      dot_sum;
    logic signed [14:0]      cross_sum [3];
    logic signed [17:0]      source_along_4;
    logic signed [17:0]      target_along_4;
    logic [17:0]             length_square_4;
    logic signed [9:0]       dot_4;
    logic                    zero_4;

    // stage 5
    logic [17:0]             source_magnitude;
    logic [17:0]             target_magnitude;
    logic [18:0]             length_sum;
    logic [2:0][17:0]        product_5;
    logic signed [17:0]      triple_part [3];
    logic signed [17:0]      source_along_5;
    logic signed [17:0]      target_along_5;
    logic                    swap_5;
    logic [9:0]              length_5;
    logic signed [9:0]       dot_5;
    logic                    zero_5;

    // stage 6
    logic signed [18:0]      along_pick;
    logic signed [18:0]      other_pick;
    logic signed [18:0]      along_sum;
    logic signed [18:0]      other_sum;
    logic signed [12:0]      along_shift;
    logic signed [12:0]      other_shift;
    logic signed [18:0]      triple_6;
    logic signed [9:0]       a_6;
    logic signed [9:0]       b_6;
    logic signed [9:0]       x_6;
    logic [9:0]              length_6;
    logic                    zero_6;

    // stage 7
    logic signed [18:0]      triple_sum;
    logic signed [11:0]      triple_shift;
    logic signed [9:0]       t_value;
    logic signed [9:0]       a_7;
    logic signed [9:0]       b_7;
    logic signed [9:0]       t_7;
    logic signed [9:0]       x_7;
    logic [9:0]              length_7;
    logic                    zero_7;

    // stage 8
    logic [17:0]             a_square_8;
    logic [17:0]             t_square_8;
    logic [17:0]             x_square_8;
    logic signed [18:0]      ax_8;
    logic signed [9:0]       b_8;
    logic [9:0]              length_8;
    logic                    a_negative_8;
    logic                    t_negative_8;
    logic                    x_negative_8;
    logic                    zero_8;

    // stage 9
    logic signed [19:0]      v_difference;
    logic [17:0]             v_square_9;
    logic signed [19:0]      y_9;
    logic [11:0]             tt_9;
    logic [11:0]             xx_9;
    logic                    t_negative_9;
    logic                    x_negative_9;
    logic                    zero_9;

    // stage 10
    logic [3:0]              bin_10;
    logic signed [19:0]      y_sum;
    logic signed [13:0]      y_shift;
    logic [11:0]             v_rounded;
    logic [11:0]             v_narrow_10;
    logic signed [11:0]      y_10;
    logic                    x_negative_10;
    logic                    zero_10;

    // stage 11
    logic [23:0]             theta_11;
    logic [3:0]              phi_11;
    logic                    y_negative_11;
    logic                    v_zero_11;
    logic                    x_negative_11;
    logic                    zero_11;

    // stage 12
    logic [15:0]             ww_12;
    logic [3:0]              alpha_12;
    logic [3:0]              phi_12;
    logic                    v_zero_12;
    logic                    y_negative_12;
    logic                    x_negative_12;
    logic                    zero_12;

    // stage 13
    logic [13:0]             yy_13;
    logic [15:0]             ww_13;
    logic [3:0]              alpha_13;
    logic [3:0]              phi_13;
    logic                    v_zero_13;
    logic                    y_negative_13;
    logic                    x_negative_13;
    logic                    zero_13;

    // stage 14
    logic [16:0]             sum_14;
    logic [15:0]             ww_14;
    logic [3:0]              alpha_14;
    logic [3:0]              phi_14;
    logic                    v_zero_14;
    logic                    y_negative_14;
    logic                    x_negative_14;
    logic                    zero_14;

    // stage 15
    logic [16:0]             edge_high_15;
    logic [16:0]             sum_15;
    logic [15:0]             ww_15;
    logic                    last_edge_15;
    logic [3:0]              alpha_15;
    logic [3:0]              phi_15;
    logic                    v_zero_15;
    logic                    y_negative_15;
    logic                    x_negative_15;
    logic                    zero_15;

    // stage 16
    logic                    outer_16;
    logic [15:0]             ww_16;
    logic                    last_edge_16;
    logic [3:0]              alpha_16;
    logic [3:0]              phi_16;
    logic                    v_zero_16;
    logic                    y_negative_16;
    logic                    x_negative_16;
    logic                    zero_16;

    // stage 17
    logic                    inner_17;
    logic                    outer_17;
    logic                    last_edge_17;
    logic [3:0]              alpha_17;
    logic [3:0]              phi_17;
    logic                    v_zero_17;
    logic                    y_negative_17;
    logic                    x_negative_17;
    logic                    zero_17;

    // stage 18
    logic [2:0]              theta_steps;
    logic [3:0]              theta_value;

    // Carry valid and tag
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-1:1], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag <= {tag[STAGES-1:1], in_tag};
    end

    assign out_valid = valid[STAGES];
    assign out_tag = tag[STAGES];

    // Each shared unit serves two stages an odd number apart. Pairs enter at most every second cycle
    // and always on the same phase, so those stages never hold a pair at once. Most units take
    // operands chosen a stage early, so that no select lies in front of them.
    always_ff @(posedge clk) begin
        edge_turn <= valid[14];
    end

    // Find the offset scale
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            offset_in[i] = signed'(offset[9*i +: 9]);
            offset_magnitude[i] = offset_in[i][8] ? 8'(-offset_in[i]) : offset_in[i][7:0];
        end
        magnitude_or = offset_magnitude[0] | offset_magnitude[1] | offset_magnitude[2];
        scale = 3'd7;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (magnitude_or[bit_index]) begin
                scale = 3'(7 - bit_index);
            end
        end
    end

    always_ff @(posedge clk) begin
        offset_1 <= offset_in;
        scale_1 <= scale;
        zero_1 <= magnitude_or == 8'd0;
    end

    // Scale the offset. Scaling changes no bin, because every feature depends only on the offset's
    // direction, and it keeps the later rounding equally fine near and far.
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            scaled_1[i] = offset_1[i] <<< scale_1;
        end
    end

    // Multiply the normals, then the normals and the scaled offset, on one bank. The operands are
    // chosen a stage early, so that no select lies in front of the multipliers. The query normal
    // changes only between pairs, so the bank takes it in every cycle.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            normal_narrow[i][0] <= signed'(source_normal[8*i +: 8]);
            if (valid[1]) begin
                normal_narrow[i][1] <= normal_right[0][i][7:0];
                normal_left[i] <= scaled_1[i];
                for (int j = 0; j < 3; j++) begin
                    normal_right[i][j] <= scaled_1[i];
                end
            end else begin
                normal_narrow[i][1] <= signed'(source_normal[8*i +: 8]);
                normal_left[i] <= 9'(signed'(source_normal[8*i +: 8]));
                for (int j = 0; j < 3; j++) begin
                    normal_right[i][j] <= 9'(signed'(target_normal[8*j +: 8]));
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            normal_product[i][0] = normal_narrow[i][0] * normal_right[i][0];
            normal_product[i][1] = normal_narrow[i][1] * normal_right[i][1];
            normal_product[i][2] = normal_left[i] * normal_right[i][2];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            product_2_low[0][i] <= normal_product[i][0][15:0];
            product_2_low[1][i] <= normal_product[i][1][15:0];
            product_2[i] <= normal_product[i][2];
        end
    end

    always_ff @(posedge clk) begin
        zero_2 <= zero_1;
    end

    // Sum the normal products
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            normal_pair[i][0] = signed'(product_2_low[0][i][13:0]);
            normal_pair[i][1] = signed'(product_2_low[1][i][13:0]);
            normal_pair[i][2] = signed'(product_2[i][13:0]);
        end
    end

    always_ff @(posedge clk) begin
        normal_dot_3 <= 15'(normal_pair[0][0]) + 15'(normal_pair[1][1]) + 15'(normal_pair[2][2]);
        normal_cross_3[0] <= 15'(normal_pair[1][2]) - 15'(normal_pair[2][1]);
        normal_cross_3[1] <= 15'(normal_pair[2][0]) - 15'(normal_pair[0][2]);
        normal_cross_3[2] <= 15'(normal_pair[0][1]) - 15'(normal_pair[1][0]);
        scaled_3 <= normal_left;
        zero_3 <= zero_2;
    end

    // Sum the offset products and round the normal terms
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            source_part[i] = signed'(product_2_low[0][i]);
            target_part[i] = signed'(product_2_low[1][i]);
            square_part[i] = signed'(product_2[i]);
        end
        dot_sum = 16'(normal_dot_3 + 15'sd8) >>> 4;
        for (int i = 0; i < 3; i++) begin
            cross_sum[i] = (normal_cross_3[i] + 15'sd16) >>> 5;
        end
    end

    always_ff @(posedge clk) begin
        source_along_4 <= 18'(source_part[0]) + 18'(source_part[1]) + 18'(source_part[2]);
        target_along_4 <= 18'(target_part[0]) + 18'(target_part[1]) + 18'(target_part[2]);
        length_square_4 <= 18'(square_part[0] + square_part[1] + square_part[2]);
        if (dot_sum > 16'sd511) begin
            dot_4 <= 10'sd511;
        end else if (dot_sum < -16'sd511) begin
            dot_4 <= -10'sd511;
        end else begin
            dot_4 <= dot_sum[9:0];
        end
        zero_4 <= zero_3;
    end

    // Form the triple product terms, then the squares, on one bank
    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            if (valid[6]) begin
                square_left[i] <= i == 0 ? a_6 : (i == 1 ? t_value : x_6);
                square_right[i] <= i == 0 ? a_6 : (i == 1 ? t_value : x_6);
            end else begin
                square_left[i] <= 10'(scaled_3[i]);
                square_right[i] <= cross_sum[i][9:0];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            square_product[i] = square_left[i] * square_right[i];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            product_5[i] <= square_product[i][17:0];
        end
    end

    // Choose u and round the length
    always_comb begin
        source_magnitude = source_along_4[17] ? 18'(-source_along_4) : source_along_4;
        target_magnitude = target_along_4[17] ? 18'(-target_along_4) : target_along_4;
        length_sum = 19'(length_square_4) + 19'd128;
    end

    always_ff @(posedge clk) begin
        swap_5 <= target_magnitude > source_magnitude;
        source_along_5 <= source_along_4;
        target_along_5 <= target_along_4;
        length_5 <= length_sum[17:8];
        dot_5 <= dot_4;
        zero_5 <= zero_4;
    end

    // Narrow a and b and sum the triple product
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            triple_part[i] = signed'(product_5[i]);
        end
        along_pick = swap_5 ? -19'(target_along_5) : 19'(source_along_5);
        other_pick = swap_5 ? -19'(source_along_5) : 19'(target_along_5);
        along_sum = along_pick + 19'sd32;
        other_sum = other_pick + 19'sd32;
        along_shift = along_sum[18:6];
        other_shift = other_sum[18:6];
    end

    always_ff @(posedge clk) begin
        triple_6 <= 19'(triple_part[0]) + 19'(triple_part[1]) + 19'(triple_part[2]);
        if (along_shift > 13'sd511) begin
            a_6 <= 10'sd511;
        end else if (along_shift < -13'sd511) begin
            a_6 <= -10'sd511;
        end else begin
            a_6 <= along_shift[9:0];
        end
        if (other_shift > 13'sd511) begin
            b_6 <= 10'sd511;
        end else if (other_shift < -13'sd511) begin
            b_6 <= -10'sd511;
        end else begin
            b_6 <= other_shift[9:0];
        end
        x_6 <= dot_5;
        length_6 <= length_5;
        zero_6 <= zero_5;
    end

    // Narrow the triple product
    always_comb begin
        triple_sum = triple_6 + 19'sd64;
        triple_shift = triple_sum[18:7];
        if (triple_shift > 12'sd511) begin
            t_value = 10'sd511;
        end else if (triple_shift < -12'sd511) begin
            t_value = -10'sd511;
        end else begin
            t_value = triple_shift[9:0];
        end
    end

    always_ff @(posedge clk) begin
        t_7 <= t_value;
        a_7 <= a_6;
        b_7 <= b_6;
        x_7 <= x_6;
        length_7 <= length_6;
        zero_7 <= zero_6;
    end

    // Take the squares from the bank
    always_ff @(posedge clk) begin
        ax_8 <= 19'(a_7 * x_7);
        b_8 <= b_7;
        length_8 <= length_7;
        a_negative_8 <= a_7[9];
        t_negative_8 <= t_7[9];
        x_negative_8 <= x_7[9];
        zero_8 <= zero_7;
    end

    assign a_square_8 = product_5[0];
    assign t_square_8 = product_5[1];
    assign x_square_8 = product_5[2];

    // Form |v| squared and the theta numerator
    always_comb begin
        v_difference = signed'({2'b00, length_8, 8'd0}) - signed'({2'b00, a_square_8});
    end

    always_ff @(posedge clk) begin
        v_square_9 <= v_difference[19] ? 18'd0 : v_difference[17:0];
        y_9 <= 20'(signed'({b_8, 8'd0})) - 20'(ax_8);
        tt_9 <= 12'((19'(t_square_8) + 19'd32) >> 6);
        xx_9 <= 12'((19'(x_square_8) + 19'd32) >> 6);
        t_negative_9 <= t_negative_8;
        x_negative_9 <= x_negative_8;
        zero_9 <= zero_8;
    end

    // Bin phi, then alpha, on one set of edge tests
    always_ff @(posedge clk) begin
        if (valid[9]) begin
            bin_value <= tt_9;
            bin_edge <= v_rounded;
            bin_negative <= t_negative_9;
        end else begin
            bin_value <= 12'((19'(a_square_8) + 19'd32) >> 6);
            bin_edge <= {length_8, 2'b00};
            bin_negative <= a_negative_8;
        end
    end

    always_comb begin
        bin_scaled = 19'(bin_value) * 19'd121;
        bin_steps[0] = bin_scaled >= 19'(bin_edge);
        bin_steps[1] = bin_scaled >= 19'(bin_edge) * 19'd9;
        bin_steps[2] = bin_scaled >= 19'(bin_edge) * 19'd25;
        bin_steps[3] = bin_scaled >= 19'(bin_edge) * 19'd49;
        bin_steps[4] = bin_scaled >= 19'(bin_edge) * 19'd81;
    end

    always_ff @(posedge clk) begin
        bin_10 <= bin_negative ? MIDDLE - 4'(step_count(bin_steps)) : MIDDLE + 4'(step_count(bin_steps));
    end

    // Narrow v and y
    always_comb begin
        y_sum = y_9 + 20'sd32;
        y_shift = y_sum[19:6];
    end

    assign v_rounded = 12'((19'(v_square_9) + 19'd32) >> 6);

    always_ff @(posedge clk) begin
        v_narrow_10 <= v_rounded;
        if (y_shift > 14'sd2047) begin
            y_10 <= 12'sd2047;
        end else if (y_shift < -14'sd2047) begin
            y_10 <= -12'sd2047;
        end else begin
            y_10 <= y_shift[11:0];
        end
        x_negative_10 <= x_negative_9;
        zero_10 <= zero_9;
    end

    // Multiply for W, then for Y, on one multiplier. Its operands are chosen a stage early, so that
    // no select lies in front of it.
    always_ff @(posedge clk) begin
        if (valid[10]) begin
            theta_left <= y_10[11] ? 12'(-y_10) : 12'(y_10);
            theta_right <= y_10[11] ? 12'(-y_10) : 12'(y_10);
        end else begin
            theta_left <= xx_9;
            theta_right <= v_rounded;
        end
    end

    assign theta_product = theta_left * theta_right;

    always_ff @(posedge clk) begin
        theta_11 <= theta_product;
        phi_11 <= bin_10;
        y_negative_11 <= y_10[11];
        v_zero_11 <= v_narrow_10 == 12'd0;
        x_negative_11 <= x_negative_10;
        zero_11 <= zero_10;
    end

    // Round W
    always_ff @(posedge clk) begin
        ww_12 <= 16'((25'(theta_11) + 25'd128) >> 8);
        alpha_12 <= bin_10;
        phi_12 <= phi_11;
        v_zero_12 <= v_zero_11;
        y_negative_12 <= y_negative_11;
        x_negative_12 <= x_negative_11;
        zero_12 <= zero_11;
    end

    // Round Y
    always_ff @(posedge clk) begin
        yy_13 <= 14'((23'(theta_11[21:0]) + 23'd128) >> 8);
        ww_13 <= ww_12;
        alpha_13 <= alpha_12;
        phi_13 <= phi_12;
        v_zero_13 <= v_zero_12;
        y_negative_13 <= y_negative_12;
        x_negative_13 <= x_negative_12;
        zero_13 <= zero_12;
    end

    // Add the theta squares
    always_ff @(posedge clk) begin
        sum_14 <= 17'(yy_13) + 17'(ww_13);
        ww_14 <= ww_13;
        alpha_14 <= alpha_13;
        phi_14 <= phi_13;
        v_zero_14 <= v_zero_13;
        y_negative_14 <= y_negative_13;
        x_negative_14 <= x_negative_13;
        zero_14 <= zero_13;
    end

    // Test theta against the folded edges. A pair needs C1, C3 and C5 when Q >= 0 and C2 and C4
    // otherwise, so one multiplier takes C1 or C2 and then C3 or C4, and C5 has a test of its own.
    // Each product is compared in the following stage.
    always_comb begin
        if (edge_turn) begin
            edge_sum = sum_15;
            edge_cosine = x_negative_15 ? 8'd44 : 8'd110;
        end else begin
            edge_sum = sum_14;
            edge_cosine = x_negative_14 ? 8'd181 : 8'd236;
        end
        edge_product = 25'(edge_sum) * 25'(edge_cosine);
    end

    always_ff @(posedge clk) begin
        edge_high_15 <= edge_product[24:8];
        last_edge_15 <= 25'(sum_14) * 25'd5 >= 25'(ww_14) << 8;
        sum_15 <= sum_14;
        ww_15 <= ww_14;
        alpha_15 <= alpha_14;
        phi_15 <= phi_14;
        v_zero_15 <= v_zero_14;
        y_negative_15 <= y_negative_14;
        x_negative_15 <= x_negative_14;
        zero_15 <= zero_14;
    end

    always_ff @(posedge clk) begin
        outer_16 <= 17'(ww_15) <= edge_high_15;
        ww_16 <= ww_15;
        last_edge_16 <= last_edge_15;
        alpha_16 <= alpha_15;
        phi_16 <= phi_15;
        v_zero_16 <= v_zero_15;
        y_negative_16 <= y_negative_15;
        x_negative_16 <= x_negative_15;
        zero_16 <= zero_15;
    end

    always_ff @(posedge clk) begin
        inner_17 <= 17'(ww_16) <= edge_high_15;
        outer_17 <= outer_16;
        last_edge_17 <= last_edge_16;
        alpha_17 <= alpha_16;
        phi_17 <= phi_16;
        v_zero_17 <= v_zero_16;
        y_negative_17 <= y_negative_16;
        x_negative_17 <= x_negative_16;
        zero_17 <= zero_16;
    end

    // Unfold the theta sector
    always_comb begin
        if (x_negative_17) begin
            theta_steps = 3'd3 + 3'(!inner_17) + 3'(!outer_17);
        end else begin
            theta_steps = 3'(outer_17) + 3'(inner_17) + 3'(last_edge_17);
        end
        theta_value = y_negative_17 ? MIDDLE - 4'(theta_steps) : MIDDLE + 4'(theta_steps);
    end

    // Apply the zero-vector bins
    always_ff @(posedge clk) begin
        alpha_bin <= (zero_17 || v_zero_17) ? MIDDLE : alpha_17;
        phi_bin <= zero_17 ? MIDDLE : phi_17;
        theta_bin <= (zero_17 || v_zero_17) ? MIDDLE : theta_value;
    end

    function automatic logic [2:0] step_count(input logic [4:0] steps);
        step_count = 3'(steps[0]) + 3'(steps[1]) + 3'(steps[2]) + 3'(steps[3]) + 3'(steps[4]);
    endfunction

    // Pairs must enter two or more cycles apart and on one phase
    assert property (@(posedge clk) disable iff (rst) !(valid[1] && valid[2]));
    assert property (@(posedge clk) disable iff (rst) !(valid[4] && valid[7]));
    assert property (@(posedge clk) disable iff (rst) !(valid[14] && valid[15]));

endmodule
