// Six-point Farrow interpolator with the echo estimate subtracted in its output sum. Each sample's weight is a
// cubic in mu with coefficients fitted to the receive band (see model/interpolator.py). The five older samples
// are known a whole sample interval ahead, so after each sample one multiplier runs their four FIR sums, one a
// power of mu, and a second forms the power products and the newest sample's weight. Only the newest sample's
// product lies in the timing loop: input register, two multiplier stages and the sum with the echo estimate,
// so an interpolant leaves four cycles after its last sample, between the second and third newest.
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

  // Schedule in cycles after a sample. The timing loop moves mu up to nine cycles after a sample and the
  // powers settle eight cycles later, so the power products start at 20 and all is done by 29, well before
  // the next sample 44 cycles on.
  localparam logic [4:0] FIR_FIRST = 5'd1;
  localparam logic [4:0] FIR_LAST = 5'd20;
  localparam logic [4:0] POWER_FIRST = 5'd20;
  localparam logic [4:0] POWER_LAST = 5'd25;

  // sample delay line
  logic signed [13:0] sample_1;
  logic signed [13:0] sample_2;
  logic signed [13:0] sample_3;
  logic signed [13:0] sample_4;
  logic signed [13:0] sample_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_1 <= '0;
      sample_2 <= '0;
      sample_3 <= '0;
      sample_4 <= '0;
      sample_5 <= '0;
    end else if (rx_sample_valid) begin
      sample_1 <= $signed(rx_sample);
      sample_2 <= sample_1;
      sample_3 <= sample_2;
      sample_4 <= sample_3;
      sample_5 <= sample_4;
    end
  end

  // cycle count since the last sample
  logic [4:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '1;
    end else if (rx_sample_valid) begin
      slot <= '0;
    end else if (slot != 5'd31) begin
      slot <= slot + 5'd1;
    end
  end

  // FIR sums of the older samples
  // Step s of the FIR takes power s / 5 and sample s % 5, oldest first. Coefficients have 12 fraction bits,
  // and each sum keeps 4 of them.
  logic [4:0]         fir_step;
  logic [2:0]         fir_sample;
  logic [1:0]         fir_power;
  logic               fir_issue;
  logic signed [13:0] fir_operand;
  logic signed [14:0] coefficient;
  logic signed [28:0] fir_product;
  logic [1:0]         fir_valid;
  logic [2:0]         fir_sample_pipe [2];
  logic [1:0]         fir_power_pipe [2];
  logic signed [31:0] fir_accumulator;
  logic signed [31:0] fir_total;
  logic signed [23:0] fir_cut;
  logic signed [20:0] v_sum [4];

  assign fir_issue = (slot >= FIR_FIRST) && (slot <= FIR_LAST);
  assign fir_step = slot - FIR_FIRST;

  always_comb begin
    if (fir_step < 5'd5) begin
      fir_power = 2'd0;
      fir_sample = 3'(fir_step);
    end else if (fir_step < 5'd10) begin
      fir_power = 2'd1;
      fir_sample = 3'(fir_step - 5'd5);
    end else if (fir_step < 5'd15) begin
      fir_power = 2'd2;
      fir_sample = 3'(fir_step - 5'd10);
    end else begin
      fir_power = 2'd3;
      fir_sample = 3'(fir_step - 5'd15);
    end
  end

  always_comb begin
    case (fir_sample)
      3'd0:    fir_operand = sample_5;
      3'd1:    fir_operand = sample_4;
      3'd2:    fir_operand = sample_3;
      3'd3:    fir_operand = sample_2;
      default: fir_operand = sample_1;
    endcase
  end

  // fitted coefficients, power in bits 4:3, sample (oldest 0) in bits 2:0
  always_comb begin
    case ({fir_power, fir_sample})
      5'd0:    coefficient = 15'sd3;
      5'd1:    coefficient = -15'sd13;
      5'd2:    coefficient = 15'sd26;
      5'd3:    coefficient = 15'sd4069;
      5'd4:    coefficient = 15'sd14;
      5'd8:    coefficient = -15'sd347;
      5'd9:    coefficient = 15'sd1567;
      5'd10:   coefficient = -15'sd4623;
      5'd11:   coefficient = 15'sd1441;
      5'd12:   coefficient = 15'sd2311;
      5'd16:   coefficient = 15'sd265;
      5'd17:   coefficient = -15'sd1442;
      5'd18:   coefficient = 15'sd5436;
      5'd19:   coefficient = -15'sd8150;
      5'd20:   coefficient = 15'sd4449;
      5'd24:   coefficient = 15'sd83;
      5'd25:   coefficient = -15'sd127;
      5'd26:   coefficient = -15'sd812;
      5'd27:   coefficient = 15'sd2614;
      5'd28:   coefficient = -15'sd2666;
      default: coefficient = '0;
    endcase
  end

  rx_mult #(
    .A_W     (14),
    .B_W     (15),
    .LOW_W   (7),
    .OUT_LSB (0)
  ) u_fir_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (fir_issue),
    .a       (fir_operand),
    .b       (coefficient),
    .product (fir_product)
  );

  assign fir_total = fir_accumulator + 32'(fir_product);
  assign fir_cut = 24'(fir_total >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= '0;
      fir_sample_pipe[0] <= '0;
      fir_sample_pipe[1] <= '0;
      fir_power_pipe[0] <= '0;
      fir_power_pipe[1] <= '0;
      fir_accumulator <= '0;
      for (int m = 0; m < 4; m++) begin
        v_sum[m] <= '0;
      end
    end else begin
      fir_valid <= {fir_valid[0], fir_issue};
      fir_sample_pipe[0] <= fir_sample;
      fir_sample_pipe[1] <= fir_sample_pipe[0];
      fir_power_pipe[0] <= fir_power;
      fir_power_pipe[1] <= fir_power_pipe[0];
      if (fir_valid[1]) begin
        if (fir_sample_pipe[1] == 3'd0) begin
          fir_accumulator <= 32'(fir_product);
        end else begin
          fir_accumulator <= fir_total;
        end
        if (fir_sample_pipe[1] == 3'd4) begin
          if (fir_cut > 24'sd1048575) begin
            v_sum[fir_power_pipe[1]] <= 21'sd1048575;
          end else if (fir_cut < -24'sd1048576) begin
            v_sum[fir_power_pipe[1]] <= -21'sd1048576;
          end else begin
            v_sum[fir_power_pipe[1]] <= 21'(fir_cut);
          end
        end
      end
    end
  end

  // power products
  // Slots 20 to 22 weigh the newest sample's coefficients, slots 23 to 25 the FIR sums of powers 1 to 3.
  // Power 0 needs no product: its terms enter the accumulators scaled by 1024.
  logic               power_issue;
  logic [2:0]         power_step;
  logic signed [20:0] power_operand;
  logic [9:0]         power_value;
  logic signed [32:0] power_product;
  logic [1:0]         power_valid;
  logic [2:0]         power_step_pipe [2];
  logic signed [34:0] weight_accumulator;
  logic signed [34:0] older_accumulator;
  logic signed [12:0] weight_newest;
  logic signed [19:0] older_sum;

  localparam logic signed [34:0] NEWEST_CONSTANT = -35'sd2048;

  assign power_issue = (slot >= POWER_FIRST) && (slot <= POWER_LAST);
  assign power_step = 3'(slot - POWER_FIRST);

  always_comb begin
    case (power_step)
      3'd0:    power_operand = -21'sd378;
      3'd1:    power_operand = -21'sd549;
      3'd2:    power_operand = 21'sd928;
      3'd3:    power_operand = v_sum[1];
      3'd4:    power_operand = v_sum[2];
      default: power_operand = v_sum[3];
    endcase
  end

  always_comb begin
    case (power_step)
      3'd0:    power_value = mu;
      3'd1:    power_value = mu_square;
      3'd2:    power_value = mu_cube;
      3'd3:    power_value = mu;
      3'd4:    power_value = mu_square;
      default: power_value = mu_cube;
    endcase
  end

  rx_mult #(
    .A_W     (21),
    .B_W     (12),
    .LOW_W   (6),
    .OUT_LSB (0)
  ) u_power_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (power_issue),
    .a       (power_operand),
    .b       ({2'b00, power_value}),
    .product (power_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= '0;
      power_step_pipe[0] <= '0;
      power_step_pipe[1] <= '0;
      weight_accumulator <= '0;
      older_accumulator <= '0;
      weight_newest <= '0;
      older_sum <= '0;
    end else begin
      power_valid <= {power_valid[0], power_issue};
      power_step_pipe[0] <= power_step;
      power_step_pipe[1] <= power_step_pipe[0];
      if (power_valid[1]) begin
        case (power_step_pipe[1])
          3'd0: weight_accumulator <= NEWEST_CONSTANT + 35'(power_product);
          3'd1: weight_accumulator <= weight_accumulator + 35'(power_product);
          3'd2: weight_newest <= 13'((weight_accumulator + 35'(power_product)) >>> 11);
          3'd3: older_accumulator <= (35'(v_sum[0]) <<< 10) + 35'(power_product);
          3'd4: older_accumulator <= older_accumulator + 35'(power_product);
          default: older_sum <= 20'((older_accumulator + 35'(power_product)) >>> 12);
        endcase
      end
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
    .enable  (valid_pipe[0]),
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
