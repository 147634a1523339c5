diff -ruN a/tb/cierzo_tb.sv b/tb/cierzo_tb.sv
--- a/tb/cierzo_tb.sv	2026-12-26 09:41:46.123478850 +0000
+++ b/tb/cierzo_tb.sv	2026-12-26 09:41:46.129203094 +0000
@@ -2624,7 +2624,8 @@
   // every activation
   // +restarts=N restarts follow the first activation, each by +restart=strobe (strobes stopped for 20 us, then
   // START cleared), start (START cleared alone), soft (strobes stopped, then a soft reset of the pair) or warm
-  // (SAVE in data mode, strobes stopped and START cleared, then a warm start).
+  // (SAVE in data mode, START cleared, then a warm start with the far end on its own symbol grid and clock,
+  // precoding with the DFE words read after the stop).
   // +phase=F puts the far end's first symbol F symbols late and each restart moves it by 0.37 symbol more.
   // +role_r, +pam16, +own_end and +line=N choose the pair's role, TC-PAM16, a far end that waits for our data
   // and the line.
@@ -2704,9 +2705,14 @@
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
@@ -2750,12 +2756,12 @@
         wait_status_bit(0, ST_CONVERGED, 1, 50.0, converged);
         check(converged, $sformatf("round %0d converged valid after save", round - 1), "PAIR_STATUS bit 7 stays low");
       end
-      if (kind == "strobe" || kind == "warm") begin
+      if (kind == "strobe") begin
         strobe_stop[0] = 1;
         wait_us(20.0);
         write(pair_reg(0, PAIR_CTRL), control);
         strobe_stop[0] = 0;
-      end else if (kind == "start") begin
+      end else if (kind == "start" || kind == "warm") begin
         write(pair_reg(0, PAIR_CTRL), control);
       end else begin
         strobe_stop[0] = 1;
diff -ruN a/tb/rx_loop_tb.sv b/tb/rx_loop_tb.sv
--- a/tb/rx_loop_tb.sv	2026-12-26 09:41:46.123764786 +0000
+++ b/tb/rx_loop_tb.sv	2026-12-26 09:41:46.129494738 +0000
@@ -1,4 +1,4 @@
-// Timing loop bench for afe_port and rx_frontend: loop latency sweep, lock on 2-PAM, steering
+// Timing loop bench for afe_port and rx_frontend: loop latency sweep, lock on 2-PAM, restart, steering
 module rx_loop_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -49,6 +49,7 @@
   logic [3:0]             timing_step = 4'd4;
   logic                   timing_enable = 1'b1;
   logic                   nco_steer = 1'b0;
+  logic                   restart = 1'b0;
   logic                   rx_symbol_start;
   logic [SIGNAL_W-1:0]    residual;
   logic                   residual_valid;
@@ -96,6 +97,7 @@
     .timing_gear      (GEAR_TRACK),
     .timing_enable    (timing_enable),
     .nco_steer        (nco_steer),
