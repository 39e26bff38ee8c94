--- a/rtl/fec_pkg.sv
+++ b/rtl/fec_pkg.sv
@@ -53,6 +53,11 @@
   localparam logic [7:0] REG_BCH_FAILURES = 8'h0d;
   localparam logic [7:0] REG_HIST_INDEX = 8'h10;
   localparam logic [7:0] REG_HIST_READ_CLEAR = 8'h11;
-  localparam logic [31:0] ID_VALUE = 32'hbfec_0001;
+
+  // ID FIELDS
+  // The register file puts the grade, from its columns per cycle, between these two. The
+  // revision is raised by every metal-only change.
+  localparam logic [15:0] ID_FAMILY = 16'hbfec;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
 endpackage
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -44,6 +44,7 @@
   localparam logic [31:0] WEIGHT0_RESET = (COLS_PER_CYCLE == 1) ? 32'h1234_5678 : 32'h5666_7788;
   localparam logic [31:0] WEIGHT1_RESET = (COLS_PER_CYCLE == 1) ? 32'h0000_0000 : 32'h2233_3445;
   localparam logic [7:0]  WEIGHT2_RESET = (COLS_PER_CYCLE == 1) ? 8'h00 : 8'h11;
+  localparam logic [7:0]  ID_GRADE = (COLS_PER_CYCLE == 1) ? 8'h01 : 8'h02;
 
   // SETTINGS REGISTERS
   logic [4:0]  control;
@@ -190,7 +191,7 @@
 
   always_comb begin
     case (reg_addr)
-      REG_ID:                read_value = ID_VALUE;
+      REG_ID:                read_value = {ID_FAMILY, ID_GRADE, ID_REVISION};
       REG_CONTROL:           read_value = {27'd0, control};
       REG_WEIGHT0:           read_value = weight0;
       REG_WEIGHT1:           read_value = weight1;
--- a/tb/baskunchak_fec_tb.sv
+++ b/tb/baskunchak_fec_tb.sv
@@ -1433,6 +1433,7 @@
   endtask
 
   // REGISTER MODEL
+  logic [31:0] id_value;
   logic [31:0] control_reset;
   logic [31:0] weight_reset [3];
 
@@ -1440,6 +1441,7 @@
     logic [31:0] control;
     read_register(ADDR_CONTROL, 1'b0, 32'd0, control);
     if (control == CONTROL_RESET_TWO) begin
+      id_value = ID_VALUE_TWO;
       control_reset = CONTROL_RESET_TWO;
       weight_reset[0] = WEIGHT0_RESET_TWO;
       weight_reset[1] = WEIGHT1_RESET_TWO;
@@ -1447,6 +1449,7 @@
     end else begin
       if (control != CONTROL_RESET_ONE)
         fail($sformatf("CONTROL reset value %0d is neither 18 nor 8", control));
+      id_value = ID_VALUE_ONE;
       control_reset = CONTROL_RESET_ONE;
       weight_reset[0] = WEIGHT0_RESET_ONE;
       weight_reset[1] = WEIGHT1_RESET_ONE;
@@ -1463,7 +1466,7 @@
   endtask
 
   task automatic check_reset_registers();
-    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_ID, id_value);
     expect_register(ADDR_CONTROL, control_reset);
     expect_register(ADDR_WEIGHT0, weight_reset[0]);
     expect_register(ADDR_WEIGHT1, weight_reset[1]);
@@ -1923,7 +1926,7 @@
     expect_register(ADDR_CONTROL, control_reset);
 
     // RESET WITH A RESPONSE WAITING FOR AN EMPTY SLOT
-    id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b0, 1'b1, ID_VALUE);
+    id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b0, 1'b1, id_value);
     queue_slot(1'b1, requests[id].word, id);
     queue_passing(30, 0);
     repeat (12) @(negedge clk_ring);
@@ -1936,7 +1939,7 @@
     note("rst_ring_n released");
     repeat (RING_GRACE + 2) @(negedge clk_ring);
     queue_passing(20, 30);
-    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_ID, id_value);
     wait_lane_empty();
     wait_outputs(4.0 * SLOT_CYCLES * core_ns);
     check_counters();
@@ -1995,7 +1998,7 @@
     ready_percent = 95;
 
     // REGISTER MAP
-    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_ID, id_value);
     write_register(ADDR_CONTROL, 32'hffff_ffe5, 32'h5);
     expect_register(ADDR_CONTROL, 32'h5);
     write_register(ADDR_WEIGHT2, 32'hdead_beef, 32'hef);
@@ -2012,7 +2015,7 @@
     expect_error(READ_REQUEST, 8'h0e, 32'h0);
     expect_error(READ_REQUEST, 8'h12, 32'h0);
     expect_error(WRITE_REQUEST, 8'hff, 32'h1);
-    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_ID, id_value);
     expect_register(ADDR_CODEWORDS, 32'd0);
     expect_register(ADDR_HIST_INDEX, 32'h17);
     expect_register(ADDR_WEIGHT2, 32'hef);
@@ -2276,7 +2279,7 @@
     for (int k = 0; k < CLAIM_STEPS; k++) begin
       wait_ring_idle();
       words_before = empty_slot_words;
-      id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b1, 1'b1, ID_VALUE);
+      id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b1, 1'b1, id_value);
       queue_slot(1'b1, requests[id].word, id);
 
       // The driver may take the slot at this very edge
@@ -2325,7 +2328,7 @@
         fail($sformatf("%0d words left in empty slots for one read of ID met by a core reset, expected one",
                        empty_slot_words - words_before));
       words_before = empty_slot_words;
-      id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b0, 1'b1, ID_VALUE);
+      id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b0, 1'b1, id_value);
       queue_slot(1'b1, requests[id].word, id);
       wait_request(id, outcome, result);
       if (outcome != ANSWERED)
--- a/tb/fec_bench_pkg.sv
+++ b/tb/fec_bench_pkg.sv
@@ -40,13 +40,14 @@
   localparam logic [7:0] ADDR_BCH_FAILURES = 8'h0d;
   localparam logic [7:0] ADDR_HIST_INDEX = 8'h10;
   localparam logic [7:0] ADDR_HIST_READ_CLEAR = 8'h11;
-  localparam logic [31:0] ID_VALUE = 32'hbfec_0001;
 
   // RESET VALUES BY COLUMNS PER CYCLE
+  localparam logic [31:0] ID_VALUE_TWO = 32'hbfec_0202;
   localparam logic [31:0] CONTROL_RESET_TWO = 32'd18;
   localparam logic [31:0] WEIGHT0_RESET_TWO = 32'h5666_7788;
   localparam logic [31:0] WEIGHT1_RESET_TWO = 32'h2233_3445;
   localparam logic [31:0] WEIGHT2_RESET_TWO = 32'h0000_0011;
+  localparam logic [31:0] ID_VALUE_ONE = 32'hbfec_0102;
   localparam logic [31:0] CONTROL_RESET_ONE = 32'd8;
   localparam logic [31:0] WEIGHT0_RESET_ONE = 32'h1234_5678;
   localparam logic [31:0] WEIGHT1_RESET_ONE = 32'h0000_0000;
