module cell_scan_mux (
  input  logic func_in,
  input  logic scan_in,
  input  logic select_scan,
  output logic out
);

  (* dont_touch = "true" *)
  sg13g2_mux2_1 u_mux (
    .A0 (func_in),
    .A1 (scan_in),
    .S  (select_scan),
    .X  (out)
  );

endmodule
