module psa_accum_array #(
  parameter int CANDIDATES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n_sync,
  input  logic                            scan_en,
  input  logic [31:0][1:0]                levels,
  input  logic                            level_valid,
  input  logic [2:0]                      level_phase,
  input  logic                            level_align,
  input  logic                            level_restart,
  input  logic [5:0]                      pilot_position,
  input  logic [3:0][3:0]                 weight,
  input  logic [3:0][7:0]                 target,
  output logic [CANDIDATES-1:0][7:0]      scores,
  output logic [CANDIDATES-1:0]           score_counts,
  output logic                            entry_strobe,
  output logic                            restart_now,
  output logic [CANDIDATES-1:0][3:0][7:0] block_bins
);

  localparam int GROUPS = (CANDIDATES + 3) / 4;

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

  // group copies and shared counts
  // The level bus reaches every tile, so each group of four candidates gets
  // its own copy one stage after the slicer, with the pilot lanes of the beat
  // already marked and the configuration copied next to it.
  logic [GROUPS-1:0][31:0][1:0] group_levels;
  logic [GROUPS-1:0]            group_valid;
  logic [GROUPS-1:0][2:0]       group_phase;
  logic [GROUPS-1:0]            group_count_align;
  logic [GROUPS-1:0]            group_count_restart;
  logic [GROUPS-1:0][3:0][7:0]  group_tally;
  logic [GROUPS-1:0][3:0][3:0]  group_weight;
  logic [GROUPS-1:0][3:0][7:0]  group_target;

  logic       pilot_beat;
  logic [7:0] counted_symbols;

  assign pilot_beat = level_phase == pilot_position[5:3];

  always_comb begin
    for (int symbol = 0; symbol < 8; symbol++) begin
      counted_symbols[symbol] = !(pilot_beat && pilot_position[2:0] == 3'(symbol));
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [31:0][1:0] level_q;
    logic [2:0]       phase_q;
    logic [7:0]       counted_q;
    logic             valid_q;
    logic             align_q;
    logic             restart_q;
    logic             level_clk;

    psa_clock_gate u_level_gate (
      .clk(clk),
      .enable(level_valid),
      .test_enable(scan_en),
      .gated_clk(level_clk)
    );

    always_ff @(posedge level_clk) begin
      level_q <= levels;
      phase_q <= level_phase;
      counted_q <= counted_symbols;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        align_q <= 1'b0;
        restart_q <= 1'b0;
      end else begin
        valid_q <= level_valid;
        align_q <= level_align;
        restart_q <= level_restart;
      end
    end

    // totals of the counted lanes, per half of the strip
    logic [3:0][31:0] level_lanes;
    logic [3:0][4:0]  west_totals;
    logic [3:0][4:0]  east_totals;

    // The level loop is a generate loop, because Icarus takes a variable
    // index only in the last dimension of a packed array.
    for (genvar level = 0; level < 4; level++) begin : g_level
      always_comb begin
        for (int lane = 0; lane < 32; lane++) begin
          level_lanes[level][lane] = counted_q[lane / 4] && level_q[lane] == 2'(level);
        end
      end

      assign west_totals[level] = count_ones(level_lanes[level][15:0]);
      assign east_totals[level] = count_ones(level_lanes[level][31:16]);
    end

    logic [3:0][4:0] west_q;
    logic [3:0][4:0] east_q;
    logic            count_valid_q;
    logic            count_align_q;
    logic            count_restart_q;
    logic            totals_clk;

    psa_clock_gate u_totals_gate (
      .clk(clk),
      .enable(valid_q),
      .test_enable(scan_en),
      .gated_clk(totals_clk)
    );

    always_ff @(posedge totals_clk) begin
      west_q <= west_totals;
      east_q <= east_totals;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_valid_q <= 1'b0;
        count_align_q <= 1'b0;
        count_restart_q <= 1'b0;
      end else begin
        count_valid_q <= valid_q;
        count_align_q <= align_q;
        count_restart_q <= restart_q;
      end
    end

    // running tally of counted levels, modulo 256
    logic [3:0][7:0] tally_q;
    logic            tally_clk;

    psa_clock_gate u_tally_gate (
      .clk(clk),
      .enable(count_valid_q),
      .test_enable(scan_en),
      .gated_clk(tally_clk)
    );

    always_ff @(posedge tally_clk) begin
      for (int level = 0; level < 4; level++) begin
        tally_q[level] <= tally_q[level] + 8'(west_q[level]) + 8'(east_q[level]);
      end
    end

    // configuration copy
    logic [3:0][3:0] weight_q;
    logic [3:0][7:0] target_q;
    logic            config_changed;
    logic            config_clk;

    assign config_changed = weight != weight_q || target != target_q;

    psa_clock_gate u_config_gate (
      .clk(clk),
      .enable(config_changed),
      .test_enable(scan_en),
      .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      weight_q <= weight;
      target_q <= target;
    end

    assign group_levels[group] = level_q;
    assign group_valid[group] = valid_q;
    assign group_phase[group] = phase_q;
    assign group_count_align[group] = count_align_q;
    assign group_count_restart[group] = count_restart_q;
    assign group_tally[group] = tally_q;
    assign group_weight[group] = weight_q;
    assign group_target[group] = target_q;
  end

  // candidates
  for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
    psa_candidate #(
      .OFFSET(index - CANDIDATES / 2)
    ) u_candidate (
      .clk(clk),
      .rst_n_sync(rst_n_sync),
      .scan_en(scan_en),
      .levels(group_levels[index / 4]),
      .level_valid(group_valid[index / 4]),
      .level_phase(group_phase[index / 4]),
      .counted_symbols(counted_symbols),
      .pilot_position(pilot_position),
      .count_align(group_count_align[index / 4]),
      .count_restart(group_count_restart[index / 4]),
      .tally(group_tally[index / 4]),
      .weight(group_weight[index / 4]),
      .target(group_target[index / 4]),
      .score(scores[index]),
      .score_counts(score_counts[index]),
      .block_bins(block_bins[index])
    );
  end

  // entry pipeline
  // The entry beat follows the pilot beat. Its flag runs beside the score
  // stages of the candidates and reaches the window with their scores.
  logic       entry_valid_q;
  logic [2:0] entry_phase_q;
  logic [5:0] entry_position_q;
  logic       entry_restart_q;
  logic       restart_q;
  logic [4:0] entry_line_q;
  logic       entry_beat;

  assign entry_beat = entry_valid_q && entry_phase_q == entry_position_q[5:3] + 3'd1;

  always_ff @(posedge clk) begin
    entry_phase_q <= level_phase;
    entry_position_q <= pilot_position;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
      entry_restart_q <= 1'b0;
      restart_q <= 1'b0;
      entry_line_q <= '0;
    end else begin
      entry_valid_q <= level_valid;
      entry_restart_q <= level_restart;
      restart_q <= entry_restart_q;
      entry_line_q[0] <= entry_beat;
      if (restart_q) begin
        entry_line_q[4:1] <= '0;
      end else begin
        entry_line_q[4:1] <= entry_line_q[3:0];
      end
    end
  end

  assign entry_strobe = entry_line_q[4];
  assign restart_now = restart_q;

endmodule
