// Slicer error power, smoothed over about 64 symbols, and the equalizer lock flag.
module eq_monitor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [31:0] error_square,
  input  logic        error_square_valid,

  output logic [15:0] mse,
  output logic        lock
);

  // Lock needs 256 symbols in a row below an error of about 320 rms, a third of the PAM32 half step.
  localparam logic [15:0] LOCK_LEVEL = 16'd400;
  localparam logic [7:0]  LOCK_SYMBOLS = 8'd255;

  logic [15:0] power;
  logic [21:0] smoothed;
  logic [7:0]  quiet_symbols;

  assign power = (error_square > 32'h00ff_ffff) ? 16'hffff : 16'(error_square >> 8);
  assign mse = smoothed[21:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smoothed <= '0;
    end else if (error_square_valid) begin
      smoothed <= smoothed - 22'(smoothed[21:6]) + 22'(power);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_symbols <= '0;
      lock <= 1'b0;
    end else if (!enable) begin
      quiet_symbols <= '0;
      lock <= 1'b0;
    end else if (error_square_valid) begin
      if (mse >= LOCK_LEVEL) begin
        quiet_symbols <= '0;
        lock <= 1'b0;
      end else if (quiet_symbols == LOCK_SYMBOLS) begin
        lock <= 1'b1;
      end else begin
        quiet_symbols <= quiet_symbols + 8'd1;
      end
    end
  end

endmodule
