module psa_ring (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,
  input  logic [255:0] rot_data,
  input  logic         rot_valid,
  output logic [255:0] read_data,
  output logic         read_valid
);

  localparam int DEPTH = 128;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // pointers
  // reading one entry ahead of the write pointer gives every entry exactly
  // DEPTH - 1 cycles between its write and its read.
  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 7'd0;
      read_pointer_q <= 7'd1;
    end else begin
      write_pointer_q <= write_pointer_q + 7'd1;
      read_pointer_q <= read_pointer_q + 7'd1;
    end
  end

  // lane group memories
  generate
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_ring
      psa_sram_ring u_sram (
        .clk(clk),
        .write_enable(1'b1),
        .write_address(write_pointer_q),
        .write_data(rot_data[64*quarter +: 64]),
        .read_enable(1'b1),
        .read_address(read_pointer_q),
        .read_data(read_data[64*quarter +: 64])
      );
    end
  endgenerate

  // valid line
  logic [DEPTH-1:0] valid_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line_q <= '0;
    end else begin
      valid_line_q <= {valid_line_q[DEPTH-2:0], rot_valid};
    end
  end

  assign read_valid = valid_line_q[DEPTH-1];

endmodule
