module painter_psa #(
  parameter int CANDIDATES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         sym_in_valid,
  input  logic [255:0] sym_in_data,
  output logic         sym_out_valid,
  output logic [255:0] sym_out_data,
  output logic [31:0]  sym_out_start,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset synchronizers
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;

  psa_sync u_core_rst_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  psa_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_sync)
  );

  // The core serves no request while the register port is in reset. At
  // power-up the port's request and held access are random until its reset
  // has acted, and the core can leave its own reset first.
  logic cfg_rst_n_core_sync;

  psa_sync u_cfg_rst_core_sync (
    .clk(core_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_core_sync)
  );

  // register port
  logic        request_level;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        core_in_reset;

  psa_reg_if u_reg_if (
    .cfg_clk(cfg_clk),
    .cfg_rst_n_sync(cfg_rst_n_sync),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_write_data(hold_write_data),
    .core_ack(core_ack),
    .core_read_data(core_read_data),
    .core_in_reset(core_in_reset)
  );

  // register file
  logic [6:0]                      threshold1;
  logic [6:0]                      threshold2;
  logic [6:0]                      threshold3;
  logic [3:0][3:0]                 weight;
  logic [3:0][7:0]                 target;
  logic [15:0]                     sum_limit;
  logic [15:0]                     margin_limit;
  logic [63:0][3:0]                pilot_sequence;
  logic                            write_restart;
  logic                            frame_lock;
  logic [1:0]                      frame_state;
  logic [5:0]                      pilot_position;
  logic [5:0]                      sequence_index;
  logic [1:0]                      rotation_x;
  logic [1:0]                      rotation_y;
  logic                            resolved_x;
  logic                            resolved_y;
  logic                            block_lock;
  logic                            block_lock_q;
  logic                            releasing;
  logic [4:0]                      best_candidate;
  logic [8:0]                      fill_count;
  logic [15:0]                     best_sum;
  logic [15:0]                     margin;
  logic [CANDIDATES-1:0][15:0]     sums;
  logic [CANDIDATES-1:0][7:0]      scores;
  logic [CANDIDATES-1:0][3:0][7:0] block_bins;

  psa_regs #(
    .CANDIDATES(CANDIDATES)
  ) u_regs (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .cfg_rst_n_sync(cfg_rst_n_core_sync),
    .scan_en(scan_en),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_write_data(hold_write_data),
    .core_ack(core_ack),
    .core_read_data(core_read_data),
    .core_in_reset(core_in_reset),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .threshold3(threshold3),
    .weight(weight),
    .target(target),
    .sum_limit(sum_limit),
    .margin_limit(margin_limit),
    .pilot_sequence(pilot_sequence),
    .write_restart(write_restart),
    .frame_lock(frame_lock),
    .frame_state(frame_state),
    .pilot_position(pilot_position),
    .sequence_index(sequence_index),
    .rotation_x(rotation_x),
    .rotation_y(rotation_y),
    .resolved_x(resolved_x),
    .resolved_y(resolved_y),
    .block_lock(block_lock),
    .block_lock_q(block_lock_q),
    .releasing(releasing),
    .best_candidate(best_candidate),
    .fill_count(fill_count),
    .best_sum(best_sum),
    .margin(margin),
    .sums(sums),
    .scores(scores),
    .block_bins(block_bins)
  );

  // ingress
  logic                  align_enable;
  logic                  restart_cause;
  logic                  loss_pulse;
  logic                  switch_pulse;
  logic [7:0][3:0]       tap_quadrants;
  logic                  tap_valid;
  logic [2:0]            tap_phase;
  logic [255:0]          rot_data;
  logic                  rot_valid;
  logic [31:0][1:0]      levels;
  logic                  level_valid;
  logic [2:0]            level_phase;
  logic                  level_align;
  logic                  level_restart;

  assign align_enable = frame_lock && resolved_x && resolved_y;
  assign restart_cause = loss_pulse || switch_pulse || write_restart;

  psa_ingress u_ingress (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .scan_en(scan_en),
    .sym_in_valid(sym_in_valid),
    .sym_in_data(sym_in_data),
    .rotation_x(rotation_x),
    .rotation_y(rotation_y),
    .align_enable(align_enable),
    .restart_cause(restart_cause),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .threshold3(threshold3),
    .tap_quadrants(tap_quadrants),
    .tap_valid(tap_valid),
    .tap_phase(tap_phase),
    .rot_data(rot_data),
    .rot_valid(rot_valid),
    .levels(levels),
    .level_valid(level_valid),
    .level_phase(level_phase),
    .level_align(level_align),
    .level_restart(level_restart)
  );

  // frame sync and quadrant resolver
  logic       pilot_valid;
  logic [3:0] pilot_quadrant;
  logic [5:0] pilot_sequence_index;

  psa_frame_sync u_frame_sync (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .scan_en(scan_en),
    .tap_quadrants(tap_quadrants),
    .tap_valid(tap_valid),
    .tap_phase(tap_phase),
    .pilot_sequence(pilot_sequence),
    .frame_lock(frame_lock),
    .frame_state(frame_state),
    .pilot_position(pilot_position),
    .sequence_index(sequence_index),
    .loss_pulse(loss_pulse),
    .pilot_valid(pilot_valid),
    .pilot_quadrant(pilot_quadrant),
    .pilot_sequence_index(pilot_sequence_index)
  );

  psa_quadrant u_quadrant (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .scan_en(scan_en),
    .frame_lock(frame_lock),
    .pilot_valid(pilot_valid),
    .pilot_quadrant(pilot_quadrant),
    .pilot_sequence_index(pilot_sequence_index),
    .pilot_sequence(pilot_sequence),
    .rotation_x(rotation_x),
    .rotation_y(rotation_y),
    .resolved_x(resolved_x),
    .resolved_y(resolved_y),
    .switch_pulse(switch_pulse)
  );

  // block alignment
  logic [CANDIDATES-1:0] score_counts;
  logic                  entry_strobe;
  logic                  restart_now;

  psa_accum_array #(
    .CANDIDATES(CANDIDATES)
  ) u_accum (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .scan_en(scan_en),
    .levels(levels),
    .level_valid(level_valid),
    .level_phase(level_phase),
    .level_align(level_align),
    .level_restart(level_restart),
    .pilot_position(pilot_position),
    .weight(weight),
    .target(target),
    .scores(scores),
    .score_counts(score_counts),
    .entry_strobe(entry_strobe),
    .restart_now(restart_now),
    .block_bins(block_bins)
  );

  psa_score_window #(
    .CANDIDATES(CANDIDATES)
  ) u_score_window (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .scan_en(scan_en),
    .scores(scores),
    .score_counts(score_counts),
    .entry_strobe(entry_strobe),
    .restart_now(restart_now),
    .sum_limit(sum_limit),
    .margin_limit(margin_limit),
    .block_lock(block_lock),
    .best_candidate(best_candidate),
    .best_sum(best_sum),
    .margin(margin),
    .fill_count(fill_count),
    .sums(sums)
  );

  // delay ring and release
  logic [255:0] ring_data;
  logic         ring_valid;

  psa_ring u_ring (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .scan_en(scan_en),
    .rot_data(rot_data),
    .rot_valid(rot_valid),
    .read_data(ring_data),
    .read_valid(ring_valid)
  );

  psa_formatter #(
    .CANDIDATES(CANDIDATES)
  ) u_formatter (
    .clk(core_clk),
    .rst_n_sync(core_rst_n_sync),
    .scan_en(scan_en),
    .read_data(ring_data),
    .read_valid(ring_valid),
    .block_lock(block_lock),
    .best_candidate(best_candidate),
    .pilot_position(pilot_position),
    .sym_out_valid(sym_out_valid),
    .sym_out_start(sym_out_start),
    .sym_out_data(sym_out_data),
    .releasing(releasing),
    .lock_q(block_lock_q)
  );

  // scan_in is wired to the chains at scan insertion
  assign scan_out = 8'd0;

endmodule
