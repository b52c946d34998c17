diff -ruN a/rtl/mdu.v b/rtl/mdu.v
--- a/rtl/mdu.v
+++ b/rtl/mdu.v
@@ -57,6 +57,8 @@
     wire [15:0] cfg_rc_target;
     wire [15:0] cfg_r_inv;
     wire [15:0] cfg_avg_act;
+    wire cfg_fixed_enable;
+    wire [4:0] cfg_fixed_code;
     wire rc_full_i_load;
     wire rc_full_p_load;
     wire [23:0] rc_full_wdata;
@@ -280,6 +282,8 @@
         .cfg_rc_target (cfg_rc_target),
         .cfg_r_inv (cfg_r_inv),
         .cfg_avg_act (cfg_avg_act),
+        .cfg_fixed_enable (cfg_fixed_enable),
+        .cfg_fixed_code (cfg_fixed_code),
         .rc_full_i_load (rc_full_i_load),
         .rc_full_p_load (rc_full_p_load),
         .rc_full_wdata (rc_full_wdata),
@@ -627,6 +631,8 @@
         .cfg_rc_target (cfg_rc_target),
         .cfg_r_inv (cfg_r_inv),
         .cfg_avg_act (cfg_avg_act),
+        .cfg_fixed_enable (cfg_fixed_enable),
+        .cfg_fixed_code (cfg_fixed_code),
         .rc_full_i_load (rc_full_i_load),
         .rc_full_p_load (rc_full_p_load),
         .rc_full_wdata (rc_full_wdata),
diff -ruN a/rtl/mdu_decide.v b/rtl/mdu_decide.v
--- a/rtl/mdu_decide.v
+++ b/rtl/mdu_decide.v
@@ -11,6 +11,8 @@
     input  wire [15:0] cfg_rc_target,
     input  wire [15:0] cfg_r_inv,
     input  wire [15:0] cfg_avg_act,
+    input  wire        cfg_fixed_enable,
+    input  wire [4:0]  cfg_fixed_code,
     input  wire        rc_full_i_load,
     input  wire        rc_full_p_load,
     input  wire [23:0] rc_full_wdata,
@@ -460,7 +462,7 @@
         product_high <= fullness[22:0] * factor[13:7];
         negative6 <= fullness[23];
         scale7 <= negative6 ? 13'd0 : product[36:24];
-        code8 <= cfg_q_scale_type ? code_table[clipped] : clipped;
+        code8 <= cfg_fixed_enable ? cfg_fixed_code : (cfg_q_scale_type ? code_table[clipped] : clipped);
     end
 
     // The record register must be free when a decision lands
diff -ruN a/rtl/mdu_regs.v b/rtl/mdu_regs.v
--- a/rtl/mdu_regs.v
+++ b/rtl/mdu_regs.v
@@ -29,6 +29,8 @@
     output wire [15:0] cfg_rc_target,
     output wire [15:0] cfg_r_inv,
     output wire [15:0] cfg_avg_act,
+    output wire        cfg_fixed_enable,
+    output wire [4:0]  cfg_fixed_code,
     output wire        rc_full_i_load,
     output wire        rc_full_p_load,
     output wire [23:0] rc_full_wdata,
@@ -111,6 +113,8 @@
         .cfg_rc_target    (cfg_rc_target),
         .cfg_r_inv        (cfg_r_inv),
         .cfg_avg_act      (cfg_avg_act),
+        .cfg_fixed_enable (cfg_fixed_enable),
+        .cfg_fixed_code   (cfg_fixed_code),
         .rc_full_i_load   (rc_full_i_load),
         .rc_full_p_load   (rc_full_p_load),
         .rc_full_wdata    (rc_full_wdata),
