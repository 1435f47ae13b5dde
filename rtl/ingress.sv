// Ingress load unit

module ingress (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    output logic              done,
    output logic              busy,

    input  logic [127:0]      s_axis_tdata,
    input  logic              s_axis_tvalid,
    output logic              s_axis_tready,
    input  logic              s_axis_tlast,
    input  logic [2:0]        s_axis_tuser,

    input  logic [3:0]        cfg_cell_shift,

    output logic [3:0]        point_ce,
    output logic [3:0]        point_we,
    output logic [3:0][7:0]   point_addr,
    output logic [3:0][127:0] point_wdata,
    input  logic [3:0][127:0] point_rdata,

    output logic              directory_ce,
    output logic              directory_we,
    output logic [7:0]        directory_addr,
    output logic [31:0]       directory_wdata,
    input  logic [31:0]       directory_rdata,

    output logic              source_descriptor_ce,
    output logic              source_descriptor_we,
    output logic [7:0]        source_descriptor_addr,
    output logic [255:0]      source_descriptor_wdata,
    input  logic [255:0]      source_descriptor_rdata,

    output logic              target_keypoint_ce,
    output logic              target_keypoint_we,
    output logic [7:0]        target_keypoint_addr,
    output logic [63:0]       target_keypoint_wdata,
    input  logic [63:0]       target_keypoint_rdata,

    output logic              target_descriptor_ce,
    output logic              target_descriptor_we,
    output logic [7:0]        target_descriptor_addr,
    output logic [255:0]      target_descriptor_wdata,
    input  logic [255:0]      target_descriptor_rdata,

    output logic [10:0]       point_count,
    output logic [8:0]        keypoint_count,
    output logic [10:0]       keypoint_flags_seen,
    output logic [8:0]        target_keypoint_count,
    output logic [8:0]        target_descriptor_count,
    output logic [8:0]        target_count,
    output logic [2:0]        overflow,
    output logic [15:0]       dropped_beats
);

    localparam logic [1:0] POINT_KIND = 2'd0;
    localparam logic [1:0] TARGET_KEYPOINT_KIND = 2'd1;
    localparam logic [1:0] TARGET_DESCRIPTOR_KIND = 2'd2;
    localparam logic [1:0] POSE_KIND = 2'd3;

    logic tready;
    logic clearing;
    logic [2:0] drain;
    logic done_pulse;
    logic busy_flag;

    // framing state, kept on the input side
    logic section_open;
    logic [1:0] section_kind;
    logic half_record;
    logic [2:0] ended;

    // input register
    logic [125:0] beat_data;
    logic beat_first;
    logic beat_second;
    logic [1:0] beat_kind;
    logic [1:0] beat_drops;
    logic beat_end;

    // record assembly
    logic [125:0] record_low;
    logic [104:0] record_high;

    // point insert pipeline
    logic insert_load;
    logic insert_link;
    logic [75:0] insert_point;
    logic [9:0] insert_index;
    logic [10:0] insert_next;
    logic [3:0] bank_write;
    logic [7:0] bank_row;

    // memory control flops
    logic directory_enable;
    logic directory_write;
    logic [7:0] directory_row;
    logic [10:0] directory_entry;
    logic keypoint_write;
    logic [7:0] keypoint_row;
    logic target_keypoint_write;
    logic [7:0] target_keypoint_row;
    logic target_descriptor_write;
    logic [7:0] target_descriptor_row;

    // decode the incoming beat
    logic accept;
    logic section_start;
    logic in_section;
    logic [1:0] incoming_kind;
    logic record_kind;
    logic first_beat;
    logic second_beat;
    logic abandoned;
    logic beat_dropped;
    logic [2:0] kind_bit;
    logic section_end;
    logic load_end;

    assign accept = s_axis_tvalid & tready;
    assign section_start = s_axis_tuser[2];
    assign in_section = section_start | section_open;
    assign incoming_kind = section_start ? s_axis_tuser[1:0] : section_kind;
    assign record_kind = incoming_kind != POSE_KIND;
    assign first_beat = in_section & record_kind & (section_start | ~half_record);
    assign second_beat = ~section_start & half_record;
    assign abandoned = section_start & half_record;
    assign beat_dropped = ~in_section | ~record_kind | (first_beat & s_axis_tlast);
    assign section_end = in_section & record_kind & s_axis_tlast;
    assign kind_bit = 3'b001 << incoming_kind;
    assign load_end = section_end & ((ended | kind_bit) == 3'b111);

    // track sections
    always_ff @(posedge clk) begin
        if (rst | start) begin
            section_open <= 1'b0;
            section_kind <= POINT_KIND;
            half_record <= 1'b0;
            ended <= 3'b000;
        end else if (accept) begin
            section_open <= in_section & ~s_axis_tlast;
            section_kind <= incoming_kind;
            half_record <= first_beat & ~s_axis_tlast;
            if (section_end) begin
                ended <= ended | kind_bit;
            end
        end
    end

    // register the beat
    always_ff @(posedge clk) begin
        beat_data <= s_axis_tdata[125:0];
        beat_kind <= incoming_kind;
    end

    always_ff @(posedge clk) begin
        if (rst | start) begin
            beat_first <= 1'b0;
            beat_second <= 1'b0;
            beat_drops <= 2'd0;
            beat_end <= 1'b0;
        end else begin
            beat_first <= accept & first_beat & ~s_axis_tlast;
            beat_second <= accept & second_beat;
            beat_drops <= accept ? 2'(abandoned) + 2'(beat_dropped) : 2'd0;
            beat_end <= accept & load_end;
        end
    end

    // sequence clear, load and drain
    always_ff @(posedge clk) begin
        if (rst) begin
            tready <= 1'b0;
            clearing <= 1'b0;
            drain <= 3'b000;
            done_pulse <= 1'b0;
            busy_flag <= 1'b0;
        end else if (start) begin
            tready <= 1'b0;
            clearing <= 1'b1;
            drain <= 3'b000;
            done_pulse <= 1'b0;
            busy_flag <= 1'b1;
        end else begin
            if (clearing & (directory_row == 8'd255)) begin
                clearing <= 1'b0;
                tready <= 1'b1;
            end else if (accept & load_end) begin
                tready <= 1'b0;
            end
            drain <= {drain[1:0], beat_end};
            done_pulse <= drain[2];
            if (done_pulse) begin
                busy_flag <= 1'b0;
            end
        end
    end

    assign s_axis_tready = tready;
    assign done = done_pulse;
    assign busy = busy_flag;

    // hash the first beat
    logic signed [12:0] cell_x;
    logic signed [12:0] cell_y;
    logic signed [12:0] cell_z;
    logic [7:0] bucket;

    assign cell_x = $signed(beat_data[12:0]) >>> cfg_cell_shift;
    assign cell_y = $signed(beat_data[25:13]) >>> cfg_cell_shift;
    assign cell_z = $signed(beat_data[38:26]) >>> cfg_cell_shift;
    assign bucket = {cell_z[1:0], cell_y[2:0], cell_x[2:0]};

    // classify the completed record
    logic take_record;
    logic memory_full;
    logic take_point;
    logic take_keypoint;
    logic take_target_keypoint;
    logic take_target_descriptor;

    always_comb begin
        case (beat_kind)
            POINT_KIND: memory_full = point_count[10];
            TARGET_KEYPOINT_KIND: memory_full = target_keypoint_count[8];
            default: memory_full = target_descriptor_count[8];
        endcase
    end

    assign take_record = beat_second & ~memory_full;
    assign take_point = take_record & (beat_kind == POINT_KIND);
    assign take_keypoint = take_point & record_low[75];
    assign take_target_keypoint = take_record & (beat_kind == TARGET_KEYPOINT_KIND);
    assign take_target_descriptor = take_record & (beat_kind == TARGET_DESCRIPTOR_KIND);

    // hold the record halves
    always_ff @(posedge clk) begin
        if (beat_first) begin
            record_low <= beat_data;
        end
    end

    // Load record_high in every cycle without an enable. It is read only in
    // the cycle after a second beat, when it holds that beat.
    always_ff @(posedge clk) begin
        record_high <= beat_data[104:0];
    end

    // clear the directory, then read on beat 0 and write on beat 1
    always_ff @(posedge clk) begin
        if (rst) begin
            directory_enable <= 1'b0;
            directory_write <= 1'b0;
        end else if (start) begin
            directory_enable <= 1'b1;
            directory_write <= 1'b1;
            directory_row <= 8'd0;
            directory_entry <= 11'd0;
        end else if (clearing) begin
            directory_enable <= directory_row != 8'd255;
            directory_row <= directory_row + 8'd1;
        end else if (beat_first & (beat_kind == POINT_KIND) & ~point_count[10]) begin
            directory_enable <= 1'b1;
            directory_write <= 1'b0;
            directory_row <= bucket;
        end else if (take_point) begin
            directory_enable <= 1'b1;
            directory_write <= 1'b1;
            directory_entry <= {1'b1, point_count[9:0]};
        end else begin
            directory_enable <= 1'b0;
            directory_write <= 1'b0;
        end
    end

    assign directory_ce = directory_enable;
    assign directory_we = directory_write;
    assign directory_addr = directory_row;
    assign directory_wdata = {21'd0, directory_entry};

    // link the point to the old head and write its bank
    always_ff @(posedge clk) begin
        if (rst | start) begin
            insert_load <= 1'b0;
            insert_link <= 1'b0;
            bank_write <= 4'd0;
        end else begin
            insert_load <= take_point;
            insert_link <= insert_load;
            bank_write <= insert_link ? 4'b0001 << insert_index[1:0] : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (insert_load) begin
            insert_point <= record_low[75:0];
            insert_index <= directory_entry[9:0];
        end
        if (insert_link) begin
            insert_next <= directory_rdata[10:0];
            bank_row <= insert_index[9:2];
        end
    end

    assign point_ce = bank_write;
    assign point_we = bank_write;
    assign point_addr = {4{bank_row}};
    assign point_wdata = {4{41'd0, insert_next, insert_point}};

    // write keypoint index rows and target records
    always_ff @(posedge clk) begin
        if (rst | start) begin
            keypoint_write <= 1'b0;
            target_keypoint_write <= 1'b0;
            target_descriptor_write <= 1'b0;
        end else begin
            keypoint_write <= take_keypoint & ~keypoint_count[8];
            target_keypoint_write <= take_target_keypoint;
            target_descriptor_write <= take_target_descriptor;
        end
    end

    always_ff @(posedge clk) begin
        if (take_keypoint) begin
            keypoint_row <= keypoint_count[7:0];
        end
        if (take_target_keypoint) begin
            target_keypoint_row <= target_keypoint_count[7:0];
        end
        if (take_target_descriptor) begin
            target_descriptor_row <= target_descriptor_count[7:0];
        end
    end

    assign source_descriptor_ce = keypoint_write;
    assign source_descriptor_we = keypoint_write;
    assign source_descriptor_addr = keypoint_row;
    assign source_descriptor_wdata = {15'd0, directory_entry[9:0], 231'd0};

    assign target_keypoint_ce = target_keypoint_write;
    assign target_keypoint_we = target_keypoint_write;
    assign target_keypoint_addr = target_keypoint_row;
    assign target_keypoint_wdata = {25'd0, record_low[38:0]};

    assign target_descriptor_ce = target_descriptor_write;
    assign target_descriptor_we = target_descriptor_write;
    assign target_descriptor_addr = target_descriptor_row;
    assign target_descriptor_wdata = {25'd0, record_high, record_low};

    // count records, overflows and dropped beats
    logic [1:0] drop_increment;
    logic [16:0] dropped_sum;

    assign dropped_sum = {1'b0, dropped_beats} + {15'd0, drop_increment};

    always_ff @(posedge clk) begin
        if (rst | start) begin
            drop_increment <= 2'd0;
            point_count <= 11'd0;
            keypoint_count <= 9'd0;
            keypoint_flags_seen <= 11'd0;
            target_keypoint_count <= 9'd0;
            target_descriptor_count <= 9'd0;
            target_count <= 9'd0;
            overflow <= 3'b000;
            dropped_beats <= 16'd0;
        end else begin
            drop_increment <= (beat_second & memory_full) ? 2'd2 : beat_drops;
            if (take_point) begin
                point_count <= point_count + 11'd1;
            end
            if (take_keypoint) begin
                keypoint_flags_seen <= keypoint_flags_seen + 11'd1;
            end
            if (take_keypoint & ~keypoint_count[8]) begin
                keypoint_count <= keypoint_count + 9'd1;
            end
            if (take_target_keypoint) begin
                target_keypoint_count <= target_keypoint_count + 9'd1;
            end
            if (take_target_descriptor) begin
                target_descriptor_count <= target_descriptor_count + 9'd1;
            end
            if (target_keypoint_count < target_descriptor_count) begin
                target_count <= target_keypoint_count;
            end else begin
                target_count <= target_descriptor_count;
            end
            if (beat_second & memory_full) begin
                overflow <= overflow | (3'b001 << beat_kind);
            end
            if (dropped_sum[16]) begin
                dropped_beats <= 16'hFFFF;
            end else begin
                dropped_beats <= dropped_sum[15:0];
            end
        end
    end

endmodule
