`timescale 1ns / 1ps

module sequencer_check (
  input logic clk,
  input logic rst,
  input logic cmd_start,
  input logic cmd_bist_start,
  input logic waiting,
  input logic data_enable,

  // events that may open the data gate in LOAD and REFETCH
  input logic fetch_done,
  input logic halt_request,
  input logic axi_read_error,
  input logic axi_write_error,
  input logic fetch_start,
  input logic batch_start,
  input logic bist_go,
  input logic stack_work,
  input logic top_forming,
  input logic issuing,
  input logic tag_valid,
  input logic replay_hold,
  input logic pivot_load,

  // read pipeline
  input logic lane_load,
  input logic class_load
);

  string where;
  int waiting_edges = 0;
  int open_edges = 0;
  int lane_loads = 0;

  initial begin
    where = $sformatf("%m");
    $display("sequencer check in %s", where);
  end

  function automatic void fail(string message);
    $display("BENCH FAIL: sequencer at %0.1f ns in %s: %s", $realtime, where, message);
  endfunction

  // judged from the first reset on
  bit armed = 0;
  logic last_rst = 1'b1;
  logic last_lane_load = 1'b0;

  always @(posedge clk) begin
    logic listed;

    armed = armed | (rst === 1'b1);

    // In LOAD and REFETCH the data gate opens at exactly the edges that the specification lists
    // (section Clock gating), and at those of a reset or a command.
    listed = fetch_done | halt_request | axi_read_error | axi_write_error
             | fetch_start | batch_start | bist_go
             | stack_work | top_forming | issuing | tag_valid | replay_hold | pivot_load;
    if (armed && rst !== 1'b1 && waiting === 1'b1 && !cmd_start && !cmd_bist_start) begin
      waiting_edges++;
      if (data_enable === 1'b1)
        open_edges++;
      if (data_enable !== listed)
        fail($sformatf("data gate enable %b in LOAD or REFETCH where the listed events give %b", data_enable, listed));
    end

    // A lane loads a record only for a count or distribute group, which the next edge classifies.
    if (armed && last_rst !== 1'b1 && rst !== 1'b1) begin
      if (class_load !== last_lane_load)
        fail($sformatf("class load %b one edge after lane load %b", class_load, last_lane_load));
    end
    if (armed && rst !== 1'b1 && lane_load === 1'b1)
      lane_loads++;

    last_rst = rst;
    last_lane_load = lane_load;
  end

  final
    $display("sequencer check %s: %0d edges in LOAD and REFETCH, %0d with the data gate open, %0d lane loads",
             where, waiting_edges, open_edges, lane_loads);

endmodule

// A unit on a gated clock receives no command at an edge that its gate holds back. The gate passes
// an edge when its enable was high in the low phase before it, which is the enable register's
// value ahead of that edge.
module datapath_gate_check (
  input logic       clk,
  input logic       rst,
  input logic       gate_open,
  input logic [3:0] commands
);

  string where;
  int gated_edges = 0;
  int command_edges = 0;
  bit armed = 0;

  initial begin
    where = $sformatf("%m");
    $display("datapath gate check in %s", where);
  end

  always @(posedge clk) begin
    armed = armed | (rst === 1'b1);
    if (armed && rst !== 1'b1) begin
      if (gate_open !== 1'b1)
        gated_edges++;
      if (commands != '0) begin
        command_edges++;
        if (gate_open !== 1'b1)
          $display("BENCH FAIL: datapath gate at %0.1f ns in %s: commands %b (lane, class, group, pivot) at an edge that clk_datapath's gate holds back",
                   $realtime, where, commands);
      end
    end
  end

  final
    $display("datapath gate check %s: %0d edges with a command, %0d edges gated", where, command_edges, gated_edges);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/bound_checks.py adds this file.
bind sequencer sequencer_check u_sequencer_check (
  .clk             (clk),
  .rst             (rst),
  .cmd_start       (cmd_start),
  .cmd_bist_start  (cmd_bist_start),
  .waiting         (state inside {LOAD, REFETCH}),
  .data_enable     (data_enable),
  .fetch_done      (fetch_done),
  .halt_request    (abort | axi_error),
  .axi_read_error  (axi_read_error),
  .axi_write_error (axi_write_error),
  .fetch_start     (fetch_start),
  .batch_start     (batch_start),
  .bist_go         (bist_go),
  .stack_work      ((push_pending != '0) | (refill_stage != '0) | stack_ce | stack_we),
  .top_forming     (top_valid & (top_setup != 2'd2)),
  .issuing         (issue_mode != ISSUE_NONE),
  .tag_valid       (tag_issue.valid | tag_read.valid | tag_character.valid | tag_class.valid),
  .replay_hold     (replay_hold),
  .pivot_load      (pivot_from_capture | pivot_from_snoop),
  .lane_load       (lane_load),
  .class_load      (class_load)
);

bind strsort datapath_gate_check u_datapath_gate_check (
  .clk       (clk),
  .rst       (core_rst),
  .gate_open (root_enable_q[0] | scan_en),
  .commands  ({lane_load, class_load, group_valid, pivot_read})
);
