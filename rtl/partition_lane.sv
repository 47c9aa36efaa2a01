module partition_lane
  import strsort_pkg::*;
(
  input  logic                 clk,

  // character stage
  input  logic                 load_character,
  input  logic [RECORD_W-1:0]  record_in,
  input  logic [DEPTH_W-1:0]   depth,

  // classification stage
  input  logic                 load_class,
  input  logic [7:0]           pivot,
  output logic [RECORD_W-1:0]  record_out,
  output logic [2:0]           class_out
);

  // The character stage only registers the aligned record and the depth, so that the SRAM read
  // cycle ends at a register. The depth character is selected in the classification stage.
  logic [RECORD_W-1:0] record_character;
  logic [DEPTH_W-1:0]  depth_character;
  logic [7:0]          window_byte;
  logic                past_end;
  logic [7:0]          character;

  always_ff @(posedge clk) begin
    if (load_character) begin
      record_character <= record_in;
      depth_character <= depth;
    end
  end

  // depth character, zero at or past the terminator
  always_comb begin
    window_byte = '0;
    for (int k = 0; k < 8; k++) begin
      if (depth_character[2:0] == 3'(k)) begin
        window_byte = record_character[64+8*k +: 8];
      end
    end
  end

  assign past_end = depth_character >= record_character[23:0];
  assign character = past_end ? 8'd0 : window_byte;

  // one-hot class: less, equal, greater
  always_ff @(posedge clk) begin
    if (load_class) begin
      record_out <= record_character;
      class_out <= {character > pivot, character == pivot, character < pivot};
    end
  end

endmodule
