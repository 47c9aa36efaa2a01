module read_aligner
  import strsort_pkg::*;
(
  input  logic                            clk,
  input  logic [8*RECORD_W-1:0]           bank_rdata,

  // sweep groups
  input  logic                            buffer,
  input  logic [1:0]                      rotate,
  output logic [LANES-1:0][RECORD_W-1:0]  lane_record,

  // pivot records
  input  logic                            pivot_read,
  input  logic [2:0][1:0]                 pivot_bank,
  input  logic [DEPTH_W-1:0]              depth,
  output logic [2:0][7:0]                 pivot_char
);

  logic [3:0][RECORD_W-1:0] source;

  // source buffer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      source[b] = buffer ? bank_rdata[(b+4)*RECORD_W +: RECORD_W]
                         : bank_rdata[b*RECORD_W +: RECORD_W];
    end
  end

  // lane k takes record index + k, which lies in bank (index + k) mod 4
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_record[k] = source[2'(rotate + 2'(k))];
    end
  end

  // pivot characters
  // The pivot records and the depth are registered as read, and each depth character is
  // selected from the registers, so that the SRAM read cycle ends at a register.
  logic [2:0][63:0]          pivot_prefix;
  logic [2:0][DEPTH_W-1:0]   pivot_length;
  logic [DEPTH_W-1:0]        pivot_depth;

  always_ff @(posedge clk) begin
    if (pivot_read) begin
      for (int j = 0; j < 3; j++) begin
        pivot_prefix[j] <= source[pivot_bank[j]][127:64];
        pivot_length[j] <= source[pivot_bank[j]][23:0];
      end
      pivot_depth <= depth;
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [7:0] window_byte;
      window_byte = '0;
      for (int k = 0; k < 8; k++) begin
        if (pivot_depth[2:0] == 3'(k)) begin
          window_byte = pivot_prefix[j][8*k +: 8];
        end
      end
      pivot_char[j] = (pivot_depth < pivot_length[j]) ? window_byte : 8'd0;
    end
  end

endmodule
