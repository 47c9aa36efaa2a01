module strsort
  import strsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  output logic [AXI_ID_W-1:0]   m_axi_arid,
  output logic [ADDR_W-1:0]     m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [AXI_ID_W-1:0]   m_axi_rid,
  input  logic [AXI_DATA_W-1:0] m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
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
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,

  input  logic                  s_ahb_hsel,
  input  logic [11:0]           s_ahb_haddr,
  input  logic [1:0]            s_ahb_htrans,
  input  logic                  s_ahb_hwrite,
  input  logic [2:0]            s_ahb_hsize,
  input  logic [31:0]           s_ahb_hwdata,
  input  logic                  s_ahb_hready,
  output logic                  s_ahb_hreadyout,
  output logic [31:0]           s_ahb_hrdata,
  output logic                  s_ahb_hresp,
  output logic                  irq,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets and crossings
  logic core_rst;
  logic core_ahb_rst;
  logic cmd_start;
  logic [ADDR_W-1:0] cmd_src_addr;
  logic [ADDR_W-1:0] cmd_dst_addr;
  logic [COUNT_W-1:0] cmd_count;
  logic cmd_config_error;
  logic cmd_bist_start;
  logic cmd_bist_invert;
  logic core_busy;
  logic core_done;
  logic [2:0] core_error;
  logic bist_busy;
  logic bist_done;
  logic [MACROS-1:0] bist_fail;

  control_registers u_control_registers (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (s_ahb_hsel),
    .haddr            (s_ahb_haddr),
    .htrans           (s_ahb_htrans),
    .hwrite           (s_ahb_hwrite),
    .hsize            (s_ahb_hsize),
    .hwdata           (s_ahb_hwdata),
    .hready           (s_ahb_hready),
    .hreadyout        (s_ahb_hreadyout),
    .hrdata           (s_ahb_hrdata),
    .hresp            (s_ahb_hresp),
    .irq              (irq),
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst         (core_rst),
    .core_ahb_rst     (core_ahb_rst),
    .core_xrst        (),
    .cmd_start        (cmd_start),
    .cmd_src_addr     (cmd_src_addr),
    .cmd_dst_addr     (cmd_dst_addr),
    .cmd_count        (cmd_count),
    .cmd_config_error (cmd_config_error),
    .cmd_bist_start   (cmd_bist_start),
    .cmd_bist_invert  (cmd_bist_invert),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .core_error       (core_error),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // root clock gates
  logic [4:0] root_enable_next;
  logic [4:0] root_enable_q;
  logic clk_datapath;
  logic clk_fetch;
  logic clk_memory;
  logic clk_bist;
  logic clk_loader;

  always_ff @(posedge clk) begin
    root_enable_q <= root_enable_next | {5{core_rst}};
  end

  clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (root_enable_q[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (root_enable_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_fetch)
  );

  clock_gate u_gate_memory (
    .clk         (clk),
    .enable      (root_enable_q[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_memory)
  );

  clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (root_enable_q[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_bist)
  );

  clock_gate u_gate_loader (
    .clk         (clk),
    .enable      (root_enable_q[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_loader)
  );

  // batch and fetch commands
  logic batch_start;
  logic [ADDR_W-1:0] batch_src_addr;
  logic [ADDR_W-1:0] batch_dst_addr;
  logic halt;
  logic fetch_start;
  logic fetch_refetch;
  logic [INDEX_W-1:0] fetch_base;
  logic [COUNT_W-1:0] fetch_count;
  logic [DEPTH_W-1:0] fetch_depth;
  logic fetch_src_buffer;
  logic fetch_done;

  // record buffer ports of the fetch unit
  logic fetch_rd_en;
  logic fetch_rd_buffer;
  logic [INDEX_W-1:0] fetch_rd_index;
  logic [RECORD_W-1:0] fetch_rd_data;
  logic fetch_wr_en;
  logic fetch_wr_buffer;
  logic [INDEX_W-1:0] fetch_wr_index;
  logic [RECORD_W-1:0] fetch_wr_record;

  // finished records
  logic [LANES-1:0] fin_valid;
  logic [LANES-1:0][INDEX_W-1:0] fin_index;
  logic [LANES-1:0][ADDR_W-1:0] fin_pointer;
  logic fin_ready;
  logic [COUNT_W-1:0] wb_done_count;

  // axi master clients
  logic ptr_ar_valid;
  logic ptr_ar_ready;
  logic [ADDR_W-1:0] ptr_ar_addr;
  logic [7:0] ptr_ar_len;
  logic fetch_ar_valid;
  logic fetch_ar_ready;
  logic [AXI_ID_W-1:0] fetch_ar_id;
  logic [ADDR_W-1:0] fetch_ar_addr;
  logic [7:0] fetch_ar_len;
  logic write_valid;
  logic write_ready;
  logic [ADDR_W-1:0] write_addr;
  logic [AXI_DATA_W-1:0] write_data;
  logic [31:0] write_strb;
  logic r_ptr_valid;
  logic r_fetch_valid;
  logic [AXI_ID_W-1:0] r_id;
  logic [AXI_DATA_W-1:0] r_data;
  logic r_last;
  logic r_error;
  logic b_valid;
  logic axi_idle;
  logic axi_error;
  logic axi_read_error;
  logic axi_write_error;
  logic load_valid;
  logic load_ready;
  logic [INDEX_W-1:0] load_index;
  logic [ADDR_W-1:0] load_pointer;

  // axi master; valids are forced low at the port while the link is in reset
  logic arvalid_q;
  logic awvalid_q;
  logic wvalid_q;

  axi_master u_axi_master (
    .clk             (clk_memory),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .ptr_ar_valid    (ptr_ar_valid),
    .ptr_ar_ready    (ptr_ar_ready),
    .ptr_ar_addr     (ptr_ar_addr),
    .ptr_ar_len      (ptr_ar_len),
    .fetch_ar_valid  (fetch_ar_valid),
    .fetch_ar_ready  (fetch_ar_ready),
    .fetch_ar_id     (fetch_ar_id),
    .fetch_ar_addr   (fetch_ar_addr),
    .fetch_ar_len    (fetch_ar_len),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_strb      (write_strb),
    .r_ptr_valid     (r_ptr_valid),
    .r_fetch_valid   (r_fetch_valid),
    .r_id            (r_id),
    .r_data          (r_data),
    .r_last          (r_last),
    .r_error         (r_error),
    .b_valid         (b_valid),
    .axi_idle        (axi_idle),
    .axi_error       (axi_error),
    .axi_read_error  (axi_read_error),
    .axi_write_error (axi_write_error),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (arvalid_q),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (awvalid_q),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (wvalid_q),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready)
  );

  assign m_axi_arvalid = arvalid_q & rst_n;
  assign m_axi_awvalid = awvalid_q & rst_n;
  assign m_axi_wvalid = wvalid_q & rst_n;

  // pointer loader
  pointer_loader u_pointer_loader (
    .clk            (clk_loader),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .batch_start    (batch_start),
    .batch_src_addr (batch_src_addr),
    .halt           (halt),
    .fetch_start    (fetch_start),
    .fetch_refetch  (fetch_refetch),
    .fetch_count    (fetch_count),
    .ptr_ar_valid   (ptr_ar_valid),
    .ptr_ar_ready   (ptr_ar_ready),
    .ptr_ar_addr    (ptr_ar_addr),
    .ptr_ar_len     (ptr_ar_len),
    .r_ptr_valid    (r_ptr_valid),
    .r_data         (r_data),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_index     (load_index),
    .load_pointer   (load_pointer)
  );

  // fetch unit
  refetch_unit u_refetch_unit (
    .clk              (clk_fetch),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .batch_start      (batch_start),
    .halt             (halt),
    .fetch_start      (fetch_start),
    .fetch_refetch    (fetch_refetch),
    .fetch_base       (fetch_base),
    .fetch_count      (fetch_count),
    .fetch_depth      (fetch_depth),
    .fetch_src_buffer (fetch_src_buffer),
    .fetch_done       (fetch_done),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_index       (load_index),
    .load_pointer     (load_pointer),
    .fetch_rd_en      (fetch_rd_en),
    .fetch_rd_buffer  (fetch_rd_buffer),
    .fetch_rd_index   (fetch_rd_index),
    .fetch_rd_data    (fetch_rd_data),
    .fetch_wr_en      (fetch_wr_en),
    .fetch_wr_buffer  (fetch_wr_buffer),
    .fetch_wr_index   (fetch_wr_index),
    .fetch_wr_record  (fetch_wr_record),
    .fetch_ar_valid   (fetch_ar_valid),
    .fetch_ar_ready   (fetch_ar_ready),
    .fetch_ar_id      (fetch_ar_id),
    .fetch_ar_addr    (fetch_ar_addr),
    .fetch_ar_len     (fetch_ar_len),
    .r_fetch_valid    (r_fetch_valid),
    .r_id             (r_id),
    .r_data           (r_data),
    .r_last           (r_last),
    .r_error          (r_error)
  );

  // writeback
  writeback u_writeback (
    .clk            (clk_memory),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .batch_start    (batch_start),
    .batch_dst_addr (batch_dst_addr),
    .halt           (halt),
    .fin_valid      (fin_valid),
    .fin_index      (fin_index),
    .fin_pointer    (fin_pointer),
    .fin_ready      (fin_ready),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_strb     (write_strb),
    .b_valid        (b_valid),
    .wb_done_count  (wb_done_count)
  );

  // memory bist
  logic bist_go;
  logic bist_invert;
  logic bist_active;
  logic bist_ce;
  logic bist_we;
  logic [ROW_W-1:0] bist_row;
  logic [RECORD_W-1:0] bist_wdata;
  logic [8*RECORD_W-1:0] bank_rdata;
  logic stack_bist_active;
  logic stack_bist_ce;
  logic stack_bist_we;
  logic [4:0] stack_bist_addr;
  logic [DESC_W-1:0] stack_bist_wdata;
  logic [DESC_W-1:0] stack_rdata;

  mbist u_mbist (
    .clk          (clk_bist),
    .rst          (core_rst),
    .go           (bist_go),
    .invert       (bist_invert),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .bank_active  (bist_active),
    .bank_ce      (bist_ce),
    .bank_we      (bist_we),
    .bank_row     (bist_row),
    .bank_wdata   (bist_wdata),
    .bank_rdata   (bank_rdata),
    .stack_active (stack_bist_active),
    .stack_ce     (stack_bist_ce),
    .stack_we     (stack_bist_we),
    .stack_addr   (stack_bist_addr),
    .stack_wdata  (stack_bist_wdata),
    .stack_rdata  (stack_rdata)
  );

  // partition core nets
  logic [3:0]                            sweep_rd_en;
  logic                                  sweep_rd_buffer;
  logic [3:0][ROW_W-1:0]                 sweep_rd_row;
  logic                                  align_buffer;
  logic [1:0]                            align_rotate;
  logic [LANES-1:0][RECORD_W-1:0]        aligned_record;
  logic                                  pivot_read;
  logic [2:0][1:0]                       pivot_bank;
  logic [2:0][7:0]                       pivot_read_char;
  logic                                  lane_load;
  logic                                  class_load;
  logic [DEPTH_W-1:0]                    pass_depth;
  logic [7:0]                            pivot;
  logic [LANES-1:0][RECORD_W-1:0]        lane_record;
  logic [LANES-1:0][2:0]                 lane_class;
  logic                                  group_valid;
  logic                                  group_distribute;
  logic                                  group_first;
  logic                                  group_last;
  logic [INDEX_W-1:0]                    group_index;
  logic [LANES-1:0]                      group_mask;
  logic [INDEX_W-1:0]                    pass_base;
  logic                                  equal_final;
  logic                                  write_buffer;
  logic                                  counts_done;
  logic [COUNT_W-1:0]                    count_less;
  logic [COUNT_W-1:0]                    count_equal;
  logic [COUNT_W-1:0]                    count_greater;
  logic [INDEX_W-1:0]                    equal_base;
  logic [INDEX_W-1:0]                    greater_base;
  logic                                  replay_valid;
  logic [INDEX_W-1:0]                    replay_index;
  logic                                  drain_next;
  logic [3:0]                            compactor_write_en;
  logic [3:0][ROW_W-1:0]                 compactor_write_row;
  logic [3:0][RECORD_W-1:0]              compactor_write_data;
  logic                                  capture_enable;
  logic [2:0][INDEX_W-1:0]               capture_index;
  logic [DEPTH_W-1:0]                    capture_depth;
  logic [2:0][7:0]                       capture_char;

  // sequencer and descriptor stack
  sequencer u_sequencer (
    .clk               (clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .cmd_start         (cmd_start),
    .cmd_src_addr      (cmd_src_addr),
    .cmd_dst_addr      (cmd_dst_addr),
    .cmd_count         (cmd_count),
    .cmd_config_error  (cmd_config_error),
    .cmd_bist_start    (cmd_bist_start),
    .cmd_bist_invert   (cmd_bist_invert),
    .abort             (core_ahb_rst),
    .core_busy         (core_busy),
    .core_done         (core_done),
    .core_error        (core_error),
    .batch_start       (batch_start),
    .batch_src_addr    (batch_src_addr),
    .batch_dst_addr    (batch_dst_addr),
    .batch_count       (),
    .halt              (halt),
    .fetch_start       (fetch_start),
    .fetch_refetch     (fetch_refetch),
    .fetch_base        (fetch_base),
    .fetch_count       (fetch_count),
    .fetch_depth       (fetch_depth),
    .fetch_src_buffer  (fetch_src_buffer),
    .fetch_done        (fetch_done),
    .fetch_wr_en       (fetch_wr_en),
    .fetch_wr_buffer   (fetch_wr_buffer),
    .fetch_wr_index    (fetch_wr_index),
    .fetch_wr_record   (fetch_wr_record),
    .axi_idle          (axi_idle),
    .axi_error         (axi_error),
    .axi_read_error    (axi_read_error),
    .axi_write_error   (axi_write_error),
    .wb_done_count     (wb_done_count),
    .bist_go           (bist_go),
    .bist_invert       (bist_invert),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .stack_bist_active (stack_bist_active),
    .stack_bist_ce     (stack_bist_ce),
    .stack_bist_we     (stack_bist_we),
    .stack_bist_addr   (stack_bist_addr),
    .stack_bist_wdata  (stack_bist_wdata),
    .stack_rdata       (stack_rdata),
    .root_enable_next  (root_enable_next),
    .sweep_rd_en       (sweep_rd_en),
    .sweep_rd_buffer   (sweep_rd_buffer),
    .sweep_rd_row      (sweep_rd_row),
    .align_buffer      (align_buffer),
    .align_rotate      (align_rotate),
    .pivot_read        (pivot_read),
    .pivot_bank        (pivot_bank),
    .pivot_read_char   (pivot_read_char),
    .lane_load         (lane_load),
    .class_load        (class_load),
    .pass_depth        (pass_depth),
    .pivot             (pivot),
    .group_valid       (group_valid),
    .group_distribute  (group_distribute),
    .group_first       (group_first),
    .group_last        (group_last),
    .group_index       (group_index),
    .group_mask        (group_mask),
    .pass_base         (pass_base),
    .equal_final       (equal_final),
    .write_buffer      (write_buffer),
    .counts_done       (counts_done),
    .count_less        (count_less),
    .count_equal       (count_equal),
    .count_greater     (count_greater),
    .equal_base        (equal_base),
    .greater_base      (greater_base),
    .replay_valid      (replay_valid),
    .replay_index      (replay_index),
    .drain_next        (drain_next),
    .capture_enable    (capture_enable),
    .capture_index     (capture_index),
    .capture_depth     (capture_depth),
    .capture_char      (capture_char)
  );

  // record buffers
  record_buffer u_record_buffer (
    .clk             (clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .sweep_rd_en     (sweep_rd_en),
    .sweep_rd_buffer (sweep_rd_buffer),
    .sweep_rd_row    (sweep_rd_row),
    .write_en        (compactor_write_en),
    .write_buffer    (write_buffer),
    .write_row       (compactor_write_row),
    .write_data      (compactor_write_data),
    .fetch_rd_en     (fetch_rd_en),
    .fetch_rd_buffer (fetch_rd_buffer),
    .fetch_rd_index  (fetch_rd_index),
    .fetch_rd_data   (fetch_rd_data),
    .fetch_wr_en     (fetch_wr_en),
    .fetch_wr_buffer (fetch_wr_buffer),
    .fetch_wr_index  (fetch_wr_index),
    .fetch_wr_record (fetch_wr_record),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_row        (bist_row),
    .bist_wdata      (bist_wdata),
    .bank_rdata      (bank_rdata)
  );

  // read aligner
  read_aligner u_read_aligner (
    .clk         (clk_datapath),
    .bank_rdata  (bank_rdata),
    .buffer      (align_buffer),
    .rotate      (align_rotate),
    .lane_record (aligned_record),
    .pivot_read  (pivot_read),
    .pivot_bank  (pivot_bank),
    .depth       (pass_depth),
    .pivot_char  (pivot_read_char)
  );

  // partition lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    partition_lane u_partition_lane (
      .clk            (clk_datapath),
      .load_character (lane_load),
      .record_in      (aligned_record[k]),
      .depth          (pass_depth),
      .load_class     (class_load),
      .pivot          (pivot),
      .record_out     (lane_record[k]),
      .class_out      (lane_class[k])
    );
  end

  // write compactor
  write_compactor u_write_compactor (
    .clk              (clk_datapath),
    .rst              (core_rst),
    .group_valid      (group_valid),
    .group_distribute (group_distribute),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_index      (group_index),
    .group_mask       (group_mask),
    .lane_class       (lane_class),
    .lane_record      (lane_record),
    .pass_base        (pass_base),
    .equal_final      (equal_final),
    .counts_done      (counts_done),
    .count_less       (count_less),
    .count_equal      (count_equal),
    .count_greater    (count_greater),
    .equal_base       (equal_base),
    .greater_base     (greater_base),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .drain_next       (drain_next),
    .write_en         (compactor_write_en),
    .write_row        (compactor_write_row),
    .write_data       (compactor_write_data),
    .capture_enable   (capture_enable),
    .capture_index    (capture_index),
    .capture_depth    (capture_depth),
    .capture_char     (capture_char),
    .fin_valid        (fin_valid),
    .fin_index        (fin_index),
    .fin_pointer      (fin_pointer),
    .fin_ready        (fin_ready)
  );

endmodule
