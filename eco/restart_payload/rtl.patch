diff -ruN a/rtl/act_fsm.sv b/rtl/act_fsm.sv
--- a/rtl/act_fsm.sv	2026-12-26 09:39:27.806854813 +0000
+++ b/rtl/act_fsm.sv	2026-12-26 09:39:27.824356707 +0000
@@ -70,6 +70,7 @@
   logic        fresh;
   logic        symbol_tick;
   logic        warm_run;
+  logic        trained;
   logic        tone_seen;
   logic        saving;
   logic        phase_elapsed;
@@ -218,11 +219,18 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       warm_run <= 1'b0;
+      trained <= 1'b0;
       tone_seen <= 1'b0;
       echo_cleared <= 1'b0;
       dfe_cleared <= 1'b0;
       saving <= 1'b0;
     end else begin
+      if (clear_starting) begin
+        trained <= 1'b0;
+      end else if (current == ACT_DATA) begin
+        trained <= 1'b1;
+      end
+
       if (next == ACT_WARM) begin
         warm_run <= 1'b1;
       end else if ((next == ACT_CLEAR) || (next == ACT_IDLE)) begin
@@ -370,9 +378,14 @@
     endcase
   end
 
-  // The timing phase opens in the acquisition gear, and data mode runs in its own narrow gear.
+  // The timing phase opens in the acquisition gear, and data mode runs in its own narrow gear. The timing phase
+  // of a warm start that follows a data mode stays in the data gear: the far end keeps its symbol grid and the
+  // NCO kept following it, while the 2-PAM detector's wider gears pulled the instant off the one the FFE was
+  // trained at (13,000 at the slicer) and wound the integrator some 14,000 units away.
   always_comb begin
