module cell_tie_low (
  output logic low
);

  (* dont_touch = "true" *)
  sg13g2_tielo u_tie (
    .L_LO (low)
  );

endmodule
