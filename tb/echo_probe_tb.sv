// Residual echo of both receive phases, taken from the interpolator's sum in the top bench's echo windows
`timescale 1ns / 1ps

module echo_probe_tb;

  cierzo_tb bench ();

  echo_probe #(.PAIR(0)) probe_0 (
    .clk    (bench.clk_core),
    .window (bench.echo_window),
    .role   (bench.dut.u_core.u_pair0.role),
    .valid  (bench.dut.u_core.u_pair0.u_rx.u_interp.valid_pipe[2]),
    .phase  (bench.dut.u_core.u_pair0.u_rx.u_interp.phase_pipe[2]),
    .sum    (bench.dut.u_core.u_pair0.u_rx.u_interp.sum),
    .echo   (bench.dut.u_core.u_pair0.u_rx.u_interp.echo_term)
  );

  echo_probe #(.PAIR(1)) probe_1 (
    .clk    (bench.clk_core),
    .window (bench.echo_window),
    .role   (bench.dut.u_core.u_pair1.role),
    .valid  (bench.dut.u_core.u_pair1.u_rx.u_interp.valid_pipe[2]),
    .phase  (bench.dut.u_core.u_pair1.u_rx.u_interp.phase_pipe[2]),
    .sum    (bench.dut.u_core.u_pair1.u_rx.u_interp.sum),
    .echo   (bench.dut.u_core.u_pair1.u_rx.u_interp.echo_term)
  );

endmodule

// Sums per phase the squares of the residual (interpolant less echo estimate) and of the interpolant, and
// prints them when a window closes. In the silent window the interpolant is the echo itself.
module echo_probe #(
  parameter int PAIR = 0
) (
  input logic               clk,
  input int                 window,
  input logic               role,
  input logic               valid,
  input logic               phase,
  input logic signed [20:0] sum,
  input logic signed [20:0] echo
);

  real residual_power [2];
  real signal_power [2];
  real estimate_power [2];
  int  count [2];
  int  open_window = 0;

  always @(posedge clk) begin
    if (window != open_window) begin
      if (open_window != 0) report(open_window);
      for (int k = 0; k < 2; k++) begin
        residual_power[k] = 0.0;
        signal_power[k] = 0.0;
        estimate_power[k] = 0.0;
        count[k] = 0;
      end
      open_window = window;
    end
    if (open_window != 0 && valid) begin
      residual_power[phase] += real'(sum) ** 2;
      signal_power[phase] += real'(sum + echo) ** 2;
      estimate_power[phase] += real'(echo) ** 2;
      count[phase]++;
    end
  end

  function automatic void report(int which);
    for (int k = 0; k < 2; k++) begin
      real residual_rms;
      real signal_rms;
      real estimate_rms;
      residual_rms = count[k] > 0 ? $sqrt(residual_power[k] / count[k]) : 0.0;
      signal_rms = count[k] > 0 ? $sqrt(signal_power[k] / count[k]) : 0.0;
      estimate_rms = count[k] > 0 ? $sqrt(estimate_power[k] / count[k]) : 0.0;
      $display("ECHO pair %0d %s window %0d phase %0d: interpolant %.1f, estimate %.1f, residual %.1f rms, %.1f dB below the interpolant, %0d interpolants",
               PAIR, role ? "STU-R" : "STU-C", which, k, signal_rms, estimate_rms, residual_rms,
               residual_rms > 0.0 ? 20.0 * $log10(signal_rms / residual_rms) : 0.0, count[k]);
    end
  endfunction

endmodule

// The kit's analog pad joins pad and padres by two assigns, which hold the AFE reference unknown in a
// four-state simulation, so no pair would start. This stand-in, read after the kit's models, does nothing,
// which is what the RTL needs: the AFE takes the reference straight from the port.
module sg13g2_IOPadAnalog (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss,
  inout wire pad,
  inout wire padres
);
endmodule
