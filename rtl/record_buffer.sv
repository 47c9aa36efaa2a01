module record_buffer
  import strsort_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  // sweep reads
  input  logic [3:0]                      sweep_rd_en,
  input  logic                            sweep_rd_buffer,
  input  logic [3:0][ROW_W-1:0]           sweep_rd_row,

  // compactor writes
  input  logic [3:0]                      write_en,
  input  logic                            write_buffer,
  input  logic [3:0][ROW_W-1:0]           write_row,
  input  logic [3:0][RECORD_W-1:0]        write_data,

  // fetch unit
  input  logic                            fetch_rd_en,
  input  logic                            fetch_rd_buffer,
  input  logic [INDEX_W-1:0]              fetch_rd_index,
  output logic [RECORD_W-1:0]             fetch_rd_data,
  input  logic                            fetch_wr_en,
  input  logic                            fetch_wr_buffer,
  input  logic [INDEX_W-1:0]              fetch_wr_index,
  input  logic [RECORD_W-1:0]             fetch_wr_record,

  // memory bist
  input  logic                            bist_active,
  input  logic                            bist_ce,
  input  logic                            bist_we,
  input  logic [ROW_W-1:0]                bist_row,
  input  logic [RECORD_W-1:0]             bist_wdata,

  output logic [8*RECORD_W-1:0]           bank_rdata
);

  logic [7:0]                 bank_clk;
  logic [7:0]                 bank_ce;
  logic [7:0]                 bank_we;
  logic [7:0][ROW_W-1:0]      bank_row;
  logic [7:0][RECORD_W-1:0]   bank_wdata;

  // port multiplexers, bank m holds buffer m / 4 and records with index mod 4 = m mod 4
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic buffer;
      logic [1:0] bank;
      logic sweep_hit;
      logic write_hit;
      logic fetch_write_hit;
      logic fetch_read_hit;

      buffer = m >= 4;
      bank = 2'(m);
      sweep_hit = sweep_rd_en[bank] & (sweep_rd_buffer == buffer);
      write_hit = write_en[bank] & (write_buffer == buffer);
      fetch_write_hit = fetch_wr_en & (fetch_wr_buffer == buffer) & (fetch_wr_index[1:0] == bank);
      fetch_read_hit = fetch_rd_en & (fetch_rd_buffer == buffer) & (fetch_rd_index[1:0] == bank);

      if (bist_active) begin
        bank_ce[m] = bist_ce;
        bank_we[m] = bist_we;
        bank_row[m] = bist_row;
        bank_wdata[m] = bist_wdata;
      end else begin
        bank_ce[m] = sweep_hit | write_hit | fetch_write_hit | fetch_read_hit;
        bank_we[m] = write_hit | fetch_write_hit;
        if (write_hit) begin
          bank_row[m] = write_row[bank];
        end else if (fetch_write_hit) begin
          bank_row[m] = fetch_wr_index[INDEX_W-1:2];
        end else if (fetch_read_hit) begin
          bank_row[m] = fetch_rd_index[INDEX_W-1:2];
        end else begin
          bank_row[m] = sweep_rd_row[bank];
        end
        bank_wdata[m] = write_hit ? write_data[bank] : fetch_wr_record;
      end
    end
  end

  // fetch read data
  logic [2:0] fetch_read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_read_bank <= '0;
    end else if (fetch_rd_en) begin
      fetch_read_bank <= {fetch_rd_buffer, fetch_rd_index[1:0]};
    end
  end

  assign fetch_rd_data = bank_rdata[fetch_read_bank*RECORD_W +: RECORD_W];

  // banks
  clock_gate gate_a0 (
    .clk         (clk),
    .enable      (bank_ce[0] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[0])
  );

  sram_256x128 bank_a0 (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .row   (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0*RECORD_W +: RECORD_W])
  );

  clock_gate gate_a1 (
    .clk         (clk),
    .enable      (bank_ce[1] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[1])
  );

  sram_256x128 bank_a1 (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .row   (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1*RECORD_W +: RECORD_W])
  );

  clock_gate gate_a2 (
    .clk         (clk),
    .enable      (bank_ce[2] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[2])
  );

  sram_256x128 bank_a2 (
    .clk   (bank_clk[2]),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .row   (bank_row[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2*RECORD_W +: RECORD_W])
  );

  clock_gate gate_a3 (
    .clk         (clk),
    .enable      (bank_ce[3] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[3])
  );

  sram_256x128 bank_a3 (
    .clk   (bank_clk[3]),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .row   (bank_row[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3*RECORD_W +: RECORD_W])
  );

  clock_gate gate_b0 (
    .clk         (clk),
    .enable      (bank_ce[4] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[4])
  );

  sram_256x128 bank_b0 (
    .clk   (bank_clk[4]),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .row   (bank_row[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4*RECORD_W +: RECORD_W])
  );

  clock_gate gate_b1 (
    .clk         (clk),
    .enable      (bank_ce[5] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[5])
  );

  sram_256x128 bank_b1 (
    .clk   (bank_clk[5]),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .row   (bank_row[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5*RECORD_W +: RECORD_W])
  );

  clock_gate gate_b2 (
    .clk         (clk),
    .enable      (bank_ce[6] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[6])
  );

  sram_256x128 bank_b2 (
    .clk   (bank_clk[6]),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .row   (bank_row[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6*RECORD_W +: RECORD_W])
  );

  clock_gate gate_b3 (
    .clk         (clk),
    .enable      (bank_ce[7] | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[7])
  );

  sram_256x128 bank_b3 (
    .clk   (bank_clk[7]),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .row   (bank_row[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7*RECORD_W +: RECORD_W])
  );

endmodule
