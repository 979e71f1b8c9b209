Reset pairing ECO: the active parameter set is reset from a cfg_clk register of both
resets, and the bench's reset_min run pairs the two resets at their minimum lengths.

--- a/rtl/ltm_regs.v
+++ b/rtl/ltm_regs.v
@@ -287,15 +287,18 @@
         end
     end
 
-    // cfg_rst_n as seen from clk
-    reg cfg_reset_seen;
+    // Both resets sampled on one cfg_clk edge. The active set takes its
+    // reset values only when both are low on such an edge, so a pair of
+    // resets that meet on no cfg_clk edge keeps the committed set.
+    reg reset_pair;
 
     always @(posedge cfg_clk) begin
-        cfg_reset_seen <= cfg_rst_n;
+        reset_pair <= ~rst_n & ~cfg_rst_n;
     end
 
-    // Active set, copied at a frame start while COMMIT is set. It takes its
-    // reset values only when both resets are low together.
+    // Active set, copied at a frame start while COMMIT is set. The reset
+    // acts on the clk edges after the shared cfg_clk edge, before the first
+    // frame start that the core reset allows.
     reg [11:0] active_curve [0:SEGMENTS];
 
     wire copy;
@@ -303,7 +306,7 @@
     assign copy = frame_start & commit;
 
     always @(posedge clk) begin
-        if (!rst_n && !cfg_reset_seen) begin
+        if (reset_pair) begin
             width   <= WIDTH_RESET;
             height  <= HEIGHT_RESET;
             epsilon <= EPSILON_RESET;
--- a/tb/birdwing_ltm_tb.sv
+++ b/tb/birdwing_ltm_tb.sv
@@ -771,7 +771,8 @@
   function automatic void model_clk(longint n, bit rstp, bit rstc, bit cfg_edge,
                                     bit v, logic [19:0] d, bit u, bit l, int tag);
     if (!rstp) begin
-      if (!rstc) active_reset();
+      // both resets count as together only where a cfg_clk edge samples them
+      if (cfg_edge && !rstc) active_reset();
       core_reset(n);
       return;
     end
@@ -2111,6 +2112,45 @@
       commit_config(C_DEFAULT, 16, 16);
       void'(sched_frame(I_TEX, 0, 22));
     end
+
+    // both at their minimum one after the other, cfg_rst_n on the cfg_clk edges rc and rc+2 and
+    // rst_n from rc+k. At -3 and 2 they share one cfg_clk edge and the active set takes its reset
+    // values. At -4, 3 and 4 they share none (at 3 both pins are low on the clk-only edge rc+3),
+    // and the committed set stays.
+    ks = '{-4, -3, 2, 3, 4};
+    foreach (ks[i]) begin
+      k = ks[i];
+      note($sformatf("rst_n %0d clocks from cfg_rst_n", k));
+      commit_config((k % 2 == 0) ? C_STRONG : C_DARK, 16, 16);
+      void'(sched_frame(I_TEX, 0, 22));
+      wait_drain();
+      rc = cfg_edge_at_or_after(cyc + 20);
+      r = rc + k;
+      fork
+        core_reset_at(r, 4);
+        cfg_reset_at(rc, 2);
+      join
+      nxt_sof = (r > rc) ? r + 4 : rc + 4;
+      last_drain = nxt_sof;
+      if (k >= -3 && k <= 2) check_reset_set(8);
+      else void'(sched_frame(I_TEX, 1, 22));
+    end
+
+    // sharing only the last edge of rst_n, the first frame on the first edge after it
+    commit_config(C_STRONG, 16, 16);
+    void'(sched_frame(I_TEX, 0, 22));
+    wait_drain();
+    rc = cfg_edge_at_or_after(cyc + 20);
+    s = rc + 1;
+    push_frame(s, I_SCENE, 0, 518, 0, 1, 8);
+    fork
+      core_reset_at(rc - 3, 4);
+      cfg_reset_at(rc, 2);
+    join
+    r = s + 7 * 518 + 45 + 512 + 10;
+    core_reset_at(r, 4);
+    nxt_sof = r + 4;
+    last_drain = r + 4;
     wait_drain();
     expect_status(0, "end of run");
   endtask