+    .restart          (restart),
     .tx_strobe        (tx_strobe),
     .tone_carrier     (3'd0),
     .rx_symbol_start  (rx_symbol_start),
@@ -248,6 +250,18 @@
     end
   end
 
+  // integrator after a restart
+  bit  relock_collect = 1'b0;
+  real relock_sum = 0.0;
+  int  relock_count = 0;
+
+  always @(posedge clk) begin
+    if (relock_collect && u_rx.u_timing.loop_update) begin
+      relock_sum += real'($signed(timing_frequency));
+      relock_count++;
+    end
+  end
+
   // symbols from the start of the far-end signal to timing lock
   real lock_symbols = -1.0;
   bit  lock_watch = 1'b0;
@@ -384,6 +398,42 @@
       failures++;
     end
 
+    // A cold start's restart clears the integrator, and the loop locks again on the same offset.
+    begin
+      int  frequency_before;
+      bit  zero_seen;
+      real relock_mean;
+      frequency_before = $signed(timing_frequency);
+      @(negedge clk);
+      restart = 1'b1;
+      @(negedge clk);
+      restart = 1'b0;
+      zero_seen = 1'b0;
+      repeat (3) begin
+        @(negedge clk);
+        if (timing_frequency == 16'd0) zero_seen = 1'b1;
+      end
+      repeat (600 * 98) @(posedge clk);
+      relock_collect = 1'b1;
+      repeat (400 * 98) @(posedge clk);
+      relock_collect = 1'b0;
+      relock_mean = relock_sum / real'(relock_count);
+      $display("restart: frequency %0d before, %s after the pulse, mean %0.1f once locked again, timing_lock %0d",
+               frequency_before, zero_seen ? "0" : "never 0", relock_mean, timing_lock);
+      if ((frequency_mean > -1000.0 && frequency_mean < 1000.0) || frequency_before == 0) begin
+        $display("integrator not away from 0 before the restart");
+        failures++;
+      end
+      if (!zero_seen) begin
+        $display("restart left the integrator");
+        failures++;
+      end
+      if (!timing_lock || relock_mean - expected_frequency > 300.0 || expected_frequency - relock_mean > 300.0) begin
+        $display("timing loop did not lock again after the restart");
+        failures++;
+      end
+    end
+
     // steering from tx_strobe with the far end silent
     amplitude = 0.0;
     nco_steer = 1'b1;
diff -ruN a/tb/unit/act_pair_tb.sv b/tb/unit/act_pair_tb.sv
--- a/tb/unit/act_pair_tb.sv	2026-12-26 09:41:46.124159704 +0000
+++ b/tb/unit/act_pair_tb.sv	2026-12-26 09:41:46.129857138 +0000
@@ -64,6 +64,7 @@
   logic        dpsk_send [2];
   logic [3:0]  agc_step [2];
   logic [3:0]  timing_step [2];
+  logic [1:0]  timing_gear [2];
   logic        timing_enable [2];
   logic        nco_steer [2];
   logic [3:0]  echo_step [2];
@@ -148,7 +149,7 @@
       .dpsk_send             (dpsk_send[p]),
       .agc_step              (agc_step[p]),
       .timing_step           (timing_step[p]),
-      .timing_gear           (),
+      .timing_gear           (timing_gear[p]),
       .timing_enable         (timing_enable[p]),
       .nco_steer             (nco_steer[p]),
       .echo_step             (echo_step[p]),
@@ -464,6 +465,99 @@
     end
   end
 
+  // Timing loop gear and holds in every cycle of the timing phase. The sequencer's outputs follow its state by
+  // one cycle, so they are checked against the state of the cycle before. A cold start acquires for the first 64
+  // symbols and then tracks, and the symbol that ends the acquisition may show either gear. A warm start always
+  // holds the equalizer. If the pair has been in data mode since the last reset and the last clear, the loop
+  // runs in its data gear with the AGC held as well. Otherwise the gears and the AGC step are those of a cold
+  // timing phase.
+  int gear_cycles [2][5];
+  localparam int GEAR_WARM_DATA = 0;
+  localparam int GEAR_COLD_ACQUIRE = 1;
+  localparam int GEAR_COLD_TRACK = 2;
+  localparam int GEAR_WARM_ACQUIRE = 3;
+  localparam int GEAR_WARM_TRACK = 4;
+
+  logic data_since_clear [2];
+
+  for (genvar p = 0; p < 2; p++) begin : g_gear
+    logic [3:0] phase_state;
+    logic [3:0] state_before;
+    int         timing_symbols;
+    int         gear_errors;
+    bit         warm_phase;
+
+    always @(posedge clk) begin
+      if (!rst_n) begin
+        data_since_clear[p] <= 1'b0;
+      end else if (current_state[p] == ACT_CLEAR) begin
+        data_since_clear[p] <= 1'b0;
+      end else if (current_state[p] == ACT_DATA) begin
+        data_since_clear[p] <= 1'b1;
+      end
+    end
+
+    always @(posedge clk) begin
+      if (!rst_n) begin
+        phase_state <= ACT_IDLE;
+        state_before <= ACT_IDLE;
+        timing_symbols <= 0;
+        gear_errors = 0;
+      end else begin
+        phase_state <= current_state[p];
+        warm_phase = (state_before == ACT_WARM);
+        if (phase_state != ACT_TIMING) begin
+          state_before <= phase_state;
+          timing_symbols <= 0;
+        end else begin
+          if (tx_strobe[p]) begin
+            timing_symbols <= timing_symbols + 1;
+          end
+          if (!timing_enable[p] || (rx_mode[p] != RX_PAM2)) begin
+            gear_errors++;
+            if (gear_errors <= 4) begin
+              $display("ERROR pair %0d timing phase, symbol %0d: timing %0d rx %0d", p, timing_symbols,
+                       timing_enable[p], rx_mode[p]);
+            end
+            errors++;
+          end else if (warm_phase && data_since_clear[p]) begin
+            if ((timing_gear[p] == GEAR_DATA) && (agc_step[p] == 4'd0) && (ffe_step[p] == 4'd0) && (dfe_step[p] == 4'd0)) begin
+              gear_cycles[p][GEAR_WARM_DATA]++;
+            end else begin
+              gear_errors++;
+              if (gear_errors <= 4) begin
+                $display("ERROR pair %0d warm timing phase, symbol %0d: gear %0d, AGC step %0d, FFE step %0d, DFE step %0d",
+                         p, timing_symbols, timing_gear[p], agc_step[p], ffe_step[p], dfe_step[p]);
+              end
+              errors++;
+            end
+          end else begin
+            if ((timing_gear[p] == GEAR_ACQUIRE) && (timing_symbols <= ACQUIRE_SYMBOLS)) begin
+              gear_cycles[p][warm_phase ? GEAR_WARM_ACQUIRE : GEAR_COLD_ACQUIRE]++;
+            end else if ((timing_gear[p] == GEAR_TRACK) && (timing_symbols >= ACQUIRE_SYMBOLS)) begin
+              gear_cycles[p][warm_phase ? GEAR_WARM_TRACK : GEAR_COLD_TRACK]++;
+            end else begin
+              gear_errors++;
+              if (gear_errors <= 4) begin
+                $display("ERROR pair %0d %s timing phase after state %0d, symbol %0d: gear %0d", p,
+                         warm_phase ? "untrained warm" : "cold", state_before, timing_symbols, timing_gear[p]);
+              end
+              errors++;
+            end
+            if (warm_phase && ((agc_step[p] != step_written[p][2][3:0]) || (ffe_step[p] != 4'd0) || (dfe_step[p] != 4'd0))) begin
+              gear_errors++;
+              if (gear_errors <= 4) begin
+                $display("ERROR pair %0d untrained warm timing phase, symbol %0d: AGC step %0d, FFE step %0d, DFE step %0d",
+                         p, timing_symbols, agc_step[p], ffe_step[p], dfe_step[p]);
+              end
+              errors++;
+            end
+          end
+        end
+      end
+    end
+  end
+
   // Own end of the exchange, with no data from the far end: the later of DUR_EXCHANGE x 16 symbols and the last
   // bit of the third own sync word that begins after the far frame was taken. A frame is 16 + 128 x 10 bits.
   localparam int FRAME_BITS = 1296;
@@ -566,7 +660,8 @@
                rx_mode[p], timing_enable[p], nco_steer[p], precoder_enable[p]);
       errors++;
     end
-    // The AGC holds in the exchange and data mode and a warm start holds the equalizer through the timing phase.
+    // The AGC holds in the exchange and data mode. A warm start holds the equalizer through the timing phase, and
+    // the AGC too if the pair has been in data mode since the last reset and the last clear.
     // Once the far end's exchange frame is in, the equalizer adapts under the guard, which is raised with the
     // frame and only in the exchange. The echo canceller adapts in the STU-C
     // echo training phase on the residual, and on the slicer error in the cold equalizer training, the STU-R
@@ -579,7 +674,10 @@
                      || (state == ACT_DATA);
       if ((state == ACT_DATA) || (state == ACT_EXCHANGE)) want_steps[3:0] = 4'd0;
       if ((state != ACT_ECHO_TRAIN) && !want_decided) want_steps[11:8] = 4'd0;
-      if ((state == ACT_TIMING) && warm_expected[p]) want_steps[15:12] = 4'd0;
+      if ((state == ACT_TIMING) && warm_expected[p]) begin
+        want_steps[15:12] = 4'd0;
+        if (data_since_clear[p]) want_steps[3:0] = 4'd0;
+      end
       // the STU-C's echo training steers the NCO at the timing phase's step
       if (state == ACT_ECHO_TRAIN) want_steps[7:4] = step_written[p][2][7:4];
       if (frame_in_history[p][1] != frame_in_history[p][0]) begin
@@ -1046,6 +1144,106 @@
       errors++;
     end
 
+    // cold start of both roles with a timing phase longer than the acquisition
+    step_written[0] = '{16'h0006, 16'h0806, 16'h0846, 16'h7858, 16'h8978, 16'h9A68};
+    step_written[1] = step_written[0];
+    for (int p = 0; p < 2; p++) begin
+      for (int i = 0; i < 5; i++) begin
+        reg_write(p, OFF_DUR_TONES + 6'(i), (i == 2) ? 16'd5 : SHORT_DURATION);
+      end
+    end
+    reg_write(1, OFF_PAIR_CTRL, 16'h002B);
+    reg_write(0, OFF_PAIR_CTRL, 16'h0029);
+    wait_state(0, ACT_EQ_TRAIN, 100000, "long timing phase");
+    wait_state(1, ACT_EQ_TRAIN, 100000, "long timing phase");
+    for (int p = 0; p < 2; p++) begin
+      $display("pair %0d timing phase cycles: %0d warm in the data gear, %0d cold acquiring, %0d cold tracking", p,
+               gear_cycles[p][GEAR_WARM_DATA], gear_cycles[p][GEAR_COLD_ACQUIRE], gear_cycles[p][GEAR_COLD_TRACK]);
+      if ((gear_cycles[p][GEAR_COLD_ACQUIRE] == 0) || (gear_cycles[p][GEAR_COLD_TRACK] == 0)) begin
+        $display("ERROR pair %0d: a cold timing phase did not show both gears", p);
+        errors++;
+      end
+    end
+    if (gear_cycles[0][GEAR_WARM_DATA] == 0) begin
+      $display("ERROR pair 0: no warm timing phase seen");
+      errors++;
+    end
+
+    // Warm starts whose pair has not been in data mode since the last reset or clear
+    // The first follows a chip reset and a save of the idle pair, the second a cold start stopped in its equalizer
+    // training. Both timing phases must run the AGC and the gears of a cold one. A third warm start after the data
+    // mode of the second goes back to the data gear.
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+    step_written[0][2] = 16'h5847;
+    reg_write(0, OFF_STEP_TONES + 6'd2, step_written[0][2]);
+    for (int p = 0; p < 2; p++) begin
+      for (int i = 0; i < 5; i++) begin
+        reg_write(p, OFF_DUR_TONES + 6'(i), (i == 2) ? 16'd5 : SHORT_DURATION);
+      end
+    end
+
+    // warm start after a reset, on a saved set
+    reg_write(0, OFF_PAIR_CTRL, 16'h0038);
+    limit = 0;
+    while (!converged_valid[0] && (limit < 200)) begin
+      @(posedge clk);
+      limit++;
+    end
+    repeat (3) @(posedge clk);
+    expect_reg(0, OFF_PAIR_STATUS, 16'h0890, "saved after a reset");
+    for (int run = 0; run < 3; run++) begin
+      int cycles_before [5];
+      int phase_cycles [5];
+      string what;
+      bit want_data_gear;
+
+      what = (run == 0) ? "warm start after a reset" : (run == 1) ? "warm start after a stopped cold start" :
+             "warm start after a warm data mode";
+      want_data_gear = (run == 2);
+      if (run == 1) begin
+        reg_write(1, OFF_PAIR_CTRL, 16'h002B);
+        reg_write(0, OFF_PAIR_CTRL, 16'h0029);
+        wait_state(0, ACT_EQ_TRAIN, 100000, "cold start to stop");
+        reg_write(0, OFF_PAIR_CTRL, 16'h0028);
+        reg_write(1, OFF_PAIR_CTRL, 16'h002A);
+        wait_state(0, ACT_IDLE, 10, "stop");
+        wait_state(1, ACT_IDLE, 10, "stop");
+        repeat (3) @(posedge clk);
+        expect_reg(0, OFF_PAIR_STATUS, 16'h0E90, "cold start stopped");
+      end
+
+      cycles_before = gear_cycles[0];
+      trace[0].delete();
+      warm_expected[0] = 1'b1;
+      reg_write(0, OFF_PAIR_CTRL, 16'h002D);
+      wait_state(0, ACT_DATA, 100000, what);
+      repeat (3) @(posedge clk);
+      expect_reg(0, OFF_PAIR_STATUS, ((run == 0) ? 16'h18B0 : 16'h1EB0) | 16'(ACT_DATA), what);
+      if ((trace[0].size() != 3) || (trace[0][0] != ACT_WARM) || (trace[0][1] != ACT_TIMING) || (trace[0][2] != ACT_DATA)) begin
+        $display("ERROR %s: state order", what);
+        errors++;
+      end
+      for (int i = 0; i < 5; i++) begin
+        phase_cycles[i] = gear_cycles[0][i] - cycles_before[i];
+      end
+      $display("pair 0 %s: timing phase cycles %0d in the data gear, %0d acquiring, %0d tracking", what,
+               phase_cycles[GEAR_WARM_DATA], phase_cycles[GEAR_WARM_ACQUIRE], phase_cycles[GEAR_WARM_TRACK]);
+      if (want_data_gear ? ((phase_cycles[GEAR_WARM_DATA] == 0) || (phase_cycles[GEAR_WARM_ACQUIRE] != 0) || (phase_cycles[GEAR_WARM_TRACK] != 0))
+                         : ((phase_cycles[GEAR_WARM_DATA] != 0) || (phase_cycles[GEAR_WARM_ACQUIRE] == 0) || (phase_cycles[GEAR_WARM_TRACK] == 0))) begin
+        $display("ERROR %s: the timing phase did not run in the gears expected", what);
+        errors++;
+      end
+
+      reg_write(0, OFF_PAIR_CTRL, 16'h0028);
+      wait_state(0, ACT_IDLE, 10, "stop");
+      warm_expected[0] = 1'b0;
+      repeat (3) @(posedge clk);
+    end
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/unit/ec_top_tb.sv b/tb/unit/ec_top_tb.sv
--- a/tb/unit/ec_top_tb.sv	2026-12-26 09:41:46.124228226 +0000
+++ b/tb/unit/ec_top_tb.sv	2026-12-26 09:41:46.130032890 +0000
@@ -92,6 +92,8 @@
   int          rx_symbol;
   int          rx_handed [int];
   bit          rx_valid [int];
+  int          rx_own [int];
+  int          rx_chain [int];
   // queue of estimates: the cycle from which each symbol's estimate can be handed out, and the last handoff
   int          queued_from [int];
   int          last_handed;
@@ -504,15 +506,18 @@
         rx_countdown = rx_period;
         rx_symbol_start = 1'b1;
         rx_symbol++;
-        // near a strobe, the estimate after the last one handed out while it is queued, else the current symbol's
+        // Near a strobe, the estimate after the last one handed out while it is queued, else the current symbol's.
+        // A symbol that got no estimate still passes its place in the chain on.
         handed_now = symbol_number;
         if (last_handed >= 0 && near_strobe() && queued(last_handed + 1)) begin
           handed_now = last_handed + 1;
         end
         valid = cycle >= ready_cycle && estimates[0].exists(handed_now) && queued(handed_now);
         rx_handed[rx_symbol] = valid ? handed_now : -1;
+        rx_own[rx_symbol] = symbol_number;
+        rx_chain[rx_symbol] = handed_now;
         rx_valid[rx_symbol] = valid;
-        last_handed = valid ? handed_now : -1;
+        last_handed = handed_now;
         rx_send[rx_symbol] = residuals_on;
         pending_residual_cycle[0].push_back(cycle + 6);
         pending_residual_symbol[0].push_back(rx_symbol);
@@ -927,6 +932,68 @@
     step_post = 0;
     wait_passes(3);
 
+    // Estimate chain past a symbol without an estimate. After one receive symbol that starts just after a
+    // strobe, the next ones start five cycles before it, so each takes the estimate after its own transmit
+    // symbol's. A warm restore requested just after a strobe leaves the next receive symbol without an
+    // estimate, and the symbols after it must stay on the chain.
+    begin
+      int strobe;
+      int first;
+      int gap;
+      int errors_before;
+      int handoff_errors;
+      for (int p = 0; p < 2; p++) begin
+        for (int k = 0; k < ECHO_TAPS; k++) begin
+          run_access(1'b1, p, k, {16'(int'($urandom % 8192) - 4096), 16'(int'($urandom % 8192) - 4096)});
+        end
+      end
+      pulse_request(2);
+      wait_passes(2);
+      strobe = last_strobe;
+      while (last_strobe == strobe) begin
+        @(negedge clk);
+      end
+      rx_period = 91;
+      rx_countdown = last_strobe + 2 - cycle;
+      first = rx_symbol;
+      while (rx_symbol == first) begin
+        @(negedge clk);
+      end
+      rx_period = 98;
+      wait_passes(6);
+      for (int r = rx_symbol - 3; r <= rx_symbol; r++) begin
+        if (rx_chain[r] != rx_own[r] + 1 || !rx_valid[r]) begin
+          fail($sformatf("chain set-up: receive symbol %0d took %0d of transmit symbol %0d, valid %0d", r,
+                         rx_chain[r], rx_own[r], rx_valid[r]));
+        end
+      end
+
+      errors_before = errors;
+      strobe = last_strobe;
+      while (last_strobe == strobe) begin
+        @(negedge clk);
+      end
+      wait_cycles(2);
+      gap = rx_symbol + 1;
+      pulse_request(1);
+      wait_passes(6);
+      handoff_errors = errors - errors_before;
+      if (rx_valid[gap]) begin
+        fail($sformatf("chain: receive symbol %0d got an estimate during the warm restore", gap));
+      end
+      for (int r = gap + 1; r <= gap + 4; r++) begin
+        $display("chain: receive symbol %0d of transmit symbol %0d takes estimate %0d, valid %0d", r, rx_own[r],
+                 rx_chain[r], rx_valid[r]);
+        if (rx_chain[r] != rx_own[r] + 1 || !rx_valid[r]) begin
+          fail($sformatf("chain: receive symbol %0d after the gap is off the chain", r));
+        end
+      end
+      $display("chain: %0d handoff errors across the warm restore", handoff_errors);
+      if (!warm_done || handoff_errors != 0) begin
+        fail($sformatf("chain: %0d handoff errors across the warm restore, warm done %0d", handoff_errors, warm_done));
+      end
+    end
+
     // history shifts only with the clock gate enabled
     if (dut.u_history.history[0] !== tx_symbol) begin
       fail("history entry 0");
diff -ruN a/tb/unit/eq_top_tb.sv b/tb/unit/eq_top_tb.sv
--- a/tb/unit/eq_top_tb.sv	2026-12-26 09:41:46.124280193 +0000
+++ b/tb/unit/eq_top_tb.sv	2026-12-26 09:41:46.130087080 +0000
@@ -131,6 +131,151 @@
     return int'($urandom % (2 * amplitude + 1)) - amplitude;
   endfunction
 
+  // FFE bank and DFE words
+  typedef logic signed [COEF_W-1:0] ffe_bank_t [FFE_TAPS];
+  typedef logic [31:0] dfe_words_t [64];
+
+  function automatic bit ffe_at_reset();
+    for (int k = 0; k < FFE_TAPS; k++) begin
+      if (dut.u_ffe.coef[k] != ((k == 7) ? 16'sd16384 : 16'sd0)) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic ffe_idle();
+    int cycles;
+    cycles = 0;
+    while (dut.u_ffe.state != 3'd0 && cycles < 200) begin
+      @(posedge clk);
+      cycles++;
+    end
+    check(dut.u_ffe.state == 3'd0, "FFE back to idle");
+  endtask
+
+  task automatic ffe_bank(output ffe_bank_t bank);
+    ffe_idle();
+    @(negedge clk);
+    bank = dut.u_ffe.coef;
+  endtask
+
+  task automatic dfe_words(output dfe_words_t words);
+    for (int k = 0; k < 64; k++) mem_read(8'(k), words[k]);
+  endtask
+
+  function automatic int ffe_changes(input ffe_bank_t first, input ffe_bank_t second);
+    int changed;
+    changed = 0;
+    for (int k = 0; k < FFE_TAPS; k++) if (first[k] != second[k]) changed++;
+    return changed;
+  endfunction
+
+  function automatic int dfe_changes(input dfe_words_t first, input dfe_words_t second);
+    int changed;
+    changed = 0;
+    for (int k = 0; k < 64; k++) if (first[k] != second[k]) changed++;
+    return changed;
+  endfunction
+
+  task automatic pulse_clear();
+    @(posedge clk);
+    dfe_clear_request <= 1'b1;
+    @(posedge clk);
+    dfe_clear_request <= 1'b0;
+  endtask
+
+  task automatic wait_clear_done();
+    int cycles;
+    cycles = 0;
+    repeat (2) @(posedge clk);
+    while (!dfe_clear_done && cycles < 400) begin
+      @(posedge clk);
+      cycles++;
+    end
+    check(dfe_clear_done, "DFE clear pass done");
+  endtask
+
+  // FFE outputs, one a phase-1 sample
+  logic signed [20:0] ffe_outputs [$];
+  always @(posedge clk) begin
+    if (dut.u_ffe.z_valid) ffe_outputs.push_back(dut.u_ffe.z);
+  end
+
+  // With the reset bank every output is the on-time sample three symbols back, exactly.
+  task automatic check_reset_outputs(input string when);
+    int on_time [12];
+    int wrong;
+    rx_mode = RX_PAM2;
+    ffe_step = 4'd0;
+    dfe_step = 4'd0;
+    ffe_outputs.delete();
+    for (int n = 0; n < 12; n++) begin
+      on_time[n] = 731 * n - 4100;
+      send_symbol(16'(on_time[n]), 16'(2900 - 517 * n));
+    end
+    ffe_idle();
+    wrong = 0;
+    for (int n = 3; n < 12 && n < ffe_outputs.size(); n++) begin
+      if (ffe_outputs[n] != on_time[n - 3]) begin
+        wrong++;
+        if (wrong == 1) $display("%s: output %0d is %0d, expected %0d", when, n, ffe_outputs[n], on_time[n - 3]);
+      end
+    end
+    check(ffe_outputs.size() == 12, $sformatf("%s: %0d outputs for 12 symbols", when, ffe_outputs.size()));
+    check(wrong == 0, $sformatf("%s: %0d outputs unlike the reset FFE", when, wrong));
+  endtask
+
+  // training on the bench's line, from whatever bank the FFE holds
+  task automatic train_away(input int symbols);
+    rx_mode = RX_PAM2;
+    ffe_step = 4'd4;
+    dfe_step = 4'd9;
+    for (int n = 0; n < symbols; n++) begin
+      send_symbol(16'(on_time_level(n) + noise(200)), 16'((on_time_level(n) + on_time_level(n + 1)) / 2));
+    end
+    ffe_idle();
+    check(!ffe_at_reset(), "FFE trained away from its reset bank");
+  endtask
+
+  // Reset and clear, so that the FFE holds its reset bank and the DFE is zero on any release. The slicer error
+  // of an on-time sample x on a 2-PAM level is then exactly x less the level.
+  task automatic restart_equalizer();
+    repeat (200) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    adapt_guard = 1'b0;
+    rx_mode = RX_IDLE;
+    ffe_step = 4'd0;
+    dfe_step = 4'd0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+    pulse_clear();
+    wait_clear_done();
+  endtask
+
+  // one 2-PAM symbol whose slicer error is given, on alternating levels
+  int guard_symbol = 0;
+  task automatic send_off_level(input int error);
+    int level;
+    level = (guard_symbol % 3 == 1) ? -8192 : 8192;
+    guard_symbol++;
+    send_symbol(16'(level + error), 16'(level / 2));
+  endtask
+
+  // Exchange with the guard up, after exact 2-PAM. The delay line is filled with the loops frozen, because the
+  // outputs of a line still holding the reset's zeros are a whole level off.
+  task automatic raise_guard();
+    rx_mode = RX_EXCHANGE;
+    ffe_step = 4'd0;
+    dfe_step = 4'd0;
+    repeat (5) send_off_level(0);
+    ffe_step = 4'd9;
+    dfe_step = 4'd9;
+    repeat (3) send_off_level(0);
+    adapt_guard = 1'b1;
+    repeat (4) send_off_level(0);
+  endtask
+
   // 2-PAM training data
   localparam int TRAIN_SYMBOLS = 1800;
   localparam int SETTLE_SYMBOLS = 300;
@@ -438,6 +583,154 @@
     repeat (4) @(posedge clk);
     check(!far_data, "far end data flag drops with the guard");
 
+    // cold start clear of a trained FFE, while idle
+    ffe_idle();
+    check(!ffe_at_reset(), "FFE away from its reset bank before the clear");
+    pulse_clear();
+    wait_clear_done();
+    ffe_idle();
+    check(ffe_at_reset(), "idle clear: FFE at its reset bank");
+    for (int k = 0; k < 64; k++) begin
+      mem_read(8'(k), word);
+      check(word == 32'd0, $sformatf("idle clear: DFE word %0d", k));
+    end
+    check_reset_outputs("idle clear");
+
+    // and in the middle of an output round, then of an update round
+    for (int round = 1; round <= 3; round += 2) begin
+      string when;
+      when = (round == 1) ? "clear in an output round" : "clear in an update round";
+      train_away(40);
+      fork
+        begin
+          wait (dut.u_ffe.state == 3'(round));
+          repeat (3) @(posedge clk);
+          check(dut.u_ffe.state == 3'(round), $sformatf("%s: request inside the round", when));
+          dfe_clear_request <= 1'b1;
+          @(posedge clk);
+          dfe_clear_request <= 1'b0;
+        end
+        send_symbol(16'(on_time_level(40)), 16'((on_time_level(40) + on_time_level(41)) / 2));
+      join
+      wait_clear_done();
+      ffe_idle();
+      repeat (100) @(posedge clk);
+      check(ffe_at_reset(), $sformatf("%s: FFE at its reset bank", when));
+      if (!ffe_at_reset()) begin
+        $display("%s: centre tap %0d, taps 6 and 8 %0d %0d", when, dut.u_ffe.coef[7], dut.u_ffe.coef[6],
+                 dut.u_ffe.coef[8]);
+      end
+      check_reset_outputs(when);
+    end
+
+    // Guard against the slicer error. The equalizer adapts on decisions an eighth of a level off or less, holds
+    // from the first one further off, and counts only those more than half a level off for far_data.
+    begin
+      ffe_bank_t bank_start;
+      ffe_bank_t bank_before;
+      ffe_bank_t bank_after;
+      dfe_words_t dfe_start;
+      dfe_words_t dfe_before;
+      dfe_words_t dfe_after;
+      int errors_sent [$];
+      bit far_seen;
+
+      restart_equalizer();
+      raise_guard();
+      ffe_bank(bank_start);
+      dfe_words(dfe_start);
+
+      // The decision on symbol n comes with the phase-1 sample of symbol n + 3, so the bank and the DFE words
+      // are read just before the decision on the 2000 (symbol 6).
+      errors_sent = '{600, -600, 600, -600, 600, -600, 2000, -600, 600, -600, 600, 3000, -3000, 3000, 600, -600,
+                      0, 0, 0};
+      far_seen = 1'b0;
+      for (int n = 0; n < errors_sent.size(); n++) begin
+        if (n == 9) begin
+          ffe_bank(bank_before);
+          dfe_words(dfe_before);
+        end
+        send_off_level(errors_sent[n]);
+        far_seen |= far_data;
+      end
+      ffe_bank(bank_after);
+      dfe_words(dfe_after);
+      $display("guard: %0d FFE taps and %0d DFE words moved on the 600s, %0d and %0d from the 2000 on",
+               ffe_changes(bank_start, bank_before), dfe_changes(dfe_start, dfe_before),
+               ffe_changes(bank_before, bank_after), dfe_changes(dfe_before, dfe_after));
+      check(ffe_changes(bank_start, bank_before) > 0, "guard: FFE adapts on errors of 600");
+      check(dfe_changes(dfe_start, dfe_before) > 0, "guard: DFE adapts on errors of 600");
+      check(ffe_changes(bank_before, bank_after) == 0, "guard: FFE holds from the error of 2000 on");
+      check(dfe_changes(dfe_before, dfe_after) == 0, "guard: DFE holds from the error of 2000 on");
+      check(!far_seen && !far_data, "guard: far_data low without a decision past half a level");
+
+      // far_data at the eighth decision past half a level
+      for (int n = 0; n < 7; n++) begin
+        send_off_level((n % 2 == 0) ? 5000 : -5000);
+        far_seen |= far_data;
+      end
+      repeat (3) send_off_level(0);
+      far_seen |= far_data;
+      check(!far_seen, "guard: far_data low after seven decisions past half a level");
+      send_off_level(5000);
+      repeat (3) send_off_level(0);
+      check(far_data, "guard: far_data high after the eighth decision past half a level");
+      ffe_bank(bank_after);
+      dfe_words(dfe_after);
+      check(ffe_changes(bank_before, bank_after) == 0, "guard: FFE holds through the far end's data");
+      check(dfe_changes(dfe_before, dfe_after) == 0, "guard: DFE holds through the far end's data");
+
+      // a new guard adapts again
+      adapt_guard = 1'b0;
+      repeat (4) @(posedge clk);
+      check(!far_data, "guard: far_data drops with the guard");
+      raise_guard();
+      ffe_bank(bank_before);
+      dfe_words(dfe_before);
+      for (int n = 0; n < 6; n++) send_off_level((n % 2 == 0) ? 600 : -600);
+      repeat (3) send_off_level(0);
+      ffe_bank(bank_after);
+      dfe_words(dfe_after);
+      check(ffe_changes(bank_before, bank_after) > 0, "guard raised again: FFE adapts");
+      check(dfe_changes(dfe_before, dfe_after) > 0, "guard raised again: DFE adapts");
+      adapt_guard = 1'b0;
+
+      // one decision at the limit, an eighth of a level, on each side
+      for (int i = 0; i < 4; i++) begin
+        int limit_errors [4];
+        bit held;
+        limit_errors = '{1023, -1023, 1024, -1024};
+        restart_equalizer();
+        raise_guard();
+        ffe_bank(bank_before);
+        dfe_words(dfe_before);
+        send_off_level(limit_errors[i]);
+        repeat (5) send_off_level(0);
+        ffe_bank(bank_after);
+        dfe_words(dfe_after);
+        held = ffe_changes(bank_before, bank_after) == 0 && dfe_changes(dfe_before, dfe_after) == 0;
+        $display("guard: error %0d, %0d FFE taps and %0d DFE words moved", limit_errors[i],
+                 ffe_changes(bank_before, bank_after), dfe_changes(dfe_before, dfe_after));
+        check(held == (limit_errors[i] > 1023 || limit_errors[i] < -1023),
+              $sformatf("guard: error %0d %s", limit_errors[i], held ? "held" : "adapted"));
+        adapt_guard = 1'b0;
+      end
+
+      // eight decisions at the limit of far_data, half a level, on each side
+      for (int i = 0; i < 4; i++) begin
+        int limit_errors [4];
+        limit_errors = '{4095, -4095, 4096, -4096};
+        restart_equalizer();
+        raise_guard();
+        repeat (8) send_off_level(limit_errors[i]);
+        repeat (3) send_off_level(0);
+        $display("guard: eight errors of %0d, far_data %0d", limit_errors[i], far_data);
+        check(far_data == (limit_errors[i] > 4095 || limit_errors[i] < -4095),
+              $sformatf("guard: far_data %0d after eight errors of %0d", far_data, limit_errors[i]));
+        adapt_guard = 1'b0;
+      end
+    end
+
     $display("pass monitor largest %0d", pass_largest);
     if (failures == 0) begin
       $display("BENCH PASS");
