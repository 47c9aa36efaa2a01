// BIST's go must never meet a busy engine. The engine's fail flags are cleared only by a go while it
// is idle, so where this holds, that condition could lose its busy term without changing any port.
module mbist_go_check (
  input logic clk,
  input logic scan_en,
  input logic test_mode,
  input logic go,
  input logic busy
);

  always_comb
    assume (!scan_en && !test_mode);

  always @(posedge clk)
    assert (!(go && busy));

endmodule

// cut from the proof, their outputs free
module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

// ports only; tb/clock_gate_formal.v gives the function
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

bind strsort mbist_go_check u_mbist_go_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .test_mode (test_mode),
  .go        (bist_go),
  .busy      (bist_busy)
);
