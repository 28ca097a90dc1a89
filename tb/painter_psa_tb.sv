`timescale 1ns/1ps

`ifndef CASE_DIR
`define CASE_DIR "tests/cases"
`endif

module painter_psa_tb;

  localparam longint CfgPeriodPs    = 4000;
  localparam longint CfgOffsetPs    = 1300;
  localparam longint CoreStartPs    = 1000;
  localparam int     HistoryDepth   = 512;
  localparam int     LatencySamples = 256;
  localparam int     FailLimit      = 20;

  // pins
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         sym_in_valid  = 1'b0;
  logic [255:0] sym_in_data   = '0;
  logic         sym_out_valid;
  logic [255:0] sym_out_data;
  logic [31:0]  sym_out_start;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [7:0]   reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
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

  // run settings
  string  test_name      = "";
  real    period_ns      = 0.889;
  longint core_period_ps = 889;
  longint core_high_ps   = 444;
  int     cycles         = 0;
  int     window_first   = -1;
  int     window_last    = -1;
  bit     latency_check  = 1'b0;
  int     fail_count     = 0;
  string  case_dir       = `CASE_DIR;
  bit     events_suite   = 1'b0;
  logic [31:0] events_final = '0;

  typedef struct {
    longint      edge_index;
    bit          write;
    bit          placed;
    logic [7:0]  address;
    logic [31:0] data;
  } operation_t;

  operation_t operations[$];

  // time

  // $realtime comes back rounded to whole ns inside a larger expression, so it is read alone first
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint core_edge_time(longint n);
    return CoreStartPs + n * core_period_ps;
  endfunction

  function automatic longint core_edge_at(longint t);
    if (t < CoreStartPs) return -1;
    return (t - CoreStartPs) / core_period_ps;
  endfunction

  // a cfg_clk rising edge, with every later one a whole period after it
  longint cfg_origin_ps  = CfgOffsetPs;
  longint cfg_stretch_ps = -1;

  function automatic longint cfg_edge_after(longint t);
    if (t < cfg_origin_ps) return cfg_origin_ps;
    return cfg_origin_ps + ((t - cfg_origin_ps) / CfgPeriodPs + 1) * CfgPeriodPs;
  endfunction

  task automatic wait_ps(longint delay);
    #(real'(delay) / 1000.0);
  endtask

  task automatic wait_until(longint t);
    if (t > now_ps()) wait_ps(t - now_ps());
  endtask

  function automatic void fail(string what);
    fail_count++;
    $display("BENCH FAIL %s at edge %0d", what, core_edge_at(now_ps()));
    if (fail_count >= FailLimit) begin
      $display("BENCH FAIL stopped after %0d failures at edge %0d", fail_count, core_edge_at(now_ps()));
      $finish;
    end
  endfunction

  // registers

  function automatic logic [31:0] register_default(logic [7:0] address);
    case (address)
      8'h00:   return 32'h5053_4133;
      8'h01:   return 32'h0048_2810;
      8'h02:   return 32'h0000_1111;
      8'h03:   return 32'h3F3F_3F3F;
      8'h04:   return 32'h0040_0400;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      8'h01:                      return 32'h007F_7F7F;
      8'h02:                      return 32'h0000_FFFF;
      8'h03, 8'h04:               return 32'hFFFF_FFFF;
      8'h08, 8'h09, 8'h0A, 8'h0B,
      8'h0C, 8'h0D, 8'h0E, 8'h0F: return 32'hFFFF_FFFF;
      default:                    return 32'h0;
    endcase
  endfunction

  // SCORE and BINS of existing candidates are not reset
  function automatic bit has_default(logic [7:0] address);
    return !((address >= 8'h40 && address <= 8'h43) || (address >= 8'h60 && address <= 8'h6F));
  endfunction

  // case files

  task automatic load_case();
    int    file;
    string line;
    string key;
    int    first;
    int    second;
    int    count;

    file = $fopen({case_dir, "/", test_name, "/case.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/", test_name, "/case.txt"});
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      // a line with fewer fields than the format returns -1, so the fields are preset instead
      key    = "";
      first  = -1;
      second = -1;
      void'($sscanf(line, "%s %d %d", key, first, second));
      if (key == "cycles") cycles = first;
      else if (key == "figure_window") begin
        window_first = first;
        window_last  = second;
      end
      else if (key == "latency_check") latency_check = (first > 0);
      else if (key == "events_suite") begin
        events_suite = 1'b1;
        events_final = first;
      end
    end
    $fclose(file);
    if (cycles <= 0) fail("case.txt gives no cycle count");

    file = $fopen({case_dir, "/", test_name, "/ops.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/", test_name, "/ops.txt"});
      return;
    end
    while ($fgets(line, file) > 0) begin
      operation_t  operation;
      byte         kind;
      longint      edge_index;
      logic [7:0]  address;
      logic [31:0] data;
      if (line.len() < 2) continue;
      count = $sscanf(line, "%d %c %h %h", edge_index, kind, address, data);
      if (count != 4 || !(kind inside {"R", "W", "P"})) begin
        fail({"bad line in ops.txt: ", line});
        continue;
      end
      if (operations.size() > 0 && edge_index < operations[$].edge_index + 60)
        fail($sformatf("ops.txt edge %0d is less than 60 edges after the previous one", edge_index));
      operation.edge_index = edge_index;
      operation.write      = (kind != "R");
      operation.placed     = (kind == "P");
      operation.address    = address;
      operation.data       = data;
      operations.push_back(operation);
    end
    $fclose(file);
  endtask

  // clocks and power-up reset

  task automatic start_clocks();
    fork
      begin
        wait_ps(CoreStartPs);
        forever begin
          core_clk = 1'b1;
          wait_ps(core_high_ps);
          core_clk = 1'b0;
          wait_ps(core_period_ps - core_high_ps);
        end
      end
      begin
        wait_ps(CfgOffsetPs);
        forever begin
          cfg_clk = 1'b1;
          wait_ps(CfgPeriodPs / 2);
          cfg_clk = 1'b0;
          wait_ps(CfgPeriodPs / 2);
          // a placed write moves the next rising edge later
          if (cfg_stretch_ps > now_ps()) begin
            wait_until(cfg_stretch_ps);
            cfg_origin_ps = cfg_stretch_ps;
          end
        end
      end
      begin
        repeat (8) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join_none
  endtask

  // reset tracking
  int  core_low_edges   = 0;
  bit  core_reset_acted = 1'b0;

  always @(posedge core_clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 4) core_reset_acted = 1'b1;
  end

  // host side of the register port
  bit          host_pending    = 1'b0;
  bit          host_write      = 1'b0;
  int          host_kill_mark  = 0;
  int          kill_count      = 0;
  int          cfg_low_edges   = 0;
  bit          cfg_reset_acted = 1'b0;
  bit          ack_previous    = 1'b0;
  bit          rdata_known     = 1'b0;
  logic [31:0] rdata_last      = '0;
  longint      ack_log[$];

  task automatic host_raise(bit write, logic [7:0] address, logic [31:0] data);
    reg_we         = write;
    reg_addr       = address;
    reg_wdata      = data;
    reg_req        = 1'b1;
    host_write     = write;
    host_kill_mark = kill_count;
    host_pending   = 1'b1;
  endtask

  task automatic host_drop();
    reg_req      = 1'b0;
    host_pending = 1'b0;
    reg_we       = 1'($urandom);
    reg_addr     = 8'($urandom);
    reg_wdata    = $urandom;
  endtask

  // outcome 1 acknowledged, 2 lost to a cfg reset, 0 timed out
  task automatic host_wait(input longint deadline, output int outcome, output logic [31:0] data,
                           output longint ack_time);
    outcome  = 0;
    data     = '0;
    ack_time = -1;
    forever begin
      @(negedge cfg_clk);
      if (host_kill_mark != kill_count) begin
        outcome = 2;
        return;
      end
      if (reg_ack === 1'b1) begin
        data     = reg_rdata;
        ack_time = now_ps() - CfgPeriodPs / 2;
        host_drop();
        outcome  = 1;
        return;
      end
      if (now_ps() > deadline) begin
        host_drop();
        return;
      end
    end
  endtask

  task automatic host_access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                             output logic [31:0] data_out, output longint ack_time, input string what);
    int     outcome;
    longint deadline;
    @(negedge cfg_clk);
    deadline = now_ps() + 60 * CfgPeriodPs;
    host_raise(write, address, data_in);
    host_wait(deadline, outcome, data_out, ack_time);
    if (outcome == 0) fail({what, ": no reg_ack"});
    else if (outcome == 2) fail({what, ": request lost to a cfg reset"});
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    longint      ack_time;
    host_access(1'b0, address, $urandom, data, ack_time, what);
    if (data !== expected)
      fail($sformatf("%s: read of 0x%02h gave %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    longint      ack_time;
    host_access(1'b1, address, data, unused, ack_time, what);
  endtask

  // register port checker, a quarter cycle after each cfg_clk edge
  always @(posedge cfg_clk) begin
    longint edge_time;
    edge_time     = now_ps();
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (cfg_low_edges == 4) kill_count++;
    if (cfg_low_edges >= 4) cfg_reset_acted = 1'b1;
    if (!cfg_rst_n) rdata_known = 1'b0;
    #1;
    if (cfg_reset_acted) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      else if (reg_ack) begin
        ack_log.push_back(edge_time);
        if (ack_previous) fail("reg_ack high for more than one cfg_clk cycle");
        if (cfg_low_edges >= 4) fail("reg_ack while cfg reset is in effect");
        else if (!host_pending || host_kill_mark != kill_count) fail("reg_ack without an outstanding request");
        else if (host_write && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h with the acknowledge of a write", reg_rdata));
        rdata_known = 1'b1;
        rdata_last  = reg_rdata;
      end
      else if (rdata_known && reg_rdata !== rdata_last)
        fail($sformatf("reg_rdata changed from %08h to %08h between acknowledges", rdata_last, reg_rdata));
      ack_previous = reg_ack;
    end
  end

  // core side: stimulus, expected outputs, output checks, figures
  bit           vectors_done       = 1'b0;
  bit           traffic_off        = 1'b0;
  bit           released           = 1'b0;
  logic [255:0] data_previous      = '0;
  logic [255:0] history_data[HistoryDepth];
  bit           history_valid[HistoryDepth];
  int           released_in_window = 0;
  int           latency            = -1;
  int           latency_measured   = 0;

  task automatic apply_stimulus(int file, int n);
    string        line;
    logic [3:0]   control;
    logic [255:0] data;
    if ($fgets(line, file) <= 0 || line.len() < 66 || $sscanf(line, "%h %h", control, data) != 2) begin
      fail($sformatf("stim.hex line %0d missing or malformed", n));
      control = 4'b0010;
      data    = '0;
    end
    sym_in_valid = control[0];
    sym_in_data  = data;
    core_rst_n   = control[1];
    history_data[n % HistoryDepth]  = data;
    history_valid[n % HistoryDepth] = control[0];
  endtask

  task automatic check_expected(int file, int n);
    string        line;
    byte          kind;
    logic [31:0]  start;
    logic [255:0] data;
    if ($fgets(line, file) <= 0 || line.len() < 75 || $sscanf(line, "%c", kind) != 1 ||
        !(kind inside {"0", "1", "x"})) begin
      fail($sformatf("expect.hex line %0d missing or malformed", n));
      return;
    end
    if (kind == "x") return;
    if ($sscanf(line, "%c %h %h", kind, start, data) != 3) begin
      fail($sformatf("expect.hex line %0d malformed", n));
      return;
    end
    if (sym_out_valid !== (kind == "1"))
      fail($sformatf("sym_out_valid %b, expected %c", sym_out_valid, kind));
    else if (kind == "1") begin
      if (sym_out_start !== start)
        fail($sformatf("sym_out_start %08h, expected %08h", sym_out_start, start));
      if (sym_out_data !== data)
        fail($sformatf("sym_out_data %064h, expected %064h", sym_out_data, data));
    end
  endtask

  task automatic check_outputs(int n);
    if (!core_reset_acted) return;
    if ($isunknown({sym_out_valid, sym_out_start})) begin
      fail("sym_out_valid or sym_out_start unknown");
      return;
    end
    if (!$onehot0(sym_out_start)) fail($sformatf("sym_out_start %08h has more than one bit set", sym_out_start));
    if (sym_out_start != 0 && !sym_out_valid) fail("sym_out_start without sym_out_valid");
    if (sym_out_valid) begin
      if (traffic_off) fail("sym_out_valid without input traffic");
      released = 1'b1;
    end
    else if (released && sym_out_data !== data_previous)
      fail("sym_out_data changed without sym_out_valid");
    data_previous = sym_out_data;
  endtask

  // input beat whose data leaves at edge n, matched only when it is unique in the history
  task automatic measure_latency(int n);
    int match_count;
    int source;
    match_count = 0;
    source      = -1;
    for (int m = n; m > n - 300 && m >= 0; m--) begin
      if (history_valid[m % HistoryDepth] && history_data[m % HistoryDepth] === sym_out_data) begin
        match_count++;
        source = m;
      end
    end
    if (match_count != 1) return;
    latency_measured++;
    if (latency < 0) latency = n + 1 - source;
    else if (n + 1 - source != latency)
      fail($sformatf("latency %0d cycles, earlier beats took %0d", n + 1 - source, latency));
  endtask

  task automatic core_process(int stim_file, int expect_file);
    int n;
    apply_stimulus(stim_file, 0);
    n = 0;
    forever begin
      @(negedge core_clk);
      check_outputs(n);
      if (n < cycles) check_expected(expect_file, n);
      if (sym_out_valid === 1'b1) begin
        if (n >= window_first && n <= window_last) released_in_window++;
        if (latency_check && latency_measured < LatencySamples) measure_latency(n);
      end
      if (n + 1 < cycles) apply_stimulus(stim_file, n + 1);
      else begin
        sym_in_valid = 1'b0;
        sym_in_data  = {8{$urandom}};
        history_valid[(n + 1) % HistoryDepth] = 1'b0;
        if (n + 1 == cycles) vectors_done = 1'b1;
      end
      n++;
    end
  endtask

  // The core serves at the third core_clk edge after the front end raises its
  // request level, two for the synchronizer and one to see it high. The next
  // cfg_clk rising edge is moved to the middle of the cycle before edge
  // serve - 2, so that the write is served at exactly that edge.
  task automatic placed_write(input longint serve, input logic [7:0] address, input logic [31:0] data,
                              output longint ack_time, input string what);
    longint rise;
    int     outcome;
    logic [31:0] unused;
    rise = core_edge_time(serve - 3) + core_period_ps / 2;
    @(negedge cfg_clk);
    if (rise - now_ps() < CfgPeriodPs / 2) begin
      fail({what, ": too late to place the write"});
      ack_time = -1;
      return;
    end
    while (rise - now_ps() >= CfgPeriodPs + CfgPeriodPs / 2) @(negedge cfg_clk);
    cfg_stretch_ps = rise;
    host_raise(1'b1, address, data);
    host_wait(now_ps() + 60 * CfgPeriodPs, outcome, unused, ack_time);
    if (outcome != 1) fail({what, ": no reg_ack"});
  endtask

  task automatic run_operations();
    foreach (operations[i]) begin
      operation_t  operation;
      logic [31:0] data;
      longint      ack_time;
      string       what;
      operation = operations[i];
      what = $sformatf("op at edge %0d (%s 0x%02h)", operation.edge_index,
                       operation.placed ? "P" : operation.write ? "W" : "R", operation.address);
      if (operation.placed) begin
        wait_until(core_edge_time(operation.edge_index - 20) + 1);
        placed_write(operation.edge_index, operation.address, operation.data, ack_time, what);
      end
      else begin
        wait_until(core_edge_time(operation.edge_index) + 1);
        host_access(operation.write, operation.address, operation.write ? operation.data : $urandom, data,
                    ack_time, what);
      end
      if (ack_time < 0) continue;
      if (ack_time >= core_edge_time(operation.edge_index + 60))
        fail($sformatf("%s: reg_ack at edge %0d, later than edge %0d", what, core_edge_at(ack_time),
                       operation.edge_index + 60));
      if (!operation.write && data !== operation.data)
        fail($sformatf("%s: read %08h, expected %08h", what, data, operation.data));
    end
  endtask

  // reset sequences after the vectors
  logic [31:0] register_model[256];
  longint      core_fall_time = -1;
  longint      core_rise_time = -1;
  longint      cfg_fall_time  = -1;
  longint      cfg_rise_time  = -1;
  longint      transfer_ps    = 0;
  int          trials         = 0;
  int          trials_undone  = 0;
  int          trials_kept    = 0;
  int          trials_retried = 0;

  function automatic logic [7:0] pick_register();
    int choice;
    choice = $urandom_range(0, 11);
    return (choice < 4) ? 8'(choice + 1) : 8'(choice + 4);
  endfunction

  function automatic logic [31:0] pick_value(logic [7:0] address, logic [31:0] avoid_a, logic [31:0] avoid_b);
    logic [31:0] value;
    do value = $urandom & register_mask(address);
    while (value == avoid_a || value == avoid_b);
    return value;
  endfunction

  function automatic void model_reset();
    for (int a = 0; a < 16; a++) register_model[a] = register_default(8'(a));
  endfunction

  // caller stands on a core_clk falling edge; the pin is low for length cycles
  task automatic pulse_core_reset(int length);
    core_fall_time = now_ps();
    core_rst_n     = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n     = 1'b1;
    core_rise_time = now_ps();
  endtask

  // released on a cfg_clk falling edge once four rising edges have seen the pin low
  task automatic pulse_cfg_reset();
    longint phase;
    phase = (now_ps() - CfgOffsetPs) % CfgPeriodPs;
    if (phase < 50 || phase > CfgPeriodPs - 50) wait_ps(100);
    cfg_fall_time = now_ps();
    cfg_rst_n     = 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n     = 1'b1;
    cfg_rise_time = now_ps();
  endtask

  // first falling edge from which reg_req may rise after the cfg reset, so that edge 4 sees it low
  function automatic longint cfg_request_time(longint drop_time);
    longint fourth;
    longint first_low;
    fourth    = cfg_edge_after(cfg_rise_time) + 3 * CfgPeriodPs;
    first_low = drop_time + CfgPeriodPs / 2;
    return ((fourth > first_low) ? fourth : first_low) + CfgPeriodPs / 2;
  endfunction

  task automatic measure_transfer(output int core_cycles, output int cfg_cycles);
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] unused;
    longint      request_time;
    longint      ack_time;
    address = pick_register();
    data    = pick_value(address, register_model[address], register_default(address));
    repeat (6) @(negedge cfg_clk);
    request_time = now_ps() + CfgPeriodPs;
    host_access(1'b1, address, data, unused, ack_time, "undisturbed write");
    register_model[address] = data;
    transfer_ps = ack_time - request_time;
    core_cycles = int'((ack_time - request_time + core_period_ps - 1) / core_period_ps);
    cfg_cycles  = int'((ack_time - request_time) / CfgPeriodPs);
    $display("register write takes %0d core_clk or %0d cfg_clk cycles from reg_req to reg_ack",
             core_cycles, cfg_cycles);
  endtask

  // kind 0 core reset, 1 cfg reset, 2 both; offset in core_clk cycles (cfg_clk for kind 1)
  task automatic reset_trial(int kind, int offset, int core_length);
    string       what;
    logic [7:0]  address;
    logic [31:0] first_value;
    logic [31:0] retry_value;
    logic [31:0] second_value;
    logic [31:0] data;
    logic [31:0] read_value;
    longint      ack_time;
    longint      request_time;
    longint      drop_time;
    longint      seen_start;
    longint      seen_end;
    int          outcome;
    bit          retried;
    bit          core_involved;
    bit          ok;
    bit          served_before;
    string       reset_name;

    reset_name = $sformatf("%0d-cycle core reset", core_length);
    if (kind == 1) reset_name = "cfg reset";
    else if (kind == 2) reset_name = {"cfg and ", reset_name};
    what = $sformatf("%s trial at offset %0d", reset_name, offset);
    core_involved = (kind != 1);
    retried       = 1'b0;
    address       = pick_register();
    first_value   = pick_value(address, register_model[address], register_default(address));
    retry_value   = first_value;

    // start from an idle front end, as the undisturbed transfer did
    repeat (6) @(negedge cfg_clk);
    repeat ($urandom_range(0, 3)) @(negedge core_clk);
    @(negedge cfg_clk);
    ack_log.delete();
    host_raise(1'b1, address, first_value);
    request_time = now_ps();

    fork
      begin
        if (kind == 1) begin
          repeat (offset) @(negedge cfg_clk);
          pulse_cfg_reset();
        end
        else begin
          repeat (offset + 1) @(negedge core_clk);
          if (kind == 0) pulse_core_reset(core_length);
          else fork
            pulse_core_reset(core_length);
            pulse_cfg_reset();
          join
        end
      end
      begin
        host_wait(request_time + 100 * CfgPeriodPs, outcome, data, ack_time);
        if (outcome == 2) begin
          // hold the dead request past the reset, then drop it and issue another write
          wait (cfg_rst_n === 1'b1);
          repeat ($urandom_range(0, 10)) @(negedge cfg_clk);
          host_drop();
          drop_time = now_ps();
          wait_until(cfg_request_time(drop_time));
          repeat ($urandom_range(0, 1)) @(negedge cfg_clk);
          retry_value = pick_value(address, first_value, register_default(address));
          host_raise(1'b1, address, retry_value);
          retried = 1'b1;
          host_wait(now_ps() + 100 * CfgPeriodPs, outcome, data, ack_time);
          if (outcome != 1) fail({what, ": write issued again after the cfg reset got no reg_ack"});
        end
        else if (outcome == 0) fail({what, ": write never acknowledged"});
      end
    join
    repeat (12) @(negedge cfg_clk);

    if (ack_log.size() != 1)
      fail($sformatf("%s: %0d acknowledges for one transfer", what, ack_log.size()));

    // the cfg side has seen the core reset from the third cfg_clk edge after core edge 4, and
    // still sees it up to the second cfg_clk edge after the first core edge of the release
    if (core_involved) begin
      seen_start = cfg_edge_after(core_edge_time(core_edge_at(core_fall_time) + 4)) + 2 * CfgPeriodPs;
      seen_end   = cfg_edge_after(core_edge_time(core_edge_at(core_rise_time) + 1)) + CfgPeriodPs;
      foreach (ack_log[i])
        if (ack_log[i] >= seen_start && ack_log[i] <= seen_end)
          fail($sformatf("%s: reg_ack at edge %0d while the core was in reset", what, core_edge_at(ack_log[i])));
    end

    // the core serves at least two cfg_clk cycles before reg_ack, and a trial's serve is at most one
    // core_clk cycle later than the undisturbed one, so a reset pin falling 8 ns before the
    // undisturbed reg_ack comes after the serve, and the reset undoes the write
    served_before = (core_fall_time >= request_time + transfer_ps - 2 * CfgPeriodPs) ||
                    (ack_time >= 0 && ack_time < core_rise_time);
    ack_log.delete();
    check_read_value(address, what, read_value);
    if (retried) ok = (read_value === retry_value);
    else if (core_involved && served_before) ok = (read_value === register_default(address));
    else if (core_involved)
      ok = (read_value === register_default(address) || read_value === first_value);
    else ok = (read_value === first_value);
    if (!ok)
      fail($sformatf("%s: register 0x%02h reads %08h after writing %08h%s", what, address, read_value,
                     first_value, retried ? $sformatf(" and then %08h", retry_value) : ""));

    trials++;
    if (retried) trials_retried++;
    else if (read_value === register_default(address)) trials_undone++;
    else trials_kept++;
    if (core_involved) model_reset();
    register_model[address] = read_value;

    // a stale repeat of the first write would overwrite this one
    second_value = pick_value(address, read_value, register_default(address));
    write_register(address, second_value, {what, ": second write"});
    repeat ($urandom_range(0, 8)) @(negedge cfg_clk);
    check_read(address, second_value, {what, ": read after the second write"});
    register_model[address] = second_value;
  endtask

  task automatic check_read_value(logic [7:0] address, string what, output logic [31:0] data);
    longint ack_time;
    host_access(1'b0, address, $urandom, data, ack_time, {what, ": read back"});
  endtask

  // an access that the front end sees in the first cycle after a reset ends
  task automatic first_access_after_core_reset(int index);
    string       what;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] data;
    longint      ack_time;
    longint      release_time;
    longint      raise_time;
    int          length;
    int          outcome;

    what    = $sformatf("access after core reset %0d", index);
    address = pick_register();
    value   = pick_value(address, register_model[address], register_default(address));
    length  = 8 + $urandom_range(0, 4);
    repeat ($urandom_range(4, 12)) @(negedge core_clk);
    release_time = now_ps() + length * core_period_ps;
    raise_time   = cfg_edge_after(release_time) - CfgPeriodPs / 2;
    fork
      pulse_core_reset(length);
      begin
        wait_until(raise_time);
        if (index % 2 == 0) host_raise(1'b1, address, value);
        else host_raise(1'b0, address, $urandom);
        host_wait(now_ps() + 60 * CfgPeriodPs, outcome, data, ack_time);
      end
    join
    model_reset();
    if (outcome != 1) fail({what, ": no reg_ack"});
    else if (index % 2 == 0) begin
      check_read(address, value, {what, ": read back"});
      register_model[address] = value;
    end
    else if (data !== register_default(address))
      fail($sformatf("%s: read of 0x%02h gave %08h, expected the default %08h", what, address, data,
                     register_default(address)));
  endtask

  task automatic first_access_after_cfg_reset(int index, bit with_core);
    string       what;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] data;
    longint      ack_time;
    int          outcome;

    what    = $sformatf("access after cfg reset %0d", index);
    if (with_core) what = $sformatf("access after cfg and core reset %0d", index);
    address = pick_register();
    value   = pick_value(address, register_model[address], register_default(address));
    @(negedge core_clk);
    if (with_core) begin
      fork
        pulse_core_reset(8);
        pulse_cfg_reset();
      join
      model_reset();
    end
    else pulse_cfg_reset();
    wait_until(cfg_request_time(now_ps()));
    host_raise(1'b1, address, value);
    host_wait(now_ps() + 60 * CfgPeriodPs, outcome, data, ack_time);
    if (outcome != 1) fail({what, ": no reg_ack"});
    else if (ack_time > cfg_rise_time + 12 * CfgPeriodPs)
      fail($sformatf("%s: reg_ack %0d cfg_clk cycles after the reset ends", what,
                     (ack_time - cfg_rise_time) / CfgPeriodPs));
    check_read(address, value, {what, ": read back"});
    register_model[address] = value;
  endtask

  task automatic defaults_after_core_reset();
    logic [7:0]  address;
    logic [31:0] value;
    for (int a = 0; a < 16; a++) begin
      address = 8'(a);
      if (register_mask(address) == 0) continue;
      value = $urandom;
      if ((value & register_mask(address)) == register_default(address)) value = ~value;
      write_register(address, value, "write before the defaults check");
      check_read(address, value & register_mask(address), "read back of a full-width write");
      check_read(address, value & register_mask(address), "second read back of a full-width write");
    end
    @(negedge core_clk);
    pulse_core_reset(8 + $urandom_range(0, 12));
    model_reset();
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (has_default(address)) check_read(address, register_default(address), "default after core reset");
    end
  endtask

  // EVENTS write: bits 3:0 pick the counters to clear, and 0 picks all four
  function automatic logic [31:0] events_after_write(logic [31:0] counts, logic [31:0] data);
    logic [3:0] select;
    select = (data[3:0] == 4'd0) ? 4'hF : data[3:0];
    for (int k = 0; k < 4; k++)
      if (select[k]) counts[8*k +: 8] = 8'd0;
    return counts;
  endfunction

  function automatic logic [31:0] events_clear_all();
    logic [31:0] data;
    data = $urandom;
    data[3:0] = data[4] ? 4'hF : 4'h0;
    return data;
  endfunction

  // EVENTS as the first access after a reset, with the request pending when the reset ends
  task automatic events_after_cfg_reset(bit write, logic [31:0] write_data, logic [31:0] expected,
                                        string what);
    logic [31:0] data;
    longint      ack_time;
    int          outcome;
    @(negedge core_clk);
    pulse_cfg_reset();
    wait_until(cfg_request_time(now_ps()));
    host_raise(write, 8'h13, write_data);
    host_wait(now_ps() + 60 * CfgPeriodPs, outcome, data, ack_time);
    if (outcome != 1) fail({what, ": no reg_ack"});
    else if (ack_time > cfg_rise_time + 12 * CfgPeriodPs)
      fail($sformatf("%s: reg_ack %0d cfg_clk cycles after the reset ends", what,
                     (ack_time - cfg_rise_time) / CfgPeriodPs));
    else if (!write && data !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  task automatic events_after_core_reset(bit write, string what);
    logic [31:0] data;
    longint      ack_time;
    longint      raise_time;
    int          length;
    int          outcome;
    length = 8 + $urandom_range(0, 4);
    repeat ($urandom_range(4, 12)) @(negedge core_clk);
    raise_time = cfg_edge_after(now_ps() + length * core_period_ps) - CfgPeriodPs / 2;
    fork
      pulse_core_reset(length);
      begin
        wait_until(raise_time);
        host_raise(write, 8'h13, $urandom);
        host_wait(now_ps() + 60 * CfgPeriodPs, outcome, data, ack_time);
      end
    join
    if (outcome != 1) fail({what, ": no reg_ack"});
    else if (!write && data !== 32'h0)
      fail($sformatf("%s: read %08h, expected 0", what, data));
  endtask

  // an EVENTS write that a reset meets; kind 0 core reset, 1 cfg reset, 2 both
  int events_trials  = 0;
  int events_cleared = 0;
  int events_kept    = 0;
  int events_lost    = 0;

  task automatic events_reset_trial(int kind, int offset, inout logic [31:0] counts);
    string       what;
    logic [31:0] data;
    logic [31:0] write_data;
    logic [31:0] cleared;
    logic [31:0] read_value;
    longint      ack_time;
    longint      request_time;
    longint      seen_start;
    longint      seen_end;
    int          outcome;
    bit          ok;

    what = $sformatf("EVENTS write under %s at offset %0d",
                     kind == 0 ? "core reset" : kind == 1 ? "cfg reset" : "cfg and core reset", offset);
    repeat (6) @(negedge cfg_clk);
    repeat ($urandom_range(0, 3)) @(negedge core_clk);
    @(negedge cfg_clk);
    ack_log.delete();

    // a negative offset drops the cfg reset pin that many cfg_clk cycles before the request
    if (offset < 0) begin
      fork
        pulse_cfg_reset();
      join_none
      repeat (-offset) @(negedge cfg_clk);
    end
    write_data = $urandom;
    cleared    = events_after_write(counts, write_data);
    host_raise(1'b1, 8'h13, write_data);
    request_time = now_ps();

    fork
      begin
        if (kind == 1) begin
          if (offset >= 0) begin
            repeat (offset) @(negedge cfg_clk);
            pulse_cfg_reset();
          end
        end
        else begin
          repeat (offset + 1) @(negedge core_clk);
          if (kind == 0) pulse_core_reset(8);
          else fork
            pulse_core_reset(8);
            pulse_cfg_reset();
          join
        end
      end
      begin
        host_wait(request_time + 100 * CfgPeriodPs, outcome, data, ack_time);
        if (outcome == 2) begin
          // the dead request is held past the reset and then dropped, with no second write
          wait (cfg_rst_n === 1'b1);
          repeat ($urandom_range(0, 10)) @(negedge cfg_clk);
          host_drop();
          wait_until(cfg_request_time(now_ps()));
        end
        else if (outcome == 0) fail({what, ": write never acknowledged"});
      end
    join
    wait (cfg_rst_n === 1'b1);
    repeat (12) @(negedge cfg_clk);

    if (ack_log.size() > 1)
      fail($sformatf("%s: %0d acknowledges for one transfer", what, ack_log.size()));
    if (outcome == 1 && ack_log.size() == 0) fail({what, ": acknowledge not seen by the port checker"});

    if (kind != 1) begin
      seen_start = cfg_edge_after(core_edge_time(core_edge_at(core_fall_time) + 4)) + 2 * CfgPeriodPs;
      seen_end   = cfg_edge_after(core_edge_time(core_edge_at(core_rise_time) + 1)) + CfgPeriodPs;
      foreach (ack_log[i])
        if (ack_log[i] >= seen_start && ack_log[i] <= seen_end)
          fail($sformatf("%s: reg_ack at edge %0d while the core was in reset", what, core_edge_at(ack_log[i])));
    end
    ack_log.delete();

    // the core reset clears the counts, and a write that was served clears those it selects; a
    // write lost to the cfg reset may have been served or not
    check_read_value(8'h13, what, read_value);
    if (kind != 1) ok = (read_value === 32'h0);
    else if (outcome == 1) ok = (read_value === cleared);
    else ok = (read_value === cleared || read_value === counts);
    if (!ok)
      fail($sformatf("%s: EVENTS reads %08h, expected %08h%s", what, read_value, kind != 1 ? 32'h0 : cleared,
                     (kind == 1 && outcome != 1) ? $sformatf(" or %08h", counts) : ""));

    events_trials++;
    if (outcome == 2) events_lost++;
    if (counts != 0 && read_value === counts) events_kept++;
    else if (counts != 0) events_cleared++;
    counts = read_value;

    // a stale repeat of the lost write would clear the counts later
    repeat ($urandom_range(0, 8)) @(negedge cfg_clk);
    check_read(8'h13, counts, {what, ": second read"});
  endtask

  task automatic events_reset_suite();
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] unused;
    logic [31:0] write_data;
    longint      ack_time;
    longint      request_time;
    int          core_cycles;
    int          cfg_cycles;

    sym_in_valid = 1'b0;
    repeat (150) @(negedge core_clk);
    traffic_off = 1'b1;

    // the cfg reset leaves the counts alone
    events_after_cfg_reset(1'b0, $urandom, events_final, "EVENTS read after cfg reset");
    check_read(8'h13, events_final, "second EVENTS read after cfg reset");
    write_data = $urandom;
    events_after_cfg_reset(1'b1, write_data, 32'h0, "EVENTS write after cfg reset");
    check_read(8'h13, events_after_write(events_final, write_data), "EVENTS after its write following a cfg reset");

    // transfer time of an undisturbed EVENTS write
    repeat (6) @(negedge cfg_clk);
    request_time = now_ps() + CfgPeriodPs;
    host_access(1'b1, 8'h13, events_clear_all(), unused, ack_time, "undisturbed EVENTS write");
    core_cycles = int'((ack_time - request_time + core_period_ps - 1) / core_period_ps);
    cfg_cycles  = int'((ack_time - request_time) / CfgPeriodPs);
    check_read(8'h13, 32'h0, "EVENTS after the undisturbed write");

    // block lock falls to a restart without traffic
    host_access(1'b0, 8'h10, $urandom, status, ack_time, "STATUS before the restart");
    if ((status & 32'h0030_0007) != 32'h0030_0007)
      fail($sformatf("STATUS %08h before the restart, expected every lock flag high", status));
    write_register(8'h02, $urandom, "WEIGHT write with block lock high");
    check_read(8'h13, 32'h0000_0100, "EVENTS after the restart");

    // EVENTS writes met by each reset kind, the cfg reset first while the counts are not 0
    counts = 32'h0000_0100;
    for (int offset = -3; offset <= cfg_cycles + 2; offset++) events_reset_trial(1, offset, counts);
    for (int offset = 0; offset <= core_cycles + 4; offset++) events_reset_trial(0, offset, counts);
    for (int offset = 0; offset <= core_cycles + 4; offset++) events_reset_trial(2, offset, counts);
    $display("EVENTS reset trials: %0d, write lost to the cfg reset in %0d, counts cleared in %0d and kept in %0d of those that began above 0",
             events_trials, events_lost, events_cleared, events_kept);

    // the core reset clears the counts and counts none of its own falls
    events_after_core_reset(1'b0, "EVENTS read after core reset");
    check_read(8'h10, 32'h0, "STATUS after core reset");
    events_after_core_reset(1'b1, "EVENTS write after core reset");
    check_read(8'h13, 32'h0, "EVENTS after its write following a core reset");
    repeat (20) @(negedge core_clk);
  endtask

  task automatic reset_suite();
    int core_cycles;
    int cfg_cycles;

    sym_in_valid = 1'b0;
    repeat (150) @(negedge core_clk);
    traffic_off = 1'b1;
    if (core_rst_n !== 1'b1) fail("core reset still asserted at the end of the vectors");
    pulse_core_reset(8 + $urandom_range(0, 8));
    model_reset();
    measure_transfer(core_cycles, cfg_cycles);

    for (int offset = 0; offset <= core_cycles + 4; offset++) reset_trial(0, offset, 8);
    repeat (4)
      for (int offset = 0; offset <= cfg_cycles + 2; offset++) reset_trial(1, offset, 8);
    for (int offset = 0; offset <= core_cycles + 4; offset++) reset_trial(2, offset, 8);
    for (int offset = 0; offset <= core_cycles + 4; offset++) reset_trial(0, offset, 24);

    for (int index = 0; index < 6; index++) first_access_after_core_reset(index);
    for (int index = 0; index < 4; index++) first_access_after_cfg_reset(index, 1'b0);
    for (int index = 0; index < 2; index++) first_access_after_cfg_reset(index, 1'b1);

    $display("reset trials: %0d, write undone by the core reset in %0d, kept in %0d, issued again in %0d",
             trials, trials_undone, trials_kept, trials_retried);

    defaults_after_core_reset();
    repeat (20) @(negedge core_clk);
  endtask

  // run
  initial begin : main
    int  stim_file;
    int  expect_file;
    real limit_ns;

    for (int i = 0; i < HistoryDepth; i++) begin
      history_valid[i] = 1'b0;
      history_data[i]  = '0;
    end
    model_reset();
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=<case> given at edge -1");
      $finish;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = longint'(period_ns * 1000.0);
      core_high_ps   = core_period_ps / 2;
    end

    load_case();
    stim_file   = $fopen({case_dir, "/", test_name, "/stim.hex"}, "r");
    expect_file = $fopen({case_dir, "/", test_name, "/expect.hex"}, "r");
    if (stim_file == 0 || expect_file == 0) fail({"cannot open the vectors of ", test_name});
    if (fail_count > 0) begin
      $display("BENCH FAIL case %s not readable", test_name);
      $finish;
    end

    limit_ns = real'(cycles + 2000) * period_ns + (test_name == "resets" ? 200000.0 : 0.0) +
               (events_suite ? 60000.0 : 0.0);
    fork
      begin
        #(limit_ns);
        fail("watchdog: run not finished");
        $display("BENCH FAIL watchdog at edge %0d", core_edge_at(now_ps()));
        $finish;
      end
    join_none

    start_clocks();
    fork
      core_process(stim_file, expect_file);
    join_none

    run_operations();
    wait (vectors_done);
    if (test_name == "resets") reset_suite();
    if (events_suite) events_reset_suite();
    repeat (2) @(negedge core_clk);

    if (window_first >= 0)
      $display("FIGURE symbols_per_cycle %0.3f",
               8.0 * real'(released_in_window) / real'(window_last - window_first + 1));
    if (latency_check) begin
      if (latency < 0) fail("latency not measured: no released beat matched a unique input beat");
      else $display("FIGURE latency_cycles %0d", latency);
    end

    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  end

endmodule