-    if ((current == ACT_TIMING) && (block_count < 16'(ACQUIRE_SYMBOLS / 16))) begin
+    if ((current == ACT_TIMING) && warm_run && trained) begin
+      gear_next = GEAR_DATA;
+    end else if ((current == ACT_TIMING) && (block_count < 16'(ACQUIRE_SYMBOLS / 16))) begin
       gear_next = GEAR_ACQUIRE;
     end else if (current == ACT_DATA) begin
       gear_next = GEAR_DATA;
@@ -394,7 +407,11 @@
   // signal does not share, and it walked the gain down by 3.5 % in 1.5 ms. The FFE keeps the level instead.
   // It also holds in the exchange, because the unscrambled frames have long runs of one level, whose magnitude
   // is the line's DC gain. The fine gain fell by 7.5 % there in a cold run, which the frozen FFE cannot take up.
-  assign agc_frozen = frozen || (current == ACT_DATA) || (current == ACT_EXCHANGE);
+  // In the timing phase of a warm start that follows a data mode it holds with the equalizer, which keeps the
+  // level it was trained at. After a reset or a cold start the FFE is at its reset value, and the AGC sets the
+  // level as in a cold timing phase.
+  assign agc_frozen = frozen || (current == ACT_DATA) || (current == ACT_EXCHANGE)
+                    || (warm_run && trained && (current == ACT_TIMING));
 
   // A warm start holds the FFE and keeps the DFE at the stored set through the timing phase.
   // The far end precodes with that stored set, and an equalizer that adapts while the timing is still
diff -ruN a/rtl/ec_top.sv b/rtl/ec_top.sv
--- a/rtl/ec_top.sv	2026-12-26 09:39:27.805438925 +0000
+++ b/rtl/ec_top.sv	2026-12-26 09:39:27.822982220 +0000
@@ -533,6 +533,8 @@
   // one handed out last, while the queue still holds it, and any other the estimate of its own transmit
   // symbol. Where the far end's delay puts the phase-0 instant on a strobe, the timing loop's jitter moves
   // rx_symbol_start to either side of it, and the symbols would take their neighbours' estimates in turn.
+  // The chain also holds over a symbol that got no estimate, as in a warm restore, where a restart of the
+  // chain shifted the stored taps by a symbol against the far end's echo.
   // The next strobe is judged by the length of the last symbol, which SYMBOL_PERIOD sets.
   localparam logic [11:0] STROBE_GUARD = 12'd24;
 
@@ -555,7 +557,7 @@
   assign near_strobe = (strobe_age < STROBE_GUARD)
                      || ({1'b0, strobe_age} + {1'b0, STROBE_GUARD} >= {1'b0, last_period});
   assign follow_tag = handed_tag + 4'd1;
-  assign follow_match = handed_valid && slot_valid[follow_tag[0]] && slot_tag[follow_tag[0]] == follow_tag;
+  assign follow_match = slot_valid[follow_tag[0]] && slot_tag[follow_tag[0]] == follow_tag;
   assign hand_tag = (follow_match && near_strobe) ? follow_tag : current_symbol;
   assign hand_slot = hand_tag[0];
   assign hand_match = taps_ready && slot_valid[hand_slot] && slot_tag[hand_slot] == hand_tag;
diff -ruN a/rtl/eq_ffe.sv b/rtl/eq_ffe.sv
--- a/rtl/eq_ffe.sv	2026-12-26 09:39:27.805662648 +0000
+++ b/rtl/eq_ffe.sv	2026-12-26 09:39:27.823215337 +0000
@@ -14,6 +14,7 @@
   input  logic                       sample_phase,
   input  logic                       enable,
   input  logic [3:0]                 step,
+  input  logic                       clear,
 
   output logic signed [20:0]         z,
   output logic                       z_valid,
@@ -87,6 +88,9 @@
 
   logic signed [COEF_W-1:0] coef_head;
 
+  logic clear_pending;
+  logic clearing;
+
   // sample capture
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -272,12 +276,27 @@
   end
 
   // coefficient bank, loaded during the output and update rounds only
+  // A cold start's clear sets the bank back to its reset value, so that the training does not begin from taps
+  // fitted to the last activation's sampling instant. It waits for IDLE, where the bank is in place and no
+  // update is on its way.
   assign rotate_coef = (state == COMPUTE) || update_valid;
+  assign clearing = (clear || clear_pending) && (state == IDLE);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_pending <= 1'b0;
+    end else if (clearing) begin
+      clear_pending <= 1'b0;
+    end else if (clear) begin
+      clear_pending <= 1'b1;
+    end
+  end
+
   assign coef_head = update_valid ? saturate(17'(coef[OLDEST]) - 17'(update)) : coef[OLDEST];
 
   cell_clock_gate u_coef_gate (
     .clk         (clk),
-    .enable      (rotate_coef || !rst_n),
+    .enable      (rotate_coef || clearing || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (coef_clk)
   );
@@ -287,6 +306,10 @@
       for (int i = 0; i < FFE_TAPS; i++) begin
         coef[i] <= (i == CENTRE_TAP) ? UNITY : '0;
       end
+    end else if (clearing) begin
+      for (int i = 0; i < FFE_TAPS; i++) begin
+        coef[i] <= (i == CENTRE_TAP) ? UNITY : '0;
+      end
     end else begin
       for (int i = 1; i < FFE_TAPS; i++) begin
         coef[i] <= coef[i-1];
diff -ruN a/rtl/eq_top.sv b/rtl/eq_top.sv
--- a/rtl/eq_top.sv	2026-12-26 09:39:27.805846982 +0000
+++ b/rtl/eq_top.sv	2026-12-26 09:39:27.823432200 +0000
@@ -72,6 +72,8 @@
   logic [2:0] off_level_count;
   logic       off_level;
   logic       adapt_hold;
+  logic       off_eighth;
+  logic       eighth_seen;
   logic [3:0] ffe_step_used;
   logic [3:0] dfe_step_used;
 
@@ -131,10 +133,11 @@
   // Far end data seen through the 2-PAM slicer. Once the far end's exchange frame is in, the sequencer raises
   // adapt_guard and the equalizer keeps adapting on the far end's frames, which are scrambled 2-PAM. When the
   // far end starts data mode, its precoded signal puts half of the 2-PAM decisions more than half a level off
-  // (the trained error is some 200 rms against a level of 8192). The first such decision stops the adaptation,
-  // in the same cycle as the update it would have made, and the eighth tells the sequencer that the far end
-  // sends data.
-  assign off_level = guard_held && error_valid && ((error > 16'sd4095) || (error < -16'sd4096));
+  // (the trained error is some 200 rms against a level of 8192), and the eighth of those tells the sequencer
+  // that the far end sends data. The first decision more than an eighth of a level off stops the adaptation,
+  // in the same cycle as the update it would have made. Half a level let the precoded symbols that land near
+  // a level through, and four of their updates moved the DFE enough to lose every payload bit.
+  assign off_level = guard_held && error_valid && ((error > 16'sd4095) || (error < -16'sd4095));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -147,11 +150,23 @@
       if (off_level && (off_level_count != 3'd7)) begin
         off_level_count <= off_level_count + 3'd1;
       end
-      far_data <= (off_level_count == 3'd7);
+      far_data <= far_data || (off_level && (off_level_count == 3'd7));
     end
   end
 
-  assign adapt_hold = guard_held && (off_level || (off_level_count != 3'd0));
+  assign off_eighth = guard_held && error_valid && ((error > 16'sd1023) || (error < -16'sd1023));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      eighth_seen <= 1'b0;
+    end else if (!guard_held) begin
+      eighth_seen <= 1'b0;
+    end else if (off_eighth) begin
+      eighth_seen <= 1'b1;
+    end
+  end
+
+  assign adapt_hold = guard_held && (off_eighth || eighth_seen);
   assign ffe_step_used = adapt_hold ? 4'd0 : ffe_step_held;
   assign dfe_step_used = adapt_hold ? 4'd0 : dfe_step_held;
 
@@ -167,6 +182,7 @@
     .sample_phase       (eq_sample_phase),
     .enable             (receiving),
     .step               (ffe_step_used),
+    .clear              (dfe_clear_request),
     .z                  (z),
     .z_valid            (z_valid),
     .error              (error),
diff -ruN a/rtl/pair_top.sv b/rtl/pair_top.sv
--- a/rtl/pair_top.sv	2026-12-26 09:39:27.806165286 +0000
+++ b/rtl/pair_top.sv	2026-12-26 09:39:27.824432860 +0000
@@ -187,7 +187,7 @@
     .timing_enable    (timing_enable),
     .nco_steer        (nco_steer),
     .tx_strobe        (tx_strobe),
-    .restart          (ec_clear || ec_warm),
+    .restart          (ec_clear),
     .tone_carrier     (tone_carrier_rx),
     .rx_symbol_start  (rx_symbol_start),
     .echo_p0          (echo_p0),
diff -ruN a/rtl/rx_agc.sv b/rtl/rx_agc.sv
--- a/rtl/rx_agc.sv	2026-12-26 09:39:27.805540907 +0000
+++ b/rtl/rx_agc.sv	2026-12-26 09:39:27.823089239 +0000
@@ -65,9 +65,10 @@
   // instead of letting the count run on through its whole range.
   assign interval_last = ({1'b0, interval_count} >= interval_length - 23'd1);
 
-  // Every cold or warm start takes both gains back to their reset values, so that a restart by START trains
-  // as the first activation after reset does. The fine gain rises in the tone and silent echo phases, and kept
-  // from one activation to the next it began each restart higher than the last.
+  // Every cold start takes both gains back to their reset values, so that a restart by START trains as the
+  // first activation after reset does. The fine gain rises in the tone and silent echo phases, and kept from
+  // one activation to the next it began each restart higher than the last. A warm start keeps them, since its
+  // stored FFE was trained at those gains.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       level <= '0;
diff -ruN a/rtl/rx_frontend.sv b/rtl/rx_frontend.sv
--- a/rtl/rx_frontend.sv	2026-12-26 09:39:27.806398273 +0000
+++ b/rtl/rx_frontend.sv	2026-12-26 09:39:27.823900597 +0000
@@ -89,6 +89,7 @@
     .timing_enable    (timing_enable),
     .nco_steer        (nco_steer),
     .tx_strobe        (tx_strobe),
+    .restart          (restart),
     .interp_due       (interp_due),
     .interp_phase     (interp_phase),
     .mu               (mu),
diff -ruN a/rtl/rx_timing.sv b/rtl/rx_timing.sv
--- a/rtl/rx_timing.sv	2026-12-26 09:39:27.806436580 +0000
+++ b/rtl/rx_timing.sv	2026-12-26 09:39:27.823939836 +0000
@@ -26,6 +26,7 @@
   input  logic                timing_enable,
   input  logic                nco_steer,
   input  logic                tx_strobe,
+  input  logic                restart,
 
   // interpolant request
   output logic                interp_due,
@@ -426,9 +427,13 @@
   assign loop_update = filter_valid;
   assign loop_correction = 27'(proportional) + 27'(integrator);
 
+  // A cold start clears the integrator, so that it acquires as after reset rather than from the frequency of
+  // a far end that may have changed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       integrator <= '0;
+    end else if (restart) begin
+      integrator <= '0;
     end else begin
       if (filter_valid) begin
         if (integral_sum > 18'sd32767) begin
