diff -ruN a/tb/cierzo_tb.sv b/tb/cierzo_tb.sv
--- a/tb/cierzo_tb.sv	2026-12-26 09:17:21.047888941 +0000
+++ b/tb/cierzo_tb.sv	2026-12-26 09:17:21.052690766 +0000
@@ -2704,9 +2704,14 @@
   task automatic sweep_warm(int round, bit stu_r, bit use_pam16, int line_index, logic [15:0] control,
                             output bit reached);
     logic [31:0] dfe_words [0:63];
+    real far_next;
+    real far_ppm;
     watchdog_end = $realtime + WATCHDOG_NS;
     for (int k = 0; k < 64 + no_unroll; k++) mem_read(0, RAM_DFE, k, dfe_words[k]);
-    setup_line(0, stu_r ? 0 : 1, 0.0);
+    far_next = next_symbol_ns[0];
+    far_ppm = ppm[0];
+    setup_line(0, stu_r ? 0 : 1, far_ppm);
+    next_symbol_ns[0] = far_next;
     load_line(0, line_words[line_index]);
     pam32[0] = !use_pam16;
     set_precoder_from_dfe(0, dfe_words);
