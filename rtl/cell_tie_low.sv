module cell_tie_low (
  output logic low
);

  sg13g2_tielo u_tie (
    .L_LO (low)
  );

endmodule
