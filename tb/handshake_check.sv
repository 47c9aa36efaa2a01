`timescale 1ns / 1ps

module handshake_check #(
  parameter int WIDTH = 1
) (
  input logic             src_clk,
  input logic             src_rst,
  input logic             launch,
  input logic             acknowledge,
  input logic             busy_q,
  input logic [WIDTH-1:0] held_data,
  input logic             dst_clk,
  input logic             dst_rst,
  input logic             request,
  input logic [WIDTH-1:0] dst_data
);

  string where;
  int launches = 0;
  int held_cycles = 0;
  int requests = 0;
  int acknowledges = 0;
  int answered = 0;

  initial begin
    where = $sformatf("%m");
    $display("handshake check in %s", where);
  end

  function automatic void fail(string message);
    $display("BENCH FAIL: handshake at %0.1f ns in %s: %s", $realtime, where, message);
  endfunction

  // source side
  // Each check compares the value before this edge with the one before the last edge, so a
  // register may change only where the last edge had a reason to load it. A side is judged from
  // its first reset on.
  bit               src_armed = 0;
  logic             last_busy = 1'b0;
  logic             last_launch = 1'b0;
  logic             last_src_rst = 1'b1;
  logic [WIDTH-1:0] last_held;

  always @(posedge src_clk) begin
    if (src_armed && !last_src_rst && last_busy && !last_launch) begin
      held_cycles++;
      if (held_data !== last_held)
        fail($sformatf("held data changed from %h to %h while the crossing was busy", last_held, held_data));
    end

    // an acknowledge answers a request that the destination took since the last reset
    if (src_rst === 1'b1) begin
      answered = requests;
    end else if (src_armed && acknowledge === 1'b1) begin
      if (answered >= requests)
        fail($sformatf("acknowledge with every one of %0d requests answered", requests));
      answered++;
      acknowledges++;
    end
    if (src_armed && src_rst !== 1'b1 && launch === 1'b1)
      launches++;
    if (src_rst === 1'b1)
      src_armed = 1;

    last_busy = busy_q;
    last_launch = launch;
    last_src_rst = src_rst;
    last_held = held_data;
  end

  // destination side
  bit               dst_armed = 0;
  logic             last_request = 1'b0;
  logic             last_dst_rst = 1'b1;
  logic [WIDTH-1:0] last_dst_data;

  always @(posedge dst_clk) begin
    if (dst_armed && !last_dst_rst && !last_request && dst_data !== last_dst_data)
      fail($sformatf("destination data changed from %h to %h without a request", last_dst_data, dst_data));
    if (dst_armed && dst_rst !== 1'b1 && request === 1'b1)
      requests++;
    if (dst_rst === 1'b1)
      dst_armed = 1;

    last_request = request;
    last_dst_rst = dst_rst;
    last_dst_data = dst_data;
  end

  final
    $display("handshake check %s: %0d launches, %0d held cycles, %0d requests, %0d acknowledges",
             where, launches, held_cycles, requests, acknowledges);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/bound_checks.py adds this file.
bind handshake handshake_check #(.WIDTH(WIDTH)) u_handshake_check (.*);
