// Metal revision of the ID register. Each bit has a tie-high and a tie-low
// cell side by side, and its output is wired to one of them, so that any
// value can be set later by a change of metal and vias alone.

module fec_metal_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] VALUE = 8'h00;

  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
