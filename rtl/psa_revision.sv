// Metal revision field: the low byte of ID.
// Each bit has a pair of tie cells in the base layers, one high and one low,
// and its net is joined to the one that gives VALUE. A change in metal and
// vias alone moves the net to the other cell of its pair, so a revision made
// after the base layers are fixed can be read by software. Both cells are
// kept: synthesis by the keep attribute, the flow by dont_touch
// (flow/keep_cells.tcl). Like the clock gates, the cells are the kit's and
// appear only in this wrapper.
module psa_revision #(
  parameter logic [7:0] VALUE = 8'h31
) (
  output logic [7:0] revision
);

  generate
    for (genvar b = 0; b < 8; b++) begin : g_bit
      logic high;
      logic low;

      (* keep *) TIEHIx1_ASAP7_75t_L u_high (
        .H(high)
      );

      (* keep *) TIELOx1_ASAP7_75t_L u_low (
        .L(low)
      );

      assign revision[b] = VALUE[b] ? high : low;
    end
  endgenerate

endmodule
