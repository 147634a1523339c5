// Feedback subtraction, modulo fold and slicer. In data mode the slicer input is the 16-bit wrap of z and the
// nearest level keeps the top bits of it, so the error is the low bits less half a level step. In training the
// input saturates and the 2-PAM decision is its sign.
module eq_slicer
  import cierzo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic signed [20:0]         z,
  input  logic                       z_valid,
  input  logic signed [22:0]         feedback,
  input  logic                       data_mode,
  input  logic                       pam32,

  output logic signed [SIGNAL_W-1:0] slice_input,
  output logic                       slice_input_valid,
  output logic                       decision,
  output logic signed [SIGNAL_W-1:0] error,
  output logic                       error_valid
);

  localparam logic signed [15:0] PAM2_LEVEL = 16'sd8192;

  logic signed [23:0] difference;
  logic signed [15:0] folded;
  logic               input_data_mode;
  logic               input_pam32;
  logic signed [15:0] pam2_error;
  logic signed [15:0] next_error;

  // fold ahead of the slicer
  assign difference = 24'(z) - 24'(feedback);

  always_comb begin
    folded = difference[15:0];
    if (!data_mode) begin
      if (difference > 24'sd32767) begin
        folded = 16'sh7fff;
      end else if (difference < -24'sd32768) begin
        folded = 16'sh8000;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_input <= '0;
      slice_input_valid <= 1'b0;
      input_data_mode <= 1'b0;
      input_pam32 <= 1'b0;
    end else begin
      slice_input_valid <= z_valid;
      if (z_valid) begin
        slice_input <= folded;
        input_data_mode <= data_mode;
        input_pam32 <= pam32;
      end
    end
  end

  // decision and error
  assign pam2_error = slice_input[15] ? slice_input + PAM2_LEVEL : slice_input - PAM2_LEVEL;

  always_comb begin
    next_error = pam2_error;
    if (input_data_mode && input_pam32) begin
      next_error = 16'($signed({~slice_input[10], slice_input[9:0]}));
    end else if (input_data_mode) begin
      next_error = 16'($signed({~slice_input[11], slice_input[10:0]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= 1'b0;
      error <= '0;
      error_valid <= 1'b0;
    end else begin
      error_valid <= slice_input_valid;
      if (slice_input_valid) begin
        decision <= !slice_input[15];
        error <= next_error;
      end
    end
  end

endmodule
