diff -ruN a/tb/cierzo_tb.sv b/tb/cierzo_tb.sv
--- a/tb/cierzo_tb.sv	2026-12-25 09:26:50.926505693 +0000
+++ b/tb/cierzo_tb.sv	2026-12-25 09:26:51.121503771 +0000
@@ -167,10 +167,11 @@
   end
 
   // the probe's settling time extends the watchdog
+  // Each millisecond of settling also reads both pairs' taps, which takes about a fifth of a millisecond.
   initial begin
     int settle_ms;
     if (!$value$plusargs("echo_settle_ms=%d", settle_ms)) settle_ms = 0;
-    #(WATCHDOG_NS + settle_ms * 1.0e6);
+    #(WATCHDOG_NS + settle_ms * 1.25e6);
     $display("BENCH FAIL watchdog: %s still running at %0t", test_name, $realtime);
     $finish;
   end
@@ -1260,6 +1261,12 @@
     real kbps;
     real slowest = 1e9;
     start_traffic(in_data);
+    for (int pair = 0; pair < 2 && !$test$plusargs("echo_window"); pair++) begin
+      logic [15:0] status;
+      read(pair_reg(pair, PAIR_STATUS), status);
+      check(status[ST_DATA] && status[12], $sformatf("pair %0d warm data mode on the smaller phase-1 step", pair),
+            $sformatf("PAIR_STATUS %h", status));
+    end
     for (int k = 0; k < 6 + no_unroll; k++) begin
       wait_us(200.0);
       sample_pass_monitor(0);
@@ -1553,9 +1560,82 @@
       check_eq_lock(0, "after 300 us of data");
       check_eq_lock(1, "after 300 us of data");
     join
+    if (stu_r && !$test$plusargs("echo_window")) phase1_switch_check();
     if ($test$plusargs("echo_window")) echo_windows();
   endtask
 
