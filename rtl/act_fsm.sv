// Activation state machine of one pair. A cold start clears the echo and DFE
// coefficients and then walks the phase order of the pair's role, while a warm
// start copies the converged echo set and goes to data mode after timing
// acquisition. Every phase lasts its duration in blocks of 16 transmit symbols,
// and the phase table registers the datapath modes and loop steps of the state.
module act_fsm
  import cierzo_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              role,
  input  logic              warm,
  input  logic              save_request,
  input  logic              send_tones,
  input  logic [4:0][15:0]  phase_duration,
  input  logic [5:0][15:0]  phase_step,

  input  logic              tx_strobe,
  input  logic              strobe_lost,
  input  logic              tone_present,
  input  logic              dpsk_busy,
  input  logic              ec_clear_done,
  input  logic              ec_warm_done,
  input  logic              dfe_clear_done,
  input  logic              converged_valid,
  input  logic              exchange_rx_done,
  input  logic              exchange_tx_done,
  input  logic              far_data,

  output logic [3:0]        state,
  output logic              echo_cleared,
  output logic              dfe_cleared,
  output logic              exchange_active,
  output logic [2:0]        tx_mode,
  output logic [1:0]        rx_mode,
  output logic              timing_enable,
  output logic              nco_steer,
  output logic              precoder_enable,
  output logic [3:0]        agc_step,
  output logic [3:0]        timing_step,
  output logic [1:0]        timing_gear,
  output logic [3:0]        echo_step,
  output logic              echo_decided,
  output logic [3:0]        ffe_step,
  output logic [3:0]        dfe_step,
  output logic              adapt_guard,
  output logic              ec_clear,
  output logic              ec_warm,
  output logic              data_mode,
  output logic              state_change
);

  // phase table indices, in register order
  localparam int PHASE_TONES = 0;
  localparam int PHASE_ECHO = 1;
  localparam int PHASE_TIMING = 2;
  localparam int PHASE_EQ = 3;
  localparam int PHASE_EXCHANGE = 4;
  localparam int PHASE_DATA = 5;

  localparam logic ROLE_STU_C = 1'b0;

  logic [3:0]  current;
  logic [3:0]  next;
  logic        entering;
  logic        clear_starting;
  logic        fresh;
  logic        symbol_tick;
  logic        warm_run;
  logic        tone_seen;
  logic        saving;
  logic        phase_elapsed;
  logic        phase_done;
  logic [3:0]  symbol_count;
  logic [15:0] block_count;
  logic [15:0] duration;
  logic [15:0] duration_limit;
  logic [15:0] step_set;
  logic        frozen;
  logic [3:0]  reported;
  logic        ec_clear_done_last;
  logic        ec_warm_done_last;
  logic        dfe_clear_done_last;
  logic        converged_valid_last;
  logic        ec_clear_rise;
  logic        ec_warm_rise;
  logic        dfe_clear_rise;
  logic        converged_rise;
  logic [2:0]  tx_mode_next;
  logic [1:0]  rx_mode_next;
  logic [1:0]  gear_next;
  logic        agc_frozen;
  logic        equalizer_frozen;
  logic        echo_frozen;
  logic        echo_decided_next;
  logic        far_frame_in;

  // Done flags are taken on their rising edge, which serves pulse and level
  // handshakes alike.
  assign ec_clear_rise = ec_clear_done && !ec_clear_done_last;
  assign ec_warm_rise = ec_warm_done && !ec_warm_done_last;
  assign dfe_clear_rise = dfe_clear_done && !dfe_clear_done_last;
  assign converged_rise = converged_valid && !converged_valid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_clear_done_last <= 1'b0;
      ec_warm_done_last <= 1'b0;
      dfe_clear_done_last <= 1'b0;
      converged_valid_last <= 1'b0;
    end else begin
      ec_clear_done_last <= ec_clear_done;
      ec_warm_done_last <= ec_warm_done;
      dfe_clear_done_last <= dfe_clear_done;
      converged_valid_last <= converged_valid;
    end
  end

  // next state
  always_comb begin
    next = current;
    case (current)
      ACT_IDLE: begin
        if (warm && converged_valid) begin
          next = ACT_WARM;
        end else begin
          next = ACT_CLEAR;
        end
      end
      ACT_CLEAR: begin
        if (echo_cleared && dfe_cleared) begin
          next = ACT_TONES;
        end
      end
      ACT_WARM: begin
        if (ec_warm_rise) begin
          next = ACT_TIMING;
        end
      end
      ACT_TONES: begin
        if (phase_done && tone_seen && !dpsk_busy) begin
          if (role == ROLE_STU_C) begin
            next = ACT_ECHO_TRAIN;
          end else begin
            next = ACT_TIMING;
          end
        end
      end
      ACT_ECHO_TRAIN: begin
        if (phase_done) begin
          next = ACT_TIMING;
        end
      end
      ACT_TIMING: begin
        if (phase_done && warm_run) begin
          next = ACT_DATA;
        end else if (phase_done) begin
          next = ACT_EQ_TRAIN;
        end
      end
      ACT_EQ_TRAIN: begin
        if (phase_done && (role == ROLE_STU_C)) begin
          next = ACT_EXCHANGE;
        end else if (phase_done) begin
          next = ACT_ECHO_TRAIN_R;
        end
      end
      ACT_ECHO_TRAIN_R: begin
        if (phase_done) begin
          next = ACT_EXCHANGE;
        end
      end
      ACT_EXCHANGE: begin
        if (phase_done && exchange_rx_done && exchange_tx_done) begin
          next = ACT_DATA;
        end else if (exchange_rx_done && far_data) begin
          next = ACT_DATA;
        end
      end
      ACT_DATA: begin
      end
      default: begin
        next = ACT_IDLE;
      end
    endcase

    // A lost strobe restarts from the clear and holds there until it is back.
    if (strobe_lost && (current != ACT_IDLE)) begin
      next = ACT_CLEAR;
    end
    if (!start) begin
      next = ACT_IDLE;
    end
  end

  assign entering = (next != current);
  assign clear_starting = (next == ACT_CLEAR) && (current != ACT_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= ACT_IDLE;
      ec_clear <= 1'b0;
      ec_warm <= 1'b0;
    end else begin
      current <= next;
      ec_clear <= clear_starting;
      ec_warm <= (next == ACT_WARM) && (current != ACT_WARM);
    end
  end

  // run flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_run <= 1'b0;
      tone_seen <= 1'b0;
      echo_cleared <= 1'b0;
      dfe_cleared <= 1'b0;
      saving <= 1'b0;
    end else begin
      if (next == ACT_WARM) begin
        warm_run <= 1'b1;
      end else if ((next == ACT_CLEAR) || (next == ACT_IDLE)) begin
        warm_run <= 1'b0;
      end

      if (current != ACT_TONES) begin
        tone_seen <= 1'b0;
      end else if (tone_present) begin
        tone_seen <= 1'b1;
      end

      if (clear_starting) begin
        echo_cleared <= 1'b0;
      end else if (ec_clear_rise) begin
        echo_cleared <= 1'b1;
      end

      if (clear_starting) begin
        dfe_cleared <= 1'b0;
      end else if (dfe_clear_rise) begin
        dfe_cleared <= 1'b1;
      end

      if (save_request) begin
        saving <= 1'b1;
      end else if (converged_rise) begin
        saving <= 1'b0;
      end
    end
  end

  // phase timer in blocks of 16 transmit symbols
  always_comb begin
    case (current)
      ACT_TONES:        duration = phase_duration[PHASE_TONES];
      ACT_ECHO_TRAIN:   duration = phase_duration[PHASE_ECHO];
      ACT_ECHO_TRAIN_R: duration = phase_duration[PHASE_ECHO];
      ACT_TIMING:       duration = phase_duration[PHASE_TIMING];
      ACT_EQ_TRAIN:     duration = phase_duration[PHASE_EQ];
      default:          duration = phase_duration[PHASE_EXCHANGE];
    endcase
  end

  // The counters restart in the first cycle of a state, off a register to
  // keep the next-state logic out of the incrementer and the compare. That
  // cycle still sees the last phase's count, so phase_done masks it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      phase_elapsed <= 1'b0;
      symbol_tick <= 1'b0;
      duration_limit <= 16'd0;
    end else begin
      fresh <= entering;
      symbol_tick <= tx_strobe;
      duration_limit <= duration;
      phase_elapsed <= !fresh && (block_count >= duration_limit);
    end
  end

  assign phase_done = phase_elapsed && !fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 4'd0;
      block_count <= 16'd0;
    end else if (fresh) begin
      symbol_count <= 4'd0;
      block_count <= 16'd0;
    end else if (symbol_tick && !phase_elapsed) begin
      symbol_count <= symbol_count + 4'd1;
      if (symbol_count == 4'd15) begin
        block_count <= block_count + 16'd1;
      end
    end
  end

  // phase table
  always_comb begin
    frozen = 1'b0;
    step_set = phase_step[PHASE_DATA];
    tx_mode_next = TX_SILENT;
    rx_mode_next = RX_IDLE;
    case (current)
      ACT_TONES: begin
        step_set = phase_step[PHASE_TONES];
        if ((role == ROLE_STU_C) || tone_seen || send_tones) begin
          tx_mode_next = TX_TONE;
        end
      end
      ACT_ECHO_TRAIN: begin
        step_set = phase_step[PHASE_ECHO];
        tx_mode_next = TX_PAM2;
      end
      ACT_TIMING: begin
        step_set = phase_step[PHASE_TIMING];
        rx_mode_next = RX_PAM2;
        if ((role == ROLE_STU_C) || warm_run) begin
          tx_mode_next = TX_PAM2;
        end
      end
      ACT_EQ_TRAIN: begin
        step_set = phase_step[PHASE_EQ];
        rx_mode_next = RX_PAM2;
        if (role == ROLE_STU_C) begin
          tx_mode_next = TX_PAM2;
        end
      end
      ACT_ECHO_TRAIN_R: begin
        step_set = phase_step[PHASE_ECHO];
        tx_mode_next = TX_PAM2;
        rx_mode_next = RX_PAM2;
      end
      ACT_EXCHANGE: begin
        step_set = phase_step[PHASE_EXCHANGE];
        tx_mode_next = TX_EXCHANGE;
        rx_mode_next = RX_EXCHANGE;
      end
      ACT_DATA: begin
        tx_mode_next = TX_DATA;
        rx_mode_next = RX_DATA;
      end
      default: begin
        frozen = 1'b1;
      end
    endcase
  end

  // The timing phase opens in the acquisition gear, and data mode runs in its own narrow gear.
  always_comb begin
    if ((current == ACT_TIMING) && (block_count < 16'(ACQUIRE_SYMBOLS / 16))) begin
      gear_next = GEAR_ACQUIRE;
    end else if (current == ACT_DATA) begin
      gear_next = GEAR_DATA;
    end else begin
      gear_next = GEAR_TRACK;
    end
  end

  assign far_frame_in = (current == ACT_EXCHANGE) && exchange_rx_done;

  // The AGC holds in data mode. Its fine gain aims at the mean magnitude of 2-PAM, which the precoded TC-PAM32
  // signal does not share, and it walked the gain down by 3.5 % in 1.5 ms. The FFE keeps the level instead.
  // It also holds in the exchange, because the unscrambled frames have long runs of one level, whose magnitude
  // is the line's DC gain. The fine gain fell by 7.5 % there in a cold run, which the frozen FFE cannot take up.
  assign agc_frozen = frozen || (current == ACT_DATA) || (current == ACT_EXCHANGE);

  // A warm start keeps the FFE at its reset value and the DFE at the stored set through the timing phase.
  // The far end precodes with that stored set, and an equalizer that adapts while the timing is still
  // settling leaves data mode with a response the precoder does not match (4000 rms at the slicer).
  // Once the far end's frame is in, the far end may start data mode while our own frames still go out, and the
  // 2-PAM slicer on its precoded signal (4000 rms error) took the FFE centre tap from 15,190 to 13,960 before
  // our data mode began when the equalizer adapted on. A held equalizer, though, met a sampling instant that
  // had wandered by 0.02 to 0.03 symbol over the rest of the exchange, some 400 rms of error at the slicer. So
  // the equalizer adapts on under the guard of eq_top, which stops it at the far end's first decision off the
  // 2-PAM levels, and data mode begins once the far end's data is seen.
  assign equalizer_frozen = frozen || (warm_run && (current == ACT_TIMING));

  // The residual carries the far end's signal, some 4000 rms against an echo of 600, so it trains both echo
  // phases only in the STU-C echo training phase, where the far end is silent. Wherever the slicer decides on
  // the far end's symbols, phase 0 takes the slicer error instead, which has that signal taken out, and the
  // canceller takes most of it out of the phase-1 residual itself.
  // Its timing phase and the warm timing phase are left out because the decisions are not yet reliable
  // there, and so is the exchange once the far end's frame is in, since the far end may then send data.
  assign echo_decided_next = (!warm_run && ((current == ACT_EQ_TRAIN) || (current == ACT_ECHO_TRAIN_R)
                                            || ((current == ACT_EXCHANGE) && !far_frame_in)))
                           || (current == ACT_DATA);
  assign echo_frozen = frozen || !((current == ACT_ECHO_TRAIN) || echo_decided_next);

  assign reported = saving ? ACT_SAVE : current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACT_IDLE;
      state_change <= 1'b0;
      exchange_active <= 1'b0;
      tx_mode <= TX_SILENT;
      rx_mode <= RX_IDLE;
      timing_enable <= 1'b0;
      nco_steer <= 1'b0;
      precoder_enable <= 1'b0;
      data_mode <= 1'b0;
      agc_step <= 4'd0;
      timing_step <= 4'd0;
      timing_gear <= GEAR_TRACK;
      echo_step <= 4'd0;
      echo_decided <= 1'b0;
      ffe_step <= 4'd0;
      dfe_step <= 4'd0;
      adapt_guard <= 1'b0;
    end else begin
      state <= reported;
      state_change <= (reported != state);
      exchange_active <= (current == ACT_EXCHANGE);
      tx_mode <= tx_mode_next;
      rx_mode <= rx_mode_next;
      timing_enable <= (rx_mode_next != RX_IDLE);
      nco_steer <= (current == ACT_ECHO_TRAIN);
      precoder_enable <= (current == ACT_DATA);
      data_mode <= (current == ACT_DATA);
      agc_step <= agc_frozen ? 4'd0 : step_set[3:0];
      timing_step <= frozen ? 4'd0 : step_set[7:4];
      timing_gear <= gear_next;
      echo_step <= echo_frozen ? 4'd0 : step_set[11:8];
      echo_decided <= echo_decided_next;
      ffe_step <= equalizer_frozen ? 4'd0 : step_set[15:12];
      dfe_step <= equalizer_frozen ? 4'd0 : step_set[15:12];
      adapt_guard <= far_frame_in;
    end
  end

endmodule
