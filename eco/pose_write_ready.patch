Functional ECO of release 1.8: the pose store's pending write register takes
the next trajectory word in every cycle in which no sequencer read wins a
pose buffer, which is also the cycle in which its own word is written, so
that the west stream waits only while reads win. Applied with patch -p1,
after eco/sram_shift_guard.patch, to a copy of rtl/ by
flow/crake_oce_eco/rules.mk, grade/rules.mk and flow/crake_oce_12tile/rules.mk.

--- a/rtl/crake_pose_store.v
+++ b/rtl/crake_pose_store.v
@@ -29,7 +29,12 @@
     wire [1:0] read_now;
     wire       write_now = write_pending && read_now == 2'b00;
 
-    assign write_ready = !write_pending;
+    // A read wins a buffer in any cycle in which a row asks and holds no grant.
+    // In every other cycle the pending word, if any, goes to the buffers, so the
+    // register takes the next word then.
+    wire read_wins = |(read_request & ~read_grant);
+
+    assign write_ready = !write_pending || !read_wins;
 
     always @(posedge clk) begin
         if (!rst_n)
@@ -40,9 +45,9 @@
             write_pending <= 1'b0;
     end
 
-    // Load the write while none is pending, so the enable comes from a register
+    // Load the next write whenever the register is ready
     always @(posedge clk) begin
-        if (!write_pending) begin
+        if (write_ready) begin
             pending_address <= write_address;
             pending_data <= write_data;
         end