+  // phase-1 echo step switch, PAIR_STATUS bit 12 against the far end's count of the chip's data symbols, and the
+  // step itself from how far pair 1's phase-1 taps move in 512 symbols before and after it
+  // When the switch shows in the status the far end has counted one or two data symbols fewer, and a read
+  // spans one or two symbols. Pair 1 is polled alone around its switch: the last read that sees bit 12 clear must
+  // start at the 12,285th data symbol or later, and the first that sees it set must end by the 12,288th.
+  // Pair 0 is read once on each side. The taps wander with the step, so from 2^-12 to 2^-15 their movement
+  // should fall to an eighth, and one place less would leave a quarter. The check takes 0.18 between the two.
+  localparam int PHASE1_SWITCH = 12288;
+  localparam int DRIFT_SYMBOLS = 512;
+
+  // rms change of pair 1's phase-1 taps over DRIFT_SYMBOLS data symbols
+  task automatic phase1_drift(longint from, output real drift);
+    logic [31:0] word;
+    real first [ECHO_WORDS];
+    real power = 0.0;
+    while (rx_count[1] - chip_data_start[1] < from) @(rx_count[0] or rx_count[1]);
+    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
+      mem_read(1, RAM_EC1, k, word);
+      first[k] = real'($signed(word[15:0]));
+    end
+    while (rx_count[1] - chip_data_start[1] < from + DRIFT_SYMBOLS) @(rx_count[0] or rx_count[1]);
+    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
+      mem_read(1, RAM_EC1, k, word);
+      power += (real'($signed(word[15:0])) - first[k]) ** 2;
+    end
+    drift = $sqrt(power / ECHO_WORDS);
+  endtask
+
+  task automatic phase1_switch_check();
+    real drift_before;
+    real drift_after;
+    logic [15:0] status;
+    longint ahead;
+    longint behind;
+    longint clear_at = -1;
+    longint set_by = -1;
+    bit undone = 0;
+    check(chip_data_start[0] >= 0 && chip_data_start[1] >= 0, "far end heard the chip's data mode",
+          $sformatf("first data words %0d and %0d", chip_data_start[0], chip_data_start[1]));
+    if (chip_data_start[0] < 0 || chip_data_start[1] < 0) return;
+    phase1_drift(PHASE1_SWITCH - 1200, drift_before);
+
+    while (rx_count[1] - chip_data_start[1] < PHASE1_SWITCH - 10) @(rx_count[0] or rx_count[1]);
+    read(pair_reg(0, PAIR_STATUS), status);
+    check(status[ST_DATA] && !status[12], "pair 0 on the larger phase-1 step before its switch",
+          $sformatf("PAIR_STATUS %h at data symbol %0d", status, rx_count[0] - chip_data_start[0]));
+    while (rx_count[1] - chip_data_start[1] < PHASE1_SWITCH + 3) begin
+      ahead = rx_count[1] - chip_data_start[1];
+      read(pair_reg(1, PAIR_STATUS), status);
+      behind = rx_count[1] - chip_data_start[1];
+      if (status[12] && set_by < 0) set_by = behind;
+      if (!status[12] && set_by >= 0) undone = 1;
+      if (!status[12]) clear_at = ahead;
+    end
+    $display("pair 1 phase-1 switch after data symbol %0d and by %0d", clear_at, set_by);
+    check(!undone && set_by >= 0 && clear_at >= PHASE1_SWITCH - 3 && set_by <= PHASE1_SWITCH,
+          "pair 1 switches phase 1 to its smaller step at the 12,288th data symbol",
+          $sformatf("PAIR_STATUS bit 12 clear at symbol %0d, set by %0d%s", clear_at, set_by,
+                    undone ? ", then clear again" : ""));
+
+    while (rx_count[0] - chip_data_start[0] < PHASE1_SWITCH + 3) @(rx_count[0] or rx_count[1]);
+    read(pair_reg(0, PAIR_STATUS), status);
+    check(status[ST_DATA] && status[12], "pair 0 on the smaller phase-1 step after its switch",
+          $sformatf("PAIR_STATUS %h at data symbol %0d", status, rx_count[0] - chip_data_start[0]));
+    phase1_drift(PHASE1_SWITCH + 40, drift_after);
+    $display("pair 1 phase-1 taps move %.2f before the switch and %.2f after it over %0d symbols", drift_before,
+             drift_after, DRIFT_SYMBOLS);
+    check(drift_after < 0.18 * drift_before, "pair 1 phase-1 step falls by three places at the switch",
+          $sformatf("taps move %.2f before and %.2f after", drift_before, drift_after));
+  endtask
+
+
   // echo left by the STU-C echo training, read in the timing phase, where both phases hold
   // With the far end silent both phases adapt on their own residual at the echo step's time constant, so after
   // four time constants each phase must cancel at least 10 dB of the line's echo. The receive instant is
diff -ruN a/tb/unit/act_pair_tb.sv b/tb/unit/act_pair_tb.sv
--- a/tb/unit/act_pair_tb.sv	2026-12-25 09:26:50.927701125 +0000
+++ b/tb/unit/act_pair_tb.sv	2026-12-25 09:26:50.937951275 +0000
@@ -6,6 +6,7 @@
   localparam logic [15:0] SHORT_DURATION = 16'd2;
   localparam logic [15:0] LONG_EXCHANGE = 16'd4096;
   localparam logic [15:0] FALSE_SYNC = 16'h1ACF;
+  localparam int PHASE1_SWITCH = 12288;
   localparam logic [5:0] OFF_PAIR_CTRL = 6'h00;
   localparam logic [5:0] OFF_PAIR_STATUS = 6'h01;
   localparam logic [5:0] OFF_SYMBOL_PERIOD = 6'h02;
@@ -67,6 +68,7 @@
   logic        nco_steer [2];
   logic [3:0]  echo_step [2];
   logic        echo_decided [2];
+  logic        phase1_fine [2];
   logic [3:0]  ffe_step [2];
   logic [3:0]  dfe_step [2];
   logic        adapt_guard [2];
@@ -104,6 +106,7 @@
   int          frame_taken_at [2];
   int          exchange_end_bits [2];
   int          exchange_end_symbols [2];
+  int          switches [2] = '{0, 0};
 
   for (genvar p = 0; p < 2; p++) begin : g_pair
     act_pair u_dut (
@@ -150,6 +153,7 @@
       .nco_steer             (nco_steer[p]),
       .echo_step             (echo_step[p]),
       .echo_decided          (echo_decided[p]),
+      .phase1_fine           (phase1_fine[p]),
       .ffe_step              (ffe_step[p]),
       .dfe_step              (dfe_step[p]),
       .adapt_guard           (adapt_guard[p]),
@@ -175,6 +179,55 @@
 
     assign current_state[p] = u_dut.u_fsm.current;
 
+    // phase-1 step switch against the strobes of data mode, which the sequencer counts a cycle late
+    int data_strobes;
+    int counted_at;
+    bit strobe_last;
+    bit fine_last;
+    bit data_last;
+    always @(posedge clk) begin
+      if (!rst_n) begin
+        data_strobes = 0;
+        strobe_last = 1'b0;
+        fine_last = 1'b0;
+        data_last = 1'b0;
+      end else begin
+        if (current_state[p] != ACT_DATA) begin
+          data_strobes = 0;
+        end else if (strobe_last) begin
+          data_strobes++;
+          counted_at = cycle;
+        end
+        strobe_last = tx_strobe[p];
+
+        if (phase1_fine[p] && !fine_last) begin
+          switches[p]++;
+          $display("pair %0d phase-1 switch at cycle %0d, %0d data-mode strobes, warm %0d", p, cycle, data_strobes,
+                   warm_expected[p]);
+          if (warm_expected[p] ? (!data_mode[p] || data_last)
+                               : (data_strobes != PHASE1_SWITCH || cycle - counted_at != 2)) begin
+            $display("ERROR pair %0d: phase-1 switch after %0d data-mode strobes, %0d cycles after the last, warm %0d",
+                     p, data_strobes, cycle - counted_at, warm_expected[p]);
+            errors++;
+          end
+        end
+        if (phase1_fine[p] && !data_mode[p]) begin
+          $display("ERROR pair %0d: phase-1 switch outside data mode", p);
+          errors++;
+        end
+        if (fine_last && !phase1_fine[p] && data_mode[p]) begin
+          $display("ERROR pair %0d: phase-1 switch undone in data mode", p);
+          errors++;
+        end
+        if (warm_expected[p] && data_mode[p] && !phase1_fine[p]) begin
+          $display("ERROR pair %0d: warm data mode without the smaller phase-1 step", p);
+          errors++;
+        end
+        fine_last = phase1_fine[p];
+        data_last = data_mode[p];
+      end
+    end
+
     always @(posedge clk) begin
       if (!rst_n) begin
         rejected_frames[p] <= 0;
@@ -872,6 +925,7 @@
     reg_write(0, OFF_PAIR_CTRL, 16'h002D);
     wait_state(0, ACT_DATA, 100000, "warm start");
     repeat (3) @(posedge clk);
+    expect_reg(0, OFF_PAIR_STATUS, 16'h1EB0 | 16'(ACT_DATA), "warm data mode on the smaller phase-1 step");
     if ((trace[0].size() != 3) || (trace[0][0] != ACT_WARM) || (trace[0][1] != ACT_TIMING) || (trace[0][2] != ACT_DATA)) begin
       $display("ERROR warm start order");
       errors++;
@@ -919,6 +973,76 @@
       errors++;
     end
 
+    // phase-1 step switch
+    // A lost strobe part way through the count retrains both pairs, and each must switch after 12,288 strobes
+    // of its new data mode, which the monitor checks.
+    if ((switches[0] != 1) || (switches[1] != 0)) begin
+      $display("ERROR phase-1 switches before the long data mode: %0d and %0d", switches[0], switches[1]);
+      errors++;
+    end
+    wait (g_pair[1].data_strobes >= 6000);
+    for (int p = 0; p < 2; p++) begin
+      expect_reg(p, OFF_PAIR_STATUS, 16'h0E30 | 16'(ACT_DATA), "data mode before the switch");
+      reg_write(p, OFF_DUR_TONES + 6'd4, (p == 1) ? LONG_EXCHANGE : SHORT_DURATION);
+    end
+    @(negedge clk);
+    strobe_lost[0] = 1'b1;
+    strobe_lost[1] = 1'b1;
+    repeat (200) @(posedge clk);
+    @(negedge clk);
+    strobe_lost[0] = 1'b0;
+    strobe_lost[1] = 1'b0;
+    wait_state(0, ACT_DATA, 400000, "retrain");
+    wait_state(1, ACT_DATA, 400000, "retrain");
+    fork
+      begin
+        wait (g_pair[0].data_strobes >= PHASE1_SWITCH - 4);
+        expect_reg(0, OFF_PAIR_STATUS, 16'h0E30 | 16'(ACT_DATA), "four symbols before the switch");
+        wait (switches[0] == 2);
+        repeat (2) @(posedge clk);
+        expect_reg(0, OFF_PAIR_STATUS, 16'h1E30 | 16'(ACT_DATA), "after the switch");
+      end
+      begin
+        wait (g_pair[1].data_strobes >= PHASE1_SWITCH - 4);
+        expect_reg(1, OFF_PAIR_STATUS, 16'h0E30 | 16'(ACT_DATA), "four symbols before the switch");
+        wait (switches[1] == 1);
+        repeat (2) @(posedge clk);
+        expect_reg(1, OFF_PAIR_STATUS, 16'h1E30 | 16'(ACT_DATA), "after the switch");
+      end
+    join
+    if ((switches[0] != 2) || (switches[1] != 1)) begin
+      $display("ERROR phase-1 switches after the retrain: %0d and %0d", switches[0], switches[1]);
+      errors++;
+    end
+
+    // reset in the cycle of the switch, after a second retrain
+    @(negedge clk);
+    strobe_lost[0] = 1'b1;
+    strobe_lost[1] = 1'b1;
+    repeat (200) @(posedge clk);
+    @(negedge clk);
+    strobe_lost[0] = 1'b0;
+    strobe_lost[1] = 1'b0;
+    wait_state(0, ACT_DATA, 400000, "second retrain");
+    wait (g_pair[0].u_dut.u_fsm.data_symbols == 14'(PHASE1_SWITCH));
+    @(negedge clk);
+    rst_n = 1'b0;
+    @(posedge clk);
+    #1;
+    if (phase1_fine[0] || (g_pair[0].u_dut.u_fsm.data_symbols != 14'd0)) begin
+      $display("ERROR reset in the cycle of the switch: phase-1 switch %0d, count %0d", phase1_fine[0],
+               g_pair[0].u_dut.u_fsm.data_symbols);
+      errors++;
+    end
+    repeat (3) @(posedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+    expect_reg(0, OFF_PAIR_STATUS, 16'h0810, "reset in the cycle of the switch");
+    if (switches[0] != 2) begin
+      $display("ERROR pair 0 switched %0d times", switches[0]);
+      errors++;
+    end
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -929,7 +1053,7 @@
   end
 
   initial begin
-    repeat (2000000) @(posedge clk);
+    repeat (4000000) @(posedge clk);
     $display("timeout");
     $display("BENCH FAIL");
     $finish;
diff -ruN a/tb/unit/ec_top_tb.sv b/tb/unit/ec_top_tb.sv
--- a/tb/unit/ec_top_tb.sv	2026-12-25 09:26:50.927789961 +0000
+++ b/tb/unit/ec_top_tb.sv	2026-12-25 09:26:50.938398013 +0000
@@ -24,6 +24,8 @@
   logic                   residual_phase;
   logic [3:0]             echo_step;
   logic                   echo_decided = 1'b0;
+  logic                   data_mode = 1'b0;
+  logic                   phase1_fine = 1'b0;
   logic [SIGNAL_W-1:0]    decided_error = '0;
   logic                   decided_error_valid = 1'b0;
   logic                   clear_request;
@@ -110,6 +112,8 @@
   bit          request_post [3];
   int          step_post;
   bit          decided_post;
+  bit          data_post;
+  bit          fine_post;
 
   // memory port driver
   bit          access_active;
@@ -129,8 +133,10 @@
 
   // phase-1 step: the residual carries the far end's signal once the decided error drives phase 0
   function automatic int phase_step(int p, int s);
+    int extra;
     if (p == 1 && echo_decided) begin
-      return s + 3 > 15 ? 15 : s + 3;
+      extra = phase1_fine ? 5 : data_mode ? 2 : 3;
+      return s + extra > 15 ? 15 : s + extra;
     end
     return s;
   endfunction
@@ -350,6 +356,8 @@
       request_post[2] = 1'b0;
       echo_step = 4'(step_post);
       echo_decided = decided_post;
+      data_mode = data_post;
+      phase1_fine = fine_post;
     end
 
     // pass monitor
@@ -554,6 +562,8 @@
     request_post[2] = 1'b0;
     step_post = 0;
     decided_post = 1'b0;
+    data_post = 1'b0;
+    fine_post = 1'b0;
     far_echo = 1'b0;
     access_mask = '1;
     tx_period = 98;
@@ -739,6 +749,20 @@
     step_post = 12;
     wait_passes(40);
     check_all_words();
+
+    // data mode: phase 1 at the echo step plus 2, then plus 5 after the switch, clamped at 15
+    step_post = 10;
+    data_post = 1'b1;
+    wait_passes(40);
+    check_all_words();
+    fine_post = 1'b1;
+    wait_passes(40);
+    check_all_words();
+    step_post = 12;
+    wait_passes(40);
+    check_all_words();
+    data_post = 1'b0;
+    fine_post = 1'b0;
     far_echo = 1'b0;
     decided_post = 1'b0;
     step_post = 0;