diff -ruN a/rtl/mdu_regs_apb.v b/rtl/mdu_regs_apb.v
--- a/rtl/mdu_regs_apb.v
+++ b/rtl/mdu_regs_apb.v
@@ -63,7 +63,7 @@
     wire aligned = (paddr[1:0] == 2'b00);
     wire status_hit = aligned & (paddr[11:2] == 10'h010);
     wire enable_hit = aligned & (paddr[11:2] == 10'h011);
-    wire register_hit = aligned & (paddr[11:6] == 6'd0) & (paddr[5:2] != 4'hF);
+    wire register_hit = aligned & (paddr[11:6] == 6'd0);
     wire table_hit = aligned & (paddr[11:9] == 3'b010);
     wire core_hit = register_hit | table_hit;
     wire local_hit = status_hit | enable_hit;
diff -ruN a/rtl/mdu_regs_core.v b/rtl/mdu_regs_core.v
--- a/rtl/mdu_regs_core.v
+++ b/rtl/mdu_regs_core.v
@@ -27,6 +27,8 @@
     output reg  [15:0] cfg_rc_target,
     output reg  [15:0] cfg_r_inv,
     output reg  [15:0] cfg_avg_act,
+    output reg         cfg_fixed_enable,
+    output reg  [4:0]  cfg_fixed_code,
     output reg         rc_full_i_load,
     output reg         rc_full_p_load,
     output wire [23:0] rc_full_wdata,
@@ -70,6 +72,7 @@
     localparam [3:0] INDEX_FIELD_COST = 4'd12;
     localparam [3:0] INDEX_ACT_SUM = 4'd13;
     localparam [3:0] INDEX_MB_COUNT = 4'd14;
+    localparam [3:0] INDEX_RC_FIXED = 4'd15;
 
     wire        request;
 
@@ -93,6 +96,8 @@
     reg  [15:0] rc_target;
     reg  [15:0] r_inv;
     reg  [15:0] avg_act;
+    reg         fixed_enable;
+    reg  [4:0]  fixed_code;
 
     reg  [31:0] read_value;
     reg         register_error;
@@ -100,7 +105,9 @@
     wire [7:0]  revision;
 
     // Revision bits of ID, each from its own tie cell
-    mdu_rev_id u_rev (
+    mdu_rev_id #(
+        .REVISION (8'h02)
+    ) u_rev (
         .revision (revision)
     );
 
@@ -148,6 +155,7 @@
             INDEX_FIELD_COST: read_value = field_cost;
             INDEX_ACT_SUM:    read_value = act_sum;
             INDEX_MB_COUNT:   read_value = {16'd0, mb_count};
+            INDEX_RC_FIXED:   read_value = {26'd0, table_access ? 6'd0 : {fixed_enable, fixed_code}};
             default:          read_value = 32'd0;
         endcase
     end
@@ -164,7 +172,6 @@
             INDEX_FIELD_COST: register_error = write_copy;
             INDEX_ACT_SUM:    register_error = write_copy;
             INDEX_MB_COUNT:   register_error = write_copy;
-            4'd15:            register_error = 1'b1;
             default:          register_error = 1'b0;
         endcase
     end
@@ -281,6 +288,8 @@
             rc_target <= 16'd0;
             r_inv <= 16'd0;
             avg_act <= 16'd0;
+            fixed_enable <= 1'b0;
+            fixed_code <= 5'd0;
         end else if (register_write) begin
             case (index)
                 INDEX_PIC_CONFIG: begin
@@ -308,6 +317,10 @@
                 INDEX_RC_AVG_ACT: begin
                     avg_act <= wdata_copy[15:0];
                 end
+                INDEX_RC_FIXED: begin
+                    fixed_enable <= wdata_copy[5];
+                    fixed_code <= wdata_copy[4:0];
+                end
                 default: begin
                 end
             endcase
@@ -342,6 +355,8 @@
             cfg_rc_target <= 16'd0;
             cfg_r_inv <= 16'd0;
             cfg_avg_act <= 16'd0;
+            cfg_fixed_enable <= 1'b0;
+            cfg_fixed_code <= 5'd0;
         end else if (start) begin
             cfg_p_picture <= p_picture;
             cfg_alt_scan <= alt_scan;
@@ -356,6 +371,8 @@
             cfg_rc_target <= rc_target;
             cfg_r_inv <= r_inv;
             cfg_avg_act <= avg_act;
+            cfg_fixed_enable <= fixed_enable;
+            cfg_fixed_code <= (fixed_code == 5'd0) ? 5'd1 : fixed_code;
         end
     end
 
