`timescale 1ns / 1ps

// A gate passes an edge only with its enable high, or with the test enable in scan. The check starts
// once the enable has been seen high, which the core reset forces in every gate.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  string where;
  int edges = 0;
  int held = 0;
  bit armed = 0;

  initial begin
    where = $sformatf("%m");
    $display("clock gate check in %s", where);
  end

  always @(posedge gated_clk) begin
    if (armed)
      edges++;
    if (armed && enable !== 1'b1 && test_enable !== 1'b1)
      $display("BENCH FAIL: clock gate at %0.1f ns in %s: edge passed with enable %b and test enable %b",
               $realtime, where, enable, test_enable);
  end

  always @(posedge clk) begin
    if (armed && enable !== 1'b1 && test_enable !== 1'b1)
      held++;
    armed = armed | (enable === 1'b1);
  end

  final
    $display("clock gate check %s: %0d edges passed, %0d held", where, edges, held);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/bound_checks.py adds this file.
bind clock_gate clock_gate_check u_clock_gate_check (.*);
