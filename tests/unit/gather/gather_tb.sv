// Grid gather unit bench
module gather_tb;

    localparam int RECORD = 20;
    localparam int MAX_QUERIES = 400;

    logic              clk = 1'b0;
    logic              rst = 1'b1;
    logic [7:0]        cfg_radius;
    logic [3:0]        cfg_cell_shift;
    logic              query_valid;
    logic [9:0]        query_index;
    logic              query_ready;
    logic              item_valid;
    logic              item_first;
    logic              item_last;
    logic [9:0]        item_index;
    logic [74:0]       item_point;
    logic [4:0]        item_count;
    logic [3:0]        point_ce;
    logic [3:0]        point_we;
    logic [3:0][7:0]   point_addr;
    logic [3:0][127:0] point_wdata;
    logic [3:0][127:0] point_rdata;
    logic              directory_ce;
    logic              directory_we;
    logic [7:0]        directory_addr;
    logic [31:0]       directory_wdata;
    logic [31:0]       directory_rdata;

    logic [127:0]      bank [1024];
    logic [31:0]       directory [256];
    logic [31:0]       expected [RECORD*MAX_QUERIES];
    logic [31:0]       setup [4];

    always #1 clk = ~clk;

    grid_gather dut (.*);

    // model the macros and their output flops
    logic [3:0]        point_sent;
    logic [3:0][127:0] point_macro;
    logic              directory_sent;
    logic [31:0]       directory_macro;

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (point_ce[b]) begin
                point_macro[b] <= bank[b*256+int'(point_addr[b])];
            end
            point_sent[b] <= point_ce[b];
            if (point_sent[b]) begin
                point_rdata[b] <= point_macro[b];
            end
        end
        if (directory_ce) begin
            directory_macro <= directory[directory_addr];
        end
        directory_sent <= directory_ce;
        if (directory_sent) begin
            directory_rdata <= directory_macro;
        end
    end

    // expected items in order
    int item_query [$];
    int item_neighbor [$];
    int item_earliest [$];

    string folder;
    int    queries;
    int    reset_at;
    int    cycle = 0;
    int    errors = 0;
    int    offer = 0;
    int    wait_cycles = 0;
    int    last_accept = -1;
    int    last_record = -1;
    int    resets_left = 0;
    int    checked_items = 0;
    int    checked_queries = 0;
    int    idle = 0;
    int    longest = 0;
    int    in_reset = 0;

    int    record;
    int    cycles;
    int    count;
    int    gap;
    int    bound;
    int    want;
    int    neighbor;
    int    earliest;
    logic  want_last;

    function automatic int field(int record, int position);
        return int'(expected[record*RECORD+position]);
    endfunction

    task automatic fail(string text);
        errors++;
        $display("GATHER ERROR cycle %0d: %s", cycle, text);
    endtask

    initial begin
        if (!$value$plusargs("data=%s", folder)) begin
            $display("GATHER FAIL: no +data folder");
            $finish;
        end
        $readmemh({folder, "/banks.hex"}, bank);
        $readmemh({folder, "/directory.hex"}, directory);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/setup.hex"}, setup);
        cfg_radius = setup[0][7:0];
        cfg_cell_shift = setup[1][3:0];
        queries = int'(setup[2]);
        reset_at = int'(setup[3]);
        query_valid = 1'b0;
        query_index = '0;
        $display("radius %0d, cell shift %0d, %0d queries", cfg_radius, cfg_cell_shift, queries);
        repeat (4) @(posedge clk);
        rst = 1'b0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        idle <= idle + 1;

        // check that reset holds the ports
        in_reset <= rst ? in_reset + 1 : 0;
        if (rst) begin
            if (query_ready) begin
                fail("query_ready high in reset");
            end
            item_query.delete();
            item_neighbor.delete();
            item_earliest.delete();
            last_accept = -1;
        end

        // take an accepted query and queue its items
        if (query_valid && query_ready) begin
            record = offer;
            cycles = field(record, 2);
            count = field(record, 1);
            if (last_accept >= 0) begin
                gap = field(last_record, 3);
                bound = field(last_record, 2);
                want = gap + 1 > bound ? gap + 1 : bound;
                if (cycle - last_accept != want) begin
                    fail($sformatf("query %0d taken %0d cycles after the previous, expected %0d",
                                   record, cycle - last_accept, want));
                end
                if (cycle - last_accept > longest && gap == 0) begin
                    longest = cycle - last_accept;
                end
            end
            if (cycles > 64) begin
                fail($sformatf("model gives %0d cycles for query %0d", cycles, record));
            end
            item_query.push_back(record);
            item_neighbor.push_back(-1);
            item_earliest.push_back(cycle + cycles + 10);
            for (int k = 0; k < count; k++) begin
                item_query.push_back(record);
                item_neighbor.push_back(k);
                item_earliest.push_back(cycle + cycles + 11 + k);
            end
            last_accept = cycle;
            last_record = record;
            offer = offer + 1;
            wait_cycles = field(record, 3);
            query_valid <= 1'b0;
            idle <= 0;
            if (offer % 50 == 0) begin
                $display("query %0d of %0d taken at cycle %0d", offer, queries, cycle);
            end
        end

        // check each item against the model and the memories
        if (item_valid && rst) begin
            if (in_reset > 0) begin
                fail("item after the first reset edge");
            end
        end else if (item_valid) begin
            if (item_query.size() == 0) begin
                fail("item with none expected");
            end else begin
                record = item_query.pop_front();
                neighbor = item_neighbor.pop_front();
                earliest = item_earliest.pop_front();
                count = field(record, 1);
                want = neighbor < 0 ? field(record, 0) : field(record, 4 + neighbor);
                want_last = neighbor == count - 1;
                if (item_index != 10'(want)) begin
                    fail($sformatf("query %0d item %0d index %0d, expected %0d", record, neighbor + 1, item_index, want));
                end
                if (item_first != (neighbor < 0) || item_last != want_last) begin
                    fail($sformatf("query %0d item %0d first %0b last %0b", record, neighbor + 1, item_first, item_last));
                end
                if (item_last && item_count != 5'(count)) begin
                    fail($sformatf("query %0d count %0d, expected %0d", record, item_count, count));
                end
                if (item_point != bank[(want % 4)*256+want/4][74:0]) begin
                    fail($sformatf("query %0d item %0d point word differs", record, neighbor + 1));
                end
                if (cycle < earliest || cycle > earliest + 1) begin
                    fail($sformatf("query %0d item %0d at cycle %0d, expected %0d", record, neighbor + 1, cycle, earliest));
                end
                checked_items++;
                if (item_last) begin
                    checked_queries++;
                end
            end
            idle <= 0;
        end

        // reset once in mid-traffic, for at least four cycles
        if (reset_at != 0 && cycle == reset_at) begin
            $display("reset at cycle %0d, query %0d", cycle, offer);
            rst <= 1'b1;
            resets_left = 4;
            query_valid <= 1'b0;
        end else if (resets_left > 0) begin
            resets_left--;
            if (resets_left == 0) begin
                rst <= 1'b0;
            end
        end

        // offer the next query after its gap
        if (!rst && resets_left == 0 && offer < queries) begin
            if (wait_cycles > 0) begin
                wait_cycles--;
            end else begin
                query_valid <= 1'b1;
                query_index <= 10'(field(offer, 0));
            end
        end

        // finish when everything has come out, or on a stall
        if (offer == queries && item_query.size() == 0 && !rst) begin
            $display("%0d queries, %0d items checked, longest gather %0d cycles", checked_queries, checked_items, longest);
            if (errors == 0) begin
                $display("GATHER PASS");
            end else begin
                $display("GATHER FAIL: %0d errors", errors);
            end
            $finish;
        end
        if (idle > 2000 || errors > 20) begin
            $display("GATHER FAIL: stopped at cycle %0d with %0d errors", cycle, errors);
            $finish;
        end
    end

endmodule
