Start commit: the register file commits a START write at the reg_clk edge that ends its acknowledge cycle,
unless a register reset has cut the acknowledge by then, and sends the register reset into the core from the
first reg_clk edge after it, released with it, so that a committed start reaches the core ahead of the mask.
The testbench counts a run from that edge and tests a register reset across and after a start's acknowledge
cycle. make applies this patch to copies of rtl/ and tb/ in build/eco (eco/eco.mk); rtl/ and tb/ stay those of
the routed database that the ECO starts from.

diff --git a/rtl/lewis_pcr.sv b/rtl/lewis_pcr.sv
index 1975c22..ff18c14 100644
--- a/rtl/lewis_pcr.sv
+++ b/rtl/lewis_pcr.sv
@@ -45,6 +45,7 @@ module lewis_pcr #(
     logic                          register_ack;
     logic                          start_toggle;
     logic                          done_mask;
+    logic                          register_reset_to_core;
     logic                          start_mask;
     logic                          done_toggle;
     logic                          engine_idle;
@@ -297,6 +298,7 @@ module lewis_pcr #(
         .core_idle                      (engine_idle),
         .start_toggle                   (start_toggle),
         .done_mask                      (done_mask),
+        .reset_to_core                  (register_reset_to_core),
         .cfg_radius                     (register_radius),
         .cfg_cell_shift                 (register_cell_shift),
         .cfg_ratio                      (register_ratio),
