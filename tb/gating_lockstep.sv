`timescale 1ns / 1ps

`define OUTPUTS(scope) { \
  scope.m_axi_arid, scope.m_axi_araddr, scope.m_axi_arlen, scope.m_axi_arsize, scope.m_axi_arburst, \
  scope.m_axi_arvalid, scope.m_axi_rready, scope.m_axi_awid, scope.m_axi_awaddr, scope.m_axi_awlen, \
  scope.m_axi_awsize, scope.m_axi_awburst, scope.m_axi_awvalid, scope.m_axi_wdata, scope.m_axi_wstrb, \
  scope.m_axi_wlast, scope.m_axi_wvalid, scope.m_axi_bready, scope.s_ahb_hreadyout, scope.s_ahb_hrdata, \
  scope.s_ahb_hresp, scope.irq, scope.scan_out}

module gating_lockstep
  import strsort_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   hclk,
  input logic                   hresetn,
  input logic                   checks_on,
  input logic                   m_axi_arready,
  input logic [AXI_ID_W-1:0]    m_axi_rid,
  input logic [AXI_DATA_W-1:0]  m_axi_rdata,
  input logic [1:0]             m_axi_rresp,
  input logic                   m_axi_rlast,
  input logic                   m_axi_rvalid,
  input logic                   m_axi_awready,
  input logic                   m_axi_wready,
  input logic [AXI_ID_W-1:0]    m_axi_bid,
  input logic [1:0]             m_axi_bresp,
  input logic                   m_axi_bvalid,
  input logic                   s_ahb_hsel,
  input logic [11:0]            s_ahb_haddr,
  input logic [1:0]             s_ahb_htrans,
  input logic                   s_ahb_hwrite,
  input logic [2:0]             s_ahb_hsize,
  input logic [31:0]            s_ahb_hwdata,
  input logic                   s_ahb_hready,
  input logic                   test_mode,
  input logic                   scan_en,
  input logic [SCAN_CHAINS-1:0] scan_in
);

  // The frozen RTL runs beside the design on the same inputs, and every output must match at
  // every edge of either clock once the first reset is over.
  logic [AXI_ID_W-1:0]    m_axi_arid;
  logic [ADDR_W-1:0]      m_axi_araddr;
  logic [7:0]             m_axi_arlen;
  logic [2:0]             m_axi_arsize;
  logic [1:0]             m_axi_arburst;
  logic                   m_axi_arvalid;
  logic                   m_axi_rready;
  logic [AXI_ID_W-1:0]    m_axi_awid;
  logic [ADDR_W-1:0]      m_axi_awaddr;
  logic [7:0]             m_axi_awlen;
  logic [2:0]             m_axi_awsize;
  logic [1:0]             m_axi_awburst;
  logic                   m_axi_awvalid;
  logic [AXI_DATA_W-1:0]  m_axi_wdata;
  logic [31:0]            m_axi_wstrb;
  logic                   m_axi_wlast;
  logic                   m_axi_wvalid;
  logic                   m_axi_bready;
  logic                   s_ahb_hreadyout;
  logic [31:0]            s_ahb_hrdata;
  logic                   s_ahb_hresp;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  frozen_strsort frozen (.*);

  // gate enables of the design
  logic       data_enable;
  logic       event_enable;
  logic       loader_enable;
  logic [3:0] slot_enable;

  assign data_enable = strsort_tb.dut.u_sequencer.data_enable;
  assign event_enable = strsort_tb.dut.u_refetch_unit.event_enable;
  assign loader_enable = strsort_tb.dut.root_enable_q[4];
  assign slot_enable[0] = strsort_tb.dut.u_refetch_unit.g_item[0].slot_push | strsort_tb.dut.core_rst;
  assign slot_enable[1] = strsort_tb.dut.u_refetch_unit.g_item[1].slot_push | strsort_tb.dut.core_rst;
  assign slot_enable[2] = strsort_tb.dut.u_refetch_unit.g_item[2].slot_push | strsort_tb.dut.core_rst;
  assign slot_enable[3] = strsort_tb.dut.u_refetch_unit.g_item[3].slot_push | strsort_tb.dut.core_rst;

  longint edges = 0;
  longint data_off = 0;
  longint slot_off = 0;
  longint event_off = 0;
  longint loader_off = 0;

  initial
    $display("gating lockstep in %m");

  function automatic void differ(string clock);
    $fatal(1, "BENCH FAIL: gating lockstep at %0.1f ns: outputs differ from the frozen RTL at a %s edge", $realtime, clock);
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      edges++;
      if (`OUTPUTS(strsort_tb.dut) !== `OUTPUTS(frozen))
        differ("clk");

      // edges that each gate held off
      data_off += longint'(!data_enable);
      slot_off += longint'(slot_enable == '0);
      event_off += longint'(!event_enable);
      loader_off += longint'(!loader_enable);
    end
  end

  always @(posedge hclk)
    if (checks_on && `OUTPUTS(strsort_tb.dut) !== `OUTPUTS(frozen))
      differ("hclk");

  final
    $display("gating lockstep: %0d clk edges, gated off at %0d (sequencer data), %0d (all item slots), %0d (fetch events), %0d (loader)",
             edges, data_off, slot_off, event_off, loader_off);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/gating_check.py adds this file.
bind strsort_tb gating_lockstep u_gating_lockstep (.*);
