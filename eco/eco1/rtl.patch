diff -ru a/rtl/l2s.sv b/rtl/l2s.sv
--- a/rtl/l2s.sv
+++ b/rtl/l2s.sv
@@ -360,10 +360,11 @@
 
   assign port_class[CLASS_READ]        = xbar_req_op == OP_READ;
   assign port_class[CLASS_WRITE]       = xbar_req_op == OP_WRITE;
-  assign port_class[CLASS_CONFIG]      = port_config & (port_kind <= CONFIG_WALK_START);
+  assign port_class[CLASS_CONFIG]      = port_config & (port_kind <= CONFIG_FILTER_OFF);
   assign port_class[CLASS_DEFERRED]    = port_config & ((port_kind == CONFIG_WAY_DISABLE) | (port_kind == CONFIG_WALK_START));
   assign port_class[CLASS_WAITS_WALK]  = port_config & ((port_kind == CONFIG_EPOCH) | (port_kind == CONFIG_WAY_DISABLE));
-  assign port_class[CLASS_WAITS_CLEAR] = port_config & ((port_kind == CONFIG_EPOCH) | (port_kind == CONFIG_WALK_START));
+  assign port_class[CLASS_WAITS_CLEAR] = port_config & ((port_kind == CONFIG_EPOCH) | (port_kind == CONFIG_WALK_START)
+                                                        | (port_kind == CONFIG_FILTER_OFF));
 
   for (genvar entry = 0; entry < 2; entry++) begin : g_south
     logic capture;
diff -ru a/rtl/l2s_epoch_ctrl.sv b/rtl/l2s_epoch_ctrl.sv
--- a/rtl/l2s_epoch_ctrl.sv
+++ b/rtl/l2s_epoch_ctrl.sv
@@ -83,6 +83,7 @@
   logic [2:0]   own_q;
   logic         own_valid_q;
   logic [3:0]   way_disable_q;
+  logic         filter_off_q;
   logic [347:0] seeds_next_q;
   logic [347:0] seeds_filter_q [2];
   logic [1:0]   trusted_q;
@@ -113,6 +114,7 @@
   logic       apply_seeds;
   logic       apply_disable;
   logic       apply_walk;
+  logic       apply_filter_off;
   logic       ending_filter;
   logic       ending_trusted;
   logic       freeze_now;
@@ -122,6 +124,7 @@
   assign apply_seeds   = config_apply & (config_kind == CONFIG_SEEDS);
   assign apply_disable = config_apply & (config_kind == CONFIG_WAY_DISABLE);
   assign apply_walk    = config_apply & (config_kind == CONFIG_WALK_START);
+  assign apply_filter_off = config_apply & (config_kind == CONFIG_FILTER_OFF);
 
   // The walk of epoch E+1 probes the filter that gathered epoch E. It freezes
   // that filter even when it is untrusted, so that notices of epoch E+2 wait
@@ -188,6 +191,7 @@
       own_q         <= '0;
       own_valid_q   <= 1'b0;
       way_disable_q <= '0;
+      filter_off_q  <= 1'b0;
       walk_id_q     <= '0;
     end else begin
       if (apply_own) begin
@@ -205,6 +209,9 @@
       if (apply_disable) begin
         way_disable_q <= config_data[CONFIG_VALUE_LSB +: 4];
       end
+      if (apply_filter_off) begin
+        filter_off_q <= config_data[CONFIG_VALUE_LSB];
+      end
       if (apply_walk | apply_disable) begin
         walk_id_q <= config_id;
       end
@@ -289,8 +296,10 @@
         freeze_request_q <= ~freeze_request_q;
       end
 
-      // An epoch set by configuration leaves the filters' parities meaningless
-      if (apply_epoch) begin
+      // An epoch set by configuration leaves the filters' parities meaningless.
+      // A change of the filter-off state distrusts both filters, so that the
+      // two walks after it clear all.
+      if (apply_epoch | apply_filter_off) begin
         trusted_q <= 2'b00;
       end
       if (apply_disable) begin
@@ -322,10 +331,12 @@
         done_valid_q <= 1'b0;
       end
 
-      // Clear acknowledged: the filter is open again with its seeds
+      // Clear acknowledged: the filter is open again with its seeds. With the
+      // filter-off state set it gathers notices but stays untrusted; the walk
+      // start reads only the trusted bits.
       if (clear_acked) begin
         clear_pending_q           <= 1'b0;
-        trusted_q[clear_select_q] <= 1'b1;
+        trusted_q[clear_select_q] <= ~filter_off_q;
       end
 
       // A notice domain in reset loses both filters; the toggles restart from zero.
diff -ru a/rtl/l2s_pkg.sv b/rtl/l2s_pkg.sv
--- a/rtl/l2s_pkg.sv
+++ b/rtl/l2s_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [3:0] CONFIG_SEEDS       = 4'd2;
   localparam logic [3:0] CONFIG_WAY_DISABLE = 4'd3;
   localparam logic [3:0] CONFIG_WALK_START  = 4'd4;
+  localparam logic [3:0] CONFIG_FILTER_OFF  = 4'd5;
 
   // Request class, decoded when a request is taken in
   localparam int CLASS_READ        = 0;
