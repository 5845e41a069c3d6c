--- a/tb/clu_tb.sv
+++ b/tb/clu_tb.sv
@@ -9,6 +9,7 @@
   localparam int CHECK_FROM = 4;
   localparam int APB_WAIT_LIMIT = 400;
   localparam int FAILURE_LIMIT = 20;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam logic [3:0] KIND_END = 4'd0;
   localparam logic [3:0] KIND_SETUP = 4'd1;
@@ -180,7 +181,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("cases=%s", folder))
-      folder = "tests/cases";
+      folder = "tests/cases/eco1";
     if ($value$plusargs("seed=%d", seed))
       vector_file = $sformatf("%s/%s_%0d.hex", folder, test_name, seed);
     else
@@ -345,6 +346,8 @@
   // Cluster records
   int cl_next = 0;
   int records_checked = 0;
+  int records_seen = 0;
+  int boundary_records = 0;
 
   always @(posedge clk) begin
     if (loaded && cycle >= CHECK_FROM) begin
@@ -353,6 +356,7 @@
       bit last;
       logic expect_valid;
       logic [127:0] expect_data;
+      logic [127:0] difference;
       observed = cycle - 1;
       expect_valid = 1'b0;
       expect_data = '0;
@@ -365,9 +369,24 @@
         number = aux_of(cl_next) % 65536 % MAX_EVENTS;
         last = aux_of(cl_next) / 65536 % 2 == 1;
       end
-      if (cl_valid !== expect_valid || cl_data !== expect_data) begin
+
+      // Check the vectors' bit 126 against the seed column
+      if (expect_valid && expect_data[126] !== (expect_data[117:114] == 4'd0 || expect_data[117:114] == 4'd15))
+        fail($sformatf("cycle %0d record of the vectors has bit 126 %0d at seed column %0d", observed,
+                       expect_data[126], expect_data[117:114]));
+
+      // Name bit 126 when it is the only difference
+      difference = cl_data ^ expect_data;
+      difference[126] = 1'b0;
+      if (cl_valid !== expect_valid || difference !== '0) begin
         fail($sformatf("cycle %0d cl_valid/cl_data expected %0d/%032h got %0d/%032h",
                        observed, expect_valid, expect_data, cl_valid, cl_data));
+      end else if (cl_data[126] !== expect_data[126]) begin
+        if (expect_valid)
+          fail($sformatf("cycle %0d record bit 126 (boundary) expected %0d got %0d, seed column %0d", observed,
+                         expect_data[126], cl_data[126], expect_data[117:114]));
+        else
+          fail($sformatf("cycle %0d cl_data bit 126 is %0d while cl_valid is 0", observed, cl_data[126]));
       end else if (expect_valid) begin
         records_checked++;
         event_records[number]++;
@@ -379,6 +398,13 @@
       end
       if (expect_valid)
         cl_next = next_of(KIND_EXPECT_CL, cl_next + 1);
+
+      // Count the records sent and those with bit 126
+      if (cl_valid === 1'b1) begin
+        records_seen++;
+        if (cl_data[126] === 1'b1)
+          boundary_records++;
+      end
     end
   end
 
@@ -498,6 +524,10 @@
       @(posedge clk);
       #0.001;
 
+      // ID reads of the vectors expect this bench's revision
+      if (!op[127] && (op[123:112] & 12'hFFC) == 12'h000 && !op[15] && op[79:76] !== REVISION)
+        fail($sformatf("vectors expect ID revision %0d, the bench checks revision %0d", op[79:76], REVISION));
+
       forever begin
         apb_access(op[127], op[123:112], op[111:80], deadline, rdata, slverr, waits, late);
         if (late) begin
@@ -516,7 +546,11 @@
         end
       end
       if (!late) begin
-        if (!good)
+        if (!good && !op[127] && (op[123:112] & 12'hFFC) == 12'h000 && slverr === op[15]
+            && ((rdata ^ op[79:48]) & op[47:16] & 32'h0FFF_FFFF) === 32'h0)
+          fail($sformatf("APB read 0x%03h ID bits 31:28 (revision) expected %0d got %0d", op[123:112], op[79:76],
+                         rdata[31:28]));
+        else if (!good)
           fail($sformatf("APB %s 0x%03h expected rdata 0x%08h (mask 0x%08h) slverr %0d%s got rdata 0x%08h slverr %0d",
                          direction(op[127]), op[123:112], op[79:48], op[47:16], op[15],
                          op[125] ? " or slverr 1" : "", rdata, slverr));
@@ -577,6 +611,7 @@
       $display("FIGURE event_latency_cycles %0d", latency);
     end
 
+    $display("boundary records: %0d of %0d", boundary_records, records_seen);
     $display("clu_tb: %0d events sent, %0d cluster records and %0d halo words checked, %0d APB accesses",
              events_sent, records_checked, halo_words_checked, apb_checked);
     if (failures == 0)
