// G.994.1 tone detector. A Goertzel filter runs over blocks of 192 samples, which hold a whole number of
// carrier cycles (2 + tone_carrier), and the last four block results add up to the 768-sample DFT bin of one
// DPSK bit period. The tone is present when that bin magnitude exceeds half the newest block's summed sample
// magnitudes and the block is above a fixed floor, which is lower once the tone is present. A bit is the sign
// of the product of the bin with the bin one bit period earlier. The block offset of the bit decisions is
// locked to the first phase reversal, at the block whose product is near minus the earlier bin's energy.
module rx_tone
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [RX_SAMPLE_W-1:0] rx_sample,
  input  logic                   rx_sample_valid,
  input  logic [2:0]             tone_carrier,

  output logic                   tone_present,
  output logic                   dpsk_bit,
  output logic                   dpsk_valid
);

  // Goertzel coefficients in 16 fraction bits: 2 cos w, cos w and sin w for w = 2 pi (2 + c) / 192
  logic signed [17:0] coef_twice_cos;
  logic signed [17:0] coef_cos;
  logic signed [17:0] coef_sin;
  logic [2:0]         carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else begin
      carrier <= tone_carrier;
    end
  end

  always_comb begin
    case (carrier)
      3'd0: begin
        coef_twice_cos = 18'sd130791;
        coef_cos = 18'sd65396;
        coef_sin = 18'sd4286;
      end
      3'd1: begin
        coef_twice_cos = 18'sd130441;
        coef_cos = 18'sd65220;
        coef_sin = 18'sd6424;
      end
      3'd2: begin
        coef_twice_cos = 18'sd129951;
        coef_cos = 18'sd64975;
        coef_sin = 18'sd8554;
      end
      3'd3: begin
        coef_twice_cos = 18'sd129321;
        coef_cos = 18'sd64661;
        coef_sin = 18'sd10676;
      end
      3'd4: begin
        coef_twice_cos = 18'sd128553;
        coef_cos = 18'sd64277;
        coef_sin = 18'sd12785;
      end
      3'd5: begin
        coef_twice_cos = 18'sd127648;
        coef_cos = 18'sd63824;
        coef_sin = 18'sd14882;
      end
      3'd6: begin
        coef_twice_cos = 18'sd126606;
        coef_cos = 18'sd63303;
        coef_sin = 18'sd16962;
      end
      default: begin
        coef_twice_cos = 18'sd125428;
        coef_cos = 18'sd62714;
        coef_sin = 18'sd19024;
      end
    endcase
  end

  // step sequence
  // Steps 1 to 3 run the Goertzel update of one sample. At the end of a block, steps 4 to 15 form the block
  // result, the window sum, its energy against the threshold and the product with the window one bit earlier,
  // through one shared multiplier. Samples arrive 44 cycles apart or more, so the steps never overlap.
  localparam logic [7:0] BLOCK_LAST = 8'd191;

  // The floors are in units of an eighth of the summed magnitudes of a block, where a carrier of amplitude a
  // (14-bit units) gives about a. Line noise at the highest PGA code gives 6 to 8.
  localparam logic signed [17:0] FLOOR_SET = 18'sd32;
  localparam logic signed [17:0] FLOOR_HOLD = 18'sd16;

  logic [3:0]         step;
  logic [7:0]         sample_count;
  logic signed [9:0]  sample_in;
  logic signed [21:0] state_1;
  logic signed [21:0] state_2;
  logic [16:0]        magnitude_sum;
  logic [16:0]        magnitude_block;
  logic signed [17:0] bin_real;
  logic signed [17:0] bin_block_real [4];
  logic signed [17:0] bin_block_imag [4];
  logic signed [17:0] window_real;
  logic signed [17:0] window_imag;
  logic signed [17:0] window_past_real [4];
  logic signed [17:0] window_past_imag [4];
  logic [25:0]        energy_now;
  logic signed [17:0] threshold;
  logic signed [32:0] accumulator;
  logic               tone_now;

  // shared multiplier
  // The operands are registered ahead of the multiplier, so each is selected one step before the step that
  // uses it, from the value that its register will hold by then. The product still comes two steps later.
  logic signed [21:0] mult_a;
  logic signed [17:0] mult_b;
  logic signed [21:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [31:0] product;
  logic signed [17:0] window_real_next;
  logic signed [19:0] window_real_full;
  logic signed [19:0] window_imag_full;

  assign window_real_full = 20'(bin_block_real[0]) + 20'(bin_block_real[1]) + 20'(bin_block_real[2]) + 20'(bin_block_real[3]);
  assign window_imag_full = 20'(bin_block_imag[0]) + 20'(bin_block_imag[1]) + 20'(bin_block_imag[2]) + 20'(bin_block_imag[3]);
  assign window_real_next = 18'(window_real_full >>> 2);

  always_comb begin
    case (step)
      4'd0: begin
        operand_a = state_1;
        operand_b = coef_twice_cos;
      end
      // state_2 takes the value of state_1 at the end of step 3
      4'd3: begin
        operand_a = state_1;
        operand_b = coef_cos;
      end
      4'd4: begin
        operand_a = state_2;
        operand_b = coef_sin;
      end
      // window_real is written at the end of step 8
      4'd8: begin
        operand_a = 22'(window_real_next);
        operand_b = window_real_next;
      end
      4'd9: begin
        operand_a = 22'(window_imag);
        operand_b = window_imag;
      end
      4'd10: begin
        operand_a = 22'(threshold);
        operand_b = threshold;
      end
      4'd11: begin
        operand_a = 22'(window_real);
        operand_b = window_past_real[3];
      end
      4'd12: begin
        operand_a = 22'(window_imag);
        operand_b = window_past_imag[3];
      end
      default: begin
        operand_a = '0;
        operand_b = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_a <= '0;
      mult_b <= '0;
    end else begin
      mult_a <= operand_a;
      mult_b <= operand_b;
    end
  end

  rx_mult #(
    .A_W     (22),
    .B_W     (18),
    .LOW_W   (9),
    .OUT_LSB (8)
  ) u_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // Goertzel update and block end
  // The state is cleared only at step 7, after the block result has read it.
  logic signed [21:0] state_next;
  logic [9:0]         sample_magnitude;

  assign state_next = 22'(sample_in) + 22'(product >>> 8) - state_2;
  assign sample_magnitude = sample_in[9] ? 10'(-sample_in) : 10'(sample_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      sample_count <= '0;
      sample_in <= '0;
      state_1 <= '0;
      state_2 <= '0;
      magnitude_sum <= '0;
      magnitude_block <= '0;
      bin_real <= '0;
      window_real <= '0;
      window_imag <= '0;
      threshold <= '0;
      accumulator <= '0;
      tone_now <= 1'b0;
      energy_now <= '0;
      for (int i = 0; i < 4; i++) begin
        bin_block_real[i] <= '0;
        bin_block_imag[i] <= '0;
      end
    end else begin
      case (step)
        4'd0: begin
          if (rx_sample_valid) begin
            sample_in <= 10'($signed(rx_sample) >>> 4);
            step <= 4'd1;
          end
        end
        4'd3: begin
          state_1 <= state_next;
          state_2 <= state_1;
          if (sample_count == BLOCK_LAST) begin
            sample_count <= '0;
            magnitude_sum <= '0;
            magnitude_block <= magnitude_sum + 17'(sample_magnitude);
            step <= 4'd4;
          end else begin
            sample_count <= sample_count + 8'd1;
            magnitude_sum <= magnitude_sum + 17'(sample_magnitude);
            step <= 4'd0;
          end
        end
        4'd6: begin
          bin_real <= 18'(state_1 - 22'(product >>> 8));
          step <= 4'd7;
        end
        4'd7: begin
          state_1 <= '0;
          state_2 <= '0;
          bin_block_real[0] <= bin_real;
          bin_block_imag[0] <= 18'(product >>> 8);
          for (int i = 1; i < 4; i++) begin
            bin_block_real[i] <= bin_block_real[i-1];
            bin_block_imag[i] <= bin_block_imag[i-1];
          end
          step <= 4'd8;
        end
        4'd8: begin
          window_real <= window_real_next;
          window_imag <= 18'(window_imag_full >>> 2);
          threshold <= 18'(magnitude_block >> 3);
          step <= 4'd9;
        end
        4'd11: begin
          accumulator <= 33'(product);
          step <= 4'd12;
        end
        4'd12: begin
          accumulator <= accumulator + 33'(product);
          step <= 4'd13;
        end
        4'd13: begin
          tone_now <= (accumulator >= 33'(product)) && (threshold >= (tone_present ? FLOOR_HOLD : FLOOR_SET));
          energy_now <= 26'(accumulator);
          step <= 4'd14;
        end
        4'd14: begin
          accumulator <= 33'(product);
          step <= 4'd15;
        end
        4'd15: begin
          step <= 4'd0;
        end
        default: begin
          step <= step + 4'd1;
        end
      endcase
    end
  end

  // decisions at the end of each block
  logic               dot_negative;
  logic               reversal;
  logic [25:0]        reversal_level;
  logic signed [34:0] reversal_margin;
  logic [1:0]         block_index;
  logic [1:0]         bit_offset;
  logic               offset_locked;
  logic [25:0]        energy_past [4];
  logic [1:0]         pass_count;
  logic [2:0]         fail_count;

  // A reversal in line with the blocks gives a product of minus the earlier window's energy, one a block off
  // gives half of that, so the test sits at five eighths. The level is registered a step ahead to keep the
  // test to one three-input sum. It is formed from the energy at full precision: near the hold floor the energy
  // is a few units of 16, and a level rounded after a shift by 4 let the window one block early pass.
  assign dot_negative = (accumulator + 33'(product)) < 33'sd0;
  assign reversal_margin = 35'(accumulator) + 35'(product) + 35'(reversal_level);
  assign reversal = reversal_margin < 35'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= '0;
      bit_offset <= '0;
      offset_locked <= 1'b0;
      reversal_level <= '0;
      pass_count <= '0;
      fail_count <= '0;
      tone_present <= 1'b0;
      dpsk_bit <= 1'b0;
      dpsk_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        window_past_real[i] <= '0;
        window_past_imag[i] <= '0;
        energy_past[i] <= '0;
      end
    end else begin
      dpsk_valid <= 1'b0;

      if (step == 4'd14) begin
        reversal_level <= (energy_past[3] >> 1) + (energy_past[3] >> 3);
      end

      if (step == 4'd15) begin
        block_index <= block_index + 2'd1;
        window_past_real[0] <= window_real;
        window_past_imag[0] <= window_imag;
        energy_past[0] <= energy_now;
        for (int i = 1; i < 4; i++) begin
          window_past_real[i] <= window_past_real[i-1];
          window_past_imag[i] <= window_past_imag[i-1];
          energy_past[i] <= energy_past[i-1];
        end

        // tone present, set after four passing windows and cleared after eight failing ones
        if (tone_now) begin
          fail_count <= '0;
          if (pass_count == 2'd3) begin
            tone_present <= 1'b1;
          end else begin
            pass_count <= pass_count + 2'd1;
          end
        end else begin
          pass_count <= '0;
          if (fail_count == 3'd7) begin
            tone_present <= 1'b0;
          end else begin
            fail_count <= fail_count + 3'd1;
          end
        end

        // DPSK bit, 1 where the carrier phase turned over
        // Until the first reversal the decisions run at any offset and give zeros. The reversal moves them to
        // its own block. If the old offset has already reported it as a 1 in the last three blocks, nothing is
        // reported now, so that every bit period gives exactly one bit.
        if (!tone_present) begin
          offset_locked <= 1'b0;
          dpsk_bit <= 1'b0;
        end else if (!offset_locked && reversal) begin
          offset_locked <= 1'b1;
          bit_offset <= block_index;
          if (block_index == bit_offset || !dpsk_bit) begin
            dpsk_valid <= 1'b1;
            dpsk_bit <= 1'b1;
          end
        end else if (block_index == bit_offset) begin
          dpsk_valid <= 1'b1;
          dpsk_bit <= dot_negative;
        end
      end
    end
  end

endmodule