@@ -382,7 +384,7 @@ module lewis_pcr #(
     ) u_core_crossing (
         .clk                    (clk),
         .rst                    (rst),
-        .register_rst           (register_rst),
+        .register_rst           (register_reset_to_core),
         .start_toggle           (start_toggle),
         .done_mask              (done_mask),
         .register_configuration (register_configuration),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index da875d8..0a13804 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -20,6 +20,7 @@ module register_file #(
     input  logic             core_idle,
     output logic             start_toggle,
     output logic             done_mask,
+    output logic             reset_to_core,
 
     output logic [7:0]       cfg_radius,
     output logic [3:0]       cfg_cell_shift,
@@ -89,6 +90,9 @@ module register_file #(
     logic             write;
     logic             busy;
     logic             start_accept;
+    logic             start_pending;
+    logic             start_commit;
+    logic             reset_late;
     logic             done_event;
     logic             owned;
 
@@ -159,6 +163,14 @@ module register_file #(
         done_mask <= receive_mask;
     end
 
+    // Send the register reset into the core from the first edge after it, and release it with the reset, so
+    // that a start committed at the edge before the reset reaches the core's start receiver ahead of the mask.
+    always_ff @(posedge clk) begin
+        reset_late <= rst;
+    end
+
+    assign reset_to_core = rst & reset_late;
+
     // Decode the access
     assign word = csr_addr[11:2];
     assign accept = csr_req & ~csr_ack & ~rst;
@@ -178,11 +190,24 @@ module register_file #(
         end
     end
 
+    // Commit a start at the edge that ends its acknowledge cycle, unless a register reset has cut the
+    // acknowledge by then. No access is accepted in the acknowledge cycle, so nothing reads busy before the
+    // start is committed.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            start_pending <= 1'b0;
+        end else begin
+            start_pending <= start_accept;
+        end
+    end
+
+    assign start_commit = start_pending & ~rst;
+
     // Flip the start toggle. Clear it only once the core masks its receiver.
     always_ff @(posedge clk) begin
         if (start_clear) begin
             start_toggle <= 1'b0;
-        end else if (start_accept) begin
+        end else if (start_commit) begin
             start_toggle <= ~start_toggle;
         end
     end
@@ -191,7 +216,7 @@ module register_file #(
     always_ff @(posedge clk) begin
         if (receive_mask) begin
             owned <= 1'b0;
-        end else if (start_accept) begin
+        end else if (start_commit) begin
             owned <= 1'b1;
         end else if (done_event) begin
             owned <= 1'b0;
diff --git a/tb/lewis_pcr_tb.sv b/tb/lewis_pcr_tb.sv
index 8d626d3..cb78fd9 100644
--- a/tb/lewis_pcr_tb.sv
+++ b/tb/lewis_pcr_tb.sv
@@ -435,6 +435,7 @@ module lewis_pcr_tb;
   // Register port master
   logic [31:0] csr_result = '0;
   longint csr_accept_clk = 0;
+  longint csr_commit_clk = 0;
   int csr_accept_edges = 0;
   bit csr_irq_at_ack = 1'b0;
   bit csr_abort_on_reset = 1'b0;
@@ -468,8 +469,11 @@ module lewis_pcr_tb;
     csr_irq_at_ack = csr_irq;
     if (!csr_aborted) begin
       if (csr_we && csr_rdata !== 32'h0) fail("csr_rdata not 0 in a write acknowledge");
+
+      // Record the edge that ends the acknowledge cycle, at which a start is committed
       @(posedge reg_clk);
       #(DRIVE_NS);
+      csr_commit_clk = last_reg_edge_clk;
     end
     csr_req = 1'b0;
     csr_we = 1'b0;
@@ -693,7 +697,7 @@ module lewis_pcr_tb;
         csr_write(register_words[index][43:32], register_words[index][31:0]);
       end
     end
-    run_start_clk = csr_accept_clk;
+    run_start_clk = csr_commit_clk;
   endtask
 
   task automatic wait_output(input longint limit);
@@ -1314,6 +1318,10 @@ module lewis_pcr_tb;
     registration("tiny_a", 0, 100, 1'b1);
     test_mode = 1'b0;
     registration("tiny_b", 0, 100, 1'b1);
+
+    // register reset across a start write's acknowledge cycle, then after it
+    test_reset_cut_start();
+    test_reset_acked_start();
   endtask
 
   // Minimum-length resets across the start and done crossings
@@ -1326,6 +1334,7 @@ module lewis_pcr_tb;
 
   task automatic start_crossing(input int kind, input int offset);
     logic [31:0] status;
+    bit cut;
     load_case("empty_a", "empty_a", "empty_a");
     configure();
     csr_write(INTERRUPT_ENABLE, 32'h1);
@@ -1343,12 +1352,20 @@ module lewis_pcr_tb;
         reset_kind(kind);
       end
     join
+    cut = csr_aborted;
     csr_abort_on_reset = 1'b0;
     reg_wait(10);
     csr_read(STATUS, status);
     if (status[1]) fail($sformatf("%s %0d cycles after a start: STATUS.DONE set", kind_name(kind), offset));
+
+    // A register reset alone leaves a run exactly when the CPU saw the acknowledge
+    if (kind == 1 && status[0] == cut) begin
+      fail($sformatf("register reset %0d cycles after a start: STATUS.BUSY reads %0d, acknowledge %s", offset,
+                     status[0], cut ? "cut" : "seen"));
+    end
     if (status[0]) begin
       if (kind != 1) fail($sformatf("%s %0d cycles after a start: STATUS.BUSY stays 1", kind_name(kind), offset));
+      run_start_clk = csr_commit_clk;
       input_mode = 1;
       output_mode = 1;
       load_window = 1'b1;
@@ -1407,7 +1424,7 @@ module lewis_pcr_tb;
     note(what);
     reset_kind(kind);
     csr_request(1'b1, CONTROL, START_BIT, 1'b1);
-    run_start_clk = csr_accept_clk;
+    run_start_clk = csr_commit_clk;
     clk_wait(600);
     if (input_next > 0) begin
       note("the start was taken, run to its end");
@@ -1497,6 +1514,137 @@ module lewis_pcr_tb;
     registration("tiny_b", 0, 100, 1'b1);
   endtask
 
+  // Register reset inside the acknowledge cycle of a start
+  task automatic test_reset_cut_start();
+    real offset;
+    real fall;
+    int busy_edge;
+    int busy_latest;
+    string what;
+    busy_latest = 0;
+    for (int step = 0; step <= 16; step++) begin
+      offset = 0.25 * real'(step);
+
+      // Keep the fall 5 ps clear of both edges of the acknowledge cycle. The bench samples csr_ack 2 ps before
+      // the closing edge, and a fall after that sample would let the write complete.
+      fall = offset < 0.005 ? 0.005 : offset > REG_PERIOD_NS - 0.005 ? REG_PERIOD_NS - 0.005 : offset;
+      what = $sformatf("register reset %0.3f ns after the start's accepting edge", fall);
+      csr_expect(STATUS, 32'h0, BUSY, {what, ", before the start"});
+      input_withdraw();
+      output_mode = 0;
+      load_window = 1'b0;
+      irq_allowed = 1'b0;
+      note(what);
+
+      // Start, and drop the register reset inside the acknowledge cycle
+      csr_abort_on_reset = 1'b1;
+      fork
+        csr_write(CONTROL, START_BIT);
+        begin
+          wait (csr_req);
+          @(posedge reg_clk);
+          #(fall);
+          reg_rst_n = 1'b0;
+          #0.001;
+          if (csr_ack) fail("csr_ack not forced low as reg_rst_n fell");
+          #(RESET_MINIMUM_NS - 0.001);
+          reg_rst_n = 1'b1;
+        end
+      join
+      csr_abort_on_reset = 1'b0;
+      if (!csr_aborted) fail($sformatf("%s: the write was acknowledged", what));
+
+      // Poll from the first access the port takes, one edge later on odd steps to cover both parities
+      if (step % 2 == 1) reg_wait(3);
+      busy_edge = 0;
+      do begin
+        csr_request(1'b0, STATUS, 32'h0, 1'b1);
+        if (csr_result[1]) fail($sformatf("%s: STATUS.DONE set", what));
+        if (csr_result[0]) begin
+          if (csr_accept_edges > 7) begin
+            fail($sformatf("%s: STATUS.BUSY reads 1 at reg_clk edge %0d after the release", what, csr_accept_edges));
+          end
+          busy_edge = csr_accept_edges;
+        end
+      end while (csr_accept_edges < 16);
+      if (busy_edge > busy_latest) busy_latest = busy_edge;
+      if (busy_edge > 0) note($sformatf("STATUS.BUSY read 1 up to reg_clk edge %0d after the release", busy_edge));
+      else note("STATUS.BUSY read 0 from the first access after the release");
+
+      // Give a start that slipped through time to open the load
+      expect_quiet(400);
+      csr_expect(STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", after the reset"});
+      csr_expect(INTERRUPT_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", after the reset"});
+      if (step % 4 == 0 && step > 0) registration(step % 8 == 0 ? "tiny_a" : "empty_a", 0, 100, 1'b1);
+    end
+    note($sformatf("latest STATUS.BUSY at 1: reg_clk edge %0d after the release", busy_latest));
+  endtask
+
+  // Register reset after the acknowledge of a start
+  task automatic test_reset_acked_start();
+    real offsets [$];
+    int later [5];
+    real fall;
+    logic [31:0] value;
+    string what;
+    for (int step = 0; step <= 16; step++) offsets.push_back(0.25 * real'(step));
+    foreach (offsets[index]) begin
+      if (offsets[index] < 0.005) offsets[index] = 0.005;
+      if (offsets[index] > REG_PERIOD_NS - 0.005) offsets[index] = REG_PERIOD_NS - 0.005;
+    end
+
+    // Add falls later in the directory clear and one in the load, none on a reg_clk edge
+    later = '{5, 13, 29, 61, 301};
+    foreach (later[index]) offsets.push_back(real'(later[index]) * period_ns);
+
+    foreach (offsets[index]) begin
+      what = $sformatf("register reset %0.3f ns after the edge that ends the start's acknowledge", offsets[index]);
+      load_case("tiny_a", "tiny_a", "tiny_a");
+      configure();
+      csr_write(INTERRUPT_ENABLE, 32'h1);
+      prepare_streams(0, 100, 1'b1);
+      irq_allowed = 1'b0;
+      note(what);
+      fall = offsets[index];
+
+      // Start, and drop the register reset once the acknowledge cycle has ended
+      fork
+        csr_write(CONTROL, START_BIT);
+        begin
+          wait (csr_req);
+          repeat (2) @(posedge reg_clk);
+          #(fall);
+          reg_rst_n = 1'b0;
+          #0.001;
+          if (csr_ack) fail("csr_ack not forced low as reg_rst_n fell");
+          #(RESET_MINIMUM_NS - 0.001);
+          reg_rst_n = 1'b1;
+        end
+      join
+      if (csr_aborted) fail($sformatf("%s: the write was not acknowledged", what));
+      run_start_clk = csr_commit_clk;
+
+      // Let the run finish with no DONE, an interrupt enabled to catch one
+      csr_write(INTERRUPT_ENABLE, 32'h1);
+      while (!output_done) begin
+        csr_read(STATUS, value);
+        if (!value[0] && !output_done) fail($sformatf("%s: STATUS.BUSY reads 0 while the run continues", what));
+        if (value[1]) fail($sformatf("%s: STATUS.DONE set", what));
+        if (clk_cycles - run_start_clk > 20000) begin
+          fail($sformatf("%s: %0d of %0d output beats after 20000 cycles", what, output_next, output_count));
+        end
+      end
+      note("run sent all its beats");
+      wait_idle(16);
+      check_results_zero({what, ", results"});
+      csr_expect(INTERRUPT_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", INTERRUPT_STATUS"});
+      output_mode = 0;
+      input_mode = 0;
+      expect_quiet(300);
+      registration(index % 2 == 0 ? "tiny_b" : "empty_b", 0, 100, 1'b1);
+    end
+  endtask
+
   // Resets from a random state
   task automatic random_traffic(input int cycles);
     logic [11:0] addresses [16];
@@ -1591,7 +1739,7 @@ module lewis_pcr_tb;
     irq_allowed = 1'b1;
     irq_rise_time = -1.0;
     csr_write(CONTROL, START_BIT);
-    run_start_clk = csr_accept_clk;
+    run_start_clk = csr_commit_clk;
     wait_done(1'b1, 200000);
     input_wrap = 1'b0;
     dropped = dropped_seen;
@@ -1775,6 +1923,8 @@ module lewis_pcr_tb;
       "reset_start": test_reset_start();
       "reset_transfer": test_reset_transfer();
       "reset_overlap": test_reset_overlap();
+      "reset_cut_start": test_reset_cut_start();
+      "reset_acked_start": test_reset_acked_start();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (!failed) $display("BENCH PASS");
