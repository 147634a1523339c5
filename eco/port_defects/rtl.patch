diff -ruN a/rtl/act_fsm.sv b/rtl/act_fsm.sv
--- a/rtl/act_fsm.sv	2026-12-26 03:31:59.885382526 +0000
+++ b/rtl/act_fsm.sv	2026-12-26 03:31:59.895512732 +0000
@@ -97,6 +97,7 @@
   logic        echo_frozen;
   logic        echo_decided_next;
   logic        far_frame_in;
+  logic        steering;
   logic [13:0] data_symbols;
 
   // Done flags are taken on their rising edge, which serves pulse and level
@@ -125,7 +126,8 @@
     next = current;
     case (current)
       ACT_IDLE: begin
-        if (warm && converged_valid) begin
+        // A save still on its way to the SRAMs counts, since the warm copy follows it.
+        if (warm && (converged_valid || saving || save_request)) begin
           next = ACT_WARM;
         end else begin
           next = ACT_CLEAR;
@@ -381,13 +383,20 @@
 
   assign far_frame_in = (current == ACT_EXCHANGE) && exchange_rx_done;
 
+  // The STU-C's echo training steers the receive NCO so that its phase-0 instant falls half a symbol after the
+  // transmit strobe. The taps then train on the same grid in every activation, and the far end's delay moves
+  // the instant by less than half a symbol either way, never across a strobe. The steering runs at the timing
+  // phase's step, because the echo phase's own timing step is zero to hold the STU-R's loop while its
+  // canceller trains.
+  assign steering = (current == ACT_ECHO_TRAIN);
+
   // The AGC holds in data mode. Its fine gain aims at the mean magnitude of 2-PAM, which the precoded TC-PAM32
   // signal does not share, and it walked the gain down by 3.5 % in 1.5 ms. The FFE keeps the level instead.
   // It also holds in the exchange, because the unscrambled frames have long runs of one level, whose magnitude
   // is the line's DC gain. The fine gain fell by 7.5 % there in a cold run, which the frozen FFE cannot take up.
   assign agc_frozen = frozen || (current == ACT_DATA) || (current == ACT_EXCHANGE);
 
-  // A warm start keeps the FFE at its reset value and the DFE at the stored set through the timing phase.
+  // A warm start holds the FFE and keeps the DFE at the stored set through the timing phase.
   // The far end precodes with that stored set, and an equalizer that adapts while the timing is still
   // settling leaves data mode with a response the precoder does not match (4000 rms at the slicer).
   // Once the far end's frame is in, the far end may start data mode while our own frames still go out, and the
@@ -436,12 +445,12 @@
       exchange_active <= (current == ACT_EXCHANGE);
       tx_mode <= tx_mode_next;
       rx_mode <= rx_mode_next;
-      timing_enable <= (rx_mode_next != RX_IDLE);
-      nco_steer <= (current == ACT_ECHO_TRAIN);
+      timing_enable <= (rx_mode_next != RX_IDLE) || steering;
+      nco_steer <= steering;
       precoder_enable <= (current == ACT_DATA);
       data_mode <= (current == ACT_DATA);
       agc_step <= agc_frozen ? 4'd0 : step_set[3:0];
-      timing_step <= frozen ? 4'd0 : step_set[7:4];
+      timing_step <= frozen ? 4'd0 : steering ? phase_step[PHASE_TIMING][7:4] : step_set[7:4];
       timing_gear <= gear_next;
       echo_step <= echo_frozen ? 4'd0 : step_set[11:8];
       echo_decided <= echo_decided_next;
