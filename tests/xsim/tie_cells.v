// The kit has Verilog models only for the R cells, so these give the L tie
// cells of the revision field their constant outputs.
module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
