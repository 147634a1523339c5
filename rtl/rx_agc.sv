// Gain control in two parts. The PGA code is stepped once every 2^(agc_step+7) samples at most, up when the
// mean sample magnitude (a leaky average over 64 samples) is below 1024 and down when it is above 2560. A fine
// gain (unsigned, 16 fraction bits, the top 11 bits used) scales the residual into eq_sample outside the timing
// loop and adapts so that the mean magnitude of the first interpolant of each symbol is 8192, level 1 of 2-PAM.
module rx_agc
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [RX_SAMPLE_W-1:0] rx_sample,
  input  logic                   rx_sample_valid,
  input  logic [3:0]             agc_step,

  input  logic [SIGNAL_W-1:0]    residual,
  input  logic                   residual_valid,
  input  logic                   residual_phase,

  output logic [3:0]             pga_gain,
  output logic [15:0]            agc_status,

  output logic [SIGNAL_W-1:0]    eq_sample,
  output logic                   eq_sample_valid,
  output logic                   eq_sample_phase
);

  localparam logic [3:0] PGA_RESET = 4'd8;
  // The fine gain starts at 2, where a 2-PAM symbol over a lossless line (residual 4096) meets the target, so
  // a warm start with its short timing phase enters data mode at the right scale.
  localparam logic [18:0] GAIN_NOMINAL = 19'd131072;
  localparam logic signed [19:0] GAIN_MIN = 20'sd4096;
  localparam logic signed [19:0] GAIN_MAX = 20'sd524287;
  localparam logic signed [16:0] EQ_TARGET = 17'sd8192;
  localparam logic [19:0] LEVEL_LOW = 20'd65536;
  localparam logic [19:0] LEVEL_HIGH = 20'd163840;

  // sample magnitude
  logic [13:0] sample_magnitude;

  assign sample_magnitude = rx_sample[13] ? 14'(-$signed(rx_sample)) : rx_sample;

  // PGA level and decision interval
  logic [19:0] level;
  logic [4:0]  interval_shift;
  logic [22:0] interval_length;
  logic [21:0] interval_count;
  logic        interval_last;
  logic [3:0]  step;
  logic        agc_run;

  // step size, registered since it steers shifters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= agc_step;
    end
  end

  assign agc_run = (step != 4'd0);
  assign interval_shift = 5'(step) + 5'd7;
  assign interval_length = 23'd1 << interval_shift;
  // At or past the end, so that a step written smaller than the running count ends the interval at once
  // instead of letting the count run on through its whole range.
  assign interval_last = ({1'b0, interval_count} >= interval_length - 23'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      interval_count <= '0;
      pga_gain <= PGA_RESET;
    end else if (rx_sample_valid) begin
      level <= level - (level >> 6) + 20'(sample_magnitude);
      if (!agc_run || interval_last) begin
        interval_count <= '0;
      end else begin
        interval_count <= interval_count + 22'd1;
      end
      if (agc_run && interval_last) begin
        if (level < LEVEL_LOW && pga_gain != 4'd15) begin
          pga_gain <= pga_gain + 4'd1;
        end else if (level > LEVEL_HIGH && pga_gain != 4'd0) begin
          pga_gain <= pga_gain - 4'd1;
        end
      end
    end
  end

  // fine gain
  logic [18:0]        fine_gain;
  logic [1:0]         valid_pipe;
  logic [1:0]         phase_pipe;
  logic signed [19:0] scaled;

  rx_mult #(
    .A_W     (16),
    .B_W     (12),
    .LOW_W   (6),
    .OUT_LSB (8)
  ) u_gain_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       ($signed(residual)),
    .b       ($signed({1'b0, fine_gain[18:8]})),
    .product (scaled)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      phase_pipe <= '0;
      eq_sample <= '0;
      eq_sample_valid <= 1'b0;
      eq_sample_phase <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], residual_valid};
      phase_pipe <= {phase_pipe[0], residual_phase};
      eq_sample_valid <= valid_pipe[1];
      if (valid_pipe[1]) begin
        eq_sample_phase <= phase_pipe[1];
        if (scaled > 20'sd32767) begin
          eq_sample <= 16'h7FFF;
        end else if (scaled < -20'sd32768) begin
          eq_sample <= 16'h8000;
        end else begin
          eq_sample <= scaled[15:0];
        end
      end
    end
  end

  // fine gain update on the first interpolant of each symbol
  logic [15:0]        eq_magnitude;
  logic signed [16:0] gain_error;
  logic signed [16:0] gain_change;
  logic signed [20:0] gain_next;
  logic [4:0]         gain_shift;

  assign eq_magnitude = eq_sample[15] ? 16'(-$signed(eq_sample)) : eq_sample;
  assign gain_error = EQ_TARGET - $signed({1'b0, eq_magnitude});
  assign gain_shift = 5'(step) + 5'd2;
  assign gain_change = gain_error >>> gain_shift;
  // one bit above the gain's own range, so a step past the top clamps instead of wrapping negative
  assign gain_next = $signed({2'b00, fine_gain}) + 21'(gain_change);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_gain <= GAIN_NOMINAL;
    end else if (agc_run && eq_sample_valid && !eq_sample_phase) begin
      if (gain_next < 21'(GAIN_MIN)) begin
        fine_gain <= 19'(GAIN_MIN);
      end else if (gain_next > 21'(GAIN_MAX)) begin
        fine_gain <= 19'(GAIN_MAX);
      end else begin
        fine_gain <= 19'(gain_next);
      end
    end
  end

  // status: fine gain with 9 fraction bits, PGA code
  assign agc_status = {fine_gain[18:7], pga_gain};

endmodule
