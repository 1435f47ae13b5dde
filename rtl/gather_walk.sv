// Gather chain walks
module gather_walk (
    input  logic             clk,
    input  logic             rst,
    input  logic             start,
    input  logic [2:0]       cell_x,
    input  logic [2:0]       cell_y,
    input  logic [1:0]       cell_z,
    input  logic [10:0]      head,
    input  logic [3:0][10:0] next_point,
    output logic             walking,
    output logic             finish,
    output logic             directory_ce,
    output logic [7:0]       directory_addr,
    output logic [3:0]       point_ce,
    output logic [3:0][7:0]  point_row
);

    localparam int SLOTS = 12;
    localparam int BANK_START = 20;
    localparam int CUTOFF = 60;

    localparam logic [2:0] FREE = 3'd0;
    localparam logic [2:0] GRANTED = 3'd1;
    localparam logic [2:0] SENT = 3'd2;
    localparam logic [2:0] ARRIVING = 3'd3;
    localparam logic [2:0] READY = 3'd4;

    logic [SLOTS-1:0][2:0]  slot_state;
    logic [SLOTS-1:0]       slot_directory;
    logic [SLOTS-1:0][9:0]  slot_pointer;

    logic [5:0]             walk_cycle;
    logic [2:0]             base_x;
    logic [2:0]             base_y;
    logic [1:0]             base_z;
    logic [1:0]             step_x;
    logic [1:0]             step_y;
    logic [1:0]             step_z;
    logic                   buckets_done;
    logic                   directory_open;
    logic                   point_open;
    logic                   cutoff;

    logic [SLOTS-1:0][10:0] returned;
    logic [SLOTS-1:0]       ready_now;
    logic [SLOTS-1:0]       free_now;
    logic [SLOTS-1:0][9:0]  pointer_now;
    logic [SLOTS-1:0]       slot_free;
    logic                   last_bucket;
    logic [SLOTS-1:0]       below;
    logic [SLOTS-1:0]       directory_request;
    logic [SLOTS-1:0]       directory_grant;
    logic [3:0][SLOTS-1:0]  point_request;
    logic [3:0][SLOTS-1:0]  point_grant;
    logic [SLOTS-1:0]       point_taken;
    logic [3:0]             point_granted;
    logic [3:0][7:0]        point_granted_row;

    // take returning words
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            returned[slot] = slot_directory[slot] ? head : next_point[slot_pointer[slot][1:0]];
            ready_now[slot] = slot_state[slot] == READY || (slot_state[slot] == ARRIVING && returned[slot][10]);
            free_now[slot] = slot_state[slot] == FREE || (slot_state[slot] == ARRIVING && !returned[slot][10]);
            pointer_now[slot] = slot_state[slot] == ARRIVING ? returned[slot][9:0] : slot_pointer[slot];
            slot_free[slot] = slot_state[slot] == FREE;
        end
    end

    // end on the registered slot states
    assign finish = walking && (cutoff || (buckets_done && (&slot_free)));

    // grant the lowest requesting slot
    always_comb begin
        directory_request = directory_open ? free_now : '0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                point_request[bank][slot] = point_open && ready_now[slot] && pointer_now[slot][1:0] == 2'(bank);
            end
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            below = SLOTS'((1 << slot) - 1);
            directory_grant[slot] = directory_request[slot] && !(|(directory_request & below));
            for (int bank = 0; bank < 4; bank++) begin
                point_grant[bank][slot] = point_request[bank][slot] && !(|(point_request[bank] & below));
            end
        end
    end

    // select the granted rows
    always_comb begin
        point_taken = '0;
        point_granted_row = '0;
        for (int bank = 0; bank < 4; bank++) begin
            point_granted[bank] = |point_grant[bank];
            point_taken = point_taken | point_grant[bank];
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (point_grant[bank][slot]) begin
                    point_granted_row[bank] = point_granted_row[bank] | pointer_now[slot][9:2];
                end
            end
        end
    end

    // issue point reads from flops
    // The arbitration is too deep to reach the macros in its own cycle, so a granted read goes out
    // one cycle later and a chain step takes three cycles.
    always_ff @(posedge clk) begin
        if (rst) begin
            point_ce <= '0;
        end else begin
            point_ce <= point_granted;
        end
        point_row <= point_granted_row;
    end

    assign directory_ce = |directory_grant;
    assign directory_addr = {base_z + step_z, base_y + 3'(step_y), base_x + 3'(step_x)};
    assign last_bucket = directory_ce && step_x == 2'd2 && step_y == 2'd2 && step_z == 2'd2;

    // advance the slots
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (rst || cutoff) begin
                slot_state[slot] <= FREE;
            end else if (directory_grant[slot]) begin
                slot_state[slot] <= SENT;
                slot_directory[slot] <= 1'b1;
            end else if (point_taken[slot]) begin
                slot_state[slot] <= GRANTED;
                slot_directory[slot] <= 1'b0;
                slot_pointer[slot] <= pointer_now[slot];
            end else if (slot_state[slot] == GRANTED) begin
                slot_state[slot] <= SENT;
            end else if (slot_state[slot] == SENT) begin
                slot_state[slot] <= ARRIVING;
            end else if (ready_now[slot]) begin
                slot_state[slot] <= READY;
                slot_pointer[slot] <= pointer_now[slot];
            end else begin
                slot_state[slot] <= FREE;
            end
        end
    end

    // step through the 27 buckets, dx fastest
    always_ff @(posedge clk) begin
        if (start) begin
            base_x <= cell_x - 3'd1;
            base_y <= cell_y - 3'd1;
            base_z <= cell_z - 2'd1;
            step_x <= 2'd0;
            step_y <= 2'd0;
            step_z <= 2'd0;
        end else if (directory_ce) begin
            if (step_x != 2'd2) begin
                step_x <= step_x + 2'd1;
            end else begin
                step_x <= 2'd0;
                if (step_y != 2'd2) begin
                    step_y <= step_y + 2'd1;
                end else begin
                    step_y <= 2'd0;
                    step_z <= step_z + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            buckets_done <= 1'b0;
        end else if (last_bucket) begin
            buckets_done <= 1'b1;
        end
    end

    // count walk cycles
    always_ff @(posedge clk) begin
        if (rst) begin
            walking <= 1'b0;
        end else if (start) begin
            walking <= 1'b1;
        end else if (finish) begin
            walking <= 1'b0;
        end
        if (start) begin
            walk_cycle <= 6'd0;
        end else if (walking) begin
            walk_cycle <= walk_cycle + 6'd1;
        end
    end

    // open the ports a cycle ahead from the walk cycle
    // The early end is left out of the grant path because no slot requests in that cycle anyway.
    // It still closes the point port, which must be shut before the next query starts.
    always_ff @(posedge clk) begin
        if (rst) begin
            directory_open <= 1'b0;
            point_open <= 1'b0;
            cutoff <= 1'b0;
        end else begin
            if (start) begin
                directory_open <= 1'b1;
            end else if (walk_cycle == 6'(CUTOFF - 1) || last_bucket) begin
                directory_open <= 1'b0;
            end
            if (walking && walk_cycle == 6'(BANK_START - 1)) begin
                point_open <= 1'b1;
            end else if (walk_cycle == 6'(CUTOFF - 1) || finish) begin
                point_open <= 1'b0;
            end
            cutoff <= walking && walk_cycle == 6'(CUTOFF - 1) && !finish;
        end
    end

endmodule
