--- a/rtl/cpe_pool.sv
+++ b/rtl/cpe_pool.sv
@@ -14,7 +14,8 @@
   output logic [3:0]            out_column,
   output logic [LANES*8-1:0]    out_data,
   output unit_t                 out_unit,
-  output logic                  out_end
+  output logic                  out_end,
+  output logic [LAYERS-1:0]     top_code
 );
 
   localparam int PAIRS = COLS / 2;
@@ -43,6 +44,37 @@
   assign odd_column = result_column[0];
   assign in_row = {1'b0, result_column} < width;
 
+  // top code in a used lane of the row
+  // Column 0 takes the unit at the input and later columns the held unit. Both are tested apart and registered,
+  // and the layer is taken a cycle later from the unit register, which by then holds the unit of the tested
+  // column in either case. The register stage splits the logic in two halves that spare cells can carry.
+  logic [LANES-1:0] lane_top;
+  logic [LANES-1:0] first_lanes;
+  logic [LANES-1:0] later_lanes;
+  logic top_first;
+  logic top_later;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : gen_top
+    assign lane_top[lane] = (result_data[8*lane +: 8] == 8'd127);
+    assign first_lanes[lane] = 4'(lane) < result_unit.lanes;
+    assign later_lanes[lane] = 4'(lane) < out_unit.lanes;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      top_first <= 1'b0;
+      top_later <= 1'b0;
+    end else begin
+      top_first <= first_column & |(lane_top & first_lanes);
+      top_later <= result_valid & (result_column != 4'd0) & |(lane_top & later_lanes)
+                   & ({1'b0, result_column} < out_unit.width);
+    end
+  end
+
+  for (genvar l = 0; l < LAYERS; l++) begin : gen_top_layer
+    assign top_code[l] = (top_first | top_later) & (out_unit.layer == 2'(l));
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_unit <= '0;
--- a/rtl/cpe_sequencer.sv
+++ b/rtl/cpe_sequencer.sv
@@ -43,6 +43,7 @@
   // halo errors
   input  logic halo_error_valid,
   input  logic [7:0] halo_flags,
+  input  logic [LAYERS-1:0] top_code,
   output logic halo_error_ready,
 
   // status beats to egress
@@ -221,6 +222,19 @@
   assign idle = (state == S_IDLE);
   assign pass_active = (state == S_RUN) || (state == S_DONE);
 
+  // top-code flags of the pass, cleared when it starts
+  logic [LAYERS-1:0] top_flags;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      top_flags <= '0;
+    end else if (pass_start) begin
+      top_flags <= '0;
+    end else begin
+      top_flags <= top_flags | top_code;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= S_IDLE;
@@ -355,6 +369,18 @@
 
         default: state <= S_IDLE;
       endcase
+
+      // Top-code bits load with PASS_DONE and clear when a beat is taken, so other beats carry zero there.
+      // The pool registers a top code before it reaches the flags, and the pass finishes only once its last
+      // results have left the pool and egress, so every top code of the pass is in the flags by then.
+      if ((state == S_DONE) && !status_valid && !halo_error_valid) begin
+        top_code_settled: assert (top_code == '0);
+        status_data[19:16] <= top_flags;
+      end else if (status_valid && status_taken) begin
+        status_data[19:16] <= '0;
+      end else begin
+        status_data[19:16] <= status_data[19:16];
+      end
     end
   end
 
--- a/rtl/cpe_stripe.sv
+++ b/rtl/cpe_stripe.sv
@@ -72,6 +72,7 @@
   logic writeback_idle;
   logic halo_error_valid;
   logic [7:0] halo_flags;
+  logic [LAYERS-1:0] top_code;
   logic halo_error_ready;
   logic status_valid;
   logic [63:0] status_data;
@@ -221,6 +222,7 @@
     .writeback_idle      (writeback_idle),
     .halo_error_valid    (halo_error_valid),
     .halo_flags          (halo_flags),
+    .top_code            (top_code),
     .halo_error_ready    (halo_error_ready),
     .status_valid        (status_valid),
     .status_data         (status_data),
@@ -388,7 +390,8 @@
     .out_column    (out_column),
     .out_data      (out_data),
     .out_unit      (out_unit),
-    .out_end       (out_end)
+    .out_end       (out_end),
+    .top_code      (top_code)
   );
 
   cpe_egress u_egress (
