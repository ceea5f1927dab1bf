--- a/model/coe_model.sv
+++ b/model/coe_model.sv
@@ -9,7 +9,7 @@
   localparam int INTAKE_RX = 0;
   localparam int INTAKE_LC = 1;
 
-  localparam bit [31:0] ID_VALUE = 32'h434F_4501;
+  localparam bit [31:0] ID_VALUE = 32'h434F_4502;
   localparam bit [31:0] CFG_MASK = 32'h00FF_1F1F;
   localparam bit [31:0] WINDOW_MASK = 32'h01FF_00FF;
 
@@ -469,7 +469,8 @@
             end
             16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050: begin
               rdata = 32'(errcnt[(offset - 16'h0040) / 4 + 1]);
-              return !write;
+              if (write) errcnt[(offset - 16'h0040) / 4 + 1] = 0;
+              return 1;
             end
             default: return 0;
           endcase
