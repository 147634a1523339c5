// Cubic Farrow interpolator (Catmull-Rom) with the echo estimate subtracted in its output sum. The Farrow
// polynomials in mu give one weight per sample, and since mu and the three older samples are known long before
// the next sample arrives, their weighted sum is formed in the gaps on one shared multiplier. Only the newest
// sample's product lies in the timing loop: input register, two multiplier stages and the sum with the echo
// estimate, so an interpolant leaves four cycles after its last sample, between the second and third newest.
module rx_interp
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // samples
  input  logic [RX_SAMPLE_W-1:0] rx_sample,
  input  logic                   rx_sample_valid,

  // interpolant request from the timing loop, read with each sample
  input  logic                   interp_due,
  input  logic                   interp_phase,
  input  logic [9:0]             mu,
  input  logic [9:0]             mu_square,
  input  logic [9:0]             mu_cube,

  // echo estimate of the current symbol, read from the second cycle after rx_symbol_start on
  input  logic [SIGNAL_W-1:0]    echo_p0,
  input  logic [SIGNAL_W-1:0]    echo_p1,

  output logic [SIGNAL_W-1:0]    residual,
  output logic                   residual_valid,
  output logic                   residual_phase
);

  // sample delay line
  logic signed [13:0] sample_1;
  logic signed [13:0] sample_2;
  logic signed [13:0] sample_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_1 <= '0;
      sample_2 <= '0;
      sample_3 <= '0;
    end else if (rx_sample_valid) begin
      sample_1 <= $signed(rx_sample);
      sample_2 <= sample_1;
      sample_3 <= sample_2;
    end
  end

  // Farrow weights, twice the Catmull-Rom values with 10 fraction bits
  logic signed [12:0] power_1;
  logic signed [12:0] power_2;
  logic signed [12:0] power_3;
  logic signed [12:0] weight_oldest;
  logic signed [12:0] weight_base;
  logic signed [12:0] weight_next;
  logic signed [12:0] weight_newest;

  assign power_1 = {3'b000, mu};
  assign power_2 = {3'b000, mu_square};
  assign power_3 = {3'b000, mu_cube};

  assign weight_oldest = (power_2 <<< 1) - power_1 - power_3;
  assign weight_base = 13'sd2048 - (power_2 <<< 2) - power_2 + (power_3 <<< 1) + power_3;
  assign weight_next = power_1 + (power_2 <<< 2) - (power_3 <<< 1) - power_3;
  assign weight_newest = power_3 - power_2;

  // older weights, registered
  // The weights of the older samples feed the shared multiplier through a register of their own, to keep
  // the weight sums out of the first multiplier stage. They are not in the timing loop, so the extra cycle
  // only delays the older sum, which is needed at the next sample.
  logic signed [12:0] weight_oldest_q;
  logic signed [12:0] weight_base_q;
  logic signed [12:0] weight_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_oldest_q <= '0;
      weight_base_q <= '0;
      weight_next_q <= '0;
    end else begin
      weight_oldest_q <= weight_oldest;
      weight_base_q <= weight_base;
      weight_next_q <= weight_next;
    end
  end

  // older samples, one product a cycle in rounds of four
  // The product of the tap entered two cycles earlier arrives now, and slot 3 enters nothing, so the
  // accumulator holds a full sum when that slot's product arrives. The sum is valid two rounds and a cycle
  // after the last change of mu or of the delay line.
  logic [1:0]         tap;
  logic [1:0]         tap_product;
  logic signed [13:0] older_sample;
  logic signed [12:0] older_weight;
  logic signed [17:0] older_product;
  logic signed [19:0] older_accumulator;
  logic signed [19:0] older_sum;

  always_comb begin
    case (tap)
      2'd0: begin
        older_sample = sample_3;
        older_weight = weight_oldest_q;
      end
      2'd1: begin
        older_sample = sample_2;
        older_weight = weight_base_q;
      end
      2'd2: begin
        older_sample = sample_1;
        older_weight = weight_next_q;
      end
      default: begin
        older_sample = '0;
        older_weight = '0;
      end
    endcase
  end

  rx_mult #(
    .A_W     (14),
    .B_W     (13),
    .LOW_W   (6),
    .OUT_LSB (9)
  ) u_older_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (older_sample),
    .b       (older_weight),
    .product (older_product)
  );

  assign tap_product = tap - 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
      older_accumulator <= '0;
      older_sum <= '0;
    end else begin
      tap <= tap + 2'd1;
      case (tap_product)
        2'd0: older_accumulator <= 20'(older_product);
        2'd3: older_sum <= older_accumulator;
        default: older_accumulator <= older_accumulator + 20'(older_product);
      endcase
    end
  end

  // newest sample and the older sum, taken with the sample
  logic signed [13:0] newest_q;
  logic signed [12:0] newest_weight_q;
  logic signed [19:0] older_sum_q;
  logic [2:0]         valid_pipe;
  logic [2:0]         phase_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= '0;
      newest_weight_q <= '0;
      older_sum_q <= '0;
    end else if (rx_sample_valid) begin
      newest_q <= $signed(rx_sample);
      newest_weight_q <= weight_newest;
      older_sum_q <= older_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      phase_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], rx_sample_valid & interp_due};
      phase_pipe <= {phase_pipe[1:0], interp_phase};
    end
  end

  // newest product
  logic signed [17:0] newest_product;

  rx_mult #(
    .A_W     (14),
    .B_W     (13),
    .LOW_W   (6),
    .OUT_LSB (9)
  ) u_newest_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (newest_q),
    .b       (newest_weight_q),
    .product (newest_product)
  );

  // sum with echo
  logic signed [20:0] echo_term;
  logic signed [20:0] sum;

  assign echo_term = phase_pipe[2] ? 21'($signed(echo_p1)) : 21'($signed(echo_p0));
  assign sum = 21'(older_sum_q) + 21'(newest_product) - echo_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      residual_valid <= 1'b0;
      residual_phase <= 1'b0;
    end else begin
      residual_valid <= valid_pipe[2];
      if (valid_pipe[2]) begin
        residual_phase <= phase_pipe[2];
        if (sum > 21'sd32767) begin
          residual <= 16'h7FFF;
        end else if (sum < -21'sd32768) begin
          residual <= 16'h8000;
        end else begin
          residual <= sum[15:0];
        end
      end
    end
  end

endmodule
