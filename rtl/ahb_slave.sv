module ahb_slave (
  input  logic        clk,
  input  logic        rst,

  // ahb-lite
  // haddr[1:0] and htrans[0] are not used, because every access is a word and
  // seq and nonseq transfers are served alike
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // register side
  output logic [9:0]  address_word,
  input  logic        slow_write,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  input  logic        write_refused
);

  // address phase
  logic       transfer;
  logic       size_ok;

  assign transfer = hsel & hready & htrans[1];
  assign size_ok = hsize == 3'b010;
  assign address_word = haddr[11:2];

  // response state in the output flops: ready (1,0), wait (0,0), first error cycle (0,1),
  // second error cycle (1,1)
  logic hreadyout_q;
  logic hresp_q;
  logic waiting;
  logic write_pending;

  assign waiting = ~hreadyout_q & ~hresp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_pending <= 1'b0;
      write_word <= '0;
      hrdata <= '0;
    end else begin
      write_pending <= 1'b0;

      if (waiting) begin
        hreadyout_q <= ~write_refused;
        hresp_q <= write_refused;
      end else if (~hreadyout_q) begin
        hreadyout_q <= 1'b1;
      end else if (transfer) begin
        if (~size_ok) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
        end else begin
          hresp_q <= 1'b0;
          if (hwrite) begin
            write_pending <= 1'b1;
            write_word <= address_word;
            hreadyout_q <= ~slow_write;
          end else begin
            hrdata <= read_data;
          end
        end
      end else begin
        hresp_q <= 1'b0;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // the write commits at the end of the first data-phase cycle in every case
  assign write_enable = write_pending;
  assign write_data = hwdata;

endmodule
