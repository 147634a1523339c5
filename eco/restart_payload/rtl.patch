diff -ruN a/rtl/act_fsm.sv b/rtl/act_fsm.sv
--- a/rtl/act_fsm.sv	2026-12-26 09:17:21.047743915 +0000
+++ b/rtl/act_fsm.sv	2026-12-26 09:17:21.052491690 +0000
@@ -394,7 +394,7 @@
   // signal does not share, and it walked the gain down by 3.5 % in 1.5 ms. The FFE keeps the level instead.
   // It also holds in the exchange, because the unscrambled frames have long runs of one level, whose magnitude
   // is the line's DC gain. The fine gain fell by 7.5 % there in a cold run, which the frozen FFE cannot take up.
-  assign agc_frozen = frozen || (current == ACT_DATA) || (current == ACT_EXCHANGE);
+  assign agc_frozen = frozen || (current == ACT_DATA) || (current == ACT_EXCHANGE) || (warm_run && (current == ACT_TIMING));
 
   // A warm start holds the FFE and keeps the DFE at the stored set through the timing phase.
   // The far end precodes with that stored set, and an equalizer that adapts while the timing is still
diff -ruN a/rtl/pair_top.sv b/rtl/pair_top.sv
--- a/rtl/pair_top.sv	2026-12-26 09:17:21.047230100 +0000
+++ b/rtl/pair_top.sv	2026-12-26 09:17:21.052560613 +0000
@@ -187,7 +187,7 @@
     .timing_enable    (timing_enable),
     .nco_steer        (nco_steer),
     .tx_strobe        (tx_strobe),
-    .restart          (ec_clear || ec_warm),
+    .restart          (ec_clear),
     .tone_carrier     (tone_carrier_rx),
     .rx_symbol_start  (rx_symbol_start),
     .echo_p0          (echo_p0),
