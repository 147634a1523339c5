// Feed-forward equalizer, 16 taps at T/2. A phase-1 sample closes a symbol and starts the output: the delay
// line and the coefficient bank rotate past one shared multiplier, oldest tap first, and are back in place
// after 16 cycles. When the slicer returns the error, a second round of 16 products updates the coefficients
// by LMS, and a last product squares the error for the MSE monitor.
module eq_ffe
  import cierzo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [SIGNAL_W-1:0]        sample,
  input  logic                       sample_valid,
  input  logic                       sample_phase,
  input  logic                       enable,
  input  logic [3:0]                 step,

  output logic signed [20:0]         z,
  output logic                       z_valid,

  input  logic signed [SIGNAL_W-1:0] error,
  input  logic                       error_valid,
  output logic [31:0]                error_square,
  output logic                       error_square_valid
);

  localparam int CENTRE_TAP = 7;
  localparam logic signed [COEF_W-1:0] UNITY = 16'sd16384;

  typedef enum logic [2:0] {
    IDLE,
    COMPUTE,
    WAIT_ERROR,
    UPDATE,
    SQUARE,
    DRAIN
  } state_t;

  // product tags
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_OUTPUT = 2'd1;
  localparam logic [1:0] TAG_UPDATE = 2'd2;
  localparam logic [1:0] TAG_SQUARE = 2'd3;

  localparam int OLDEST = FFE_TAPS - 1;

  state_t state;
  logic [3:0] count;

  logic signed [SIGNAL_W-1:0] taps_x [FFE_TAPS];
  logic signed [COEF_W-1:0]   coef [FFE_TAPS];

  logic [SIGNAL_W-1:0] held_sample;
  logic                held_phase;
  logic                held_valid;

  logic signed [SIGNAL_W-1:0] error_held;
  logic [3:0]                 step_held;
  logic                       frozen;

  logic shift_line;
  logic rotate_line;
  logic rotate_coef;
  logic line_clk;
  logic coef_clk;

  logic signed [15:0] mult_a;
  logic signed [15:0] mult_b;
  logic signed [31:0] product;

  logic [1:0] tag_issue;
  logic       last_issue;
  logic [1:0] tag_stage1;
  logic       last_stage1;
  logic [1:0] tag_stage2;
  logic       last_stage2;
  logic       output_running;

  logic signed [28:0] accumulator;
  logic               accumulator_done;

  logic signed [15:0] update;
  logic               update_valid;
  logic               update_last;
  logic [5:0]         update_shift;
  logic signed [31:0] update_half;

  logic signed [COEF_W-1:0] coef_head;

  // sample capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
      held_phase <= 1'b0;
      held_valid <= 1'b0;
    end else if (sample_valid) begin
      held_sample <= sample;
      held_phase <= sample_phase;
      held_valid <= 1'b1;
    end else if (shift_line) begin
      held_valid <= 1'b0;
    end
  end

  // sequencing
  assign shift_line = (state == IDLE) && held_valid;
  assign rotate_line = (state == COMPUTE) || (state == UPDATE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      error_held <= '0;
      step_held <= '0;
      frozen <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          if (shift_line && held_phase && enable) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          count <= count + 4'd1;
          if (count == 4'(OLDEST)) begin
            state <= WAIT_ERROR;
          end
        end
        WAIT_ERROR: begin
          count <= '0;
          if (error_valid) begin
            error_held <= error;
            step_held <= step;
            frozen <= (step == 4'd0);
            state <= UPDATE;
          end else if (!enable) begin
            state <= IDLE;
          end
        end
        UPDATE: begin
          count <= count + 4'd1;
          if (count == 4'(OLDEST)) begin
            state <= SQUARE;
          end
        end
        SQUARE: begin
          state <= DRAIN;
        end
        default: begin
          if (update_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // multiplier operands
  always_comb begin
    mult_a = error_held;
    mult_b = taps_x[OLDEST];
    tag_issue = TAG_NONE;
    last_issue = (count == 4'(OLDEST));
    if (state == COMPUTE) begin
      mult_a = coef[OLDEST];
      tag_issue = TAG_OUTPUT;
    end else if (state == UPDATE) begin
      tag_issue = TAG_UPDATE;
    end else if (state == SQUARE) begin
      mult_b = error_held;
      tag_issue = TAG_SQUARE;
    end
  end

  eq_multiplier #(
    .A_W     (16),
    .B_W     (16),
    .CHUNK_W (8)
  ) u_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_stage1 <= TAG_NONE;
      last_stage1 <= 1'b0;
      tag_stage2 <= TAG_NONE;
      last_stage2 <= 1'b0;
    end else begin
      tag_stage1 <= tag_issue;
      last_stage1 <= last_issue;
      tag_stage2 <= tag_stage1;
      last_stage2 <= last_stage1;
    end
  end

  // output sum
  // Products lose their low 6 bits before the sum to keep the adder short. The loss is far below one LSB of z.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      accumulator_done <= 1'b0;
      output_running <= 1'b0;
    end else begin
      accumulator_done <= (tag_stage2 == TAG_OUTPUT) && last_stage2;
      output_running <= (tag_stage2 == TAG_OUTPUT) && !last_stage2;
      if ((tag_stage2 == TAG_OUTPUT) && output_running) begin
        accumulator <= accumulator + 29'(product >>> 6);
      end else if (tag_stage2 == TAG_OUTPUT) begin
        accumulator <= 29'(product >>> 6);
      end
    end
  end

  // back to the sample scale, 6 bits dropped per product and 8 here for Q1.14
  assign z = accumulator[28:8];
  assign z_valid = accumulator_done;

  // coefficient update
  // The update is e x / 2^(12 + step), which for eq_sample at the 2-PAM level of 8192 gives a step of 2^-step
  // (a time constant of 2^step symbols) in training, and some 2.7 times that in data mode, where z is doubled.
  // The update is rounded, shifting one place short and adding the last bit back. A plain floor would add a
  // steady pull on every tap from the small products that round to -1.
  // The round keeps the step that came with its error. When the sequencer froze the equalizer within a round,
  // the rest of that round was applied with the shift of step 0, 2^step times too large.
  assign update_shift = 6'd11 + 6'(step_held);
  assign update_half = product >>> update_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
      update_valid <= 1'b0;
      update_last <= 1'b0;
    end else begin
      update <= 16'((update_half + 32'sd1) >>> 1);
      update_valid <= (tag_stage2 == TAG_UPDATE) && !frozen;
      update_last <= (tag_stage2 == TAG_SQUARE);
    end
  end

  // the square leaves straight from the multiplier
  assign error_square = product;
  assign error_square_valid = (tag_stage2 == TAG_SQUARE);

  // delay line, loaded twice a symbol
  // The gates of this unit also open while reset is asserted, so that gated banks take their reset values in a
  // simulation that starts in reset and never sees a reset edge.
  // A shift and a rotation move the same way, so only the newest entry has a choice of input.
  cell_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (shift_line || rotate_line || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        taps_x[i] <= '0;
      end
    end else begin
      for (int i = 1; i < FFE_TAPS; i++) begin
        taps_x[i] <= taps_x[i-1];
      end
      taps_x[0] <= rotate_line ? taps_x[OLDEST] : held_sample;
    end
  end

  // coefficient bank, loaded during the output and update rounds only
  assign rotate_coef = (state == COMPUTE) || update_valid;
  assign coef_head = update_valid ? saturate(17'(coef[OLDEST]) - 17'(update)) : coef[OLDEST];

  cell_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (rotate_coef || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        coef[i] <= (i == CENTRE_TAP) ? UNITY : '0;
      end
    end else begin
      for (int i = 1; i < FFE_TAPS; i++) begin
        coef[i] <= coef[i-1];
      end
      coef[0] <= coef_head;
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
