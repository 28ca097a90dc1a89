module psa_frame_sync (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             scan_en,
  input  logic [7:0][3:0]  tap_quadrants,
  input  logic             tap_valid,
  input  logic [2:0]       tap_phase,
  input  logic [63:0][3:0] pilot_sequence,
  output logic             frame_lock,
  output logic [1:0]       frame_state,
  output logic [5:0]       pilot_position,
  output logic [5:0]       sequence_index,
  output logic             loss_pulse,
  output logic             pilot_valid,
  output logic [3:0]       pilot_quadrant,
  output logic [5:0]       pilot_sequence_index
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;
  localparam int HUNT_MATCHES = 6;
  localparam int CONFIRM_MATCHES = 8;
  localparam int LOSS_MISSES = 4;

  function automatic logic [3:0] quadrant_difference(input logic [3:0] minuend, input logic [3:0] subtrahend);
    quadrant_difference = {minuend[3:2] - subtrahend[3:2], minuend[1:0] - subtrahend[1:0]};
  endfunction

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // tap copy
  // the stored quadrants and counts of the beat's group are fetched with the
  // copy, as zeros where the group is empty. only the previous beat, of
  // another phase, can be processed at the same edge, so the fetched group is
  // current except for a count clear at that edge (counts_cleared_q).
  logic [7:0][3:0] prev_groups [8];
  logic [7:0][2:0] count_groups [8];
  logic [7:0]      prev_empty_q;
  logic [7:0]      count_empty_q;
  logic [7:0][3:0] tap_quadrants_q;
  logic [2:0]      tap_phase_q;
  logic [7:0][3:0] prev_fetched_q;
  logic [7:0][2:0] count_fetched_q;
  logic            tap_valid_q;
  logic            tap_clk;

  psa_clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_valid),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_quadrants_q <= tap_quadrants;
    tap_phase_q <= tap_phase;
    prev_fetched_q <= prev_empty_q[tap_phase] ? '0 : prev_groups[tap_phase];
    count_fetched_q <= count_empty_q[tap_phase] ? '0 : count_groups[tap_phase];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
    end
  end

  // control state
  logic [1:0] state_q;
  logic [5:0] pilot_position_q;
  logic [5:0] sequence_index_q;
  logic [2:0] dwell_q;
  logic [2:0] confirm_q;
  logic [1:0] miss_q;
  logic       counts_cleared_q;
  logic       advanced_q;
  logic       loss_q;
  logic       pilot_valid_q;

  logic hunting;
  logic confirming;

  assign hunting = state_q == HUNT;
  assign confirming = state_q == CONFIRM;

  // expected differential
  // both candidates for the next beat are registered because the sequence
  // index may advance at the edge just before it. a PILOT write therefore
  // reaches the comparison one cycle later than the register itself.
  logic [2:0]      sequence_row;
  logic [2:0]      sequence_column;
  logic [9:0][3:0] sequence_window;
  logic [3:0]      entry_before;
  logic [3:0]      entry_current;
  logic [3:0]      entry_after;
  logic [3:0]      expected_same_q;
  logic [3:0]      expected_next_q;
  logic [3:0]      expected;

  assign sequence_row = sequence_index_q[5:3];
  assign sequence_column = sequence_index_q[2:0];

  always_comb begin
    sequence_window[0] = pilot_sequence[{sequence_row - 3'd1, 3'd7}];
    for (int column = 0; column < 8; column++) begin
      sequence_window[column + 1] = pilot_sequence[{sequence_row, column[2:0]}];
    end
    sequence_window[9] = pilot_sequence[{sequence_row + 3'd1, 3'd0}];
  end

  assign entry_before = sequence_window[{1'b0, sequence_column}];
  assign entry_current = sequence_window[{1'b0, sequence_column} + 4'd1];
  assign entry_after = sequence_window[{1'b0, sequence_column} + 4'd2];

  always_ff @(posedge clk) begin
    expected_same_q <= quadrant_difference(entry_current, entry_before);
    expected_next_q <= quadrant_difference(entry_after, entry_current);
  end

  assign expected = advanced_q ? expected_next_q : expected_same_q;

  // position hypotheses
  // the storage is never reset. empty flags stand in for the zeros of a
  // cleared group until the group is written again.
  logic [7:0][2:0] count_effective;
  logic [7:0][2:0] count_next;
  logic [7:0]      match;
  logic [7:0]      hit;
  logic [7:0]      group_beat;

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [7:0][3:0] prev_q;
    logic [7:0][2:0] count_q;
    logic            prev_clk;
    logic            count_clk;

    assign group_beat[group] = tap_valid_q && tap_phase_q == group;

    psa_clock_gate u_prev_gate (
      .clk(clk),
      .enable(group_beat[group]),
      .test_enable(scan_en),
      .gated_clk(prev_clk)
    );

    psa_clock_gate u_count_gate (
      .clk(clk),
      .enable(group_beat[group] && hunting),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge prev_clk) begin
      prev_q <= tap_quadrants_q;
    end

    always_ff @(posedge count_clk) begin
      count_q <= count_next;
    end

    assign prev_groups[group] = prev_q;
    assign count_groups[group] = count_q;
  end

  always_comb begin
    for (int symbol = 0; symbol < 8; symbol++) begin
      count_effective[symbol] = counts_cleared_q ? 3'd0 : count_fetched_q[symbol];
      match[symbol] = quadrant_difference(tap_quadrants_q[symbol], expected) == prev_fetched_q[symbol];
      hit[symbol] = match[symbol] && count_effective[symbol] == 3'(HUNT_MATCHES - 1);
      count_next[symbol] = match[symbol] ? count_effective[symbol] + 3'd1 : 3'd0;
    end
  end

  // lowest hit
  logic [2:0] hit_symbol;

  always_comb begin
    hit_symbol = 3'd0;
    for (int symbol = 7; symbol >= 0; symbol--) begin
      if (hit[symbol]) begin
        hit_symbol = symbol[2:0];
      end
    end
  end

  // beat events
  logic pilot_beat;
  logic pilot_match;
  logic period_end;
  logic found;
  logic slip;
  logic confirm_fail;
  logic loss;
  logic clear_counts;
  logic advance;

  assign pilot_beat = tap_valid_q && tap_phase_q == pilot_position_q[5:3];
  assign pilot_match = match[pilot_position_q[2:0]];
  assign period_end = tap_valid_q && tap_phase_q == 3'd7;
  assign found = hunting && tap_valid_q && |hit;
  assign slip = hunting && period_end && !(|hit) && dwell_q == 3'd7;
  assign confirm_fail = confirming && pilot_beat && !pilot_match;
  assign loss = state_q == LOCK && pilot_beat && !pilot_match && miss_q == 2'(LOSS_MISSES - 1);
  assign clear_counts = slip || confirm_fail || loss;
  assign advance = period_end && !slip;

  // state machine
  logic [1:0] state_next;
  logic [2:0] dwell_next;
  logic [2:0] confirm_next;
  logic [1:0] miss_next;

  always_comb begin
    state_next = state_q;
    dwell_next = dwell_q;
    confirm_next = confirm_q;
    miss_next = miss_q;
    if (hunting) begin
      if (found) begin
        state_next = CONFIRM;
        confirm_next = 3'd0;
      end else if (period_end) begin
        // wraps to 0 at a slip
        dwell_next = dwell_q + 3'd1;
      end
    end else if (confirming) begin
      if (pilot_beat && pilot_match) begin
        if (confirm_q == 3'(CONFIRM_MATCHES - 1)) begin
          state_next = LOCK;
          miss_next = 2'd0;
        end else begin
          confirm_next = confirm_q + 3'd1;
        end
      end else if (pilot_beat) begin
        state_next = HUNT;
        dwell_next = 3'd0;
      end
    end else begin
      if (pilot_beat && pilot_match) begin
        miss_next = 2'd0;
      end else if (pilot_beat) begin
        if (miss_q == 2'(LOSS_MISSES - 1)) begin
          state_next = HUNT;
          dwell_next = 3'd0;
        end else begin
          miss_next = miss_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= HUNT;
      pilot_position_q <= 6'd0;
      sequence_index_q <= 6'd0;
      dwell_q <= 3'd0;
      confirm_q <= 3'd0;
      miss_q <= 2'd0;
      prev_empty_q <= 8'hff;
      count_empty_q <= 8'hff;
      counts_cleared_q <= 1'b0;
      advanced_q <= 1'b0;
      loss_q <= 1'b0;
      pilot_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;
      dwell_q <= dwell_next;
      confirm_q <= confirm_next;
      miss_q <= miss_next;
      if (found) begin
        pilot_position_q <= {tap_phase_q, hit_symbol};
      end
      if (advance) begin
        sequence_index_q <= sequence_index_q + 6'd1;
      end
      prev_empty_q <= prev_empty_q & ~group_beat;
      if (clear_counts) begin
        count_empty_q <= 8'hff;
      end else if (hunting) begin
        count_empty_q <= count_empty_q & ~group_beat;
      end
      counts_cleared_q <= clear_counts;
      advanced_q <= advance;
      loss_q <= loss;
      pilot_valid_q <= pilot_beat && state_next == LOCK;
    end
  end

  // pilot to the resolver
  logic [3:0] pilot_quadrant_q;
  logic [5:0] pilot_sequence_index_q;
  logic       pilot_clk;

  psa_clock_gate u_pilot_gate (
    .clk(clk),
    .enable(pilot_beat),
    .test_enable(scan_en),
    .gated_clk(pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_quadrant_q <= tap_quadrants_q[pilot_position_q[2:0]];
    pilot_sequence_index_q <= sequence_index_q;
  end

  assign frame_lock = state_q == LOCK;
  assign frame_state = state_q;
  assign pilot_position = pilot_position_q;
  assign sequence_index = sequence_index_q;
  assign loss_pulse = loss_q;
  assign pilot_valid = pilot_valid_q;
  assign pilot_quadrant = pilot_quadrant_q;
  assign pilot_sequence_index = pilot_sequence_index_q;

endmodule
