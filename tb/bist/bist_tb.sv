`timescale 1ns / 1ps

module bist_tb;
  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_OFFSET = 0.37;
  localparam int RESET_CYCLES = 32;
  localparam int HRESET_CYCLES = 8;
  localparam int MARCH_CYCLES = 2880;
  localparam int RUN_LIMIT = 3 * MARCH_CYCLES;
  localparam int BUSY_POLLS = 50;
  localparam real WATCHDOG_NS = 40000.0;

  localparam logic [11:0] BIST_CONTROL = 12'h020;
  localparam logic [11:0] BIST_STATUS = 12'h024;
  localparam logic [2:0] WORD = 3'b010;
  localparam int OKAY = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         m_axi_arvalid;
  logic         m_axi_awvalid;
  logic         m_axi_wvalid;
  logic         m_axi_rready;
  logic         m_axi_bready;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [5:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;

  logic         s_ahb_hsel;
  logic [11:0]  s_ahb_haddr;
  logic [1:0]   s_ahb_htrans;
  logic         s_ahb_hwrite;
  logic [2:0]   s_ahb_hsize;
  logic [31:0]  s_ahb_hwdata;
  logic         s_ahb_hready;
  logic         s_ahb_hreadyout;
  logic [31:0]  s_ahb_hrdata;
  logic         s_ahb_hresp;
  logic         irq;
  logic [15:0]  scan_out;

  // AXI without traffic, test logic off
  strsort dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b0),
    .m_axi_rid       (6'd0),
    .m_axi_rdata     (256'd0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b0),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b0),
    .m_axi_bid       (6'd0),
    .m_axi_bresp     (2'd0),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (m_axi_bready),
    .s_ahb_hsel      (s_ahb_hsel),
    .s_ahb_haddr     (s_ahb_haddr),
    .s_ahb_htrans    (s_ahb_htrans),
    .s_ahb_hwrite    (s_ahb_hwrite),
    .s_ahb_hsize     (s_ahb_hsize),
    .s_ahb_hwdata    (s_ahb_hwdata),
    .s_ahb_hready    (s_ahb_hready),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .s_ahb_hresp     (s_ahb_hresp),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hsel      (s_ahb_hsel),
    .haddr     (s_ahb_haddr),
    .htrans    (s_ahb_htrans),
    .hwrite    (s_ahb_hwrite),
    .hsize     (s_ahb_hsize),
    .hwdata    (s_ahb_hwdata),
    .hready    (s_ahb_hready),
    .hreadyout (s_ahb_hreadyout),
    .hrdata    (s_ahb_hrdata),
    .hresp     (s_ahb_hresp)
  );

  integer results;
  string results_path;
  longint cycle = 0;

  // clocks
  initial begin
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      begin
        #(HCLK_OFFSET);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    $fdisplay(results, "timeout %0d", cycle);
    $fclose(results);
    $finish;
  end

  task automatic read_bist_status(output logic [31:0] data);
    ahb.transfer(0, BIST_STATUS, '0, WORD, OKAY, data);
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      read_bist_status(data);
      polls++;
    end while (data[0] !== 1'b0 && polls < BUSY_POLLS);
    $fdisplay(results, "idle %s %0d %h", what, polls, data);
  endtask

  // one March C- run from BIST START to DONE
  task automatic march(bit invert);
    logic [31:0] data;
    logic [31:0] unused;
    longint start;
    ahb.transfer(1, BIST_CONTROL, {30'h0, invert, 1'b1}, WORD, OKAY, unused);
    start = cycle;
    do
      read_bist_status(data);
    while (data[1] !== 1'b1 && cycle - start < RUN_LIMIT);
    $fdisplay(results, "run %0d %h %0d %0d", invert, data, cycle - start, ahb.last_refused);
  endtask

  // Both resets are low from the start and overlap, each longer than the specification's minimum.
  // rst_n rises between clk edges and hresetn one nanosecond after an hclk edge, as the fabric
  // releases it.
  initial begin
    if (!$value$plusargs("results=%s", results_path))
      results_path = "bist.txt";
    results = $fopen(results_path, "w");
    fork
      #(RESET_CYCLES * CLK_PERIOD + 0.13) rst_n = 1'b1;
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        #(1.0) hresetn = 1'b1;
      end
    join

    wait_not_busy("reset");
    march(0);
    wait_not_busy("run0");
    march(1);
    wait_not_busy("run1");

    $fdisplay(results, "ahb %0d", ahb.errors);
    $fdisplay(results, "done");
    $fclose(results);
    $finish;
  end
endmodule
