`timescale 1ps/1ps

module four_state_tb;
  localparam CONTROLS = 24;
  localparam CLK_PERIOD = 1000;
  localparam HCLK_PERIOD = 4000;
  localparam HCLK_OFFSET = 370;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  wire m_axi_arvalid;
  wire m_axi_awvalid;
  wire m_axi_wvalid;
  wire m_axi_rready;
  wire m_axi_bready;
  wire s_ahb_hreadyout;
  wire s_ahb_hresp;
  wire irq;
  wire [15:0] scan_out;

  wire [5:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [5:0] m_axi_awid;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire [255:0] m_axi_wdata;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire [31:0] s_ahb_hrdata;

  // AXI without traffic, AHB idle, test logic off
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
    .s_ahb_hsel      (1'b0),
    .s_ahb_haddr     (12'd0),
    .s_ahb_htrans    (2'd0),
    .s_ahb_hwrite    (1'b0),
    .s_ahb_hsize     (3'd2),
    .s_ahb_hwdata    (32'd0),
    .s_ahb_hready    (1'b1),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .s_ahb_hresp     (s_ahb_hresp),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  wire [CONTROLS-1:0] control = {scan_out, irq, s_ahb_hresp, s_ahb_hreadyout, m_axi_bready,
                                 m_axi_rready, m_axi_wvalid, m_axi_awvalid, m_axi_arvalid};
  wire [438:0] payload = {
    m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_awid, m_axi_awaddr,
    m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_wdata, m_axi_wstrb, m_axi_wlast, s_ahb_hrdata};
  integer payload_unknown;
  string names [CONTROLS];
  integer first_unknown [CONTROLS];
  integer unknown [CONTROLS];
  integer samples;
  integer reset_cycles;
  integer hreset_cycles;
  integer cycles;
  integer results;
  reg [8*256-1:0] results_path;
  time check_start;
  integer index;

  initial begin
    names[0] = "m_axi_arvalid";
    names[1] = "m_axi_awvalid";
    names[2] = "m_axi_wvalid";
    names[3] = "m_axi_rready";
    names[4] = "m_axi_bready";
    names[5] = "s_ahb_hreadyout";
    names[6] = "s_ahb_hresp";
    names[7] = "irq";
    for (index = 0; index < 16; index = index + 1)
      names[8 + index] = $sformatf("scan_out[%0d]", index);
  end

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #HCLK_OFFSET;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Both resets are low from the start. rst_n rises between clk edges, because the
  // synchronizers take it asynchronously, and hresetn rises just after an hclk edge, as the
  // fabric releases it.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 32;
    if (!$value$plusargs("hreset_cycles=%d", hreset_cycles)) hreset_cycles = 8;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1200;
    if (!$value$plusargs("results=%s", results_path)) results_path = "four_state.txt";
    fork
      #(reset_cycles * CLK_PERIOD + 130) rst_n = 1'b1;
      #(HCLK_OFFSET + hreset_cycles * HCLK_PERIOD + 200) hresetn = 1'b1;
    join
    check_start = $time;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = -1;
      unknown[index] = 0;
    end
    samples = 0;
    repeat (cycles) begin
      @(negedge clk);
      #(CLK_PERIOD / 4);
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1)
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          if (first_unknown[index] < 0) first_unknown[index] = $time;
          unknown[index] = unknown[index] + 1;
        end
    end

    payload_unknown = 0;
    for (index = 0; index < $bits(payload); index = index + 1)
      if (payload[index] === 1'bx || payload[index] === 1'bz) payload_unknown = payload_unknown + 1;

    // name, first unknown time in ps or -1, unknown samples, samples
    results = $fopen(results_path, "w");
    $fdisplay(results, "start %0d", check_start);
    $fdisplay(results, "payload %0d %0d", payload_unknown, $bits(payload));
    for (index = 0; index < CONTROLS; index = index + 1)
      $fdisplay(results, "%s %0d %0d %0d", names[index], first_unknown[index], unknown[index], samples);
    $fdisplay(results, "done");
    $fclose(results);
    $finish;
  end
endmodule
