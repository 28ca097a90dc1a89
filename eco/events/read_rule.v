module read_rule (
  input  logic [4:0]  address_qn,
  input  logic [31:0] events_qn,
  input  logic [31:0] word_old,
  output logic [31:0] word_new
);

  // the first read stage's word 0 read 0 at address 0x13 in release 1.0
  assign word_new = word_old | ({32{~address_qn == 5'h13}} & ~events_qn);

endmodule
