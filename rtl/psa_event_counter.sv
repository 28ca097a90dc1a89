// One EVENTS counter: eight bits that count falls of its flag and saturate at
// 255. A clear and a fall in the same cycle leave a count of 1, so that no
// fall is lost to a clear.
// Synthesis keeps each counter as a module of its own (keep_hierarchy), so
// that its clear, count and saturation logic stay apart from the other
// counters' and a change to one counter's field can be made in metal on its
// own cells.
(* keep_hierarchy *)
module psa_event_counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       fall,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
    end else if (clear) begin
      count <= {7'd0, fall};
    end else if (fall && count != 8'hff) begin
      count <= count + 8'd1;
    end
  end

endmodule
