// Echo canceller of one pair. Every transmit strobe starts a pass over words
// 0..ECHO_TAPS-1 of both phase SRAMs: word k is read in one cycle, its updated
// value is written back four cycles later (delayed LMS), and the new taps times
// the history give the echo estimate of both receive phases for the next
// transmit symbol. The pass reads one history entry a cycle into a short
// window, six cycles ahead of the SRAM reads, so that each phase picks its
// lagged update entry from the window instead of from the whole history. Estimates wait in a queue by transmit symbol number
// until rx_symbol_start asks for them, and each returned residual is paired
// with the history offset of the pass that made its estimate. Clear, warm and
// save are flags on a pass, and host or sequencer accesses use the SRAMs
// between passes.
module ec_top
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // transmit history input
  input  logic                   tx_strobe,
  input  logic [TX_SYMBOL_W-1:0] tx_symbol,

  // history read ports for the precoder pass, combinational, registered by the reader
  input  logic [6:0]             hist_addr_a,
  input  logic [6:0]             hist_addr_b,
  output logic [TX_SYMBOL_W-1:0] hist_data_a,
  output logic [TX_SYMBOL_W-1:0] hist_data_b,

  // estimate handoff and LMS error
  input  logic                   rx_symbol_start,
  output logic [SIGNAL_W-1:0]    echo_p0,
  output logic [SIGNAL_W-1:0]    echo_p1,
  input  logic [SIGNAL_W-1:0]    residual,
  input  logic                   residual_valid,
  input  logic                   residual_phase,
  input  logic [SIGNAL_W-1:0]    decided_error,
  input  logic                   decided_error_valid,

  // control from the sequencer
  input  logic [3:0]             echo_step,
  input  logic                   echo_decided,
  input  logic                   clear_request,
  input  logic                   save_request,
  input  logic                   warm_request,
  output logic                   clear_done,
  output logic                   warm_done,
  output logic                   converged_valid,

  // pass monitor
  output logic [7:0]             pass_cycles,
  output logic                   pass_cycles_valid,

  // memory access port, u_ec0_ram and u_ec1_ram
  input  logic                   mem_req,
  input  logic                   mem_we,
  input  logic [1:0]             mem_ram,
  input  logic [7:0]             mem_addr,
  input  logic [31:0]            mem_wdata,
  output logic                   mem_ack,
  output logic [31:0]            mem_rdata
);

  // Write-back depth is fixed at 4 by the datapath: read, data flop, update
  // product, new word, write. Residual lags of 0 to LAG_MAX-1 symbols are used
  // (2 to 4 occur, 4 to 6 for the phase-1 error with the far signal taken out, 5 to 8 for the decided
  // error), which sets the window lead and length.
  localparam int WRITE_DEPTH = 4;
  localparam int LAG_MAX = 10;
  localparam int WINDOW = LAG_MAX + WRITE_DEPTH;
  localparam logic [5:0] LAST_TAP = 6'(ECHO_TAPS - 1);
  localparam logic [6:0] LAST_LEAD = 7'(LAG_MAX - 1);

  // pass sequencing
  logic                   pass_start;
  logic                   pass_active;
  logic [6:0]             pass_cycle;
  logic                   ports_owned;
  logic                   reading;
  logic [8:1]             stage_valid;
  logic [5:0]             read_index;
  logic [5:0]             write_index;
  logic                   last_write;
  logic                   estimate_done;

  // pass settings
  logic                   pass_clear;
  logic                   pass_warm;
  logic                   pass_save;
  logic                   pass_write0;
  logic                   pass_write1;
  logic [3:0]             pass_step;
  logic [3:0]             pass_step1;
  logic [4:0]             phase1_shift;
  logic [3:0]             phase1_step;
  logic [SIGNAL_W-1:0]    pass_error0;
  logic [SIGNAL_W-1:0]    pass_error1;
  logic [3:0]             pass_lag0;
  logic [3:0]             pass_lag1;
  logic [3:0]             lag0;
  logic [3:0]             lag1;
  logic                   update0;
  logic                   update1;
  logic [3:0]             pass_tag;
  logic [31:0]            pass_mask;
  logic                   write0;
  logic                   write1;

  // transmit symbol number and residual pairing
  logic [3:0]             tx_count;
  logic [3:0]             current_symbol;
  logic [3:0]             handed_tag;
  logic                   handed_valid;
  logic [3:0]             phase1_tag;
  logic                   phase1_valid;
  logic [SIGNAL_W-1:0]    error0;
  logic [SIGNAL_W-1:0]    error1;
  logic [3:0]             error0_tag;
  logic [3:0]             error1_tag;
  logic                   error0_fresh;
  logic                   error1_fresh;
  logic                   residual0;
  logic                   residual1;

  // estimate queue, two symbols deep, slot = symbol number bit 0
  logic [SIGNAL_W-1:0]    slot_estimate0 [2];
  logic [SIGNAL_W-1:0]    slot_estimate1 [2];
  logic [3:0]             slot_tag [2];
  logic                   slot_valid [2];
  logic                   hand_slot;
  logic                   hand_match;

  // flag requests
  logic                   clear_request_q;
  logic                   save_request_q;
  logic                   warm_request_q;
  logic                   clear_edge;
  logic                   save_edge;
  logic                   warm_edge;
  logic                   clear_pending;
  logic                   save_pending;
  logic                   warm_pending;
  logic                   taps_ready;

  // pass monitor
  logic [6:0]             count_read;
  logic [6:0]             count_write0;
  logic [6:0]             count_write1;
  logic                   monitor_due;
  logic [6:0]             count_max;

  // memory access port
  logic                   access_start;
  logic                   access_busy;
  logic                   access_wait;
  logic                   access_read;
  logic                   access_ram;

  // history window
  logic [TX_SYMBOL_W-1:0] pass_data;
  logic [TX_SYMBOL_W-1:0] window [WINDOW];
  logic [TX_SYMBOL_W-1:0] update0_data;
  logic [TX_SYMBOL_W-1:0] update1_data;

  // SRAM ports
  logic                   ram0_read_enable;
  logic                   ram1_read_enable;
  logic [7:0]             ram_read_addr;
  logic [31:0]            ram0_read_data;
  logic [31:0]            ram1_read_data;
  logic                   ram0_write_enable;
  logic                   ram1_write_enable;
  logic [7:0]             ram_write_addr;
  logic [31:0]            ram0_write_data;
  logic [31:0]            ram1_write_data;
  logic [31:0]            ram_write_mask;

  // phase datapaths
  logic [31:0]            word0;
  logic [31:0]            word1;
  logic [31:0]            lms0_write_data;
  logic [31:0]            lms1_write_data;
  logic [SIGNAL_W-1:0]    estimate0;
  logic [SIGNAL_W-1:0]    estimate1;

  assign pass_start = tx_strobe && !pass_active;
  assign last_write = stage_valid[WRITE_DEPTH] && !stage_valid[WRITE_DEPTH-1];
  assign estimate_done = stage_valid[8] && !stage_valid[7];

  // pass cycle counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      ports_owned <= 1'b0;
      pass_cycle <= '0;
      reading <= 1'b0;
      stage_valid <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], reading};

      if (pass_start) begin
        pass_active <= 1'b1;
        ports_owned <= 1'b1;
        pass_cycle <= '0;
        read_index <= '0;
        write_index <= '0;
      end else if (pass_active) begin
        pass_cycle <= pass_cycle + 7'd1;
        if (pass_cycle == LAST_LEAD) begin
          reading <= 1'b1;
        end
        if (reading) begin
          read_index <= read_index + 6'd1;
        end
        if (reading && read_index == LAST_TAP) begin
          reading <= 1'b0;
        end
        if (stage_valid[WRITE_DEPTH]) begin
          write_index <= write_index + 6'd1;
        end
        if (last_write) begin
          ports_owned <= 1'b0;
        end
        if (estimate_done) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // transmit symbol number
  assign current_symbol = tx_strobe ? tx_count + 4'd1 : tx_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_count <= '0;
    end else if (tx_strobe) begin
      tx_count <= tx_count + 4'd1;
    end
  end

  // flag requests, taken on their rising edge
  assign clear_edge = clear_request && !clear_request_q;
  assign save_edge = save_request && !save_request_q;
  assign warm_edge = warm_request && !warm_request_q;

  // A residual updates only if it is fresh and its lag fits the window.
  assign lag0 = tx_count - error0_tag + 4'd2;
  assign lag1 = tx_count - error1_tag + 4'd2;
  assign update0 = echo_step != 4'd0 && error0_fresh && lag0 < 4'(LAG_MAX);
  assign update1 = echo_step != 4'd0 && error1_fresh && lag1 < 4'(LAG_MAX);

  // While phase 0 takes the slicer error, phase 1 takes its residual less the far end's signal interpolated
  // from the phase-0 residuals around it. What is left of the far signal is uncorrelated with our symbols but
  // still about the size of the echo, so phase 1 steps PHASE1_EXTRA places finer, clamped at the slowest step.
  localparam logic [4:0] PHASE1_EXTRA = 5'd3;

  assign phase1_shift = 5'(echo_step) + PHASE1_EXTRA;
  assign phase1_step = !echo_decided ? echo_step : phase1_shift[4] ? 4'd15 : phase1_shift[3:0];

  // Pass settings are taken at the strobe. A warm request without a valid
  // converged set runs as a clear pass so that no torn set reaches the taps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request_q <= 1'b0;
      save_request_q <= 1'b0;
      warm_request_q <= 1'b0;
      clear_pending <= 1'b0;
      save_pending <= 1'b0;
      warm_pending <= 1'b0;
      pass_clear <= 1'b0;
      pass_warm <= 1'b0;
      pass_save <= 1'b0;
      pass_write0 <= 1'b0;
      pass_write1 <= 1'b0;
      pass_step <= '0;
      pass_step1 <= '0;
      pass_error0 <= '0;
      pass_error1 <= '0;
      pass_lag0 <= '0;
      pass_lag1 <= '0;
      pass_tag <= '0;
      clear_done <= 1'b0;
      warm_done <= 1'b0;
      converged_valid <= 1'b0;
      taps_ready <= 1'b0;
    end else begin
      clear_request_q <= clear_request;
      save_request_q <= save_request;
      warm_request_q <= warm_request;

      if (pass_start) begin
        pass_clear <= 1'b0;
        pass_warm <= 1'b0;
        pass_save <= 1'b0;
        if (clear_pending) begin
          pass_clear <= 1'b1;
          clear_pending <= 1'b0;
        end else if (warm_pending) begin
          pass_clear <= !converged_valid;
          pass_warm <= converged_valid;
          warm_pending <= 1'b0;
        end else if (save_pending) begin
          pass_save <= 1'b1;
          save_pending <= 1'b0;
          converged_valid <= 1'b0;
        end
        pass_write0 <= clear_pending || warm_pending || save_pending || update0;
        pass_write1 <= clear_pending || warm_pending || save_pending || update1;
        pass_step <= echo_step;
        pass_step1 <= phase1_step;
        pass_error0 <= update0 ? error0 : '0;
        pass_error1 <= update1 ? error1 : '0;
        pass_lag0 <= update0 ? lag0 : '0;
        pass_lag1 <= update1 ? lag1 : '0;
        pass_tag <= tx_count + 4'd2;
      end

      if (last_write) begin
        if (pass_clear) begin
          clear_done <= 1'b1;
          taps_ready <= 1'b1;
        end
        if (pass_warm) begin
          warm_done <= 1'b1;
          taps_ready <= 1'b1;
        end
        if (pass_save) begin
          converged_valid <= 1'b1;
        end
      end

      if (clear_edge) begin
        clear_pending <= 1'b1;
        clear_done <= 1'b0;
        taps_ready <= 1'b0;
      end
      if (warm_edge) begin
        warm_pending <= 1'b1;
        warm_done <= 1'b0;
        taps_ready <= 1'b0;
      end
      if (save_edge) begin
        save_pending <= 1'b1;
      end
    end
  end

  // residual capture
  assign residual0 = residual_valid && !residual_phase;
  assign residual1 = residual_valid && residual_phase;

  // Phase 1 of a receive symbol follows its phase 0, so it takes the snapshot
  // of the phase-0 residual before it. This stays right when the phase-1
  // residual comes out after the next rx_symbol_start.
  // The decided error is the slicer error of the symbol whose phase-0 sample sat on the FFE centre tap, three
  // symbols before the newest. It takes the tag of that residual from a short line of phase-0 tags.
  localparam int DECIDED_INDEX = 3;

  logic [3:0] decided_tag [DECIDED_INDEX + 1];
  logic       decided_valid [DECIDED_INDEX + 1];

  // The far signal at phase 1 of symbol m - 2 is the half-band interpolant of the phase-0 residuals of
  // symbols m - 3 to m, (9 (r(m-2) + r(m-1)) - r(m-3) - r(m)) / 16, which takes it down by some 20 dB on the
  // testbench's lines. So a phase-1 residual waits two symbols for the phase-0 residual that completes it.
  logic signed [SIGNAL_W-1:0] near0 [3];
  logic [SIGNAL_W-1:0]        held1 [2];
  logic [3:0]                 held1_tag [2];
  logic                       held1_valid [2];
  logic signed [16:0]         inner_sum;
  logic signed [16:0]         outer_sum;
  logic signed [21:0]         far_sum;
  logic signed [17:0]         far_removed;
  logic [SIGNAL_W-1:0]        error1_far;

  assign inner_sum = 17'(near0[0]) + 17'(near0[1]);
  assign outer_sum = 17'(near0[2]) + 17'($signed(residual));
  assign far_sum = (22'(inner_sum) <<< 3) + 22'(inner_sum) - 22'(outer_sum) + 22'sd8;
  assign far_removed = 18'($signed(held1[1])) - 18'(far_sum >>> 4);

  always_comb begin
    if (far_removed > 18'sd32767) begin
      error1_far = 16'h7FFF;
    end else if (far_removed < -18'sd32768) begin
      error1_far = 16'h8000;
    end else begin
      error1_far = far_removed[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error0 <= '0;
      error1 <= '0;
      error0_tag <= '0;
      error1_tag <= '0;
      error0_fresh <= 1'b0;
      error1_fresh <= 1'b0;
      phase1_tag <= '0;
      phase1_valid <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        near0[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        held1[i] <= '0;
        held1_tag[i] <= '0;
        held1_valid[i] <= 1'b0;
      end
      for (int i = 0; i <= DECIDED_INDEX; i++) begin
        decided_tag[i] <= '0;
        decided_valid[i] <= 1'b0;
      end
    end else begin
      if (pass_start) begin
        error0_fresh <= 1'b0;
        error1_fresh <= 1'b0;
      end
      if (residual0) begin
        if (!echo_decided) begin
          error0 <= residual;
          error0_tag <= handed_tag;
          error0_fresh <= handed_valid;
        end
        phase1_tag <= handed_tag;
        phase1_valid <= handed_valid;
        near0[0] <= residual;
        near0[1] <= near0[0];
        near0[2] <= near0[1];
        if (echo_decided) begin
          error1 <= error1_far;
          error1_tag <= held1_tag[1];
          error1_fresh <= held1_valid[1];
        end
        decided_tag[0] <= handed_tag;
        decided_valid[0] <= handed_valid;
        for (int i = 1; i <= DECIDED_INDEX; i++) begin
          decided_tag[i] <= decided_tag[i-1];
          decided_valid[i] <= decided_valid[i-1];
        end
      end
      if (decided_error_valid && echo_decided) begin
        error0 <= decided_error;
        error0_tag <= decided_tag[DECIDED_INDEX];
        error0_fresh <= decided_valid[DECIDED_INDEX];
      end
      if (residual1) begin
        if (!echo_decided) begin
          error1 <= residual;
          error1_tag <= phase1_tag;
          error1_fresh <= phase1_valid;
        end
        held1[0] <= residual;
        held1[1] <= held1[0];
        held1_tag[0] <= phase1_tag;
        held1_tag[1] <= held1_tag[0];
        held1_valid[0] <= phase1_valid;
        held1_valid[1] <= held1_valid[0];
      end
    end
  end

  // estimate queue
  assign hand_slot = current_symbol[0];
  assign hand_match = taps_ready && slot_valid[hand_slot] && slot_tag[hand_slot] == current_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        slot_estimate0[i] <= '0;
        slot_estimate1[i] <= '0;
        slot_tag[i] <= '0;
        slot_valid[i] <= 1'b0;
      end
      echo_p0 <= '0;
      echo_p1 <= '0;
      handed_tag <= '0;
      handed_valid <= 1'b0;
    end else begin
      if (estimate_done) begin
        slot_estimate0[pass_tag[0]] <= taps_ready ? estimate0 : '0;
        slot_estimate1[pass_tag[0]] <= taps_ready ? estimate1 : '0;
        slot_tag[pass_tag[0]] <= pass_tag;
        slot_valid[pass_tag[0]] <= 1'b1;
      end
      if (rx_symbol_start) begin
        echo_p0 <= hand_match ? slot_estimate0[hand_slot] : '0;
        echo_p1 <= hand_match ? slot_estimate1[hand_slot] : '0;
        handed_tag <= current_symbol;
        handed_valid <= hand_match;
      end
    end
  end

  // pass monitor
  always_comb begin
    count_max = count_read;
    if (count_write0 > count_max) begin
      count_max = count_write0;
    end
    if (count_write1 > count_max) begin
      count_max = count_write1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read <= '0;
      count_write0 <= '0;
      count_write1 <= '0;
      monitor_due <= 1'b0;
      pass_cycles <= '0;
      pass_cycles_valid <= 1'b0;
    end else begin
      monitor_due <= last_write;
      pass_cycles_valid <= monitor_due;
      if (monitor_due) begin
        pass_cycles <= 8'(count_max);
      end
      if (pass_start) begin
        count_read <= '0;
        count_write0 <= '0;
        count_write1 <= '0;
      end else begin
        if (reading) begin
          count_read <= count_read + 7'd1;
        end
        if (write0) begin
          count_write0 <= count_write0 + 7'd1;
        end
        if (write1) begin
          count_write1 <= count_write1 + 7'd1;
        end
      end
    end
  end

  // Memory access port. The ports are held from the cycle after the strobe to
  // the last write-back, so an access that arrives in between lands after the
  // pass. An access in the strobe cycle itself lands before it.
  assign access_start = mem_req && !access_busy && !ports_owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_wait <= 1'b0;
      access_read <= 1'b0;
      access_ram <= 1'b0;
      mem_ack <= 1'b0;
    end else begin
      mem_ack <= 1'b0;
      if (access_start) begin
        access_busy <= 1'b1;
        access_read <= !mem_we;
        access_ram <= mem_ram[0];
        access_wait <= !mem_we;
        mem_ack <= mem_we;
      end
      if (access_wait) begin
        access_wait <= 1'b0;
        mem_ack <= 1'b1;
      end
      if (mem_ack) begin
        access_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    if (mem_ack && access_read) begin
      mem_rdata = access_ram ? word1 : word0;
    end else begin
      mem_rdata = '0;
    end
  end

  // SRAM ports
  assign write0 = stage_valid[WRITE_DEPTH] && pass_write0;
  assign write1 = stage_valid[WRITE_DEPTH] && pass_write1;
  assign pass_mask = pass_save ? 32'hFFFF_0000 : 32'h0000_FFFF;

  assign ram0_read_enable = reading || (access_start && !mem_we && !mem_ram[0]);
  assign ram1_read_enable = reading || (access_start && !mem_we && mem_ram[0]);
  assign ram_read_addr = reading ? 8'(read_index) : mem_addr;

  assign ram0_write_enable = write0 || (access_start && mem_we && !mem_ram[0]);
  assign ram1_write_enable = write1 || (access_start && mem_we && mem_ram[0]);
  assign ram_write_addr = ports_owned ? 8'(write_index) : mem_addr;
  assign ram0_write_data = ports_owned ? lms0_write_data : mem_wdata;
  assign ram1_write_data = ports_owned ? lms1_write_data : mem_wdata;
  assign ram_write_mask = ports_owned ? pass_mask : '1;

  sram_2p_256x32 u_ec0_ram (
    .clk          (clk),
    .read_enable  (ram0_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram0_read_data),
    .write_enable (ram0_write_enable),
    .write_addr   (ram_write_addr),
    .write_data   (ram0_write_data),
    .write_mask   (ram_write_mask)
  );

  sram_2p_256x32 u_ec1_ram (
    .clk          (clk),
    .read_enable  (ram1_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram1_read_data),
    .write_enable (ram1_write_enable),
    .write_addr   (ram_write_addr),
    .write_data   (ram1_write_data),
    .write_mask   (ram_write_mask)
  );

  // history, one entry a pass cycle
  // The AFE returns the echo of a transmit word four symbols after taking it, and the handoff covers one of
  // them. Taps 0 and 1 are precursors, so the pass starts ECHO_LATENCY entries past the newest.
  ec_history #(
    .PASS_SPAN   (ECHO_TAPS + LAG_MAX - 1),
    .PASS_OFFSET (ECHO_LATENCY)
  ) u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tx_strobe       (tx_strobe),
    .tx_symbol       (tx_symbol),
    .precoder_addr_a (hist_addr_a),
    .precoder_addr_b (hist_addr_b),
    .precoder_data_a (hist_data_a),
    .precoder_data_b (hist_data_b),
    .pass_addr       (pass_cycle),
    .pass_data       (pass_data)
  );

  // In the read cycle of word k, window entry i holds history entry
  // k + LAG_MAX - 1 - i, so lag d sits at entry LAG_MAX - 1 - d and entry k
  // reaches the last window entry with the new tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WINDOW; i++) begin
        window[i] <= '0;
      end
    end else begin
      window[0] <= pass_data;
      for (int i = 1; i < WINDOW; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  assign update0_data = window[4'(LAG_MAX - 1) - pass_lag0];
  assign update1_data = window[4'(LAG_MAX - 1) - pass_lag1];

  // phase datapaths
  ec_lms u_lms0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .error             (pass_error0),
    .step_shift        (pass_step),
    .clear_mode        (pass_clear),
    .warm_mode         (pass_warm),
    .save_mode         (pass_save),
    .read_data         (ram0_read_data),
    .read_word         (word0),
    .update_symbol     (update0_data),
    .tap_symbol        (window[WINDOW-1]),
    .write_data        (lms0_write_data),
    .accumulate_start  (pass_start),
    .accumulate_enable (stage_valid[6]),
    .estimate          (estimate0)
  );

  ec_lms u_lms1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .error             (pass_error1),
    .step_shift        (pass_step1),
    .clear_mode        (pass_clear),
    .warm_mode         (pass_warm),
    .save_mode         (pass_save),
    .read_data         (ram1_read_data),
    .read_word         (word1),
    .update_symbol     (update1_data),
    .tap_symbol        (window[WINDOW-1]),
    .write_data        (lms1_write_data),
    .accumulate_start  (pass_start),
    .accumulate_enable (stage_valid[6]),
    .estimate          (estimate1)
  );

endmodule
