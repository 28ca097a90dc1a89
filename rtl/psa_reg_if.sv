module psa_reg_if (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        hold_write,
  output logic [7:0]  hold_address,
  output logic [31:0] hold_write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic        core_in_reset
);

  logic rst;

  always_ff @(posedge cfg_clk) begin
    rst <= !cfg_rst_n_sync;
  end

  // core handshake synchronizers
  logic ack_sync;
  logic in_reset_sync;

  psa_sync u_ack_sync (
    .clk(cfg_clk),
    .d(core_ack),
    .q(ack_sync)
  );

  psa_sync u_in_reset_sync (
    .clk(cfg_clk),
    .d(core_in_reset),
    .q(in_reset_sync)
  );

  // request state
  logic request_q;
  logic seen_low_q;
  logic reg_ack_q;
  logic accept;
  logic finish;

  assign accept = !rst && !request_q && seen_low_q && reg_req && !ack_sync;
  assign finish = !rst && request_q && ack_sync && !in_reset_sync;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      request_q <= 1'b0;
      seen_low_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= finish;
      if (accept) begin
        request_q <= 1'b1;
        seen_low_q <= 1'b0;
      end else begin
        if (finish) begin
          request_q <= 1'b0;
        end
        if (!reg_req) begin
          seen_low_q <= 1'b1;
        end
      end
    end
  end

  // held access
  // neither data group takes the reset into its gate, because both change
  // only on a handshake step and reg_rdata must hold until the next acknowledge.
  logic        hold_clk;
  logic        hold_write_q;
  logic [7:0]  hold_address_q;
  logic [31:0] hold_write_data_q;

  psa_clock_gate u_hold_gate (
    .clk(cfg_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write_q <= reg_we;
    hold_address_q <= reg_addr;
    hold_write_data_q <= reg_wdata;
  end

  // read data, qualified by the synchronized acknowledge
  logic        read_clk;
  logic [31:0] reg_rdata_q;

  psa_clock_gate u_read_gate (
    .clk(cfg_clk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata_q <= core_read_data;
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign request_level = request_q;
  assign hold_write = hold_write_q;
  assign hold_address = hold_address_q;
  assign hold_write_data = hold_write_data_q;

endmodule
