`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 8;
  parameter CYCLES = 1;
  parameter real PERIOD = 10.0;

  // The clock starts high, so the first edge seen by the flops is a falling
  // one. Scan data starts unknown, so a capture at time zero loads nothing
  // known into the chains.
  reg clock = 1'b1;
  reg scan_enable = 1'b1;
  reg [CHAINS-1:0] scan_data;
  wire [CHAINS-1:0] scan_result;

  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  integer cycle;
  integer response;

  `include "dut.vh"

  always #(PERIOD / 2.0) clock = ~clock;

  // sample, then drive, at each falling edge
  initial begin
    $readmemb("stimulus.mem", pattern);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(response, "%b", scan_result);
      scan_data = pattern[cycle];
    end
    $fclose(response);
    $display("bench: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
