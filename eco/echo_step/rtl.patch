diff -ruN a/rtl/act_fsm.sv b/rtl/act_fsm.sv
--- a/rtl/act_fsm.sv	2026-12-24 22:45:51.537156916 +0000
+++ b/rtl/act_fsm.sv	2026-12-24 22:51:53.967089734 +0000
@@ -43,6 +43,7 @@
   output logic [1:0]        timing_gear,
   output logic [3:0]        echo_step,
   output logic              echo_decided,
+  output logic              phase1_fine,
   output logic [3:0]        ffe_step,
   output logic [3:0]        dfe_step,
   output logic              adapt_guard,
@@ -96,6 +97,7 @@
   logic        echo_frozen;
   logic        echo_decided_next;
   logic        far_frame_in;
+  logic [13:0] data_symbols;
 
   // Done flags are taken on their rising edge, which serves pulse and level
   // handshakes alike.
@@ -297,6 +299,24 @@
     end
   end
 
+  // phase-1 echo step switch, after PHASE1_SWITCH symbols of a cold data mode or at once after a warm start
+  // The block counter stops once a phase's time has run out, so data mode keeps a count of its own.
+  localparam logic [13:0] PHASE1_SWITCH = 14'd12288;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      data_symbols <= 14'd0;
+      phase1_fine <= 1'b0;
+    end else begin
+      if (current != ACT_DATA) begin
+        data_symbols <= 14'd0;
+      end else if (symbol_tick && (data_symbols != PHASE1_SWITCH)) begin
+        data_symbols <= data_symbols + 14'd1;
+      end
+      phase1_fine <= (current == ACT_DATA) && (warm_run || (data_symbols == PHASE1_SWITCH));
+    end
+  end
+
   // phase table
   always_comb begin
     frozen = 1'b0;
diff -ruN a/rtl/act_pair.sv b/rtl/act_pair.sv
--- a/rtl/act_pair.sv	2026-12-24 22:45:51.537214393 +0000
+++ b/rtl/act_pair.sv	2026-12-24 22:45:58.281371219 +0000
@@ -51,6 +51,7 @@
   output logic                   nco_steer,
   output logic [3:0]             echo_step,
   output logic                   echo_decided,
+  output logic                   phase1_fine,
   output logic [3:0]             ffe_step,
   output logic [3:0]             dfe_step,
   output logic                   adapt_guard,
@@ -106,6 +107,7 @@
     .reg_rdata             (reg_rdata),
     .state                 (state),
     .data_mode             (data_mode),
+    .phase1_fine           (phase1_fine),
     .echo_cleared          (echo_cleared),
     .dfe_cleared           (dfe_cleared),
     .strobe_lost           (strobe_lost),
@@ -173,6 +175,7 @@
     .timing_gear      (timing_gear),
     .echo_step        (echo_step),
     .echo_decided     (echo_decided),
+    .phase1_fine      (phase1_fine),
     .ffe_step         (ffe_step),
     .dfe_step         (dfe_step),
     .adapt_guard      (adapt_guard),
diff -ruN a/rtl/act_regs.sv b/rtl/act_regs.sv
--- a/rtl/act_regs.sv	2026-12-24 22:45:51.537263505 +0000
+++ b/rtl/act_regs.sv	2026-12-24 22:45:58.281962107 +0000
@@ -16,6 +16,7 @@
 
   input  logic [3:0]        state,
   input  logic              data_mode,
+  input  logic              phase1_fine,
   input  logic              echo_cleared,
   input  logic              dfe_cleared,
   input  logic              strobe_lost,
@@ -218,7 +219,7 @@
 
   // read back
   assign ctrl_value = {10'd0, afe_enable, save_request, pam32, warm, role, start};
-  assign status_value = {4'd0, eq_lock, dfe_cleared, echo_cleared, tone_present,
+  assign status_value = {3'd0, phase1_fine, eq_lock, dfe_cleared, echo_cleared, tone_present,
                          converged_valid, strobe_lost, data_mode, timing_lock, state};
   assign tone_ctrl_value = {11'd0, dpsk_send, tone_carrier, send_tones};
   assign tone_status_value = {6'd0, dpsk_busy, tone_present, 3'd0, tone_bit_count};
diff -ruN a/rtl/ec_top.sv b/rtl/ec_top.sv
--- a/rtl/ec_top.sv	2026-12-24 22:45:51.538042917 +0000
+++ b/rtl/ec_top.sv	2026-12-24 22:45:58.285413218 +0000
@@ -39,6 +39,8 @@
   // control from the sequencer
   input  logic [3:0]             echo_step,
   input  logic                   echo_decided,
+  input  logic                   data_mode,
+  input  logic                   phase1_fine,
   input  logic                   clear_request,
   input  logic                   save_request,
   input  logic                   warm_request,
@@ -90,6 +92,7 @@
   logic                   pass_write1;
   logic [3:0]             pass_step;
   logic [3:0]             pass_step1;
+  logic [4:0]             phase1_extra;
   logic [4:0]             phase1_shift;
   logic [3:0]             phase1_step;
   logic [SIGNAL_W-1:0]    pass_error0;
@@ -254,9 +257,13 @@
   // While phase 0 takes the slicer error, phase 1 takes its residual less the far end's signal interpolated
   // from the phase-0 residuals around it. What is left of the far signal is uncorrelated with our symbols but
   // still about the size of the echo, so phase 1 steps PHASE1_EXTRA places finer, clamped at the slowest step.
+  // Data mode starts PHASE1_COARSE places finer and moves to PHASE1_FINE once the sequencer says so.
   localparam logic [4:0] PHASE1_EXTRA = 5'd3;
+  localparam logic [4:0] PHASE1_COARSE = 5'd2;
+  localparam logic [4:0] PHASE1_FINE = 5'd5;
 
-  assign phase1_shift = 5'(echo_step) + PHASE1_EXTRA;
+  assign phase1_extra = phase1_fine ? PHASE1_FINE : data_mode ? PHASE1_COARSE : PHASE1_EXTRA;
+  assign phase1_shift = 5'(echo_step) + phase1_extra;
   assign phase1_step = !echo_decided ? echo_step : phase1_shift[4] ? 4'd15 : phase1_shift[3:0];
 
   // Pass settings are taken at the strobe. A warm request without a valid
diff -ruN a/rtl/pair_top.sv b/rtl/pair_top.sv
--- a/rtl/pair_top.sv	2026-12-24 22:45:51.539017885 +0000
+++ b/rtl/pair_top.sv	2026-12-24 22:45:58.284089486 +0000
@@ -108,6 +108,7 @@
   logic                   nco_steer;
   logic [3:0]             echo_step;
   logic                   echo_decided;
+  logic                   phase1_fine;
   logic [SIGNAL_W-1:0]    echo_error;
   logic                   echo_error_valid;
   logic [3:0]             ffe_step;
@@ -225,6 +226,8 @@
     .decided_error_valid (echo_error_valid),
     .echo_step         (echo_step),
     .echo_decided      (echo_decided),
+    .data_mode         (data_mode),
+    .phase1_fine       (phase1_fine),
     .clear_request     (ec_clear),
     .save_request      (ec_save),
     .warm_request      (ec_warm),
@@ -353,6 +356,7 @@
     .nco_steer             (nco_steer),
     .echo_step             (echo_step),
     .echo_decided          (echo_decided),
+    .phase1_fine           (phase1_fine),
     .ffe_step              (ffe_step),
     .dfe_step              (dfe_step),
     .adapt_guard           (adapt_guard),
