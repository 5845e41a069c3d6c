--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -65,7 +65,7 @@
     case (word_address)
       ADDRESS_ID: begin
         refused = apb_write;
-        read_value = {5'd0, sector_id, 6'd0, LATENCY_MINIMUM, 8'(SEED_DEPTH)};
+        read_value = {REVISION, 1'b0, sector_id, 6'd0, LATENCY_MINIMUM, 8'(SEED_DEPTH)};
       end
       ADDRESS_CELL_THRESHOLD: begin
         refused = 1'b0;
--- a/rtl/clu_pkg.sv
+++ b/rtl/clu_pkg.sv
@@ -32,6 +32,8 @@
 
   // Register word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
+  // ID bits 31:28: revision of the block (0 in release 1.1)
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [9:0] ADDRESS_CELL_THRESHOLD = 10'h001;
   localparam logic [9:0] ADDRESS_SEED_THRESHOLD = 10'h002;
   localparam logic [9:0] ADDRESS_LATENCY = 10'h003;
--- a/rtl/cluster_out.sv
+++ b/rtl/cluster_out.sv
@@ -127,7 +127,12 @@
     end
   end
 
-  // Bits 127:126 of a record are zero
-  assign cl_data = {2'b00, record_data};
+  // Revision 1: bit 126 flags a record whose seed column (bits 117:114) is 0 or 15,
+  // for the boundary merge after this block; bit 127 is zero, and so is every bit
+  // while cl_valid is low
+  logic boundary;
+
+  assign boundary = cl_valid & ((record_data[117:114] == 4'd0) | (record_data[117:114] == 4'd15));
+  assign cl_data = {1'b0, boundary, record_data};
 
 endmodule
