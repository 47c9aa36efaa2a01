`timescale 1ns / 1ps

// The class counts that the sequencer takes at counts_done are those of the last count sweep, so
// they change only at an edge with a count group.
module compactor_check
  import strsort_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               count_group,
  input logic [COUNT_W-1:0] count_less,
  input logic [COUNT_W-1:0] count_equal,
  input logic [COUNT_W-1:0] count_greater
);

  string where;
  int count_groups = 0;
  int held = 0;

  initial begin
    where = $sformatf("%m");
    $display("compactor check in %s", where);
  end

  bit                       armed = 0;
  logic                     last_rst = 1'b1;
  logic                     last_count_group = 1'b0;
  logic [2:0][COUNT_W-1:0]  last_counts;

  always @(posedge clk) begin
    if (armed && last_rst !== 1'b1) begin
      if (last_count_group === 1'b1) begin
        count_groups++;
      end else begin
        held++;
        if ({count_greater, count_equal, count_less} !== last_counts)
          $display("BENCH FAIL: compactor at %0.1f ns in %s: class counts changed from %h to %h without a count group",
                   $realtime, where, last_counts, {count_greater, count_equal, count_less});
      end
    end
    armed = armed | (rst === 1'b1);
    last_rst = rst;
    last_count_group = count_group;
    last_counts = {count_greater, count_equal, count_less};
  end

  final
    $display("compactor check %s: %0d count groups, %0d edges held", where, count_groups, held);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/bound_checks.py adds this file.
bind write_compactor compactor_check u_compactor_check (.*);
