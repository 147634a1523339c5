// Symbol timing recovery: a Gardner detector on the residual, a PI loop filter and an NCO that holds the time
// to the next interpolant in AFE sample intervals. At each sample the NCO either requests an interpolant (time
// below one interval, mu is its fraction) and adds the nominal half-symbol step, or counts one interval down,
// and once a symbol the loop filter output is added nine cycles after the sample that completed the first
// interpolant. While nco_steer is high the detector gives way to the measured delay from tx_strobe to the NCO
// symbol boundary, so the receive phase follows the local transmitter.
module rx_timing
  import cierzo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                rx_sample_valid,
  input  logic [SIGNAL_W-1:0] residual,
  input  logic                residual_valid,
  input  logic                residual_phase,

  // fine-gain samples, for the detector scale
  input  logic [SIGNAL_W-1:0] eq_sample,
  input  logic                eq_sample_valid,
  input  logic                eq_sample_phase,

  // loop control
  input  logic [3:0]          timing_step,
  input  logic [1:0]          timing_gear,
  input  logic                timing_enable,
  input  logic                nco_steer,
  input  logic                tx_strobe,

  // interpolant request
  output logic                interp_due,
  output logic                interp_phase,
  output logic [9:0]          mu,
  output logic [9:0]          mu_square,
  output logic [9:0]          mu_cube,

  // symbol timing
  output logic                rx_symbol_start,
  output logic                nco_symbol_tick,
  output logic [7:0]          nco_fraction,

  output logic                timing_lock,
  output logic [15:0]         timing_frequency
);

  // NCO phase register, 3 integer and 24 fraction bits of an AFE sample interval
  localparam logic signed [26:0] ONE_SAMPLE = 27'sd16777216;
  localparam logic signed [26:0] HALF_SYMBOL = 27'sd18038863;
  localparam logic signed [26:0] STEP_DUE = HALF_SYMBOL - ONE_SAMPLE;

  logic signed [26:0] phase;
  logic               half;
  logic               loop_update;
  logic signed [26:0] loop_correction;
  logic signed [26:0] advance;
  logic signed [26:0] phase_next;

  assign interp_due = (phase[26:24] == 3'd0);
  assign interp_phase = half;
  assign mu = phase[23:14];

  logic signed [26:0] deficit;

  always_comb begin
    if (!rx_sample_valid) begin
      advance = '0;
    end else if (interp_due) begin
      advance = STEP_DUE + deficit;
    end else begin
      advance = deficit - ONE_SAMPLE;
    end
  end

  assign phase_next = phase + advance + (loop_update ? loop_correction : 27'sd0);

  // A large negative correction can take the phase below zero. It is clamped so that the next sample
  // requests an interpolant at mu = 0, and the part the clamp cut off goes in with that sample's step. A
  // clamp that dropped it biased the integrator by 10,000 units once the gains were raised.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= ONE_SAMPLE;
      half <= 1'b0;
      deficit <= '0;
    end else begin
      if (phase_next[26]) begin
        phase <= '0;
        deficit <= phase_next;
      end else begin
        phase <= phase_next;
        if (rx_sample_valid) begin
          deficit <= '0;
        end
      end
      if (rx_sample_valid & interp_due) begin
        half <= ~half;
      end
    end
  end

  // mu powers
  // One multiplier serves both powers on alternate cycles, mu x mu and then mu^2 x mu. A product leaves two
  // cycles after its operands, on a cycle of the same parity, so the select of that cycle tells which power it
  // is. Both powers have settled eight cycles after the phase register last moved.
  logic              power_select;
  logic signed [9:0] power_product;

  rx_mult #(
    .A_W     (11),
    .B_W     (11),
    .LOW_W   (5),
    .OUT_LSB (10),
    .OUT_W   (10)
  ) u_power (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       (power_select ? {1'b0, mu_square} : {1'b0, mu}),
    .b       ({1'b0, mu}),
    .product (power_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_select <= 1'b0;
      mu_square <= '0;
      mu_cube <= '0;
    end else begin
      power_select <= ~power_select;
      if (power_select) begin
        mu_cube <= power_product;
      end else begin
        mu_square <= power_product;
      end
    end
  end

  // symbol tick
  // The tick leaves TICK_DELAY cycles after the request of the half-symbol interpolant, with that request's
  // fraction. The STU-R transmit word then reaches the AFE on the receive symbol instant, where the echo taps
  // of phase 0 are taken. A tick at the phase-0 request put the word 0.19 of a symbol late, and the echo
  // canceller could not reach the matching taps in data mode against the far end's signal.
  localparam logic [4:0] TICK_DELAY = 5'd30;

  logic       symbol_due;
  logic       half_due;
  logic       tick_pending;
  logic [4:0] tick_count;

  assign symbol_due = rx_sample_valid & interp_due & ~half;
  assign half_due = rx_sample_valid & interp_due & half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
      tick_count <= '0;
      nco_symbol_tick <= 1'b0;
      nco_fraction <= '0;
    end else begin
      nco_symbol_tick <= tick_pending && (tick_count == 5'd0);
      if (half_due) begin
        tick_pending <= 1'b1;
        tick_count <= TICK_DELAY;
        nco_fraction <= phase[23:16];
      end else if (tick_pending && (tick_count == 5'd0)) begin
        tick_pending <= 1'b0;
      end else if (tick_pending) begin
        tick_count <= tick_count - 5'd1;
      end
    end
  end

  // symbol start
  // The request sample of a phase-0 interpolant comes one to two sample intervals after the interpolant's
  // instant, by mu, so a transmit strobe in between would hand the echo estimate of either of two symbols.
  // The start is counted instead from the sample before the request, mu x 45.5625 cycles less two, which
  // keeps it a fixed time after the instant and no later than two cycles after the request.
  logic        sample_seen;
  logic [15:0] start_delay;
  logic [5:0]  start_cycles;
  logic        start_pending;
  logic [5:0]  start_count;

  assign start_delay = {mu, 5'b00000} + {2'b00, mu, 3'b000} + {3'b000, mu, 2'b00} + {6'b000000, mu}
                     + {7'b0000000, mu[9:1]} + {10'b0000000000, mu[9:4]};
  assign start_cycles = (start_delay[15:10] > 6'd2) ? start_delay[15:10] - 6'd2 : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_seen <= 1'b0;
      start_pending <= 1'b0;
      start_count <= '0;
      rx_symbol_start <= 1'b0;
    end else begin
      sample_seen <= rx_sample_valid;
      rx_symbol_start <= start_pending && (start_count == 6'd0);
      if (sample_seen && interp_due && !half) begin
        start_pending <= 1'b1;
        start_count <= start_cycles;
      end else if (start_pending && (start_count == 6'd0)) begin
        start_pending <= 1'b0;
      end else if (start_pending) begin
        start_count <= start_count - 6'd1;
      end
    end
  end

  // steering from the transmit strobe
  // The boundary lies mu sample intervals after the requesting sample's base, so its delay from tx_strobe in
  // eighths of a cycle is 8 d + 45.57 x 8 x mu, with 45.57 x 8 / 256 approximated by 1 + 1/4 + 1/8 + 1/32.
  // The target is half a 98-cycle symbol, and the error wraps at a whole symbol.
  localparam logic signed [12:0] STEER_TARGET = 13'sd392;
  localparam logic signed [12:0] STEER_WRAP = 13'sd784;

  logic [7:0]         tx_distance;
  logic [7:0]         boundary_fraction;
  logic signed [12:0] steer_delay;
  logic signed [12:0] steer_offset;
  logic signed [15:0] steer_error;

  assign boundary_fraction = phase[23:16];
  assign steer_delay = $signed({2'b00, tx_distance, 3'b000})
                     + $signed({5'b00000, boundary_fraction})
                     + $signed({7'b0000000, boundary_fraction[7:2]})
                     + $signed({8'b00000000, boundary_fraction[7:3]})
                     + $signed({10'b0000000000, boundary_fraction[7:5]});
  assign steer_offset = steer_delay - STEER_TARGET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_distance <= '0;
      steer_error <= '0;
    end else begin
      if (tx_strobe) begin
        tx_distance <= '0;
      end else if (tx_distance != 8'hFF) begin
        tx_distance <= tx_distance + 8'd1;
      end
      if (symbol_due) begin
        if (steer_offset >= STEER_TARGET) begin
          steer_error <= -(16'(steer_offset - STEER_WRAP) <<< 3);
        end else begin
          steer_error <= -(16'(steer_offset) <<< 3);
        end
      end
    end
  end

  // Gardner detector
  // e = g y_mid x (y_prev - y_now) / 2^14, from two products on one multiplier. The mid sample is taken after
  // the fine gain g, which scales e with the signal rather than its square, so the loop gain holds across
  // line levels. Its product with the last symbol sample is formed when it arrives, half a symbol ahead, and
  // only the product with the newest sample lies in the loop. Signs in place of the symbol samples would move
  // the lock point by a fifth of a symbol on a line with postcursors, where the equalizer and the far end's
  // precoder expect the peak.
  logic signed [15:0] symbol_sample;
  logic signed [15:0] mid_scaled;
  logic               cross_issue;
  logic signed [15:0] product_operand;
  logic signed [17:0] product;
  logic [1:0]         product_now;
  logic [1:0]         product_cross;
  logic signed [17:0] cross_product;
  logic signed [18:0] gardner_wide;
  logic signed [15:0] gardner;
  logic signed [15:0] detector_error;
  logic               detector_valid;
  logic [15:0]        error_magnitude;
  logic [15:0]        sample_magnitude;

  assign product_operand = cross_issue ? symbol_sample : $signed(residual);

  rx_mult #(
    .A_W     (16),
    .B_W     (16),
    .LOW_W   (8),
    .OUT_LSB (14)
  ) u_detector_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       (product_operand),
    .b       (mid_scaled),
    .product (product)
  );

  assign gardner_wide = 19'(cross_product) - 19'(product);

  always_comb begin
    if (gardner_wide > 19'sd32767) begin
      gardner = 16'sd32767;
    end else if (gardner_wide < -19'sd32767) begin
      gardner = -16'sd32767;
    end else begin
      gardner = 16'(gardner_wide);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_sample <= '0;
      mid_scaled <= '0;
      cross_issue <= 1'b0;
      product_now <= '0;
      product_cross <= '0;
      cross_product <= '0;
      detector_error <= '0;
      detector_valid <= 1'b0;
      error_magnitude <= '0;
      sample_magnitude <= '0;
    end else begin
      cross_issue <= eq_sample_valid & eq_sample_phase;
      if (eq_sample_valid & eq_sample_phase) begin
        mid_scaled <= $signed(eq_sample);
      end
      if (residual_valid & ~residual_phase) begin
        symbol_sample <= $signed(residual);
        sample_magnitude <= residual[15] ? 16'(-$signed(residual)) : residual;
      end

      product_now <= {product_now[0], residual_valid & ~residual_phase & ~cross_issue};
      product_cross <= {product_cross[0], cross_issue};
      detector_valid <= product_now[1];
      if (product_cross[1]) begin
        cross_product <= product;
      end
      if (product_now[1]) begin
        detector_error <= nco_steer ? steer_error : gardner;
        error_magnitude <= gardner[15] ? 16'(-gardner) : gardner;
      end
    end
  end

  // loop step, registered since it steers wide shifters
  logic [3:0] step;
  logic [1:0] gear;
  logic       loop_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      gear <= GEAR_TRACK;
      loop_run <= 1'b0;
    end else begin
      step <= timing_step;
      gear <= timing_gear;
      loop_run <= timing_enable & (timing_step != 4'd0);
    end
  end

  // loop filter, first stage: gains
  // Proportional gain 2^(12 - step) and integral gain 2^(4 - step), in NCO units per detector unit, in the
  // tracking gear. The acquisition gear has eight times the proportional gain and holds the integrator, which
  // would otherwise wind up on the large errors of the pull-in. The data gear divides both gains by four, to
  // keep the Gardner detector's pattern noise on TC-PAM32 off the sampling instant. A wider tracking gear
  // settles faster on 2-PAM but biased the integrator by some 1,000 units on the loop bench.
  // The integral step is taken from the clamped proportional term, so that the integrator follows the
  // corrections the NCO really took.
  localparam logic signed [31:0] PROPORTIONAL_LIMIT = 32'sd4194303;

  logic [4:0]         proportional_shift;
  logic signed [31:0] error_wide;
  logic signed [31:0] proportional_term;
  logic signed [22:0] proportional_clamped;
  logic signed [16:0] integral_term;
  logic signed [22:0] proportional;
  logic signed [16:0] integral_step;
  logic               filter_valid;

  always_comb begin
    case (gear)
      GEAR_ACQUIRE: proportional_shift = 5'(step) + 5'd1;
      GEAR_DATA:    proportional_shift = 5'(step) + 5'd6;
      default:      proportional_shift = 5'(step) + 5'd4;
    endcase
  end

  assign error_wide = {detector_error, 16'h0000};
  assign proportional_term = error_wide >>> proportional_shift;

  always_comb begin
    if (proportional_term > PROPORTIONAL_LIMIT) begin
      proportional_clamped = 23'(PROPORTIONAL_LIMIT);
    end else if (proportional_term < -PROPORTIONAL_LIMIT) begin
      proportional_clamped = 23'(-PROPORTIONAL_LIMIT);
    end else begin
      proportional_clamped = 23'(proportional_term);
    end
  end

  always_comb begin
    case (gear)
      GEAR_ACQUIRE: integral_term = '0;
      default:      integral_term = 17'(proportional_clamped >>> 8);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integral_step <= '0;
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= detector_valid;
      if (detector_valid) begin
        if (!loop_run) begin
          proportional <= '0;
          integral_step <= '0;
        end else begin
          proportional <= proportional_clamped;
          integral_step <= integral_term;
        end
      end
    end
  end

  // loop filter, second stage: integrator and correction
  // The correction goes straight into the phase adder and takes the integrator before this symbol's step,
  // one symbol late, which keeps the integrator adder beside the phase adder.
  logic signed [15:0] integrator;
  logic signed [17:0] integral_sum;

  assign integral_sum = 18'(integrator) + 18'(integral_step);
  assign loop_update = filter_valid;
  assign loop_correction = 27'(proportional) + 27'(integrator);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else begin
      if (filter_valid) begin
        if (integral_sum > 18'sd32767) begin
          integrator <= 16'sd32767;
        end else if (integral_sum < -18'sd32767) begin
          integrator <= -16'sd32767;
        end else begin
          integrator <= 16'(integral_sum);
        end
      end
    end
  end

  assign timing_frequency = integrator;

  // lock detector
  // Locked when the mean detector error stays below one eighth of the mean symbol magnitude for 64 symbols,
  // unlocked again when it rises above one quarter.
  logic [19:0] error_mean;
  logic [19:0] sample_mean;
  logic [5:0]  lock_count;
  logic        lock_good;
  logic        lock_bad;

  assign lock_good = ({error_mean, 3'b000} < {3'b000, sample_mean});
  assign lock_bad = ({error_mean, 2'b00} > {2'b00, sample_mean});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_mean <= '0;
      sample_mean <= '0;
      lock_count <= '0;
      timing_lock <= 1'b0;
    end else if (filter_valid) begin
      error_mean <= error_mean + 20'(error_magnitude) - (error_mean >> 4);
      sample_mean <= sample_mean + 20'(sample_magnitude) - (sample_mean >> 4);
      if (lock_bad) begin
        lock_count <= '0;
        timing_lock <= 1'b0;
      end else if (!lock_good) begin
        lock_count <= '0;
      end else if (lock_count == 6'd63) begin
        timing_lock <= 1'b1;
      end else begin
        lock_count <= lock_count + 6'd1;
      end
    end
  end

endmodule
