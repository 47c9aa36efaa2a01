`timescale 1ns / 1ps

// A macro word changes only at an edge with the wrapper's write enable, and then takes the write
// data. The check reads the model's array, since a word that a read overwrites may never be read
// again before the next write.
module macro_hold_check #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input logic                     clk,
  input logic                     ce,
  input logic                     we,
  input logic [$clog2(DEPTH)-1:0] address,
  input logic [WIDTH-1:0]         wdata,
  input logic [WIDTH-1:0]         memory [DEPTH]
);

  string where;
  int reads = 0;
  int writes = 0;

  initial begin
    where = $sformatf("%m");
    $display("macro check in %s", where);
  end

  logic                     last_ce = 1'b0;
  logic                     last_we;
  logic [$clog2(DEPTH)-1:0] last_address;
  logic [WIDTH-1:0]         last_wdata;
  logic [WIDTH-1:0]         last_word;

  always @(posedge clk) begin
    if (last_ce === 1'b1 && last_we === 1'b0) begin
      reads++;
      if (memory[last_address] !== last_word)
        $display("BENCH FAIL: macro at %0.1f ns in %s: word %0d changed from %h to %h by a read", $realtime,
                 where, last_address, last_word, memory[last_address]);
    end else if (last_ce === 1'b1 && last_we === 1'b1) begin
      writes++;
      if (memory[last_address] !== last_wdata)
        $display("BENCH FAIL: macro at %0.1f ns in %s: word %0d holds %h after a write of %h", $realtime,
                 where, last_address, memory[last_address], last_wdata);
    end

    last_ce = ce;
    last_we = we;
    last_address = address;
    last_wdata = wdata;
    last_word = memory[address];
  end

  final
    $display("macro check %s: %0d reads, %0d writes", where, reads, writes);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/bound_checks.py adds this file.
bind sram_32x46 macro_hold_check #(
  .WIDTH(46),
  .DEPTH(32)
) u_macro_hold_check (
  .clk     (clk),
  .ce      (ce),
  .we      (we),
  .address (addr),
  .wdata   (wdata),
  .memory  (u_macro.mem)
);

bind sram_256x128 macro_hold_check #(
  .WIDTH(128),
  .DEPTH(256)
) u_macro_hold_check (
  .clk     (clk),
  .ce      (ce),
  .we      (we),
  .address (row),
  .wdata   (wdata),
  .memory  (u_macro.mem)
);
