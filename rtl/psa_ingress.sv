module psa_ingress (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             scan_en,
  input  logic             sym_in_valid,
  input  logic [255:0]     sym_in_data,
  input  logic [1:0]       rotation_x,
  input  logic [1:0]       rotation_y,
  input  logic             align_enable,
  input  logic             restart_cause,
  input  logic [6:0]       threshold1,
  input  logic [6:0]       threshold2,
  input  logic [6:0]       threshold3,
  output logic [7:0][3:0]  tap_quadrants,
  output logic             tap_valid,
  output logic [2:0]       tap_phase,
  output logic [255:0]     rot_data,
  output logic             rot_valid,
  output logic [31:0][1:0] levels,
  output logic             level_valid,
  output logic [2:0]       level_phase,
  output logic             level_align,
  output logic             level_restart
);

  function automatic logic [7:0] negate(input logic [7:0] value);
    negate = (value == 8'h80) ? 8'h7f : 8'(-value);
  endfunction

  function automatic logic [1:0] quadrant(input logic [7:0] in_phase, input logic [7:0] quadrature);
    quadrant = {quadrature[7], in_phase[7] ^ quadrature[7]};
  endfunction

  function automatic logic [15:0] rotate(input logic [15:0] pair, input logic [1:0] turns);
    logic [7:0] in_phase;
    logic [7:0] quadrature;
    in_phase = pair[7:0];
    quadrature = pair[15:8];
    case (turns)
      2'd0: rotate = {quadrature, in_phase};
      2'd1: rotate = {in_phase, negate(quadrature)};
      2'd2: rotate = {negate(quadrature), negate(in_phase)};
      default: rotate = {negate(in_phase), quadrature};
    endcase
  endfunction

  // |a| >= T for a < 0 is tested as ~a >= T - 1, which avoids a negation
  // before the compare and also covers |-128| saturating to 127.
  function automatic logic [1:0] slice(input logic [7:0] amplitude, input logic [2:0][6:0] upper,
                                       input logic [2:0][6:0] lower);
    logic [6:0] folded;
    logic [1:0] level;
    folded = amplitude[6:0] ^ {7{amplitude[7]}};
    level = 2'd0;
    for (int t = 0; t < 3; t++) begin
      level = level + 2'(folded >= (amplitude[7] ? lower[t] : upper[t]));
    end
    slice = level;
  endfunction

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // undo the measured rotation
  logic [1:0] turns_x;
  logic [1:0] turns_y;

  assign turns_x = 2'd0 - rotation_x;
  assign turns_y = 2'd0 - rotation_y;

  // IN and ROT control
  logic       in_valid_q;
  logic [2:0] in_phase_q;
  logic       rot_valid_q;
  logic       rot_align_q;
  logic       rot_restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_phase_q <= 3'd0;
      rot_valid_q <= 1'b0;
      rot_align_q <= 1'b0;
      rot_restart_q <= 1'b0;
    end else begin
      in_valid_q <= sym_in_valid;
      in_phase_q <= in_phase_q + 3'(in_valid_q);
      rot_valid_q <= in_valid_q;
      rot_align_q <= align_enable;
      rot_restart_q <= restart_cause;
    end
  end

  // IN, ROT and level data by lane quarter
  logic [255:0]     in_data;
  logic [2:0][6:0]  threshold_q;
  logic [2:0][6:0]  threshold_lower_q;

  generate
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic [63:0]     in_data_q;
      logic [63:0]     rot_data_q;
      logic [7:0][1:0] level_q;
      logic            in_clk;
      logic            rot_clk;
      logic            level_clk;

      psa_clock_gate u_in_gate (
        .clk(clk),
        .enable(sym_in_valid | rst),
        .test_enable(scan_en),
        .gated_clk(in_clk)
      );

      always_ff @(posedge in_clk) begin
        in_data_q <= sym_in_data[64*quarter +: 64];
      end

      psa_clock_gate u_rot_gate (
        .clk(clk),
        .enable(in_valid_q | rst),
        .test_enable(scan_en),
        .gated_clk(rot_clk)
      );

      always_ff @(posedge rot_clk) begin
        for (int symbol = 0; symbol < 2; symbol++) begin
          rot_data_q[32*symbol +: 16] <= rotate(in_data_q[32*symbol +: 16], turns_x);
          rot_data_q[32*symbol+16 +: 16] <= rotate(in_data_q[32*symbol+16 +: 16], turns_y);
        end
      end

      psa_clock_gate u_level_gate (
        .clk(clk),
        .enable(rot_valid_q | rst),
        .test_enable(scan_en),
        .gated_clk(level_clk)
      );

      always_ff @(posedge level_clk) begin
        for (int lane = 0; lane < 8; lane++) begin
          level_q[lane] <= slice(rot_data_q[8*lane +: 8], threshold_q, threshold_lower_q);
        end
      end

      assign in_data[64*quarter +: 64] = in_data_q;
      assign rot_data[64*quarter +: 64] = rot_data_q;
      assign levels[8*quarter +: 8] = level_q;
    end
  endgenerate

  // phase along the pipe
  logic [2:0] rot_phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rot_phase_q <= 3'd0;
    end else if (in_valid_q) begin
      rot_phase_q <= in_phase_q;
    end
  end

  // slicer thresholds near the slicers
  // the copy lags the register file by one edge, which is exactly the edge
  // that a beat needs to reach ROT, so a new setting still meets its first beat.
  logic [2:0][6:0] threshold_input;

  assign threshold_input = {threshold3, threshold2, threshold1};

  always_ff @(posedge clk) begin
    threshold_q <= threshold_input;
    for (int t = 0; t < 3; t++) begin
      threshold_lower_q[t] <= (threshold_input[t] == 7'd0) ? 7'd0 : threshold_input[t] - 7'd1;
    end
  end

  // level bus control
  logic       level_valid_q;
  logic [2:0] level_phase_q;
  logic       level_align_q;
  logic       level_restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid_q <= 1'b0;
      level_align_q <= 1'b0;
      level_restart_q <= 1'b0;
    end else begin
      level_valid_q <= rot_valid_q;
      level_align_q <= rot_align_q;
      level_restart_q <= rot_restart_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_phase_q <= 3'd0;
    end else if (rot_valid_q) begin
      level_phase_q <= rot_phase_q;
    end
  end

  // pilot taps
  logic [7:0][3:0] in_quadrants;
  logic [7:0][3:0] tap_quadrants_q;
  logic            tap_valid_q;
  logic [2:0]      tap_phase_q;
  logic            tap_clk;

  psa_clock_gate u_tap_gate (
    .clk(clk),
    .enable(in_valid_q | rst),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  generate
    for (genvar symbol = 0; symbol < 8; symbol++) begin : g_symbol
      assign in_quadrants[symbol][1:0] = quadrant(in_data[32*symbol +: 8], in_data[32*symbol+8 +: 8]);
      assign in_quadrants[symbol][3:2] = quadrant(in_data[32*symbol+16 +: 8], in_data[32*symbol+24 +: 8]);
    end
  endgenerate

  always_ff @(posedge tap_clk) begin
    tap_quadrants_q <= in_quadrants;
  end

  always_ff @(posedge tap_clk) begin
    if (rst) begin
      tap_phase_q <= 3'd0;
    end else begin
      tap_phase_q <= in_phase_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= in_valid_q;
    end
  end

  assign tap_quadrants = tap_quadrants_q;
  assign tap_valid = tap_valid_q;
  assign tap_phase = tap_phase_q;
  assign rot_valid = rot_valid_q;
  assign level_valid = level_valid_q;
  assign level_phase = level_phase_q;
  assign level_align = level_align_q;
  assign level_restart = level_restart_q;

endmodule
