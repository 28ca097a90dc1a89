`timescale 1ps/1ps

module powerup_tb;

  localparam int CorePeriodPs = 889;
  localparam int CfgPeriodPs  = 4000;
  localparam int AckTimeout   = 64;
  localparam int CoreHighPs   = 444;
  localparam int WatchdogPs   = 40_000_000;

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

  // run settings
  int          seed         = 0;
  bit          directed     = 1'b0;
  logic [31:0] identity     = 32'h5053_4133;
  logic [31:0] planted_data = '0;
  int          core_length  = 8;
  int          cfg_length   = 4;
  int          core_phase_ps;
  int          cfg_phase_ps;

  int errors       = 0;
  int reads        = 0;
  int requests     = 0;
  int outstanding  = 0;
  int serves       = 0;
  int value_errors = 0;
  int unrequested  = 0;
  int stale_acks   = 0;
  bit plant_held   = 1'b0;
  bit plant_seen   = 1'b0;
  string first_error = "";
  string first_value_error = "";

  function automatic void error(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("ERROR %s at %0t ps", text, $time);
  endfunction

  // documented reset values, or bit 32 set where none is given
  function automatic logic [32:0] reset_value(logic [7:0] address);
    if (address == 8'h00) return {1'b0, identity};
    if (address == 8'h01) return {1'b0, 32'h0048_2810};
    if (address == 8'h02) return {1'b0, 32'h0000_1111};
    if (address == 8'h03) return {1'b0, 32'h3F3F_3F3F};
    if (address == 8'h04) return {1'b0, 32'h0040_0400};
    if (address inside {[8'h40 : 8'h41], [8'h60 : 8'h67]}) return {1'b1, 32'h0};
    return 33'h0;
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      8'h00: return "ID";
      8'h01: return "SLICER";
      8'h02: return "WEIGHT";
      8'h03: return "TARGET";
      8'h04: return "LOCK_LIMIT";
      8'h10: return "STATUS";
      8'h11: return "WINDOW";
      8'h12: return "MARGIN";
      8'h13: return "EVENTS";
      default: begin
        if (address inside {[8'h08 : 8'h0F]}) return $sformatf("PILOT%0d", address - 8'h08);
        if (address inside {[8'h20 : 8'h3F]}) return $sformatf("SUM[%0d]", address - 8'h20);
        if (address inside {[8'h40 : 8'h47]}) return $sformatf("SCORE[%0d]", address - 8'h40);
        if (address inside {[8'h60 : 8'h7F]}) return $sformatf("BINS[%0d]", address - 8'h60);
        return "unlisted";
      end
    endcase
  endfunction

  // power-up state
  initial begin
    $assertoff;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("directed=%d", directed));
    void'($value$plusargs("id=%h", identity));
    core_phase_ps = 50 + int'($urandom_range(CorePeriodPs - 50));
    cfg_phase_ps  = 50 + int'($urandom_range(CfgPeriodPs - 50));
    if (directed) begin
      core_length  = 8;
      cfg_length   = 4 + int'($urandom_range(1));
      planted_data = $urandom;
      if (planted_data == 32'h0040_0400) planted_data = ~planted_data;

      // The port holds a write to LOCK_LIMIT and has not begun its reset,
      // and the core is already in reset with its acknowledge low on both
      // sides of the crossing.
      dut.u_reg_if.request_q              = 1'b1;
      dut.u_reg_if.hold_write_q           = 1'b1;
      dut.u_reg_if.hold_address_q         = 8'h04;
      dut.u_reg_if.hold_write_data_q      = planted_data;
      dut.u_reg_if.rst                    = 1'b0;
      dut.u_cfg_rst_sync.meta_q           = 1'b1;
      dut.u_cfg_rst_sync.sync_q           = 1'b1;
      dut.u_reg_if.u_ack_sync.meta_q      = 1'b0;
      dut.u_reg_if.u_ack_sync.sync_q      = 1'b0;
      dut.u_regs.ack_q                    = 1'b0;
      dut.u_regs.rst                      = 1'b1;
      dut.u_core_rst_sync.meta_q          = 1'b0;
      dut.u_core_rst_sync.sync_q          = 1'b0;
    end
    else begin
      core_length = 8 + int'($urandom_range(8));
      cfg_length  = 4 + int'($urandom_range(4));
    end
    $display("powerup seed %0d directed %0d: core_clk first edge %0d ps, cfg_clk first edge %0d ps, core_rst_n low for %0d edges, cfg_rst_n for %0d",
             seed, directed, core_phase_ps, cfg_phase_ps, core_length, cfg_length);
    if (directed) $display("planted write of %08h to LOCK_LIMIT", planted_data);
  end

  // clocks
  initial begin
    #(core_phase_ps);
    forever begin
      core_clk = 1'b1;
      #(CoreHighPs);
      core_clk = 1'b0;
      #(CorePeriodPs - CoreHighPs);
    end
  end

  initial begin
    #(cfg_phase_ps);
    forever begin
      cfg_clk = 1'b1;
      #(CfgPeriodPs / 2);
      cfg_clk = 1'b0;
      #(CfgPeriodPs / 2);
    end
  end

  // reset pins
  int core_edges = 0;
  int cfg_edges  = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  // The design's own assertions start once the core reset has taken effect,
  // because the random power-up state can break them before that.
  initial begin
    wait (core_edges == 4);
    @(negedge core_clk);
    $asserton;
  end

  initial begin
    wait (core_edges == core_length);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    wait (cfg_edges == cfg_length);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  initial begin
    forever begin
      @(negedge core_clk);
      sym_in_data = {8{$urandom}};
    end
  end

  // accesses served by the core
  // Serves before the fourth core edge come from the random state and are
  // undone by the core reset, so counting starts there.
  always @(negedge core_clk) begin
    if (core_edges >= 3 && dut.u_regs.serve === 1'b1) begin
      serves++;
      if (outstanding > 0) outstanding--;
      else begin
        string kind;
        kind = dut.u_regs.hold_write ? "write" : "read";
        unrequested++;
        error($sformatf("core serves an access the host did not make (%s of %08h to 0x%02h) at core edge %0d",
                        kind, dut.u_regs.hold_write_data, dut.u_regs.hold_address, core_edges + 1));
      end
    end
  end

  // planted access still present when the core leaves reset
  logic core_rst_previous = 1'b1;

  always @(negedge core_clk) begin
    if (directed && !plant_seen && core_edges > 3 && core_rst_previous && !dut.u_regs.rst) begin
      plant_seen = 1'b1;
      plant_held = dut.u_reg_if.request_q && dut.u_reg_if.hold_write_q &&
                   dut.u_reg_if.hold_address_q == 8'h04 && dut.u_reg_if.hold_write_data_q == planted_data;
    end
    core_rst_previous = dut.u_regs.rst;
  end

  // acknowledges
  bit host_pending = 1'b0;
  bit ack_previous = 1'b0;

  always @(posedge cfg_clk) begin
    #1000;
    if (cfg_edges >= 4) begin
      if (reg_ack && !host_pending) begin
        stale_acks++;
        error($sformatf("reg_ack without an outstanding request at cfg edge %0d", cfg_edges));
      end
      if (reg_ack && ack_previous) error("reg_ack high for two cycles");
      ack_previous = reg_ack;
    end
  end

  // host
  task automatic host_raise(bit write, logic [7:0] address, logic [31:0] data);
    reg_we       = write;
    reg_addr     = address;
    reg_wdata    = data;
    reg_req      = 1'b1;
    host_pending = 1'b1;
    requests++;
    outstanding++;
  endtask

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
    reg_addr     = 8'($urandom);
    reg_we       = 1'($urandom);
    @(negedge cfg_clk);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output bit acknowledged);
    @(negedge cfg_clk);
    host_raise(1'b0, address, $urandom);
    host_wait(data, acknowledged);
  endtask

  function automatic void value_error(string text);
    value_errors++;
    if (first_value_error == "") first_value_error = text;
    error(text);
  endfunction

  task automatic check_register(logic [7:0] address, string when);
    logic [31:0] data;
    logic [32:0] expected;
    bit          acknowledged;
    read_register(address, data, acknowledged);
    reads++;
    expected = reset_value(address);
    if (!acknowledged) error($sformatf("%s read of 0x%02h (%s): no reg_ack", when, address, register_name(address)));
    else if (!expected[32] && data !== expected[31:0])
      value_error($sformatf("%s read of 0x%02h (%s) gave %08h, expected %08h", when, address,
                            register_name(address), data, expected[31:0]));
  endtask

  // A write that waits through a core reset alone must still be served once
  // after it.
  task automatic core_reset_write();
    logic [31:0] written;
    logic [31:0] data;
    bit          acknowledged;
    int          release_edge;
    int          ack_core_edge;
    written = $urandom;
    @(negedge core_clk);
    core_rst_n   = 1'b0;
    release_edge = core_edges + 24;
    repeat (5) @(negedge core_clk);
    @(negedge cfg_clk);
    host_raise(1'b1, 8'h04, written);
    wait (core_edges == release_edge);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    host_wait(data, acknowledged);
    ack_core_edge = core_edges;
    if (!acknowledged) error("write during a core reset: no reg_ack");
    else if (ack_core_edge <= release_edge + 3) error("write during a core reset acknowledged before the reset ended");
    read_register(8'h04, data, acknowledged);
    if (!acknowledged) error("read after a core reset: no reg_ack");
    else if (data !== written)
      value_error($sformatf("LOCK_LIMIT reads %08h after a write that waited through a core reset, expected %08h",
                            data, written));
  endtask

  initial begin
    logic [7:0] again[14] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C,
                              8'h0D, 8'h0E, 8'h0F, 8'h13};
    wait (core_rst_n && cfg_rst_n);
    repeat (8) @(posedge cfg_clk);
    for (int address = 0; address < 256; address++) check_register(8'(address), "first");
    foreach (again[i]) check_register(again[i], "second");
    core_reset_write();
    finish_run();
  end

  initial begin
    #(WatchdogPs);
    $display("FAIL: setup: powerup seed %0d did not finish in %0d ps", seed, WatchdogPs);
    $finish;
  end

  task automatic finish_run();
    repeat (4) @(negedge cfg_clk);
    if (directed && !(plant_seen && plant_held)) begin
      $display("FAIL: setup: powerup seed %0d: the planted write was gone when the core left reset", seed);
    end
    else if (errors == 0) begin
      $display("PASS: powerup seed %0d directed %0d: %0d reads at reset values, %0d serves for %0d requests",
               seed, directed, reads, serves, requests);
    end
    else begin
      $display("FAIL: powerup seed %0d directed %0d: %0d unrequested accesses, %0d registers away from reset values, %0d stale acknowledges, %0d errors in all; first: %s",
               seed, directed, unrequested, value_errors, stale_acks, errors,
               first_value_error != "" ? first_value_error : first_error);
    end
    $finish;
  endtask

endmodule
