module psa_quadrant (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             scan_en,
  input  logic             frame_lock,
  input  logic             pilot_valid,
  input  logic [3:0]       pilot_quadrant,
  input  logic [5:0]       pilot_sequence_index,
  input  logic [63:0][3:0] pilot_sequence,
  output logic [1:0]       rotation_x,
  output logic [1:0]       rotation_y,
  output logic             resolved_x,
  output logic             resolved_y,
  output logic             switch_pulse
);

  localparam int WINDOW_VOTES = 1024;
  localparam int TAKE_VOTES = 768;
  localparam int ROTATION_MISSES = 4;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // vote of this pilot
  logic [3:0]      expected_pilot;
  logic [1:0][1:0] vote_rotation;

  assign expected_pilot = pilot_sequence[pilot_sequence_index];
  assign vote_rotation[0] = pilot_quadrant[1:0] - expected_pilot[1:0];
  assign vote_rotation[1] = pilot_quadrant[3:2] - expected_pilot[3:2];

  // window
  // counters stop at 1023 votes because the vote that would make 1024
  // closes the window and clears them.
  logic [9:0] window_q;
  logic       window_clk;
  logic       window_end;
  logic       clear;

  assign clear = rst || !frame_lock;
  assign window_end = pilot_valid && window_q == 10'(WINDOW_VOTES - 1);

  psa_clock_gate u_window_gate (
    .clk(clk),
    .enable(clear || pilot_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // wraps to 0 at the window end
  always_ff @(posedge window_clk) begin
    if (clear) begin
      window_q <= 10'd0;
    end else begin
      window_q <= window_q + 10'd1;
    end
  end

  // per polarization
  logic [1:0][1:0] rotations;
  logic [1:0]      resolved_flags;
  logic [1:0]      changed;

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    logic [3:0] take;
    logic [1:0] taken_rotation;
    logic [1:0] rotation_q;
    logic       resolved_q;

    for (genvar rotation = 0; rotation < 4; rotation++) begin : g_rotation
      logic [9:0] votes_q;
      logic       votes_clk;
      logic       vote;
      logic       enough;

      assign vote = pilot_valid && vote_rotation[polarization] == rotation;

      // no other rotation can also hold 768 of 1024 votes
      assign enough = votes_q >= 10'(TAKE_VOTES) || (votes_q == 10'(TAKE_VOTES - 1) && vote);
      assign take[rotation] = window_end && enough;

      psa_clock_gate u_votes_gate (
        .clk(clk),
        .enable(clear || vote || window_end),
        .test_enable(scan_en),
        .gated_clk(votes_clk)
      );

      always_ff @(posedge votes_clk) begin
        if (clear || window_end) begin
          votes_q <= 10'd0;
        end else begin
          votes_q <= votes_q + 10'd1;
        end
      end
    end

    always_comb begin
      taken_rotation = 2'd0;
      for (int rotation = 1; rotation < 4; rotation++) begin
        if (take[rotation]) begin
          taken_rotation = rotation[1:0];
        end
      end
    end

    // pilot against the resolved rotation
    logic [1:0] misses_q;
    logic       miss;
    logic       lost;

    assign miss = pilot_valid && resolved_q && vote_rotation[polarization] != rotation_q;
    assign lost = miss && misses_q == 2'(ROTATION_MISSES - 1);

    // the counter only moves with a pilot or a clear, so it shares the window clock
    always_ff @(posedge window_clk) begin
      if (clear || !miss || |take) begin
        misses_q <= 2'd0;
      end else begin
        misses_q <= misses_q + 2'd1;
      end
    end

    // a window end overrides the miss rule
    assign changed[polarization] = |take ? !(resolved_q && rotation_q == taken_rotation) : lost;

    always_ff @(posedge clk) begin
      if (clear) begin
        rotation_q <= 2'd0;
        resolved_q <= 1'b0;
      end else if (|take) begin
        rotation_q <= taken_rotation;
        resolved_q <= 1'b1;
      end else if (lost) begin
        resolved_q <= 1'b0;
      end
    end

    assign rotations[polarization] = rotation_q;
    assign resolved_flags[polarization] = resolved_q;
  end

  // rotation switch
  logic switch_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      switch_q <= 1'b0;
    end else begin
      switch_q <= |changed;
    end
  end

  assign rotation_x = rotations[0];
  assign rotation_y = rotations[1];
  assign resolved_x = resolved_flags[0];
  assign resolved_y = resolved_flags[1];
  assign switch_pulse = switch_q;

endmodule
