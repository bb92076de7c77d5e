diff -ru a/tb/witham_ite_tb.sv b/tb/witham_ite_tb.sv
--- a/tb/witham_ite_tb.sv
+++ b/tb/witham_ite_tb.sv
@@ -2257,6 +2257,8 @@
         case_install_kept(6'd24);
         fresh_start("response_backpressure");
         case_backpressure();
+        fresh_start("reparent_window");
+        case_reparent_window();
         fresh_start("reparent_root_corrupt");
         case_reparent_fetch_fails(0);
         fresh_start("reparent_root_error_once");
@@ -2547,6 +2549,39 @@
         rsp_ready_percent = saved_ready;
     endtask
 
+    // A FETCH meets its domain's REPARENT in the request queue. Every walk waits on a slow read, so
+    // the FETCH and two misses ahead of it are queued when the REPARENT arrives right behind it. The
+    // REPARENT's fetch of the subtree root takes the first free walk and caches the FETCH's leaf,
+    // and the FETCH leaves the queue only after the pending re-parent register holds its domain.
+    // There it must read as a miss and be answered after the swap commits, so after the REPARENT.
+    task automatic case_reparent_window();
+        longint fetch_id;
+        longint reparent_id;
+
+        slow_walks_setup();
+        flush_roots();
+        create(30, 1, 7);
+        create(31, 2, 8);
+        settle(50);
+
+        u_memory.read_latency = 400;
+        for (int leaf = 1; leaf <= 8; leaf++) begin
+            void'(send(OP_FETCH, 23, leaf * 8 + 2, '0, CHECK_EXACT));
+        end
+        void'(send(OP_FETCH, 31, 3, '0, CHECK_EXACT));
+        void'(send(OP_FETCH, 31, 11, '0, CHECK_EXACT));
+        fetch_id = send(OP_FETCH, 30, 1, '0, CHECK_EXACT);
+        reparent_id = send(OP_REPARENT, 30, 0, {29'd0, 56'd5}, CHECK_EXACT);
+
+        wait_result(fetch_id);
+        wait_result(reparent_id);
+        if (result_rank[fetch_id] < result_rank[reparent_id]) begin
+            fail("FETCH of domain 30 k 1 answered before its REPARENT, from a node cached while the re-parent was pending");
+        end
+        drain();
+        u_memory.read_latency = 40;
+    endtask
+
     // Leaves of a depth-5 domain in one set whose other path nodes stay out of two sets
     function automatic void leaves_in_set(int domain, logic [5:0] set_index, logic [5:0] avoid, int count,
                                           ref int leaf [$]);
