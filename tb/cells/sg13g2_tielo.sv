// Simulation model of the kit's tie-low cell

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
