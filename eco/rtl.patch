--- a/rtl/coe_regs.v
+++ b/rtl/coe_regs.v
@@ -31,7 +31,7 @@
   input  wire        fab_busy
 );
 
-  localparam [31:0] ID_VALUE = 32'h434F4501;
+  localparam [31:0] ID_VALUE = 32'h434F4502;
   localparam [31:0] CAP_VALUE = {16'd256, 8'd64, LANES[7:0]};
 
   wire hrst = ~hresetn;
@@ -89,7 +89,7 @@
   wire fabric_read_only = id_word | cap_word | status_word;
   wire fabric_mapped = fabric_read_only | scratch_word;
   wire core_mapped = errcnt_word | collective_word | topology_region | template_region;
-  wire core_read_only = errcnt_word | progress_word;
+  wire core_read_only = progress_word;
 
   wire refused = ~format_ok | ~(fabric_mapped | core_mapped) | (hwrite & (fabric_read_only | core_read_only)) | (core_mapped & core_in_reset);
 
--- a/rtl/coe_step_tracker.v
+++ b/rtl/coe_step_tracker.v
@@ -650,7 +650,8 @@
       op_progress_write <= 1'b0;
       op_count_write <= 1'b0;
     end else begin
-      op_progress_write <= (rd_good & rd_last) | rd_service_progress;
+      // the bubble of a counter write leaves the progress memory alone
+      op_progress_write <= ((rd_good & rd_last) | rd_service_progress) & ~(rd_service_progress & region_errors);
       op_count_write <= rd_good;
     end
   end
@@ -795,6 +796,9 @@
   // error counters
   wire [79:0] error_count;
 
+  // a counter write takes the progress bubble and clears its counter at OP, in the slot of a beat
+  wire errors_clear = op_service_progress & region_errors;
+
   genvar e;
   generate
     for (e = 0; e < 5; e = e + 1) begin : errors
@@ -803,6 +807,8 @@
       always @(posedge pipe_clk) begin
         if (rst)
           count <= 16'd0;
+        else if (errors_clear & (service_word == e))
+          count <= 16'd0;
         else if (op_valid & ~op_good & (op_class == e + 1) & ~&count)
           count <= count + 16'd1;
       end
@@ -952,8 +958,10 @@
               service_state <= SERVICE_TOPOLOGY_READ;
           end else if (region_template) begin
             service_state <= SERVICE_TEMPLATE_1;
-          end else if (~region_errors | service_write) begin
+          end else if (~region_errors) begin
             service_error <= 1'b1;
+          end else if (service_write) begin
+            service_state <= SERVICE_PROGRESS;
           end
         end
 
