module psa_events (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [3:0]  clear_select,
  input  logic [3:0]  flags,
  input  logic        block_lock_q,
  output logic [31:0] events_word
);

  // falling edges
  // block_lock is delayed by the formatter's own lock register, which a copy
  // here would duplicate.
  logic [3:0] flags_q;
  logic [2:0] delayed_q;
  logic [3:0] fall;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_q <= '0;
    end else begin
      delayed_q <= {flags[3:2], flags[0]};
    end
  end

  assign flags_q = {delayed_q[2:1], block_lock_q, delayed_q[0]};
  assign fall = flags_q & ~flags;

  // counters
  // One module a counter (psa_event_counter), under one clock gate.
  // A clear takes the counters whose select bits are set, or all four when
  // none is. The gate still opens on every clear, as in the base layers, and
  // a counter left out keeps its count at that edge.
  logic            count_clk;
  logic [3:0][7:0] count_q;

  psa_clock_gate u_count_gate (
    .clk(clk),
    .enable(rst | clear | (|fall)),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  generate
    for (genvar flag = 0; flag < 4; flag++) begin : g_counter
      psa_event_counter u_counter (
        .clk(count_clk),
        .rst(rst),
        .clear(clear & ((clear_select == 4'd0) | clear_select[flag])),
        .fall(fall[flag]),
        .count(count_q[flag])
      );
    end
  endgenerate

  assign events_word = count_q;

endmodule
