module psa_regs #(
  parameter int CANDIDATES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n_sync,
  input  logic                            cfg_rst_n_sync,
  input  logic                            scan_en,
  input  logic                            request_level,
  input  logic                            hold_write,
  input  logic [7:0]                      hold_address,
  input  logic [31:0]                     hold_write_data,
  output logic                            core_ack,
  output logic [31:0]                     core_read_data,
  output logic                            core_in_reset,
  output logic [6:0]                      threshold1,
  output logic [6:0]                      threshold2,
  output logic [6:0]                      threshold3,
  output logic [3:0][3:0]                 weight,
  output logic [3:0][7:0]                 target,
  output logic [15:0]                     sum_limit,
  output logic [15:0]                     margin_limit,
  output logic [63:0][3:0]                pilot_sequence,
  output logic                            write_restart,
  input  logic                            frame_lock,
  input  logic [1:0]                      frame_state,
  input  logic [5:0]                      pilot_position,
  input  logic [5:0]                      sequence_index,
  input  logic [1:0]                      rotation_x,
  input  logic [1:0]                      rotation_y,
  input  logic                            resolved_x,
  input  logic                            resolved_y,
  input  logic                            block_lock,
  input  logic                            block_lock_q,
  input  logic                            releasing,
  input  logic [4:0]                      best_candidate,
  input  logic [8:0]                      fill_count,
  input  logic [15:0]                     best_sum,
  input  logic [15:0]                     margin,
  input  logic [CANDIDATES-1:0][15:0]     sums,
  input  logic [CANDIDATES-1:0][7:0]      scores,
  input  logic [CANDIDATES-1:0][3:0][7:0] block_bins
);

  // The low byte is the metal revision (psa_revision).
  localparam logic [31:0] IDENTIFICATION = 32'h5053_4133;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SLICER = 8'h01;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h02;
  localparam logic [7:0] ADDRESS_TARGET = 8'h03;
  localparam logic [7:0] ADDRESS_LOCK_LIMIT = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h11;
  localparam logic [7:0] ADDRESS_MARGIN = 8'h12;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h13;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  assign core_in_reset = rst;

  // request crossing
  logic request_sync;

  psa_sync u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_sync)
  );

  // register port reset
  // The flag takes one more stage than the request, so a request that the
  // port's reset cleared has left the synchronizer before the flag falls.
  logic cfg_in_reset;

  always_ff @(posedge clk) begin
    cfg_in_reset <= !cfg_rst_n_sync;
  end

  // acknowledge
  // the acknowledge has no reset. only a low request clears it, so a core
  // reset in the middle of a transfer cannot serve the same access twice.
  logic ack_q;
  logic serve;

  assign serve = request_sync && !ack_q && !rst && !cfg_in_reset;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack_q <= 1'b0;
    end else if (serve) begin
      ack_q <= 1'b1;
    end
  end

  // write decode
  logic write_slicer;
  logic write_weight;
  logic write_target;
  logic write_lock_limit;
  logic write_pilot;
  logic write_events;

  assign write_slicer = serve && hold_write && (hold_address == ADDRESS_SLICER);
  assign write_weight = serve && hold_write && (hold_address == ADDRESS_WEIGHT);
  assign write_target = serve && hold_write && (hold_address == ADDRESS_TARGET);
  assign write_lock_limit = serve && hold_write && (hold_address == ADDRESS_LOCK_LIMIT);
  assign write_pilot = serve && hold_write && (hold_address[7:3] == 5'b00001);
  assign write_events = serve && hold_write && (hold_address == ADDRESS_EVENTS);

  logic write_restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_restart_q <= 1'b0;
    end else begin
      write_restart_q <= write_slicer || write_weight || write_target;
    end
  end

  // SLICER
  logic            slicer_clk;
  logic [2:0][6:0] threshold_q;

  psa_clock_gate u_slicer_gate (
    .clk(clk),
    .enable(write_slicer | rst),
    .test_enable(scan_en),
    .gated_clk(slicer_clk)
  );

  always_ff @(posedge slicer_clk) begin
    if (rst) begin
      threshold_q[0] <= 7'h10;
      threshold_q[1] <= 7'h28;
      threshold_q[2] <= 7'h48;
    end else begin
      threshold_q[0] <= hold_write_data[6:0];
      threshold_q[1] <= hold_write_data[14:8];
      threshold_q[2] <= hold_write_data[22:16];
    end
  end

  // WEIGHT
  logic            weight_clk;
  logic [3:0][3:0] weight_q;

  psa_clock_gate u_weight_gate (
    .clk(clk),
    .enable(write_weight | rst),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst) begin
      weight_q <= 16'h1111;
    end else begin
      weight_q <= hold_write_data[15:0];
    end
  end

  // TARGET
  logic            target_clk;
  logic [3:0][7:0] target_q;

  psa_clock_gate u_target_gate (
    .clk(clk),
    .enable(write_target | rst),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (rst) begin
      target_q <= 32'h3f3f_3f3f;
    end else begin
      target_q <= hold_write_data;
    end
  end

  // LOCK_LIMIT
  logic        lock_limit_clk;
  logic [15:0] sum_limit_q;
  logic [15:0] margin_limit_q;

  psa_clock_gate u_lock_limit_gate (
    .clk(clk),
    .enable(write_lock_limit | rst),
    .test_enable(scan_en),
    .gated_clk(lock_limit_clk)
  );

  always_ff @(posedge lock_limit_clk) begin
    if (rst) begin
      sum_limit_q <= 16'h0400;
      margin_limit_q <= 16'h0040;
    end else begin
      sum_limit_q <= hold_write_data[15:0];
      margin_limit_q <= hold_write_data[31:16];
    end
  end

  // PILOT0 to PILOT7
  logic [7:0][31:0] pilot_words;

  generate
    for (genvar word = 0; word < 8; word++) begin : g_pilot
      logic        pilot_clk;
      logic [31:0] pilot_q;

      psa_clock_gate u_pilot_gate (
        .clk(clk),
        .enable((write_pilot && (hold_address[2:0] == 3'(word))) | rst),
        .test_enable(scan_en),
        .gated_clk(pilot_clk)
      );

      always_ff @(posedge pilot_clk) begin
        if (rst) begin
          pilot_q <= '0;
        end else begin
          pilot_q <= hold_write_data;
        end
      end

      assign pilot_words[word] = pilot_q;
    end
  endgenerate

  // EVENTS
  logic [31:0] events_word;

  psa_events u_events (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(write_events),
    .clear_select(hold_write_data[3:0]),
    .flags({resolved_y, resolved_x, block_lock, frame_lock}),
    .block_lock_q(block_lock_q),
    .events_word(events_word)
  );

  // ID
  // The low byte comes from tie cells that a change in metal alone can set.
  logic [7:0] revision;

  psa_revision #(
    .VALUE(IDENTIFICATION[7:0])
  ) u_revision (
    .revision(revision)
  );

  // register words
  logic [31:0]       status_word;
  logic [31:0][31:0] control_words;
  logic [31:0][31:0] sum_words;
  logic [31:0][31:0] score_words;
  logic [31:0][31:0] bins_words;
  logic [31:0][7:0]  score_bytes;

  assign status_word = {3'd0, best_candidate, 2'd0, resolved_y, resolved_x, rotation_y, rotation_x,
                        2'd0, pilot_position, 2'd0, frame_state, releasing, block_lock,
                        resolved_x && resolved_y, frame_lock};

  always_comb begin
    control_words = '0;
    control_words[ADDRESS_ID[4:0]] = {IDENTIFICATION[31:8], revision};
    control_words[ADDRESS_SLICER[4:0]] = {9'd0, threshold_q[2], 1'b0, threshold_q[1], 1'b0, threshold_q[0]};
    control_words[ADDRESS_WEIGHT[4:0]] = {16'd0, weight_q};
    control_words[ADDRESS_TARGET[4:0]] = target_q;
    control_words[ADDRESS_LOCK_LIMIT[4:0]] = {margin_limit_q, sum_limit_q};
    control_words[15:8] = pilot_words;
    control_words[ADDRESS_STATUS[4:0]] = status_word;
    control_words[ADDRESS_WINDOW[4:0]] = {best_sum, 7'd0, fill_count};
    control_words[ADDRESS_MARGIN[4:0]] = {10'd0, sequence_index, margin};
    control_words[ADDRESS_EVENTS[4:0]] = events_word;
  end

  generate
    for (genvar k = 0; k < 32; k++) begin : g_word
      if (k < CANDIDATES) begin : g_candidate
        assign sum_words[k] = {16'd0, sums[k]};
        assign score_bytes[k] = scores[k];
        assign bins_words[k] = block_bins[k];
      end else begin : g_empty
        assign sum_words[k] = '0;
        assign score_bytes[k] = '0;
        assign bins_words[k] = '0;
      end
    end
  endgenerate

  assign score_words = {768'd0, score_bytes};

  // read, first stage
  // the served edge takes one word of each address group. the acknowledge
  // rises at that edge and core_read_data follows one edge later, long before
  // the front end can sample it through its synchronizer.
  logic             read_stage_clk;
  logic [3:0][31:0] read_stage_q;
  logic [1:0]       read_group_q;
  logic             read_zero_q;

  psa_clock_gate u_read_stage_gate (
    .clk(clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clk(read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    read_stage_q[0] <= control_words[hold_address[4:0]];
    read_stage_q[1] <= sum_words[hold_address[4:0]];
    read_stage_q[2] <= score_words[hold_address[4:0]];
    read_stage_q[3] <= bins_words[hold_address[4:0]];
    read_group_q <= hold_address[6:5];
    read_zero_q <= hold_write || hold_address[7];
  end

  // read, second stage
  // neither read stage takes the reset into its gate, so an access served
  // just before a core reset still returns the data of its serve edge.
  logic        read_data_clk;
  logic [31:0] core_read_data_q;

  psa_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(ack_q),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    core_read_data_q <= read_zero_q ? 32'd0 : read_stage_q[read_group_q];
  end

  assign core_ack = ack_q;
  assign core_read_data = core_read_data_q;
  assign threshold1 = threshold_q[0];
  assign threshold2 = threshold_q[1];
  assign threshold3 = threshold_q[2];
  assign weight = weight_q;
  assign target = target_q;
  assign sum_limit = sum_limit_q;
  assign margin_limit = margin_limit_q;
  assign pilot_sequence = pilot_words;
  assign write_restart = write_restart_q;

endmodule
