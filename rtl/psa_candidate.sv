module psa_candidate #(
  parameter int OFFSET = 0
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             scan_en,
  input  logic [31:0][1:0] levels,
  input  logic             level_valid,
  input  logic [2:0]       level_phase,
  input  logic [7:0]       counted_symbols,
  input  logic [5:0]       pilot_position,
  input  logic             count_align,
  input  logic             count_restart,
  input  logic [3:0][7:0]  tally,
  input  logic [3:0][3:0]  weight,
  input  logic [3:0][7:0]  target,
  output logic [7:0]       score,
  output logic             score_counts,
  output logic [3:0][7:0]  block_bins
);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    count_ones = {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // block boundary
  // The boundary and the pilot lanes are decoded from the pilot position in
  // the cycle in which the group copies the beat, and registered beside the
  // copy as symbol masks, so the count stage starts from flops. A position
  // that the frame sync takes from this same beat applies from the next one.
  localparam int SPLIT_LANES = OFFSET & 3;

  logic [7:0] boundary_amplitude;
  logic [2:0] boundary_phase_q;
  logic [7:0] whole_symbols_q;
  logic [7:0] split_symbols_q;

  assign boundary_amplitude = {pilot_position + 6'd1, 2'b00} + 8'(OFFSET);

  always_ff @(posedge clk) begin
    boundary_phase_q <= boundary_amplitude[7:5];
    for (int symbol = 0; symbol < 8; symbol++) begin
      whole_symbols_q[symbol] <= 3'(symbol) < boundary_amplitude[4:2] && counted_symbols[symbol];
      split_symbols_q[symbol] <= 3'(symbol) == boundary_amplitude[4:2] && counted_symbols[symbol];
    end
  end

  // count stage
  logic             boundary_beat;
  logic [31:0]      lower_lanes;
  logic [3:0][31:0] level_lanes;
  logic [3:0][4:0]  west_counts;
  logic [3:0][4:0]  east_counts;

  assign boundary_beat = level_valid && level_phase == boundary_phase_q;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lower_lanes[lane] = whole_symbols_q[lane / 4] || (split_symbols_q[lane / 4] && lane % 4 < SPLIT_LANES);
    end
  end

  // The level loop is a generate loop, because Icarus takes a variable index
  // only in the last dimension of a packed array.
  for (genvar level = 0; level < 4; level++) begin : g_level
    always_comb begin
      for (int lane = 0; lane < 32; lane++) begin
        level_lanes[level][lane] = lower_lanes[lane] && levels[lane] == 2'(level);
      end
    end

    assign west_counts[level] = count_ones(level_lanes[level][15:0]);
    assign east_counts[level] = count_ones(level_lanes[level][31:16]);
  end

  logic [3:0][4:0] west_q;
  logic [3:0][3:0] east_q;
  logic            lower_clk;
  logic            boundary_q;

  psa_clock_gate u_lower_gate (
    .clk(clk),
    .enable(boundary_beat),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  // The western and eastern lane counts are added in the bins stage, which
  // keeps the last adder out of the count stage. At most 15 eastern lanes lie
  // below the boundary lane.
  always_ff @(posedge lower_clk) begin
    for (int level = 0; level < 4; level++) begin
      west_q[level] <= west_counts[level];
      east_q[level] <= 4'(east_counts[level]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_q <= 1'b0;
    end else begin
      boundary_q <= boundary_beat;
    end
  end

  // bins
  // A block's bins are the difference of the group tally at its two
  // boundaries, each mark taken just after the lanes below the boundary.
  logic [3:0][7:0] mark;
  logic [3:0][7:0] mark_q;
  logic [3:0][7:0] final_q;
  logic            bins_clk;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      mark[level] = tally[level] + 8'(west_q[level]) + 8'(east_q[level]);
    end
  end

  psa_clock_gate u_bins_gate (
    .clk(clk),
    .enable(boundary_q),
    .test_enable(scan_en),
    .gated_clk(bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    for (int level = 0; level < 4; level++) begin
      mark_q[level] <= mark[level];
      final_q[level] <= mark[level] - mark_q[level];
    end
  end

  // block counting flags
  logic open_q;
  logic closed_q;
  logic final_fresh_q;

  always_ff @(posedge clk) begin
    if (rst || count_restart) begin
      open_q <= 1'b0;
      closed_q <= 1'b0;
    end else if (boundary_q) begin
      open_q <= count_align;
      closed_q <= open_q;
    end
  end

  // score stages
  logic [3:0][7:0] distance_q;
  logic [3:0][8:0] product_q;
  logic [7:0]      score_q;
  logic            distance_fresh_q;
  logic            product_fresh_q;
  logic            distance_counts_q;
  logic            product_counts_q;
  logic            score_counts_q;
  logic            distance_clk;
  logic            product_clk;
  logic            score_clk;

  psa_clock_gate u_distance_gate (
    .clk(clk),
    .enable(final_fresh_q),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  psa_clock_gate u_product_gate (
    .clk(clk),
    .enable(distance_fresh_q),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  psa_clock_gate u_score_gate (
    .clk(clk),
    .enable(product_fresh_q),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge distance_clk) begin
    for (int level = 0; level < 4; level++) begin
      if (final_q[level] >= target[level]) begin
        distance_q[level] <= final_q[level] - target[level];
      end else begin
        distance_q[level] <= target[level] - final_q[level];
      end
    end
  end

  // a product of 256 or more saturates the score anyway
  logic [3:0][11:0] product;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      product[level] = 12'(distance_q[level]) * 12'(weight[level]);
    end
  end

  always_ff @(posedge product_clk) begin
    for (int level = 0; level < 4; level++) begin
      if (|(product[level] >> 8)) begin
        product_q[level] <= 9'd256;
      end else begin
        product_q[level] <= {1'b0, 8'(product[level])};
      end
    end
  end

  logic [10:0] product_sum;

  assign product_sum = 11'(product_q[0]) + 11'(product_q[1]) + 11'(product_q[2]) + 11'(product_q[3]);

  always_ff @(posedge score_clk) begin
    if (|product_sum[10:8]) begin
      score_q <= 8'd255;
    end else begin
      score_q <= product_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_fresh_q <= 1'b0;
      distance_fresh_q <= 1'b0;
      product_fresh_q <= 1'b0;
    end else begin
      final_fresh_q <= boundary_q;
      distance_fresh_q <= final_fresh_q;
      product_fresh_q <= distance_fresh_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_restart) begin
      distance_counts_q <= 1'b0;
      product_counts_q <= 1'b0;
      score_counts_q <= 1'b0;
    end else begin
      distance_counts_q <= closed_q;
      product_counts_q <= distance_counts_q;
      score_counts_q <= product_counts_q;
    end
  end

  assign score = score_q;
  assign score_counts = score_counts_q;
  assign block_bins = final_q;

endmodule
