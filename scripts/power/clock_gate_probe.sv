// Clock gate activity probe, bound to every clock_gate of the RTL for the
// clock power estimate of flow trials (scripts/power/gate_activity.sh).
// It counts the rising edges of each gate's clock and of its gated clock
// over the whole run, and prints one line per gate at the end:
//   GATE <hierarchical path> <gated clock edges> <clock edges>

module clock_gate_probe (
  input logic clk,
  input logic gated_clock
);
  longint unsigned clock_edges = 0;
  longint unsigned gated_edges = 0;
  always @(posedge clk) clock_edges <= clock_edges + 1;
  always @(posedge gated_clock) gated_edges <= gated_edges + 1;
  final $display("GATE %m %0d %0d", gated_edges, clock_edges);
endmodule

bind clock_gate clock_gate_probe u_probe (.clk(clk), .gated_clock(gated_clock));
