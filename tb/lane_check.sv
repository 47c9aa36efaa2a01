`timescale 1ns / 1ps

// A lane passes its record on unchanged, with the class of its depth character against the pivot.
// The character reads as 0 at or beyond the record's length.
module lane_check
  import strsort_pkg::*;
(
  input logic                clk,
  input logic                load_class,
  input logic [RECORD_W-1:0] record_character,
  input logic [DEPTH_W-1:0]  depth_character,
  input logic [7:0]          pivot,
  input logic [RECORD_W-1:0] record_out,
  input logic [2:0]          class_out
);

  string where;
  int classified = 0;
  int known_length = 0;

  initial begin
    where = $sformatf("%m");
    $display("lane check in %s", where);
  end

  logic                last_load = 1'b0;
  logic [RECORD_W-1:0] last_record;
  logic [2:0]          last_class;

  always @(posedge clk) begin
    logic [7:0] character;

    if (last_load === 1'b1) begin
      classified++;
      if (record_out !== last_record)
        $display("BENCH FAIL: lane at %0.1f ns in %s: record out %h, classified %h", $realtime, where,
                 record_out, last_record);
      if (class_out !== last_class)
        $display("BENCH FAIL: lane at %0.1f ns in %s: class %b, expected %b", $realtime, where, class_out,
                 last_class);
    end

    character = depth_character >= record_character[23:0]
                ? 8'd0 : record_character[64 + 8 * depth_character[2:0] +: 8];
    last_load = load_class;
    last_record = record_character;
    last_class = {character > pivot, character == pivot, character < pivot};
    if (load_class === 1'b1 && record_character[23:0] != '1)
      known_length++;
  end

  final
    $display("lane check %s: %0d records classified, %0d with a known length", where, classified, known_length);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/bound_checks.py adds this file.
bind partition_lane lane_check u_lane_check (.*);
