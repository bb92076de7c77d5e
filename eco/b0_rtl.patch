diff -ru a/rtl/witham_node_cache.v b/rtl/witham_node_cache.v
--- a/rtl/witham_node_cache.v
+++ b/rtl/witham_node_cache.v
@@ -23,7 +23,7 @@
     input  wire [55:0]  response_value_in,
     input  wire [55:0]  set_value,
 
-    // pending re-parent register, for the domain compare of a later revision's hit term
+    // pending re-parent register, for the domain compare in the hit term of request lookups
     input  wire         reparent_pending,
     input  wire [9:0]   reparent_domain,
 
@@ -175,6 +175,7 @@
     reg  [2:0]  tg_slot;
     reg  [1:0]  tg_status;
     reg  [5:0]  tg_set;
+    reg         tg_reparent_match;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -193,6 +194,7 @@
         tg_slot <= lk_slot;
         tg_status <= lk_status;
         tg_set <= lk_set;
+        tg_reparent_match <= lk_domain == reparent_domain;
     end
 
     assign tg_lookup = tg_valid && (tg_kind == KIND_REQUEST || tg_kind == KIND_REPLAY);
@@ -208,6 +210,15 @@
     assign tg_line_tag = {tg_top_q, tg_domain_q, tg_height_q, tg_index_q[19:6]};
     assign tg_compares = tg_valid && tg_kind != KIND_RESPONSE && tg_kind != KIND_SCAN;
 
+    // Request lookups (requests and replays) of the domain being re-parented miss in every way until
+    // the swap commits, while probes and write-back increments keep the plain hit term, so the
+    // re-parent still finds its own nodes. A way hits only on the lookup's own domain, which therefore
+    // stands in for the tag's. The compare is made in LK, and the miss joins tg_compares at the
+    // way-hit flops, so no gate is added after the tag compare.
+    wire tg_reparent_miss;
+
+    assign tg_reparent_miss = tg_lookup && reparent_pending && tg_reparent_match;
+
     wire [3:0] tg_way_valid;
     wire [3:0] tg_way_pending;
 
@@ -295,7 +306,7 @@
             da_way_hit <= 4'b0000;
         end else begin
             da_valid <= tg_valid;
-            da_way_hit <= {hit_term_way3, hit_term_way2, hit_term_way1, hit_term_way0} & {4{tg_compares}};
+            da_way_hit <= {hit_term_way3, hit_term_way2, hit_term_way1, hit_term_way0} & {4{tg_compares && !tg_reparent_miss}};
         end
         da_kind <= tg_kind;
         da_increment_q <= tg_increment;
diff -ru a/rtl/witham_walker.v b/rtl/witham_walker.v
--- a/rtl/witham_walker.v
+++ b/rtl/witham_walker.v
@@ -156,7 +156,7 @@
     output wire [55:0]  response_value,
     output wire [55:0]  set_value,
     output reg          reparent_pending,
-    output reg  [9:0]   reparent_domain
+    output wire [9:0]   reparent_domain
 );
 
     localparam KIND_REQUEST   = 3'd0;
@@ -1772,6 +1772,12 @@
     assign response_value = packet_opcode == OPCODE_CREATE ? {40'd0, packet_entry[27:12]}
                           : packet_opcode == OPCODE_KEY ? {50'd0, packet_payload[5:0]} : packet_payload;
     assign set_value = spill_entry_done ? {28'd0, spill_entry[27:0]} : spill_root;
+
+    // The packet's domain is the register's domain field. It is loaded when the packet is latched,
+    // several cycles before reparent_pending can rise, and held until after it falls, so the node
+    // cache may compare it a stage early.
+    assign reparent_domain = packet_domain;
+
     assign port_hold = list_nonempty[LIST_NOWALK] || (push_q_valid && push_q_list == LIST_NOWALK) || concat_request;
 
     // combinational requests of each sequencer state
@@ -2185,7 +2191,6 @@
             writeback_pad_wait <= 1'b0;
             writeback_mac_wait <= 1'b0;
             reparent_pending <= 1'b0;
-            reparent_domain <= 10'd0;
         end else begin
             if (concat_done) begin
                 concat_request <= 1'b0;
@@ -2845,7 +2850,6 @@
                         search_clean <= 1'b1;
                         if (rs_result_hit) begin
                             reparent_pending <= 1'b1;
-                            reparent_domain <= packet_domain;
                             step <= state_hot(STEP_DFS_STEP);
                         end else begin
                             step <= state_hot(STEP_RP_FETCH);
