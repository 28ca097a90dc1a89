`timescale 1ps/1ps

module lock_limit_tb;

  localparam longint CorePeriodPs  = 889;
  localparam longint CoreHighPs    = 444;
  localparam longint CoreStartPs   = 1000;
  localparam longint CfgPeriodPs   = 4000;
  localparam longint CfgStartPs    = 1300;
  localparam int     AckTimeout    = 64;
  localparam int     AcquireLimit  = 20000;
  localparam int     Attempts      = 16;
  localparam int     EntryBeats    = 8;

  // traffic design
  // A noisy block scores 2 for every candidate, and a change of the first
  // data level from one block to the next scores 2 more for offsets +1 to +3,
  // so the best sum is 2 x 154 and the margin 2 x 136.
  localparam int          PilotPosition = 21;
  localparam int          BlockStart    = 4 * (PilotPosition + 1);
  localparam int          Patterns      = 256;
  localparam int          DataLevels    = 252;
  localparam int          NoisyBlocks   = 154;
  localparam int          EdgeChanges   = 136;
  localparam logic [15:0] BestSum       = 16'd308;
  localparam logic [15:0] Margin        = 16'd272;
  localparam logic [31:0] RejectSum     = 32'h0000_012E;
  localparam logic [31:0] RejectMargin  = 32'h0134_FFFF;

  logic         core_clk     = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         cfg_clk      = 1'b0;
  logic         cfg_rst_n    = 1'b0;
  logic         sym_in_valid = 1'b0;
  logic [255:0] sym_in_data  = '0;
  logic         sym_out_valid;
  logic [255:0] sym_out_data;
  logic [31:0]  sym_out_start;
  logic         reg_req      = 1'b0;
  logic         reg_we       = 1'b0;
  logic [7:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en      = 1'b0;
  logic [7:0]   scan_in      = '0;
  logic [7:0]   scan_out;

  painter_psa dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .sym_in_valid  (sym_in_valid),
    .sym_in_data   (sym_in_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_data  (sym_out_data),
    .sym_out_start (sym_out_start),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // random numbers
  logic [31:0] random_state = 32'h1357_9BDF;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // block patterns
  // The pattern repeats every 256 blocks, so once the window is full every
  // entry writes the score that it reads back and every sum stays constant.
  // This also keeps the kit memory model, which ORs each write into the old
  // word, exact.
  byte unsigned levels [Patterns][DataLevels];

  initial begin
    int counts[4];
    int chosen;
    int slot;
    bit noisy[Patterns];

    for (int pattern = 0; pattern < Patterns; pattern++) begin
      int first;
      first = (pattern < EdgeChanges) ? 3 * (pattern % 2) : 3;
      counts = '{63, 63, 63, 63};
      counts[first]--;
      counts[0] -= 2;
      levels[pattern][0] = 8'(first);
      levels[pattern][1] = 8'd0;
      levels[pattern][2] = 8'd0;
      slot = 3;
      for (int level = 0; level < 4; level++) begin
        for (int count = 0; count < counts[level]; count++) begin
          levels[pattern][slot] = 8'(level);
          slot++;
        end
      end
      for (int index = DataLevels - 1; index > 3; index--) begin
        int other;
        byte unsigned held;
        other = 3 + random_below(index - 2);
        held = levels[pattern][index];
        levels[pattern][index] = levels[pattern][other];
        levels[pattern][other] = held;
      end
    end

    // one amplitude of level 1 moved to level 2 in each noisy block
    chosen = 0;
    while (chosen < NoisyBlocks) begin
      int pattern;
      pattern = random_below(Patterns);
      if (!noisy[pattern]) begin
        noisy[pattern] = 1'b1;
        chosen++;
        do slot = 3 + random_below(DataLevels - 3); while (levels[pattern][slot] != 8'd1);
        levels[pattern][slot] = 8'd2;
      end
    end
  end

  function automatic logic [7:0] amplitude(int level);
    int low;
    int span;
    int size;
    case (level)
      0:       begin low = 0;  span = 16; end
      1:       begin low = 16; span = 24; end
      2:       begin low = 40; span = 32; end
      default: begin low = 72; span = 56; end
    endcase
    size = low + random_below(span);
    return next_random() % 2 ? 8'(-size) : 8'(size);
  endfunction

  function automatic logic [255:0] beat(longint index);
    logic [255:0] data;
    longint       period;
    int           phase;
    period = index / EntryBeats;
    phase  = int'(index % EntryBeats);
    for (int lane = 0; lane < 32; lane++) begin
      int     position;
      longint offset;
      longint block;
      position = 32 * phase + lane;
      if (position / 4 == PilotPosition) begin
        data[8 * lane +: 8] = 8'd100;
      end
      else begin
        offset = 256 * period + position - BlockStart;
        block  = (offset >= 0) ? offset / 256 : (offset - 255) / 256;
        data[8 * lane +: 8] = amplitude(levels[int'(((block % Patterns) + Patterns) % Patterns)][int'(offset - 256 * block)]);
      end
    end
    return data;
  endfunction

  // clocks
  longint cfg_hold_until = 0;

  initial begin
    #(CoreStartPs);
    forever begin
      core_clk = 1'b1;
      #(CoreHighPs);
      core_clk = 1'b0;
      #(CorePeriodPs - CoreHighPs);
    end
  end

  // A placed write holds cfg_clk low until the edge that must accept it.
  initial begin
    #(CfgStartPs);
    forever begin
      cfg_clk = 1'b1;
      #(CfgPeriodPs / 2);
      cfg_clk = 1'b0;
      #(CfgPeriodPs / 2);
      if (cfg_hold_until > $time) #(cfg_hold_until - $time);
    end
  end

  int core_edges = 0;

  always @(posedge core_clk) core_edges++;

  function automatic longint edge_time(int edge_index);
    return CoreStartPs + longint'(edge_index - 1) * CorePeriodPs;
  endfunction

  // results
  int    errors       = 0;
  int    setup_errors = 0;
  string first_error  = "";
  string first_setup  = "";

  function automatic void error(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("ERROR %s", text);
  endfunction

  function automatic void setup_error(string text);
    setup_errors++;
    if (first_setup == "") first_setup = text;
    if (setup_errors <= 20) $display("SETUP %s", text);
  endfunction

  // traffic
  bit     traffic_on = 1'b0;
  longint beats      = 0;

  always @(negedge core_clk) begin
    if (traffic_on) begin
      sym_in_valid = 1'b1;
      sym_in_data  = beat(beats);
      beats++;
    end
  end

  // pipeline watch
  int last_e14       = -1;
  int served_edge    = -1;
  bit served_at_e14  = 1'b0;
  int attempt        = -1;
  bit attempt_failed = 1'b0;
  bit watch_window   = 1'b0;
  bit lock_previous  = 1'b0;

  always @(negedge core_clk) begin
    if (dut.u_score_window.first_valid_q) last_e14 = core_edges + 1;
    if (dut.u_regs.write_lock_limit) begin
      served_edge   = core_edges + 1;
      served_at_e14 = dut.u_score_window.first_valid_q;
    end
    if (dut.block_lock && !lock_previous)
      $display("note: block lock rose at core edge %0d (attempt %0d)", core_edges, attempt);
    lock_previous = dut.block_lock;

    if (core_edges > 40 && sym_out_valid !== 1'b0) begin
      attempt_failed = 1'b1;
      error($sformatf("sym_out_valid %b with sym_out_start %08h at core edge %0d, attempt %0d",
                      sym_out_valid, sym_out_start, core_edges, attempt));
    end

    if (watch_window) begin
      if (dut.fill_count != 9'd256 || dut.best_sum != BestSum || dut.margin != Margin)
        setup_error($sformatf("window moved at core edge %0d: fill %0d, best sum %0d, margin %0d",
                              core_edges, dut.fill_count, dut.best_sum, dut.margin));
      if (!(dut.frame_lock && dut.resolved_x && dut.resolved_y))
        setup_error($sformatf("frame lock or rotation lost at core edge %0d", core_edges));
    end
  end

  // host
  bit host_pending = 1'b0;

  task automatic host_wait(output logic [31:0] data, output bit acknowledged);
    int waited;
    waited       = 0;
    acknowledged = 1'b0;
    data         = '0;
    while (waited < AckTimeout) begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack) begin
        data         = reg_rdata;
        acknowledged = 1'b1;
        break;
      end
    end
    reg_req      = 1'b0;
    host_pending = 1'b0;
    @(negedge cfg_clk);
  endtask

  task automatic host_raise(bit write, logic [7:0] address, logic [31:0] data);
    reg_we       = write;
    reg_addr     = address;
    reg_wdata    = data;
    reg_req      = 1'b1;
    host_pending = 1'b1;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                        output logic [31:0] data_out);
    bit acknowledged;
    @(negedge cfg_clk);
    host_raise(write, address, data_in);
    host_wait(data_out, acknowledged);
    if (!acknowledged) setup_error($sformatf("no reg_ack for the access to 0x%02h", address));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, $urandom, data);
  endtask

  // The core serves at the third core edge after the port raises its request
  // level, so cfg_clk rises in the middle of the cycle three edges before.
  task automatic placed_write(int serve, logic [7:0] address, logic [31:0] data);
    longint rise;
    logic [31:0] unused;
    bit          acknowledged;
    rise = edge_time(serve - 3) + CorePeriodPs / 2;
    @(negedge cfg_clk);
    while (rise - $time >= CfgPeriodPs + CfgPeriodPs / 2) @(negedge cfg_clk);
    if (rise - $time < CfgPeriodPs / 2) begin
      setup_error($sformatf("write for core edge %0d placed too late", serve));
      return;
    end
    cfg_hold_until = rise;
    host_raise(1'b1, address, data);
    host_wait(unused, acknowledged);
    if (!acknowledged) setup_error($sformatf("no reg_ack for the placed write at core edge %0d", serve));
  endtask

  // run
  int          offsets[8] = '{0, 1, -1, 2, -2, 3, -3, 4};
  int          hits[2]     = '{0, 0};
  int          hit_fails[2] = '{0, 0};
  int          other_fails = 0;
  logic [31:0] value;
  logic [31:0] events_before = '0;

  initial begin
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge cfg_clk);

    // limits that reject every entry on its sum
    write_register(8'h04, RejectSum);
    read_register(8'h04, value);
    if (value !== RejectSum) setup_error($sformatf("LOCK_LIMIT reads %08h after its write", value));

    // acquisition
    traffic_on = 1'b1;
    while (dut.fill_count != 9'd256 && core_edges < AcquireLimit) @(negedge core_clk);
    if (dut.fill_count != 9'd256) begin
      setup_error($sformatf("window not full after %0d core edges", core_edges));
      finish_run();
    end
    repeat (3 * EntryBeats) @(negedge core_clk);
    watch_window = 1'b1;
    $display("window full at core edge %0d", core_edges);

    read_register(8'h10, value);
    if (value[2:0] !== 3'b011 || value[5:4] !== 2'd2 || value[13:8] !== 6'(PilotPosition) || value[28:24] !== 5'd4)
      setup_error($sformatf("STATUS reads %08h before the writes", value));
    read_register(8'h11, value);
    if (value !== {BestSum, 16'h0100}) setup_error($sformatf("WINDOW reads %08h before the writes", value));
    read_register(8'h12, value);
    if (value[15:0] !== Margin) setup_error($sformatf("MARGIN reads %08h before the writes", value));
    read_register(8'h13, value);
    if (value !== 32'h0) setup_error($sformatf("EVENTS reads %08h before the writes", value));

    // each write swaps the limit that rejects, around the argmin edge
    for (int index = 0; index < Attempts; index++) begin
      try_write(index, RejectMargin);
      try_write(index, RejectSum);
    end
    finish_run();
  end

  task automatic try_write(int index, logic [31:0] limit);
    int          serve;
    int          direction;
    logic [31:0] status;
    logic [31:0] events;
    string       where;
    string       outcome;
    direction      = (limit == RejectMargin) ? 0 : 1;
    attempt        = index;
    attempt_failed = 1'b0;
    served_edge    = -1;
    served_at_e14  = 1'b0;
    serve = last_e14 + offsets[index % 8];
    while (serve < core_edges + 16) serve += EntryBeats;
    placed_write(serve, 8'h04, limit);
    repeat (5 * EntryBeats) @(negedge core_clk);

    read_register(8'h10, status);
    read_register(8'h13, events);
    if (status[2] !== 1'b0) begin
      attempt_failed = 1'b1;
      error($sformatf("STATUS reads %08h (block lock) after the write of %08h in attempt %0d", status, limit, index));
    end
    if (events !== events_before) begin
      attempt_failed = 1'b1;
      error($sformatf("EVENTS went from %08h to %08h after the write of %08h in attempt %0d", events_before, events,
                      limit, index));
    end
    events_before = events;

    where   = served_at_e14 ? "at E14" : "off E14";
    outcome = attempt_failed ? "failed" : "passed";
    $display("attempt %0d: %08h aimed at core edge %0d, served at %0d (%s), STATUS %08h, EVENTS %08h, %s", index,
             limit, serve, served_edge, where, status, events, outcome);
    if (served_edge < 0) setup_error($sformatf("attempt %0d: no LOCK_LIMIT write seen", index));
    if (served_at_e14) begin
      hits[direction]++;
      if (attempt_failed) hit_fails[direction]++;
    end
    else if (attempt_failed) other_fails++;
    repeat (2 * EntryBeats) @(negedge core_clk);
  endtask

  task automatic finish_run();
    if (setup_errors == 0 && (hits[0] == 0 || hits[1] == 0))
      setup_error($sformatf("LOCK_LIMIT writes served at E14: %0d to %08h and %0d back", hits[0], RejectMargin, hits[1]));
    if (errors > 0)
      $display("FAIL: lock_limit: block lock rose or beats were released after %0d of %0d LOCK_LIMIT writes of %08h served at E14 (%0d of %0d back to %08h, %0d off E14); first: %s",
               hit_fails[0], hits[0], RejectMargin, hit_fails[1], hits[1], RejectSum, other_fails, first_error);
    else if (setup_errors > 0)
      $display("FAIL: setup: lock_limit: %s", first_setup);
    else
      $display("PASS: lock_limit: %0d LOCK_LIMIT writes, %0d of them served at E14, block lock stayed low and nothing was released",
               2 * Attempts, hits[0] + hits[1]);
    $finish;
  endtask

endmodule
