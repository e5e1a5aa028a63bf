diff --git a/rtl/mmvd_cost.sv b/rtl/mmvd_cost.sv
index 26a12f8..38a9e7d 100644
--- a/rtl/mmvd_cost.sv
+++ b/rtl/mmvd_cost.sv
@@ -1,7 +1,8 @@
 // Cost and selection for the two CU slots, and results in CU order.
 // A slot latches the ring configuration, tag and error flag of its CU at cu_start. Each offset's
 // SATD gets the rate term (lambda * rate[base * 8 + dist] + 128) >> 8 when lambda_enable is set,
-// and the slot keeps the lowest (cost, index) pair among the offsets that may compete. Once the
+// and the slot keeps the lowest (cost, index) pair among the offsets that may compete, the index
+// reordered as distance, base, direction when the CU's tie_distance_first is set. Once the
 // slot has counted its 64 offsets, or at once for a refused CU, its result goes to the result
 // stage, slots taken in turn from slot 0, and cu_retire pulses when the word has been taken.
 module mmvd_cost
@@ -139,8 +140,14 @@ module mmvd_cost
     end
   end
 
+  // With tie_distance_first set the index travels as its tie-break key (distance, base, direction),
+  // so the minimum below and the slot's held winner work on keys.
+  logic c3_distance_first;
+
+  assign c3_distance_first = slot_cfg[c3_cu][146];
+
   always_ff @(posedge clk) begin
-    c4_index <= c3_index;
+    c4_index <= c3_distance_first ? {c3_index[4:2], c3_index[5], c3_index[1:0]} : c3_index;
     c4_cu <= c3_cu;
     c4_compete <= c3_compete;
     c4_cost <= 24'(c3_satd) + 24'(c3_product[16:1]) + 24'(c3_product[0]);
@@ -196,9 +203,15 @@ module mmvd_cost
     end
   end
 
-  // result in CU order
+  // result in CU order, the held key turned back into the index
+  logic [5:0] slot_index [2];
+
+  for (genvar s = 0; s < 2; s++) begin : g_index
+    assign slot_index[s] = slot_cfg[s][146] ? {best_index[s][2], best_index[s][5:3], best_index[s][1:0]} : best_index[s];
+  end
+
   assign res_valid_int = slot_count[out_slot][6];
-  assign res_word = {24'd0, best_cost[out_slot], 1'b0, slot_error[out_slot], best_index[out_slot], slot_tag[out_slot]};
+  assign res_word = {24'd0, best_cost[out_slot], 1'b0, slot_error[out_slot], slot_index[out_slot], slot_tag[out_slot]};
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
diff --git a/rtl/mmvd_pkg.sv b/rtl/mmvd_pkg.sv
index 0a0b88a..8444850 100644
--- a/rtl/mmvd_pkg.sv
+++ b/rtl/mmvd_pkg.sv
@@ -5,7 +5,7 @@ package mmvd_pkg;
   localparam int LANE_BITS = 3;
   localparam int BANKS = 18;
   localparam int RD_LATENCY = 5;
-  localparam int RING_BITS = 146;
+  localparam int RING_BITS = 147;
 
   // bank groups
   localparam int SET1_BANK = 6;
diff --git a/rtl/mmvd_ring.sv b/rtl/mmvd_ring.sv
index 3f6cea7..9151167 100644
--- a/rtl/mmvd_ring.sv
+++ b/rtl/mmvd_ring.sv
@@ -25,7 +25,7 @@ module mmvd_ring
   input  logic                 want
 );
 
-  localparam logic [RING_BITS-1:0] CHAIN_RESET = {1'b1, {(RING_BITS - 1) {1'b0}}};
+  localparam logic [RING_BITS-1:0] CHAIN_RESET = RING_BITS'(1) << 145;
 
   typedef enum logic [1:0] {
     RING_LOAD = 2'd0,
