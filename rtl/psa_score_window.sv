module psa_score_window #(
  parameter int CANDIDATES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n_sync,
  input  logic                        scan_en,
  input  logic [CANDIDATES-1:0][7:0]  scores,
  input  logic [CANDIDATES-1:0]       score_counts,
  input  logic                        entry_strobe,
  input  logic                        restart_now,
  input  logic [15:0]                 sum_limit,
  input  logic [15:0]                 margin_limit,
  output logic                        block_lock,
  output logic [4:0]                  best_candidate,
  output logic [15:0]                 best_sum,
  output logic [15:0]                 margin,
  output logic [8:0]                  fill_count,
  output logic [CANDIDATES-1:0][15:0] sums
);

  function automatic int tree_levels(input int count);
    int levels;
    levels = 0;
    while ((1 << levels) < count) begin
      levels++;
    end
    return levels;
  endfunction

  // rank order of the tie rule: offset 0, -1, +1, -2, +2 and so on
  function automatic int ranked_candidate(input int rank);
    if (rank % 2 == 1) begin
      return CANDIDATES / 2 - (rank + 1) / 2;
    end
    return CANDIDATES / 2 + rank / 2;
  endfunction

  function automatic logic in_pilot_class(input int index);
    return index >= CANDIDATES / 2 - 4 && index <= CANDIDATES / 2;
  endfunction

  localparam int GROUPS = (CANDIDATES + 3) / 4;
  localparam int LEVELS = tree_levels(CANDIDATES);
  localparam int LEAVES = 1 << LEVELS;
  localparam int WORD = CANDIDATES <= 8 ? 64 : 128;
  localparam int BANKS = (8 * CANDIDATES + WORD - 1) / WORD;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // entry
  logic [CANDIDATES-1:0][7:0] entry_q;
  logic                       entry_valid_q;
  logic                       entry_clk;

  psa_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_strobe),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= scores;
  end

  // memory read and write
  // An entry fills 8 x CANDIDATES bits of the memory word. Spare write bits
  // are tied to 0 and spare read bits are left unused. More than 16
  // candidates would need the second macro below, which the floorplan does
  // not provide.
  logic [8:0]             fill_q;
  logic [7:0]             address_q;
  logic                   read_valid_q;
  logic                   read_full_q;
  logic                   old_valid_q;
  logic                   read_now;
  logic                   write_now;
  logic [BANKS*WORD-1:0]   entry_word;
  logic [BANKS*WORD-1:0]   read_word;

  assign read_now = entry_valid_q && fill_q[8];
  assign write_now = read_valid_q;
  assign entry_word = (BANKS * WORD)'(entry_q);

  psa_sram_score #(
    .WIDTH(WORD)
  ) u_sram (
    .clk(clk),
    .chip_enable(read_now || write_now),
    .write_enable(write_now),
    .address(address_q),
    .write_data(entry_word[WORD-1:0]),
    .read_data(read_word[WORD-1:0])
  );

  if (BANKS > 1) begin : g_upper
    psa_sram_score #(
      .WIDTH(WORD)
    ) u_sram (
      .clk(clk),
      .chip_enable(read_now || write_now),
      .write_enable(write_now),
      .address(address_q),
      .write_data(entry_word[2*WORD-1:WORD]),
      .read_data(read_word[2*WORD-1:WORD])
    );
  end

  // old scores
  logic [CANDIDATES-1:0][7:0] old_q;
  logic                       old_clk;

  psa_clock_gate u_old_gate (
    .clk(clk),
    .enable(read_valid_q),
    .test_enable(scan_en),
    .gated_clk(old_clk)
  );

  // read data is used only in the cycle after a read
  always_ff @(posedge old_clk) begin
    for (int index = 0; index < CANDIDATES; index++) begin
      old_q[index] <= read_full_q ? read_word[8 * index +: 8] : 8'd0;
    end
  end

  // sums
  logic [CANDIDATES-1:0][15:0] sums_q;
  logic                        sum_valid_q;
  logic                        sums_clk;

  psa_clock_gate u_sums_gate (
    .clk(clk),
    .enable(old_valid_q || restart_now || rst),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int index = 0; index < CANDIDATES; index++) begin
      if (rst || restart_now) begin
        sums_q[index] <= 16'd0;
      end else begin
        sums_q[index] <= sums_q[index] + 16'(entry_q[index]) - 16'(old_q[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart_now) begin
      fill_q <= 9'd0;
      address_q <= 8'd0;
    end else if (old_valid_q) begin
      if (!fill_q[8]) begin
        fill_q <= fill_q + 9'd1;
      end
      address_q <= address_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart_now) begin
      entry_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_full_q <= 1'b0;
      old_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_strobe && &score_counts;
      read_valid_q <= entry_valid_q;
      read_full_q <= read_now;
      old_valid_q <= read_valid_q;
      sum_valid_q <= old_valid_q;
    end
  end

  // argmin stage 1
  // Every sum of a group of four ranks is compared with every other, so each
  // argmin stage holds a single comparator level. A lower rank wins a tie.
  logic [GROUPS*4-1:0][15:0] ranked_sums;
  logic [GROUPS*4-1:0][4:0]  ranked_index;
  logic [GROUPS-1:0][15:0]   group_sum;
  logic [GROUPS-1:0][4:0]    group_index;

  for (genvar rank = 0; rank < GROUPS * 4; rank++) begin : g_rank
    if (rank < CANDIDATES) begin : g_candidate
      assign ranked_sums[rank] = sums_q[ranked_candidate(rank)];
      assign ranked_index[rank] = 5'(ranked_candidate(rank));
    end else begin : g_spare
      assign ranked_sums[rank] = 16'hffff;
      assign ranked_index[rank] = 5'd0;
    end
  end

  // The compare matrices are built in generate loops, because Icarus takes a
  // variable index only in the last dimension of a packed array.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [3:0][3:0] not_above;
    logic [3:0][3:0] beats;
    logic [3:0]      wins;

    for (genvar i = 0; i < 4; i++) begin : g_row
      for (genvar j = 0; j < 4; j++) begin : g_column
        assign not_above[i][j] = ranked_sums[4 * group + i] <= ranked_sums[4 * group + j];

        if (j > i) begin : g_later
          assign beats[i][j] = not_above[i][j];
        end else if (j < i) begin : g_earlier
          assign beats[i][j] = !not_above[j][i];
        end else begin : g_same
          assign beats[i][j] = 1'b1;
        end
      end

      assign wins[i] = &beats[i];
    end

    always_comb begin
      group_sum[group] = '0;
      group_index[group] = '0;
      for (int i = 0; i < 4; i++) begin
        group_sum[group] = group_sum[group] | (wins[i] ? ranked_sums[4 * group + i] : 16'd0);
        group_index[group] = group_index[group] | (wins[i] ? ranked_index[4 * group + i] : 5'd0);
      end
    end
  end

  logic [GROUPS-1:0][15:0] group_sum_q;
  logic [GROUPS-1:0][4:0]  group_index_q;
  logic                    first_valid_q;
  logic                    first_clk;

  psa_clock_gate u_first_gate (
    .clk(clk),
    .enable(sum_valid_q),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    group_sum_q <= group_sum;
    group_index_q <= group_index;
  end

  // argmin stage 2
  // The lock threshold and sum test of every group winner are formed beside
  // the compare, so both halves of LOCK_LIMIT are taken at the same edge.
  logic [GROUPS-1:0][GROUPS-1:0] group_not_above;
  logic [GROUPS-1:0][GROUPS-1:0] group_beats;
  logic [GROUPS-1:0]             group_wins;
  logic [GROUPS-1:0][16:0]       group_threshold;
  logic [GROUPS-1:0]             group_sum_passes;
  logic [4:0]                    winner_index;
  logic [15:0]                   winner_sum;
  logic [16:0]                   winner_threshold;
  logic                          winner_sum_passes;

  for (genvar i = 0; i < GROUPS; i++) begin : g_group_row
    for (genvar j = 0; j < GROUPS; j++) begin : g_group_column
      assign group_not_above[i][j] = group_sum_q[i] <= group_sum_q[j];

      if (j > i) begin : g_later
        assign group_beats[i][j] = group_not_above[i][j];
      end else if (j < i) begin : g_earlier
        assign group_beats[i][j] = !group_not_above[j][i];
      end else begin : g_same
        assign group_beats[i][j] = 1'b1;
      end
    end

    assign group_wins[i] = &group_beats[i];
  end

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      group_threshold[i] = 17'(group_sum_q[i]) + 17'(margin_limit);
      group_sum_passes[i] = group_sum_q[i] <= sum_limit;
    end
    winner_index = '0;
    winner_sum = '0;
    winner_threshold = '0;
    winner_sum_passes = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      winner_index = winner_index | (group_wins[i] ? group_index_q[i] : 5'd0);
      winner_sum = winner_sum | (group_wins[i] ? group_sum_q[i] : 16'd0);
      winner_threshold = winner_threshold | (group_wins[i] ? group_threshold[i] : 17'd0);
      winner_sum_passes = winner_sum_passes | (group_wins[i] && group_sum_passes[i]);
    end
  end

  logic [4:0]  best_index_q;
  logic [15:0] best_sum_q;
  logic [16:0] threshold_q;
  logic        sum_passes_q;
  logic        second_valid_q;
  logic        best_clk;

  psa_clock_gate u_best_gate (
    .clk(clk),
    .enable(first_valid_q || restart_now || rst),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst || restart_now) begin
      best_index_q <= 5'd0;
      best_sum_q <= 16'd0;
    end else begin
      best_index_q <= winner_index;
      best_sum_q <= winner_sum;
    end
  end

  always_ff @(posedge best_clk) begin
    threshold_q <= winner_threshold;
    sum_passes_q <= winner_sum_passes;
  end

  // block lock
  // The margin test compares every sum outside the best candidate's class
  // with the threshold, which avoids waiting for the second best sum.
  logic [CANDIDATES-1:0] outside_class;
  logic [CANDIDATES-1:0] outside_q;
  logic [CANDIDATES-1:0] clear_margin;
  logic [4:0]            best_offset;
  logic                  best_pilot;
  logic                  block_lock_q;
  logic [4:0]            best_candidate_q;
  logic                  lock_clk;

  // pilot class members lie 0 to 4 above index CANDIDATES / 2 - 4
  assign best_offset = best_index_q - 5'(CANDIDATES / 2 - 4);
  assign best_pilot = best_offset <= 5'd4;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      if (in_pilot_class(index)) begin
        outside_class[index] = !best_pilot;
      end else begin
        outside_class[index] = best_index_q != 5'(index);
      end
      clear_margin[index] = !outside_class[index] || 17'(sums_q[index]) >= threshold_q;
    end
  end

  psa_clock_gate u_lock_gate (
    .clk(clk),
    .enable(second_valid_q || restart_now || rst),
    .test_enable(scan_en),
    .gated_clk(lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    if (rst || restart_now) begin
      block_lock_q <= 1'b0;
      best_candidate_q <= 5'd0;
    end else begin
      block_lock_q <= fill_q[8] && sum_passes_q && &clear_margin;
      best_candidate_q <= best_index_q;
    end
  end

  always_ff @(posedge lock_clk) begin
    outside_q <= outside_class;
  end

  always_ff @(posedge clk) begin
    if (rst || restart_now) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q <= sum_valid_q;
      second_valid_q <= first_valid_q;
    end
  end

  // margin
  // The margin is only read back, so its minimum takes one tree level a
  // cycle after the lock decision and is ready before the next entry
  // reaches the best sum.
  logic [LEVELS:0]                    margin_valid_q;
  logic [LEAVES-1:0][15:0]            margin_tree [LEVELS + 1];

  always_comb begin
    margin_tree[0] = '1;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (outside_q[index]) begin
        margin_tree[0][index] = sums_q[index];
      end
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_margin
    logic [(LEAVES >> level)-1:0][15:0] minimum_q;
    logic                               minimum_clk;

    psa_clock_gate u_minimum_gate (
      .clk(clk),
      .enable(margin_valid_q[level - 1]),
      .test_enable(scan_en),
      .gated_clk(minimum_clk)
    );

    always_ff @(posedge minimum_clk) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        if (margin_tree[level - 1][2 * node + 1] < margin_tree[level - 1][2 * node]) begin
          minimum_q[node] <= margin_tree[level - 1][2 * node + 1];
        end else begin
          minimum_q[node] <= margin_tree[level - 1][2 * node];
        end
      end
    end

    always_comb begin
      margin_tree[level] = '1;
      for (int node = 0; node < (LEAVES >> level); node++) begin
        margin_tree[level][node] = minimum_q[node];
      end
    end
  end

  logic [15:0] margin_q;
  logic        margin_clk;

  psa_clock_gate u_margin_gate (
    .clk(clk),
    .enable(margin_valid_q[LEVELS] || restart_now || rst),
    .test_enable(scan_en),
    .gated_clk(margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    if (rst || restart_now) begin
      margin_q <= 16'd0;
    end else begin
      margin_q <= margin_tree[LEVELS][0] - best_sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart_now) begin
      margin_valid_q <= '0;
    end else begin
      margin_valid_q <= {margin_valid_q[LEVELS-1:0], second_valid_q};
    end
  end

  assign block_lock = block_lock_q;
  assign best_candidate = best_candidate_q;
  assign best_sum = best_sum_q;
  assign margin = margin_q;
  assign fill_count = fill_q;
  assign sums = sums_q;

  // entries are at least a period apart, so the stages never overlap
  single_entry : assert property (@(posedge clk) disable iff (rst)
    !(entry_valid_q && (read_valid_q || old_valid_q || sum_valid_q || first_valid_q || second_valid_q)));

  single_winner : assert property (@(posedge clk) disable iff (rst) !first_valid_q || (|group_wins && (group_wins & (group_wins - 1'b1)) == '0));

endmodule
