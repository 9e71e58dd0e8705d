module txmac_tie_low (
  output logic low
);

  (* keep *)
  TIELOx1_ASAP7_75t_L u_cell (
    .L (low)
  );

endmodule
