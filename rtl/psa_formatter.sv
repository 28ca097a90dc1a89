module psa_formatter #(
  parameter int CANDIDATES = 8
) (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,
  input  logic [255:0] read_data,
  input  logic         read_valid,
  input  logic         block_lock,
  input  logic [4:0]   best_candidate,
  input  logic [5:0]   pilot_position,
  output logic         sym_out_valid,
  output logic [31:0]  sym_out_start,
  output logic [255:0] sym_out_data,
  output logic         releasing,
  output logic         lock_q
);

  // b* = 4 (p + 1) + k* - CANDIDATES / 2, modulo 256
  localparam logic [7:0] START_OFFSET = 8'(4 - CANDIDATES / 2);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // lock and block start near the south row
  logic [7:0] start_point_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= block_lock;
    end
  end

  always_ff @(posedge clk) begin
    start_point_q <= {pilot_position, 2'b00} + {3'b000, best_candidate} + START_OFFSET;
  end

  // release rule
  logic [2:0] out_phase_q;
  logic       started_q;
  logic       start_beat;
  logic       release_beat;

  assign start_beat = read_valid && (out_phase_q == start_point_q[7:5]);
  assign release_beat = read_valid && lock_q && (start_beat || started_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_phase_q <= 3'd0;
      started_q <= 1'b0;
    end else begin
      out_phase_q <= out_phase_q + 3'(read_valid);
      if (start_beat) begin
        started_q <= lock_q;
      end
    end
  end

  // OUT flags
  logic        out_valid_q;
  logic [31:0] out_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_start_q <= '0;
    end else begin
      out_valid_q <= release_beat;
      out_start_q <= (release_beat && start_beat) ? (32'd1 << start_point_q[4:0]) : 32'd0;
    end
  end

  // OUT data by lane quarter
  // the reset closes this gate instead of opening it, because the output must
  // keep the last released beat through a core reset.
  generate
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic [63:0] out_data_q;
      logic        out_clk;

      psa_clock_gate u_out_gate (
        .clk(clk),
        .enable(release_beat && !rst),
        .test_enable(scan_en),
        .gated_clk(out_clk)
      );

      always_ff @(posedge out_clk) begin
        out_data_q <= read_data[64*quarter +: 64];
      end

      assign sym_out_data[64*quarter +: 64] = out_data_q;
    end
  endgenerate

  assign sym_out_valid = out_valid_q;
  assign sym_out_start = out_start_q;
  assign releasing = started_q && lock_q;

endmodule
