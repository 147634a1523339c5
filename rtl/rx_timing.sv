// Symbol timing recovery: a Gardner detector on the residual, a PI loop filter and an NCO that holds the time
// to the next interpolant in AFE sample intervals. At each sample the NCO either requests an interpolant (time
// below one interval, mu is its fraction) and adds the nominal half-symbol step, or counts one interval down,
// and once a symbol the loop filter output is added eight cycles after the sample that completed the first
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

  // loop control
  input  logic [3:0]          timing_step,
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

  always_comb begin
    if (!rx_sample_valid) begin
      advance = '0;
    end else if (interp_due) begin
      advance = STEP_DUE;
    end else begin
      advance = -ONE_SAMPLE;
    end
  end

  assign phase_next = phase + advance + (loop_update ? loop_correction : 27'sd0);

  // A large negative correction can take the phase below zero. It is clamped so that the next sample
  // requests an interpolant at mu = 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= ONE_SAMPLE;
      half <= 1'b0;
    end else begin
      if (phase_next[26]) begin
        phase <= '0;
      end else begin
        phase <= phase_next;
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

  // symbol start and tick
  logic symbol_due;

  assign symbol_due = rx_sample_valid & interp_due & ~half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_symbol_start <= 1'b0;
      nco_symbol_tick <= 1'b0;
      nco_fraction <= '0;
    end else begin
      rx_symbol_start <= symbol_due;
      nco_symbol_tick <= symbol_due;
      if (symbol_due) begin
        nco_fraction <= phase[23:16];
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
  // The symbol values are replaced by their signs, e = y_mid x (sign(y_prev) - sign(y_now)) / 2, which keeps a
  // multiplier out of the loop and is exact for the 2-PAM training sequence. The negated mid sample is formed
  // when it arrives, half a symbol ahead of its use.
  logic signed [15:0] mid_sample;
  logic signed [15:0] mid_negated;
  logic               last_negative;
  logic signed [15:0] gardner;
  logic signed [15:0] detector_error;
  logic               detector_valid;
  logic [15:0]        error_magnitude;
  logic [15:0]        sample_magnitude;

  always_comb begin
    if (last_negative == residual[15]) begin
      gardner = '0;
    end else if (residual[15]) begin
      gardner = mid_sample;
    end else begin
      gardner = mid_negated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_sample <= '0;
      mid_negated <= '0;
      last_negative <= 1'b0;
      detector_error <= '0;
      detector_valid <= 1'b0;
      error_magnitude <= '0;
      sample_magnitude <= '0;
    end else begin
      detector_valid <= residual_valid & ~residual_phase;
      if (residual_valid & residual_phase) begin
        mid_sample <= $signed(residual);
        mid_negated <= -$signed(residual);
      end
      if (residual_valid & ~residual_phase) begin
        last_negative <= residual[15];
        detector_error <= nco_steer ? steer_error : gardner;
        if (last_negative == residual[15]) begin
          error_magnitude <= '0;
        end else if (mid_sample[15]) begin
          error_magnitude <= mid_negated;
        end else begin
          error_magnitude <= mid_sample;
        end
        sample_magnitude <= residual[15] ? 16'(-$signed(residual)) : residual;
      end
    end
  end

  // loop step, registered since it steers wide shifters
  logic [3:0] step;
  logic       loop_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      loop_run <= 1'b0;
    end else begin
      step <= timing_step;
      loop_run <= timing_enable & (timing_step != 4'd0);
    end
  end

  // loop filter, first stage: gains
  // Proportional gain 2^(12 - step) and integral gain 2^(4 - step), in NCO units per detector unit.
  localparam logic signed [31:0] PROPORTIONAL_LIMIT = 32'sd4194303;
  localparam logic signed [31:0] INTEGRAL_LIMIT = 32'sd32767;

  logic [4:0]         proportional_shift;
  logic signed [31:0] error_wide;
  logic signed [31:0] proportional_term;
  logic signed [31:0] integral_term;
  logic signed [22:0] proportional;
  logic signed [16:0] integral_step;
  logic               filter_valid;

  assign proportional_shift = 5'(step) + 5'd4;
  assign error_wide = {detector_error, 16'h0000};
  assign proportional_term = error_wide >>> proportional_shift;
  assign integral_term = proportional_term >>> 8;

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
          if (proportional_term > PROPORTIONAL_LIMIT) begin
            proportional <= 23'(PROPORTIONAL_LIMIT);
          end else if (proportional_term < -PROPORTIONAL_LIMIT) begin
            proportional <= 23'(-PROPORTIONAL_LIMIT);
          end else begin
            proportional <= 23'(proportional_term);
          end
          if (integral_term > INTEGRAL_LIMIT) begin
            integral_step <= 17'(INTEGRAL_LIMIT);
          end else if (integral_term < -INTEGRAL_LIMIT) begin
            integral_step <= 17'(-INTEGRAL_LIMIT);
          end else begin
            integral_step <= 17'(integral_term);
          end
        end
      end
    end
  end

  // loop filter, second stage: integrator and correction
  // The correction takes the integrator before this symbol's step, one symbol late, which keeps the adders
  // of this stage side by side.
  logic signed [15:0] integrator;
  logic signed [17:0] integral_sum;

  assign integral_sum = 18'(integrator) + 18'(integral_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      loop_correction <= '0;
      loop_update <= 1'b0;
    end else begin
      loop_update <= filter_valid;
      if (filter_valid) begin
        loop_correction <= 27'(proportional) + 27'(integrator);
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
