diff -ruN a/rtl/act_fsm.sv b/rtl/act_fsm.sv
--- a/rtl/act_fsm.sv	2026-12-25 21:11:14.099900154 +0000
+++ b/rtl/act_fsm.sv	2026-12-25 21:45:10.385350869 +0000
@@ -125,7 +125,8 @@
     next = current;
     case (current)
       ACT_IDLE: begin
-        if (warm && converged_valid) begin
+        // A save still on its way to the SRAMs counts, since the warm copy follows it.
+        if (warm && (converged_valid || saving || save_request)) begin
           next = ACT_WARM;
         end else begin
           next = ACT_CLEAR;
diff -ruN a/rtl/cell_reset_sync.sv b/rtl/cell_reset_sync.sv
--- a/rtl/cell_reset_sync.sv	2026-12-25 21:11:14.095648223 +0000
+++ b/rtl/cell_reset_sync.sv	2026-12-25 21:20:34.560025609 +0000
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
--- a/rtl/clock_reset.sv	2026-12-25 21:11:14.095896352 +0000
+++ b/rtl/clock_reset.sv	2026-12-25 21:20:34.716408645 +0000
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
--- a/rtl/ec_lms.sv	2026-12-25 21:11:14.095948920 +0000
+++ b/rtl/ec_lms.sv	2026-12-25 22:39:40.947239674 +0000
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
--- a/rtl/ec_top.sv	2026-12-25 21:11:14.095488314 +0000
+++ b/rtl/ec_top.sv	2026-12-25 22:39:40.948016861 +0000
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
@@ -143,13 +148,17 @@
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
@@ -182,6 +191,7 @@
   logic [31:0]            word1;
   logic [31:0]            lms0_write_data;
   logic [31:0]            lms1_write_data;
+  logic                   converged_zero;
   logic [SIGNAL_W-1:0]    estimate0;
   logic [SIGNAL_W-1:0]    estimate1;
 
@@ -248,6 +258,41 @@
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
@@ -266,8 +311,9 @@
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
@@ -279,6 +325,11 @@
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
@@ -296,21 +347,20 @@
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
@@ -324,13 +374,16 @@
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
@@ -344,10 +397,15 @@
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
@@ -499,22 +557,10 @@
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
@@ -522,22 +568,7 @@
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
@@ -584,7 +615,10 @@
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
@@ -667,6 +701,7 @@
     .clear_mode        (pass_clear),
     .warm_mode         (pass_warm),
     .save_mode         (pass_save),
+    .converged_zero    (converged_zero),
     .read_data         (ram0_read_data),
     .read_word         (word0),
     .update_symbol     (update0_data),
@@ -685,6 +720,7 @@
     .clear_mode        (pass_clear),
     .warm_mode         (pass_warm),
     .save_mode         (pass_save),
+    .converged_zero    (converged_zero),
     .read_data         (ram1_read_data),
     .read_word         (word1),
     .update_symbol     (update1_data),
diff -ruN a/rtl/eq_dfe_pass.sv b/rtl/eq_dfe_pass.sv
--- a/rtl/eq_dfe_pass.sv	2026-12-25 21:11:14.098947946 +0000
+++ b/rtl/eq_dfe_pass.sv	2026-12-25 21:45:10.384872968 +0000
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
--- a/rtl/host_rx_packet.sv	2026-12-25 21:11:14.099324147 +0000
+++ b/rtl/host_rx_packet.sv	2026-12-25 21:20:22.965131984 +0000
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
--- a/rtl/pair_top.sv	2026-12-25 21:11:14.098774017 +0000
+++ b/rtl/pair_top.sv	2026-12-25 21:11:14.108997031 +0000
@@ -98,6 +98,8 @@
   logic                   pam32;
   logic [15:0]            symbol_period;
   logic [2:0]             tone_carrier;
+  logic [2:0]             tone_carrier_tx;
+  logic [2:0]             tone_carrier_rx;
   logic [15:0]            dpsk_bits;
   logic                   dpsk_send;
   logic                   dpsk_busy;
@@ -185,7 +187,7 @@
     .timing_enable    (timing_enable),
     .nco_steer        (nco_steer),
     .tx_strobe        (tx_strobe),
-    .tone_carrier     (tone_carrier),
+    .tone_carrier     (tone_carrier_rx),
     .rx_symbol_start  (rx_symbol_start),
     .echo_p0          (echo_p0),
     .echo_p1          (echo_p1),
@@ -287,6 +289,11 @@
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
@@ -294,7 +301,7 @@
     .role               (role),
     .pam32              (pam32),
     .symbol_period      (symbol_period),
-    .tone_carrier       (tone_carrier),
+    .tone_carrier       (tone_carrier_tx),
     .dpsk_bits          (dpsk_bits),
     .dpsk_send          (dpsk_send),
     .dpsk_busy          (dpsk_busy),
