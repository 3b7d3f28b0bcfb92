--- a/rtl/bicm_cfg.sv
+++ b/rtl/bicm_cfg.sv
@@ -43,8 +43,8 @@ module bicm_cfg (
   localparam int MODS = 4;
   localparam int COEFS = 6;
 
-  // ECO 1 sets bit 4 of ID in every revision
-  localparam logic [31:0] ID_ECO = 32'h0000_0010;
+  // ECO 1 sets bit 4 of ID and ECO 3 bit 5, in every revision
+  localparam logic [31:0] ID_ECO = 32'h0000_0030;
 
   // coefficient slots within a modulation
   localparam int SLOT_ROT_C = 0;
@@ -355,6 +355,19 @@ module bicm_cfg (
     end
   end
 
+  // Flag a frame rejected at the count's limit
+  // The flag restarts with the count, so a frame rejected in the fetch cycle
+  // leaves it clear.
+  logic dropped_overflow;
+
+  always_ff @(posedge clk) begin
+    if (reset || dropped_fetch) begin
+      dropped_overflow <= 1'b0;
+    end else if (drop && dropped_count == 16'hffff) begin
+      dropped_overflow <= 1'b1;
+    end
+  end
+
   // Return read data
   // cfg_rdata has no reset and changes only with a new access, so read data
   // that crosses with an acknowledge stays valid through a core reset.
@@ -379,7 +392,7 @@ module bicm_cfg (
       register_rdata = ID_VALUE | ID_ECO;
     end
     if (hit_dropped) begin
-      register_rdata = {16'h0000, dropped_count};
+      register_rdata = {15'h0000, dropped_overflow, dropped_count};
     end
     if (hit_rot || hit_pre) begin
       register_rdata = {{16{access_coef[15]}}, access_coef};
