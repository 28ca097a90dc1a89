`timescale 1ps/1ps

module reset_xsim_tb;

  localparam int     CorePeriodPs         = 889;
  localparam int     CoreLowPs            = 445;
  localparam int     CfgPeriodPs          = 4000;
  localparam int     CoreResetCycles      = 8;
  localparam int     ShortCoreResetCycles = 2;
  localparam int     CfgResetCycles       = 4;
  localparam int     CfgFirstSampleEdge   = 4;
  localparam int     CheckCycles          = 400;
  localparam int     AckTimeoutCycles     = 64;
  localparam int     EdgeGuardPs          = 50;
  localparam int     ReportLimit          = 10;
  localparam longint TimeLimitPs          = 20_000_000;

  localparam logic [7:0]  AddressId        = 8'h00;
  localparam logic [7:0]  AddressLockLimit = 8'h04;
  localparam logic [31:0] Identification   = 32'h5053_4133;
  localparam logic [31:0] LockLimitDefault = 32'h0040_0400;

  // pins
  logic         core_clk     = 1'b0;
  logic         core_rst_n;
  logic         cfg_clk      = 1'b0;
  logic         cfg_rst_n;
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

  // run settings
  integer      seed            = 1;
  string       break_mode      = "";
  int          cfg_offset_ps   = 0;
  bit          core_checking   = 1'b0;
  bit          cfg_checking    = 1'b0;
  int          core_samples    = 0;
  int          cfg_samples     = 0;
  int          unknown_samples = 0;
  int          access_errors   = 0;
  logic [31:0] lock_limit      = LockLimitDefault;

  // clocks
  task automatic run_core_clock();
    forever begin
      #(CoreLowPs) core_clk = 1'b1;
      #(CorePeriodPs - CoreLowPs) core_clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_offset_ps);
    forever begin
      cfg_clk = 1'b1;
      #(CfgPeriodPs / 2) cfg_clk = 1'b0;
      #(CfgPeriodPs / 2);
    end
  endtask

  // reset pins change away from both edges of their clock, so neither the
  // design nor the checks race them
  function automatic bit clear_of_clock(longint t, longint first_rise, longint period, longint high);
    longint phase;
    phase = ((t - first_rise) % period + period) % period;
    return phase >= EdgeGuardPs && phase <= period - EdgeGuardPs
      && (phase <= high - EdgeGuardPs || phase >= high + EdgeGuardPs);
  endfunction

  function automatic bit clear_of_core(longint t);
    return clear_of_clock(t, CoreLowPs, CorePeriodPs, CorePeriodPs - CoreLowPs);
  endfunction

  function automatic bit clear_of_cfg(longint t);
    return clear_of_clock(t, cfg_offset_ps, CfgPeriodPs, CfgPeriodPs / 2);
  endfunction

  // symbol input
  always @(negedge core_clk) begin
    sym_in_valid <= $random(seed);
    for (int word = 0; word < 8; word++) begin
      sym_in_data[32 * word +: 32] <= $random(seed);
    end
  end

  // unknown checks
  function automatic void unknown(string what);
    unknown_samples++;
    if (unknown_samples <= ReportLimit) begin
      $display("unknown %s at %0d ps", what, $time);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(sym_out_valid)) unknown("sym_out_valid");
      if ($isunknown(sym_out_start)) unknown("sym_out_start");
      if (sym_out_valid === 1'b1 && $isunknown(sym_out_data)) unknown("sym_out_data");
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  // register port
  function automatic void access_error(string what);
    access_errors++;
    if (access_errors <= ReportLimit) begin
      $display("access error: %s at %0d ps", what, $time);
    end
  endfunction

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acknowledged);
    acknowledged = 1'b0;
    read_data = 'x;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < AckTimeoutCycles && !acknowledged; cycle++) begin
      @(negedge cfg_clk);
      acknowledged = reg_ack === 1'b1;
    end
    if (acknowledged) begin
      read_data = reg_rdata;
    end else begin
      access_error($sformatf("no reg_ack for address 0x%02h in %0d cfg_clk cycles", address, AckTimeoutCycles));
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    @(negedge cfg_clk);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit          acknowledged;
    access(1'b0, address, 32'd0, value, acknowledged);
    if (acknowledged && value !== expected) begin
      access_error($sformatf("read 0x%02h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          acknowledged;
    access(1'b1, address, data, value, acknowledged);
    if (acknowledged && value !== 32'd0) begin
      access_error($sformatf("write 0x%02h gave reg_rdata %h, expected 0", address, value));
    end
  endtask

  // accesses right after the resets
  // The port ignores reg_req until it has seen it low at the fourth cfg_clk
  // edge after a cfg reset, so the first request waits for that edge. After a
  // core reset alone it goes out at once and is served when the core leaves
  // reset.
  task automatic exercise_registers(input bit core_was_reset, input bit cfg_was_reset);
    if (cfg_was_reset) begin
      repeat (CfgFirstSampleEdge) @(posedge cfg_clk);
    end
    if (core_was_reset) begin
      lock_limit = LockLimitDefault;
    end
    read_expect(AddressLockLimit, lock_limit);
    lock_limit = $random(seed);
    write(AddressLockLimit, lock_limit);
    read_expect(AddressLockLimit, lock_limit);
    read_expect(AddressId, Identification);
  endtask

  // resets
  // Each domain is checked from the release of its own pin, so a reset that
  // ends before it has taken effect leaves unknown outputs in the check.
  task automatic hold_core_reset();
    core_rst_n = 1'b0;
    if (break_mode == "short_core_reset") begin
      #(ShortCoreResetCycles * CorePeriodPs);
    end else begin
      #(CoreResetCycles * CorePeriodPs);
    end
    while (!clear_of_core($time)) begin
      #(EdgeGuardPs / 5);
    end
    core_rst_n = 1'b1;
    core_checking = 1'b1;
  endtask

  task automatic hold_cfg_reset();
    if (break_mode != "no_cfg_reset") begin
      cfg_rst_n = 1'b0;
    end
    #(CfgResetCycles * CfgPeriodPs);
    while (!clear_of_cfg($time)) begin
      #(EdgeGuardPs / 5);
    end
    cfg_rst_n = 1'b1;
    cfg_checking = 1'b1;
  endtask

  task automatic check_after_release(input bit core, input bit cfg);
    longint released;
    released = $time;
    exercise_registers(core, cfg);
    while ($time < released + CheckCycles * CorePeriodPs) begin
      @(negedge core_clk);
    end
  endtask

  task automatic pulse_resets(input string name, input bit core, input bit cfg);
    #({$random(seed)} % CfgPeriodPs);
    while (!(clear_of_core($time) && clear_of_cfg($time))) begin
      #(EdgeGuardPs / 5);
    end
    $display("%s reset at %0d ps", name, $time);
    fork
      if (core) hold_core_reset();
      if (cfg) hold_cfg_reset();
    join
    check_after_release(core, cfg);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%s", break_mode));
    if (break_mode != "" && break_mode != "no_cfg_reset" && break_mode != "short_core_reset") begin
      $display("FAIL: unknown break mode %s", break_mode);
      $finish(0);
    end
    if (break_mode != "") begin
      $display("break mode %s", break_mode);
    end
    cfg_offset_ps = EdgeGuardPs + {$random(seed)} % (CfgPeriodPs - 2 * EdgeGuardPs);

    // power-up with both pins low from time 0
    core_rst_n = 1'b0;
    cfg_rst_n = break_mode == "no_cfg_reset";
    fork
      run_core_clock();
      run_cfg_clock();
    join_none
    $display("power-up resets at 0 ps");
    fork
      hold_core_reset();
      hold_cfg_reset();
    join
    check_after_release(1'b1, 1'b1);

    pulse_resets("core", 1'b1, 1'b0);
    pulse_resets("cfg", 1'b0, 1'b1);
    pulse_resets("core and cfg", 1'b1, 1'b1);

    $display("%s: %0d unknown samples of %0d (%0d core_clk, %0d cfg_clk), %0d access errors",
             unknown_samples == 0 && access_errors == 0 ? "PASS" : "FAIL", unknown_samples,
             core_samples + cfg_samples, core_samples, cfg_samples, access_errors);
    $finish(0);
  end

  initial begin
    #(TimeLimitPs);
    $display("FAIL: time limit of %0d ps reached, %0d unknown samples", TimeLimitPs, unknown_samples);
    $finish(0);
  end

endmodule
