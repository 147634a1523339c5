// Unit bench for rx_interp: interpolation error on a slow sine and echo subtraction by phase
module rx_interp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cierzo_pkg::*;

  localparam real PI = 3.14159265358979;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic [RX_SAMPLE_W-1:0] rx_sample = '0;
  logic                   rx_sample_valid = 1'b0;
  logic                   interp_due = 1'b0;
  logic                   interp_phase = 1'b0;
  logic [9:0]             mu = '0;
  logic [9:0]             mu_square = '0;
  logic [9:0]             mu_cube = '0;
  logic [SIGNAL_W-1:0]    echo_p0 = '0;
  logic [SIGNAL_W-1:0]    echo_p1 = '0;
  logic [SIGNAL_W-1:0]    residual;
  logic                   residual_valid;
  logic                   residual_phase;

  rx_interp u_interp (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .interp_due      (interp_due),
    .interp_phase    (interp_phase),
    .mu              (mu),
    .mu_square       (mu_square),
    .mu_cube         (mu_cube),
    .echo_p0         (echo_p0),
    .echo_p1         (echo_p1),
    .residual        (residual),
    .residual_valid  (residual_valid),
    .residual_phase  (residual_phase)
  );

  // sine at 1/23 of the sample rate, 6000 peak
  function automatic real wave(real n);
    return 6000.0 * $sin(2.0 * PI * n / 23.0);
  endfunction

  real expected [$];
  int  failures = 0;
  int  checked = 0;
  real worst_error = 0.0;

  always @(posedge clk) begin
    real error;
    if (residual_valid) begin
      error = real'($signed(residual)) - expected.pop_front();
      if (error < 0.0) begin
        error = -error;
      end
      if (error > worst_error) begin
        worst_error = error;
      end
      checked++;
    end
  end

  initial begin
    int  fraction;
    real position;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 400; n++) begin
      fraction = (n * 337) % 1024;
      mu = 10'(fraction);
      mu_square = 10'((fraction * fraction) >> 10);
      mu_cube = 10'((((fraction * fraction) >> 10) * fraction) >> 10);
      interp_phase = n[0];
      echo_p0 = 16'(n * 7);
      echo_p1 = 16'(-n * 5);
      interp_due = (n >= 4);

      // mu and the delay line settle in the gap, as they do between AFE samples
      repeat (40) @(posedge clk);
      rx_sample = RX_SAMPLE_W'($rtoi(wave(real'(n))));
      rx_sample_valid = 1'b1;
      if (n >= 4) begin
        // The interpolant lies between the samples two and one before the newest.
        position = real'(n - 2) + real'(fraction) / 1024.0;
        expected.push_back(4.0 * wave(position) - (n[0] ? real'(-n * 5) : real'(n * 7)));
      end
      @(posedge clk);
      rx_sample_valid = 1'b0;
      repeat (3) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    $display("checked %0d interpolants, worst error %0.1f", checked, worst_error);
    if (checked != 396 || worst_error > 40.0) begin
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
