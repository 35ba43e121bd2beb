module version_tie (
  output logic [3:0] version
);

  // The version is drawn from kit tie cells rather than constants, so that a metal-only revision can
  // move one bit to the tie-high of the spare group placed beside it.
  sg13g2_tielo u_bit0 (
    .L_LO (version[0])
  );

  sg13g2_tielo u_bit1 (
    .L_LO (version[1])
  );

  sg13g2_tielo u_bit2 (
    .L_LO (version[2])
  );

  sg13g2_tielo u_bit3 (
    .L_LO (version[3])
  );

endmodule
