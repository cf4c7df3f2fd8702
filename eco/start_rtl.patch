diff --git b/rtl/pasid_lookup.sv a/rtl/pasid_lookup.sv
index b9419c3..325e600 100644
--- b/rtl/pasid_lookup.sv
+++ a/rtl/pasid_lookup.sv
@@ -229,23 +229,6 @@ module pasid_lookup
   assign replay_go = open_slot && !walk_busy && replay_valid && outq_can_reserve;
   assign intake_go = open_slot && !walk_busy && !replay_valid && intake_avail && park_can_reserve && outq_can_reserve;
 
-  // A response decides in its cycle 7. A fill of its handle admitted in the
-  // response's cycle 6, now in cycle 3, or admitted in this cycle carries a
-  // completion that may be older than the response, and it has read the
-  // tags after the response's write. Such a fill is made stale here, as a
-  // flush makes the fills in the pipeline stale: it reaches the decision
-  // without writing the table.
-  logic                rsp_decided;
-  logic [HANDLE_W-1:0] rsp_decided_handle;
-  logic                rsp_stale3;
-  logic                rsp_stale4;
-
-  assign rsp_decided        = dec_valid && dec_op == OP_RESPONSE;
-  assign rsp_decided_handle = dec_desc[D_HANDLE_LSB +: HANDLE_W];
-  assign rsp_stale3         = rsp_decided && fill_ready && fill_handle == rsp_decided_handle;
-  assign rsp_stale4         = rsp_decided && s3_valid && s3_op == OP_FILL
-                           && s3_rmw[HANDLE_W-1:0] == rsp_decided_handle;
-
   assign replay_take  = replay_go;
   assign intake_take  = intake_go;
   assign park_reserve = intake_go;
@@ -261,7 +244,7 @@ module pasid_lookup
       s3_queue <= '0;
     end else begin
       s3_valid <= rmw_go || flush_go || replay_go || intake_go;
-      s3_stale <= cfg_flush || (retry && s6_stale) || rsp_stale3;
+      s3_stale <= cfg_flush || (retry && s6_stale);
       s3_entry <= replay_entry;
       s3_queue <= replay_queue;
       if (retry) begin
@@ -369,7 +352,7 @@ module pasid_lookup
       s4_set_near   <= '0;
     end else begin
       s4_valid      <= s3_valid && s3_op != OP_FLUSH;
-      s4_stale      <= s3_stale || cfg_flush || rsp_stale4;
+      s4_stale      <= s3_stale || cfg_flush;
       s4_op         <= s3_op;
       s4_desc       <= c3_desc;
       s4_queue      <= s3_op == OP_INTAKE ? intake_queue : s3_queue;
@@ -725,12 +708,6 @@ module pasid_lookup
   a_hold_refill: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
     s6_valid && s6_op == OP_FILL |-> !fill_held[fill_index6]);
 
-  // A response decides with no fill or response in cycles 4 to 6, so the
-  // fills admitted after it are in cycle 3 or in admission, where the two
-  // response marks reach them.
-  a_rsp_marks_reach: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
-    rsp_decided |-> !(s4_valid && is_rmw(s4_op)) && !(s5_valid && is_rmw(s5_op)) && !(s6_valid && is_rmw(s6_op)));
-
   // fills and responses are written only unflagged, so they never retry
   // after their own write
   assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) s6_write |-> !s6_conflict);
diff --git b/rtl/pasid_miss.sv a/rtl/pasid_miss.sv
index fa8e13d..784bbe8 100644
--- b/rtl/pasid_miss.sv
+++ a/rtl/pasid_miss.sv
@@ -221,13 +221,10 @@ module pasid_miss
     assign completed = cpl_hit && cpl_index == FETCH_W'(f);
     assign dropped   = (completed && stale_flag[f]) || (state[f] == F_DONE && stale_flag[f]);
     assign unheld    = state[f] == F_HELD && !hold[f];
-    // A response operation carries its fault's handle in the match field.
-    // It also marks an entry whose fill the lookup has taken, which the
-    // lookup then keeps from the table, so that no later miss joins it. The
-    // flag of such an entry ends when its fill decides.
-    assign marked    = (stale && same_handle[f] && state[f] != F_FREE && state[f] != F_HELD)
-                    || (flush && state[f] != F_FREE && state[f] != F_FILLING && state[f] != F_HELD
-                        && !(fill_fire && fill_index == FETCH_W'(f)));
+    // a response operation carries its fault's handle in the match field
+    assign marked    = ((stale && same_handle[f]) || flush)
+                    && state[f] != F_FREE && state[f] != F_FILLING && state[f] != F_HELD
+                    && !(fill_fire && fill_index == FETCH_W'(f));
     assign woken[f]  = aborted || dropped || unheld;
 
     always_ff @(posedge clk) begin
@@ -276,8 +273,7 @@ module pasid_miss
           // the entry stays taken while the fill's waiters hold its way
           F_FILLING: begin
             if (release_valid && release_index == FETCH_W'(f)) begin
-              state[f]      <= F_HELD;
-              stale_flag[f] <= 1'b0;
+              state[f] <= F_HELD;
             end
           end
           default: begin
@@ -332,7 +328,7 @@ module pasid_miss
     a_state_legal: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
       state[f] <= F_HELD);
     a_stale_state: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
-      stale_flag[f] |-> state[f] != F_FREE && state[f] != F_HELD);
+      stale_flag[f] |-> state[f] != F_FREE && state[f] != F_FILLING && state[f] != F_HELD);
     a_hold_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
       hold[f] |-> state[f] == F_HELD);
     a_sending_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
