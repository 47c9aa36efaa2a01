module reset_sync (
  input  logic clk,
  input  logic reset_in,
  output logic rst
);

  // no reset of its own, so assertion is synchronized as well and takes two edges
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_in;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
