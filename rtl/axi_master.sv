module axi_master
  import strsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // pointer bursts
  input  logic                  ptr_ar_valid,
  output logic                  ptr_ar_ready,
  input  logic [ADDR_W-1:0]     ptr_ar_addr,
  input  logic [7:0]            ptr_ar_len,

  // string reads
  input  logic                  fetch_ar_valid,
  output logic                  fetch_ar_ready,
  input  logic [AXI_ID_W-1:0]   fetch_ar_id,
  input  logic [ADDR_W-1:0]     fetch_ar_addr,
  input  logic [7:0]            fetch_ar_len,

  // pointer writes
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [ADDR_W-1:0]     write_addr,
  input  logic [AXI_DATA_W-1:0] write_data,
  input  logic [31:0]           write_strb,

  // read data, routed by id
  output logic                  r_ptr_valid,
  output logic                  r_fetch_valid,
  output logic [AXI_ID_W-1:0]   r_id,
  output logic [AXI_DATA_W-1:0] r_data,
  output logic                  r_last,
  output logic                  r_error,

  // write responses
  output logic                  b_valid,

  // status
  output logic                  axi_idle,
  output logic                  axi_error,
  output logic                  axi_read_error,
  output logic                  axi_write_error,

  output logic [AXI_ID_W-1:0]   m_axi_arid,
  output logic [ADDR_W-1:0]     m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [AXI_ID_W-1:0]   m_axi_rid,
  input  logic [AXI_DATA_W-1:0] m_axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            m_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  output logic [AXI_ID_W-1:0]   m_axi_awid,
  output logic [ADDR_W-1:0]     m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [AXI_DATA_W-1:0] m_axi_wdata,
  output logic [31:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [AXI_ID_W-1:0]   m_axi_bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            m_axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready
);

  localparam logic [2:0] SIZE_32_BYTES = 3'b101;
  localparam logic [1:0] BURST_INCR = 2'b01;

  // fixed fields
  assign m_axi_arsize = SIZE_32_BYTES;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_awid = AXI_ID_W'(WRITE_ID);
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = SIZE_32_BYTES;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_wlast = 1'b1;

  // read address slice
  logic                ar_skid_valid;
  logic [AXI_ID_W-1:0] ar_skid_id;
  logic [ADDR_W-1:0]   ar_skid_addr;
  logic [7:0]          ar_skid_len;
  logic                ar_port_free;
  logic                ptr_ar_fire;
  logic                fetch_ar_fire;
  logic                ar_in_fire;
  logic [AXI_ID_W-1:0] ar_in_id;
  logic [ADDR_W-1:0]   ar_in_addr;
  logic [7:0]          ar_in_len;
  logic                ar_skid_next;
  logic                ar_clock_enable;
  logic                ar_clk;

  assign ar_port_free = ~m_axi_arvalid | m_axi_arready;
  assign ptr_ar_fire = ptr_ar_valid & ptr_ar_ready;
  assign fetch_ar_fire = fetch_ar_valid & fetch_ar_ready;
  assign ar_in_fire = ptr_ar_fire | fetch_ar_fire;
  assign ar_in_id = ptr_ar_ready ? AXI_ID_W'(POINTER_ID) : fetch_ar_id;
  assign ar_in_addr = ptr_ar_ready ? ptr_ar_addr : fetch_ar_addr;
  assign ar_in_len = ptr_ar_ready ? ptr_ar_len : fetch_ar_len;
  assign ar_skid_next = ~ar_port_free & (ar_skid_valid | ar_in_fire);
  assign ar_clock_enable = ar_in_fire | (ar_port_free & ar_skid_valid) | rst;

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      ar_skid_valid <= ar_skid_next;
      if (ar_port_free) begin
        m_axi_arvalid <= ar_skid_valid | ar_in_fire;
      end
    end
  end

  always_ff @(posedge ar_clk) begin
    if (rst) begin
      m_axi_arid <= '0;
      m_axi_araddr <= '0;
      m_axi_arlen <= '0;
    end else if (ar_port_free) begin
      m_axi_arid <= ar_skid_valid ? ar_skid_id : ar_in_id;
      m_axi_araddr <= ar_skid_valid ? ar_skid_addr : ar_in_addr;
      m_axi_arlen <= ar_skid_valid ? ar_skid_len : ar_in_len;
    end else if (ar_in_fire) begin
      ar_skid_id <= ar_in_id;
      ar_skid_addr <= ar_in_addr;
      ar_skid_len <= ar_in_len;
    end
  end

  // pointer bursts win, so a burst waits at most one string read
  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_ar_ready <= 1'b0;
      fetch_ar_ready <= 1'b0;
    end else begin
      ptr_ar_ready <= ~ar_skid_next & ptr_ar_valid & ~ptr_ar_fire;
      fetch_ar_ready <= ~ar_skid_next & ~(ptr_ar_valid & ~ptr_ar_fire);
    end
  end

  // write address and data slices
  logic                  aw_skid_valid;
  logic [ADDR_W-1:0]     aw_skid_addr;
  logic                  aw_port_free;
  logic                  aw_skid_next;
  logic                  aw_clock_enable;
  logic                  aw_clk;
  logic                  w_skid_valid;
  logic [AXI_DATA_W-1:0] w_skid_data;
  logic [31:0]           w_skid_strb;
  logic                  w_port_free;
  logic                  w_skid_next;
  logic                  w_clock_enable;
  logic                  w_clk;
  logic                  write_fire;

  assign write_fire = write_valid & write_ready;
  assign aw_port_free = ~m_axi_awvalid | m_axi_awready;
  assign w_port_free = ~m_axi_wvalid | m_axi_wready;
  assign aw_skid_next = ~aw_port_free & (aw_skid_valid | write_fire);
  assign w_skid_next = ~w_port_free & (w_skid_valid | write_fire);
  assign aw_clock_enable = write_fire | (aw_port_free & aw_skid_valid) | rst;
  assign w_clock_enable = write_fire | (w_port_free & w_skid_valid) | rst;

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (aw_clk)
  );

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      aw_skid_valid <= aw_skid_next;
      w_skid_valid <= w_skid_next;
      if (aw_port_free) begin
        m_axi_awvalid <= aw_skid_valid | write_fire;
      end
      if (w_port_free) begin
        m_axi_wvalid <= w_skid_valid | write_fire;
      end
      write_ready <= ~aw_skid_next & ~w_skid_next;
    end
  end

  always_ff @(posedge aw_clk) begin
    if (rst) begin
      m_axi_awaddr <= '0;
    end else if (aw_port_free) begin
      m_axi_awaddr <= aw_skid_valid ? aw_skid_addr : write_addr;
    end else if (write_fire) begin
      aw_skid_addr <= write_addr;
    end
  end

  always_ff @(posedge w_clk) begin
    if (rst) begin
      m_axi_wdata <= '0;
      m_axi_wstrb <= '0;
    end else if (w_port_free) begin
      m_axi_wdata <= w_skid_valid ? w_skid_data : write_data;
      m_axi_wstrb <= w_skid_valid ? w_skid_strb : write_strb;
    end else if (write_fire) begin
      w_skid_data <= write_data;
      w_skid_strb <= write_strb;
    end
  end

  // read data input stage
  // Every unit takes a beat in the cycle it arrives, so rready is held high and needs no skid.
  logic       r_valid_q;
  logic       r_clk;

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid | rst),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid_q <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge r_clk) begin
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_error <= m_axi_rresp[1];
    r_last <= m_axi_rlast;
  end

  assign r_ptr_valid = r_valid_q & (r_id == AXI_ID_W'(POINTER_ID));
  assign r_fetch_valid = r_valid_q & (r_id < AXI_ID_W'(FETCH_IDS));

  // write response input stage
  logic       b_valid_q;
  logic       b_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_bready <= 1'b0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid_q <= m_axi_bvalid & m_axi_bready & (m_axi_bid == AXI_ID_W'(WRITE_ID));
      b_error_q <= m_axi_bresp[1];
    end
  end

  assign b_valid = b_valid_q;

  // outstanding transfers
  // Requests are counted when a unit hands them over, so the slices are covered too.
  logic [6:0] reads_outstanding;
  logic [6:0] writes_outstanding;
  logic       read_done;

  assign read_done = r_valid_q & r_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_outstanding <= '0;
      writes_outstanding <= '0;
      axi_idle <= 1'b0;
    end else begin
      reads_outstanding <= reads_outstanding + 7'(ar_in_fire) - 7'(read_done);
      writes_outstanding <= writes_outstanding + 7'(write_fire) - 7'(b_valid_q);
      axi_idle <= (reads_outstanding == '0) & (writes_outstanding == '0)
                  & ~ptr_ar_valid & ~fetch_ar_valid & ~write_valid;
    end
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_read_error <= 1'b0;
      axi_write_error <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      axi_read_error <= r_valid_q & r_error;
      axi_write_error <= b_valid_q & b_error_q;
      axi_error <= (r_valid_q & r_error) | (b_valid_q & b_error_q);
    end
  end

endmodule
