diff --git a/rtl/mmvd_bank_arb.sv b/rtl/mmvd_bank_arb.sv
index aa87953..b91892d 100644
--- a/rtl/mmvd_bank_arb.sv
+++ b/rtl/mmvd_bank_arb.sv
@@ -49,6 +49,9 @@ module mmvd_bank_arb
   logic [7:0]                      fill_addr;
   logic [63:0]                     fill_data;
   logic [FILT_BANK-1:0]            fill_load;
+  logic [LANES-1:0][1:0]           read_age;
+  logic [LANES-1:0]                read_behind;
+  logic [LANES-1:0]                read_request;
 
   // Value of the first requester of a vector, as a balanced tree of 2:1 selects. The late requests
   // then pass about LEVELS selects, where a one-hot winner would add a prefix OR and a wide AND-OR.
@@ -90,8 +93,39 @@ module mmvd_bank_arb
     end
   end
 
+  // Read order by refusal age. A read is withdrawn from the grant when a read of another lane on the
+  // same bank comes first, larger age first and equal ages in lane order, so the grant below sees one
+  // read a bank and its lane order decides nothing among reads.
+  for (genvar l = 0; l < LANES; l++) begin : g_read_order
+    logic [LANES-1:0] ahead;
+
+    for (genvar k = 0; k < LANES; k++) begin : g_other
+      if (k < l) begin : g_lower
+        assign ahead[k] = rd_valid[k] && rd_bank[k] == rd_bank[l] && read_age[k] >= read_age[l];
+      end else if (k > l) begin : g_higher
+        assign ahead[k] = rd_valid[k] && rd_bank[k] == rd_bank[l] && read_age[k] > read_age[l];
+      end else begin : g_self
+        assign ahead[k] = 1'b0;
+      end
+    end
+
+    assign read_behind[l] = |ahead;
+    assign read_request[l] = rd_valid[l] && !read_behind[l];
+
+    // Age, held at 3
+    always_ff @(posedge clk) begin
+      if (core_rst) begin
+        read_age[l] <= 2'd0;
+      end else if (rd_valid[l] && !rd_grant[l]) begin
+        read_age[l] <= {read_age[l][1] || read_age[l][0], read_age[l][1] || !read_age[l][0]};
+      end else begin
+        read_age[l] <= 2'd0;
+      end
+    end
+  end
+
   mmvd_grant u_grant (
-    .rd_valid(rd_valid),
+    .rd_valid(read_request),
     .rd_bank(rd_bank),
     .wr_valid(wr_valid),
     .wr_bank(wr_bank),
