// Unit bench for rx_interp: interpolation error on a slow sine and on a tone in the band's roll-off, echo
// subtraction by phase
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

  // sines of 6000 peak, at 1/23 of the sample rate and at 0.7 MHz (3.072 MS/s)
  real cycles_per_sample = 1.0 / 23.0;

  function automatic real wave(real n);
    return 6000.0 * $sin(2.0 * PI * n * cycles_per_sample);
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

  // One pass over 400 samples, 44 cycles apart as at the fastest AFE strobe. mu moves ten cycles after a
  // sample, as late as the timing loop moves it.
  task automatic run_pass(real limit, string name);
    int  fraction;
    real position;
    checked = 0;
    worst_error = 0.0;
    for (int n = 0; n < 400; n++) begin
      repeat (10) @(posedge clk);
      fraction = (n * 337) % 1024;
      mu = 10'(fraction);
      mu_square = 10'((fraction * fraction) >> 10);
      mu_cube = 10'((((fraction * fraction) >> 10) * fraction) >> 10);
      interp_phase = n[0];
      echo_p0 = 16'(n * 7);
      echo_p1 = 16'(-n * 5);
      interp_due = (n >= 6);
      repeat (33) @(posedge clk);
      rx_sample = RX_SAMPLE_W'($rtoi(wave(real'(n))));
      rx_sample_valid = 1'b1;
      if (n >= 6) begin
        // The interpolant lies between the samples two and one before the newest.
        position = real'(n - 2) + real'(fraction) / 1024.0;
        expected.push_back(4.0 * wave(position) - (n[0] ? real'(-n * 5) : real'(n * 7)));
      end
      @(posedge clk);
      rx_sample_valid = 1'b0;
    end
    repeat (10) @(posedge clk);
    $display("%s: checked %0d interpolants, worst error %0.1f (limit %0.1f)", name, checked, worst_error, limit);
    if (checked != 394 || worst_error > limit) begin
      failures++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // A cubic meets the slow sine within 12 and misses the 0.7 MHz tone by 1985, while the fitted six-point
    // weights stay within 24 and 128.
    cycles_per_sample = 1.0 / 23.0;
    run_pass(40.0, "slow sine");
    cycles_per_sample = 0.7 / 3.072;
    run_pass(160.0, "0.7 MHz");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