diff -ruN a/rtl/cell_reset_sync.sv b/rtl/cell_reset_sync.sv
--- a/rtl/cell_reset_sync.sv	2026-12-26 03:31:59.883581203 +0000
+++ b/rtl/cell_reset_sync.sv	2026-12-26 03:31:59.895561054 +0000
@@ -1,8 +1,10 @@
-// Asynchronous assert, synchronous release. In test mode the raw reset passes straight through so that
-// scan controls every flop's reset.
+// Asynchronous assert, synchronous release. enter_n low takes the output into reset on the clock's own
+// edges, through both stages, for a reset that starts in another domain. In test mode the raw reset passes
+// straight through so that scan controls every flop's reset.
 module cell_reset_sync (
   input  logic clk,
   input  logic async_rst_n,
+  input  logic enter_n,
   input  logic test_mode,
   output logic rst_n
 );
@@ -15,7 +17,7 @@
       stage1 <= 1'b0;
       stage2 <= 1'b0;
     end else begin
-      stage1 <= 1'b1;
+      stage1 <= enter_n;
       stage2 <= stage1;
     end
   end
diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv	2026-12-26 03:31:59.883867259 +0000
+++ b/rtl/clock_reset.sv	2026-12-26 03:31:59.893455698 +0000
@@ -40,6 +40,7 @@
   cell_reset_sync u_core_rst_sync (
     .clk         (clk_core),
     .async_rst_n (rst_n),
+    .enter_n     (1'b1),
     .test_mode   (test_mode),
     .rst_n       (core_rst_n)
   );
@@ -47,6 +48,7 @@
   cell_reset_sync u_hclk_rst_sync (
     .clk         (hclk),
     .async_rst_n (rst_n),
+    .enter_n     (1'b1),
     .test_mode   (test_mode),
     .rst_n       (hclk_rst_n)
   );
@@ -78,9 +80,15 @@
     // Scan shifts through soft_active, so test mode takes the pair reset from rst_n alone.
     assign pair_async_rst_n = test_mode ? rst_n : (rst_n && !soft_active);
 
+    // The clk_core and hclk sides take the soft reset through their synchronizers, so each enters it on an
+    // edge of its own clock and the chip-reset logic that reads them sees an ordinary register change. The
+    // clk_core side enters two cycles after soft_active, so the FIFO pointers that it clears reach the hclk
+    // side's synchronizers no sooner than the soft reset itself. The afe_clk side drives only the AFE's pins
+    // and still enters at once.
     cell_reset_sync u_core_sync (
       .clk         (clk_core),
-      .async_rst_n (pair_async_rst_n),
+      .async_rst_n (rst_n),
+      .enter_n     (!soft_active),
       .test_mode   (test_mode),
       .rst_n       (pair_rst_n[pair])
     );
@@ -88,13 +96,15 @@
     cell_reset_sync u_afe_sync (
       .clk         (afe_clk),
       .async_rst_n (pair_async_rst_n),
+      .enter_n     (1'b1),
       .test_mode   (test_mode),
       .rst_n       (pair_afe_rst_n[pair])
     );
 
     cell_reset_sync u_hclk_sync (
       .clk         (hclk),
-      .async_rst_n (pair_async_rst_n),
+      .async_rst_n (rst_n),
+      .enter_n     (!soft_active),
       .test_mode   (test_mode),
       .rst_n       (hclk_pair_rst_n[pair])
     );
diff -ruN a/rtl/ec_lms.sv b/rtl/ec_lms.sv
--- a/rtl/ec_lms.sv	2026-12-26 03:31:59.883946237 +0000
+++ b/rtl/ec_lms.sv	2026-12-26 03:31:59.893758700 +0000
@@ -15,6 +15,7 @@
   input  logic                       clear_mode,
   input  logic                       warm_mode,
   input  logic                       save_mode,
+  input  logic                       converged_zero,
 
   // SRAM word k, the cycle after its read
   input  logic [31:0]                read_data,
@@ -127,7 +128,7 @@
       write_data <= '0;
       active_q <= '0;
     end else begin
-      write_data <= {word_delayed[15:0], active_next};
+      write_data <= {converged_zero ? 16'sd0 : word_delayed[15:0], active_next};
       active_q <= active_next;
     end
   end
diff -ruN a/rtl/ec_top.sv b/rtl/ec_top.sv
--- a/rtl/ec_top.sv	2026-12-26 03:31:59.883400564 +0000
+++ b/rtl/ec_top.sv	2026-12-26 03:31:59.893830877 +0000
@@ -7,8 +7,10 @@
 // lagged update entry from the window instead of from the whole history. Estimates wait in a queue by transmit symbol number
 // until rx_symbol_start asks for them, and each returned residual is paired
 // with the history offset of the pass that made its estimate. Clear, warm and
-// save are flags on a pass, and host or sequencer accesses use the SRAMs
-// between passes.
+// save requests that wait for the same pass are folded, in the order they came,
+// into one choice of source for each half of a word, so that one pass gives the
+// outcome of serving them one after another. Host or sequencer accesses use the
+// SRAMs between passes.
 module ec_top
   import cierzo_pkg::*;
 (
@@ -88,6 +90,9 @@
   logic                   pass_clear;
   logic                   pass_warm;
   logic                   pass_save;
+  logic                   pass_clear_served;
+  logic                   pass_warm_served;
+  logic [1:0]             pass_converged_select;
   logic                   pass_write0;
   logic                   pass_write1;
   logic [3:0]             pass_step;
@@ -131,6 +136,9 @@
   logic                   slot_valid [2];
   logic                   hand_slot;
   logic                   hand_match;
+  logic [3:0]             hand_tag;
+  logic [3:0]             follow_tag;
+  logic                   follow_match;
 
   // flag requests
   logic                   clear_request_q;
@@ -143,13 +151,17 @@
   logic                   save_pending;
   logic                   warm_pending;
   logic                   taps_ready;
+  logic                   converged_ready;
+  logic                   warm_as_clear;
+  logic [1:0]             active_select;
+  logic [1:0]             converged_select;
+  logic [1:0]             base_active;
+  logic [1:0]             base_converged;
+  logic [1:0]             saved_converged;
+  logic [1:0]             next_active;
 
   // pass monitor
-  logic [6:0]             count_read;
-  logic [6:0]             count_write0;
-  logic [6:0]             count_write1;
   logic                   monitor_due;
-  logic [6:0]             count_max;
 
   // memory access port
   logic                   access_start;
@@ -182,6 +194,7 @@
   logic [31:0]            word1;
   logic [31:0]            lms0_write_data;
   logic [31:0]            lms1_write_data;
+  logic                   converged_zero;
   logic [SIGNAL_W-1:0]    estimate0;
   logic [SIGNAL_W-1:0]    estimate1;
 
@@ -248,6 +261,41 @@
   assign save_edge = save_request && !save_request_q;
   assign warm_edge = warm_request && !warm_request_q;
 
+  // Each half of a word takes its own value, the other half's or zero in the
+  // next pass. A clear sets the active half to zero, a warm restore gives it
+  // the converged half's source and a save gives the converged half the active
+  // half's, so requests compose in the order they come. In one cycle a save
+  // goes before a warm restore, and that before a clear.
+  localparam logic [1:0] SELECT_KEEP = 2'b00;
+  localparam logic [1:0] SELECT_OTHER = 2'b01;
+  localparam logic [1:0] SELECT_ZERO = 2'b10;
+
+  function automatic logic [1:0] copy_of(input logic [1:0] source);
+    case (source)
+      SELECT_KEEP:  return SELECT_OTHER;
+      SELECT_OTHER: return SELECT_KEEP;
+      default:      return SELECT_ZERO;
+    endcase
+  endfunction
+
+  // A warm request finds a valid set if one is stored, being stored or waiting to be.
+  assign converged_ready = converged_valid || pass_save || save_pending || save_edge;
+  assign warm_as_clear = warm_edge && !converged_ready;
+
+  assign base_active = pass_start ? SELECT_KEEP : active_select;
+  assign base_converged = pass_start ? SELECT_KEEP : converged_select;
+  assign saved_converged = save_edge ? copy_of(base_active) : base_converged;
+
+  always_comb begin
+    next_active = base_active;
+    if (warm_edge) begin
+      next_active = copy_of(saved_converged);
+    end
+    if (clear_edge || warm_as_clear) begin
+      next_active = SELECT_ZERO;
+    end
+  end
+
   // A residual updates only if it is fresh and its lag fits the window.
   assign lag0 = tx_count - error0_tag + 4'd2;
   assign lag1 = tx_count - error1_tag + 4'd2;
@@ -266,8 +314,9 @@
   assign phase1_shift = 5'(echo_step) + phase1_extra;
   assign phase1_step = !echo_decided ? echo_step : phase1_shift[4] ? 4'd15 : phase1_shift[3:0];
 
-  // Pass settings are taken at the strobe. A warm request without a valid
-  // converged set runs as a clear pass so that no torn set reaches the taps.
+  // Pass settings are taken at the strobe, and every waiting request is served
+  // by that pass. A warm request without a valid converged set runs as a clear
+  // so that no torn set reaches the taps.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_request_q <= 1'b0;
@@ -279,6 +328,11 @@
       pass_clear <= 1'b0;
       pass_warm <= 1'b0;
       pass_save <= 1'b0;
+      pass_clear_served <= 1'b0;
+      pass_warm_served <= 1'b0;
+      pass_converged_select <= SELECT_KEEP;
+      active_select <= SELECT_KEEP;
+      converged_select <= SELECT_KEEP;
       pass_write0 <= 1'b0;
       pass_write1 <= 1'b0;
       pass_step <= '0;
@@ -296,21 +350,20 @@
       clear_request_q <= clear_request;
       save_request_q <= save_request;
       warm_request_q <= warm_request;
+      active_select <= next_active;
+      converged_select <= saved_converged;
 
       if (pass_start) begin
-        pass_clear <= 1'b0;
-        pass_warm <= 1'b0;
-        pass_save <= 1'b0;
-        if (clear_pending) begin
-          pass_clear <= 1'b1;
-          clear_pending <= 1'b0;
-        end else if (warm_pending) begin
-          pass_clear <= !converged_valid;
-          pass_warm <= converged_valid;
-          warm_pending <= 1'b0;
-        end else if (save_pending) begin
-          pass_save <= 1'b1;
-          save_pending <= 1'b0;
+        pass_clear <= active_select == SELECT_ZERO;
+        pass_warm <= active_select == SELECT_OTHER;
+        pass_save <= save_pending;
+        pass_clear_served <= clear_pending;
+        pass_warm_served <= warm_pending;
+        pass_converged_select <= converged_select;
+        clear_pending <= 1'b0;
+        warm_pending <= 1'b0;
+        save_pending <= 1'b0;
+        if (save_pending) begin
           converged_valid <= 1'b0;
         end
         pass_write0 <= clear_pending || warm_pending || save_pending || update0;
@@ -324,13 +377,16 @@
         pass_tag <= tx_count + 4'd2;
       end
 
+      // A pass that ends while a newer clear or warm request waits leaves that
+      // request's handshake and the estimate hold to the pass that serves it.
       if (last_write) begin
-        if (pass_clear) begin
+        if (pass_clear_served && !clear_pending) begin
           clear_done <= 1'b1;
-          taps_ready <= 1'b1;
         end
-        if (pass_warm) begin
+        if (pass_warm_served && !warm_pending) begin
           warm_done <= 1'b1;
+        end
+        if ((pass_clear_served || pass_warm_served) && !clear_pending && !warm_pending) begin
           taps_ready <= 1'b1;
         end
         if (pass_save) begin
@@ -344,10 +400,15 @@
         taps_ready <= 1'b0;
       end
       if (warm_edge) begin
-        warm_pending <= 1'b1;
         warm_done <= 1'b0;
         taps_ready <= 1'b0;
       end
+      if (warm_edge && !warm_as_clear) begin
+        warm_pending <= 1'b1;
+      end
+      if (warm_as_clear) begin
+        clear_pending <= 1'b1;
+      end
       if (save_edge) begin
         save_pending <= 1'b1;
       end
@@ -468,8 +529,36 @@
   end
 
   // estimate queue
-  assign hand_slot = current_symbol[0];
-  assign hand_match = taps_ready && slot_valid[hand_slot] && slot_tag[hand_slot] == current_symbol;
+  // A receive symbol that starts within STROBE_GUARD cycles of a transmit strobe takes the estimate after the
+  // one handed out last, while the queue still holds it, and any other the estimate of its own transmit
+  // symbol. Where the far end's delay puts the phase-0 instant on a strobe, the timing loop's jitter moves
+  // rx_symbol_start to either side of it, and the symbols would take their neighbours' estimates in turn.
+  // The next strobe is judged by the length of the last symbol, which SYMBOL_PERIOD sets.
+  localparam logic [11:0] STROBE_GUARD = 12'd24;
+
+  logic [11:0] strobe_age;
+  logic [11:0] last_period;
+  logic        near_strobe;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      strobe_age <= '0;
+      last_period <= '0;
+    end else if (tx_strobe) begin
+      strobe_age <= '0;
+      last_period <= strobe_age + 12'd1;
+    end else if (strobe_age != 12'hFFF) begin
+      strobe_age <= strobe_age + 12'd1;
+    end
+  end
+
+  assign near_strobe = (strobe_age < STROBE_GUARD)
+                     || ({1'b0, strobe_age} + {1'b0, STROBE_GUARD} >= {1'b0, last_period});
+  assign follow_tag = handed_tag + 4'd1;
+  assign follow_match = handed_valid && slot_valid[follow_tag[0]] && slot_tag[follow_tag[0]] == follow_tag;
+  assign hand_tag = (follow_match && near_strobe) ? follow_tag : current_symbol;
+  assign hand_slot = hand_tag[0];
+  assign hand_match = taps_ready && slot_valid[hand_slot] && slot_tag[hand_slot] == hand_tag;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -493,28 +582,16 @@
       if (rx_symbol_start) begin
         echo_p0 <= hand_match ? slot_estimate0[hand_slot] : '0;
         echo_p1 <= hand_match ? slot_estimate1[hand_slot] : '0;
-        handed_tag <= current_symbol;
+        handed_tag <= hand_tag;
         handed_valid <= hand_match;
       end
     end
   end
 
-  // pass monitor
-  always_comb begin
-    count_max = count_read;
-    if (count_write0 > count_max) begin
-      count_max = count_write0;
-    end
-    if (count_write1 > count_max) begin
-      count_max = count_write1;
-    end
-  end
-
+  // Pass monitor. The pass cycle counts from the cycle after the strobe, so in
+  // the cycle after the last write-back it holds the cycles the ports were owned.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      count_read <= '0;
-      count_write0 <= '0;
-      count_write1 <= '0;
       monitor_due <= 1'b0;
       pass_cycles <= '0;
       pass_cycles_valid <= 1'b0;
@@ -522,22 +599,7 @@
       monitor_due <= last_write;
       pass_cycles_valid <= monitor_due;
       if (monitor_due) begin
-        pass_cycles <= 8'(count_max);
-      end
-      if (pass_start) begin
-        count_read <= '0;
-        count_write0 <= '0;
-        count_write1 <= '0;
-      end else begin
-        if (reading) begin
-          count_read <= count_read + 7'd1;
-        end
-        if (write0) begin
-          count_write0 <= count_write0 + 7'd1;
-        end
-        if (write1) begin
-          count_write1 <= count_write1 + 7'd1;
-        end
+        pass_cycles <= 8'(pass_cycle);
       end
     end
   end
@@ -584,7 +646,10 @@
   // SRAM ports
   assign write0 = stage_valid[WRITE_DEPTH] && pass_write0;
   assign write1 = stage_valid[WRITE_DEPTH] && pass_write1;
-  assign pass_mask = pass_save ? 32'hFFFF_0000 : 32'h0000_FFFF;
+  assign pass_mask = {{16{pass_converged_select != SELECT_KEEP}}, 16'hFFFF};
+
+  // A save behind a clear stores a zero set, which the datapath writes in place of the old active half.
+  assign converged_zero = pass_converged_select == SELECT_ZERO;
 
   assign ram0_read_enable = reading || (access_start && !mem_we && !mem_ram[0]);
   assign ram1_read_enable = reading || (access_start && !mem_we && mem_ram[0]);
@@ -667,6 +732,7 @@
     .clear_mode        (pass_clear),
     .warm_mode         (pass_warm),
     .save_mode         (pass_save),
+    .converged_zero    (converged_zero),
     .read_data         (ram0_read_data),
     .read_word         (word0),
     .update_symbol     (update0_data),
@@ -685,6 +751,7 @@
     .clear_mode        (pass_clear),
     .warm_mode         (pass_warm),
     .save_mode         (pass_save),
+    .converged_zero    (converged_zero),
     .read_data         (ram1_read_data),
     .read_word         (word1),
     .update_symbol     (update1_data),
diff -ruN a/rtl/eq_dfe_pass.sv b/rtl/eq_dfe_pass.sv
--- a/rtl/eq_dfe_pass.sv	2026-12-26 03:31:59.884085795 +0000
+++ b/rtl/eq_dfe_pass.sv	2026-12-26 03:31:59.893305104 +0000
@@ -143,8 +143,6 @@
   logic [25:0]              precoder_accumulator;
 
   // pass monitor
-  logic [7:0] count_read;
-  logic [7:0] count_write;
   logic       pass_ended;
 
   // pass requests
@@ -508,28 +506,18 @@
     end
   end
 
-  // pass monitor
+  // Pass monitor. The pass count stops one past the last cycle of the pass,
+  // which is the number of cycles it held the SRAM.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      count_read <= '0;
-      count_write <= '0;
       pass_ended <= 1'b0;
       pass_cycles <= '0;
       pass_cycles_valid <= 1'b0;
     end else begin
       pass_ended <= pass_active && pass_last;
-
-      if (start_clear || start_precoder || start_dfe) begin
-        count_read <= '0;
-        count_write <= '0;
-      end else if (pass_active) begin
-        count_read <= count_read + 8'(ram_read_enable);
-        count_write <= count_write + 8'(ram_write_enable);
-      end
-
       pass_cycles_valid <= pass_ended;
       if (pass_ended) begin
-        pass_cycles <= (count_read > count_write) ? count_read : count_write;
+        pass_cycles <= 8'(pass_count);
       end
     end
   end
diff -ruN a/rtl/host_rx_packet.sv b/rtl/host_rx_packet.sv
--- a/rtl/host_rx_packet.sv	2026-12-26 03:31:59.884602685 +0000
+++ b/rtl/host_rx_packet.sv	2026-12-26 03:31:59.894171504 +0000
@@ -54,6 +54,9 @@
   logic        in_packet;
   logic [7:0]  address_next;
   logic [31:0] data_next;
+  logic        nibble_error;
+  logic        double_error;
+  logic        error_pending;
 
   // ready
   assign field_last = field_count == 3'd0;
@@ -95,11 +98,26 @@
 
   // errors: unknown type, RAM 3, or a packet cut short by a new start
   always_comb begin
-    packet_error = 1'b0;
+    nibble_error = 1'b0;
+    double_error = 1'b0;
     if (take && hi_start) begin
-      packet_error = in_packet || hi_data > 4'h5;
+      nibble_error = in_packet || hi_data > 4'h5;
+      double_error = in_packet && hi_data > 4'h5;
     end else if (take && state == SELECT) begin
-      packet_error = hi_data[1:0] == 2'd3;
+      nibble_error = hi_data[1:0] == 2'd3;
+    end
+  end
+
+  // A start of unknown type that cuts a packet short is two errors, and the crossing counts one a cycle, so
+  // the second is held and sent with the next cycle. Such a start leaves the walk in SKIP, and the start that
+  // leaves SKIP has no error of its own, so no more than one is ever held.
+  assign packet_error = nibble_error || error_pending;
+
+  always_ff @(posedge hclk or negedge hclk_rst_n) begin
+    if (!hclk_rst_n) begin
+      error_pending <= 1'b0;
+    end else begin
+      error_pending <= double_error || (nibble_error && error_pending);
     end
   end
 
diff -ruN a/rtl/pair_top.sv b/rtl/pair_top.sv
--- a/rtl/pair_top.sv	2026-12-26 03:31:59.883993718 +0000
+++ b/rtl/pair_top.sv	2026-12-26 03:31:59.894609917 +0000
@@ -98,6 +98,8 @@
   logic                   pam32;
   logic [15:0]            symbol_period;
   logic [2:0]             tone_carrier;
+  logic [2:0]             tone_carrier_tx;
+  logic [2:0]             tone_carrier_rx;
   logic [15:0]            dpsk_bits;
   logic                   dpsk_send;
   logic                   dpsk_busy;
@@ -185,7 +187,8 @@
     .timing_enable    (timing_enable),
     .nco_steer        (nco_steer),
     .tx_strobe        (tx_strobe),
-    .tone_carrier     (tone_carrier),
+    .restart          (ec_clear || ec_warm),
+    .tone_carrier     (tone_carrier_rx),
     .rx_symbol_start  (rx_symbol_start),
     .echo_p0          (echo_p0),
     .echo_p1          (echo_p1),
@@ -287,6 +290,11 @@
     .mem_rdata          (dfe_mem_rdata)
   );
 
+  // The STU-C sends carrier c and listens on c + 4, the STU-R the reverse, so that the pair's own tone coming
+  // back through the line's echo never reads as the far end's tone.
+  assign tone_carrier_tx = {tone_carrier[2] ^ role, tone_carrier[1:0]};
+  assign tone_carrier_rx = {tone_carrier[2] ^ ~role, tone_carrier[1:0]};
+
   tx_top u_tx (
     .clk                (clk),
     .rst_n              (rst_n),
@@ -294,7 +302,7 @@
     .role               (role),
     .pam32              (pam32),
     .symbol_period      (symbol_period),
-    .tone_carrier       (tone_carrier),
+    .tone_carrier       (tone_carrier_tx),
     .dpsk_bits          (dpsk_bits),
     .dpsk_send          (dpsk_send),
     .dpsk_busy          (dpsk_busy),
diff -ruN a/rtl/rx_agc.sv b/rtl/rx_agc.sv
--- a/rtl/rx_agc.sv	2026-12-26 03:31:59.884875701 +0000
+++ b/rtl/rx_agc.sv	2026-12-26 03:31:59.894812048 +0000
@@ -11,6 +11,7 @@
   input  logic [RX_SAMPLE_W-1:0] rx_sample,
   input  logic                   rx_sample_valid,
   input  logic [3:0]             agc_step,
+  input  logic                   restart,
 
   input  logic [SIGNAL_W-1:0]    residual,
   input  logic                   residual_valid,
@@ -64,24 +65,32 @@
   // instead of letting the count run on through its whole range.
   assign interval_last = ({1'b0, interval_count} >= interval_length - 23'd1);
 
+  // Every cold or warm start takes both gains back to their reset values, so that a restart by START trains
+  // as the first activation after reset does. The fine gain rises in the tone and silent echo phases, and kept
+  // from one activation to the next it began each restart higher than the last.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       level <= '0;
       interval_count <= '0;
       pga_gain <= PGA_RESET;
-    end else if (rx_sample_valid) begin
-      level <= level - (level >> 6) + 20'(sample_magnitude);
-      if (!agc_run || interval_last) begin
-        interval_count <= '0;
-      end else begin
-        interval_count <= interval_count + 22'd1;
-      end
-      if (agc_run && interval_last) begin
-        if (level < LEVEL_LOW && pga_gain != 4'd15) begin
-          pga_gain <= pga_gain + 4'd1;
-        end else if (level > LEVEL_HIGH && pga_gain != 4'd0) begin
-          pga_gain <= pga_gain - 4'd1;
+    end else begin
+      if (rx_sample_valid) begin
+        level <= level - (level >> 6) + 20'(sample_magnitude);
+        if (!agc_run || interval_last) begin
+          interval_count <= '0;
+        end else begin
+          interval_count <= interval_count + 22'd1;
         end
+        if (agc_run && interval_last) begin
+          if (level < LEVEL_LOW && pga_gain != 4'd15) begin
+            pga_gain <= pga_gain + 4'd1;
+          end else if (level > LEVEL_HIGH && pga_gain != 4'd0) begin
+            pga_gain <= pga_gain - 4'd1;
+          end
+        end
+      end
+      if (restart) begin
+        pga_gain <= PGA_RESET;
       end
     end
   end
@@ -147,6 +156,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fine_gain <= GAIN_NOMINAL;
+    end else if (restart) begin
+      fine_gain <= GAIN_NOMINAL;
     end else if (agc_run && eq_sample_valid && !eq_sample_phase) begin
       if (gain_next < 21'(GAIN_MIN)) begin
         fine_gain <= 19'(GAIN_MIN);
diff -ruN a/rtl/rx_frontend.sv b/rtl/rx_frontend.sv
--- a/rtl/rx_frontend.sv	2026-12-26 03:31:59.884912826 +0000
+++ b/rtl/rx_frontend.sv	2026-12-26 03:31:59.894848502 +0000
@@ -16,6 +16,7 @@
   input  logic [1:0]             timing_gear,
   input  logic                   timing_enable,
   input  logic                   nco_steer,
+  input  logic                   restart,
   input  logic                   tx_strobe,
   input  logic [2:0]             tone_carrier,
 
@@ -106,6 +107,7 @@
     .rx_sample       (rx_sample),
     .rx_sample_valid (rx_sample_valid),
     .agc_step        (agc_step),
+    .restart         (restart),
     .residual        (residual),
     .residual_valid  (residual_valid),
     .residual_phase  (residual_phase),
diff -ruN a/rtl/rx_timing.sv b/rtl/rx_timing.sv
--- a/rtl/rx_timing.sv	2026-12-26 03:31:59.885075268 +0000
+++ b/rtl/rx_timing.sv	2026-12-26 03:31:59.894994259 +0000
@@ -207,8 +207,11 @@
   // steering from the transmit strobe
   // The boundary lies mu sample intervals after the requesting sample's base, so its delay from tx_strobe in
   // eighths of a cycle is 8 d + 45.57 x 8 x mu, with 45.57 x 8 / 256 approximated by 1 + 1/4 + 1/8 + 1/32.
-  // The target is half a 98-cycle symbol, and the error wraps at a whole symbol.
-  localparam logic signed [12:0] STEER_TARGET = 13'sd392;
+  // The request sample comes about one sample interval after the phase-0 instant that rx_symbol_start marks,
+  // so a target of 3 cycles puts that instant half a 98-cycle symbol after the strobe. The error wraps half a
+  // symbol either side of the target.
+  localparam logic signed [12:0] STEER_TARGET = 13'sd24;
+  localparam logic signed [12:0] STEER_HALF = 13'sd392;
   localparam logic signed [12:0] STEER_WRAP = 13'sd784;
 
   logic [7:0]         tx_distance;
@@ -236,7 +239,7 @@
         tx_distance <= tx_distance + 8'd1;
       end
       if (symbol_due) begin
-        if (steer_offset >= STEER_TARGET) begin
+        if (steer_offset >= STEER_HALF) begin
           steer_error <= -(16'(steer_offset - STEER_WRAP) <<< 3);
         end else begin
           steer_error <= -(16'(steer_offset) <<< 3);
