module control_registers (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_rst,
  output logic        core_ahb_rst,
  output logic        core_xrst,
  output logic        cmd_start,
  output logic [39:0] cmd_src_addr,
  output logic [39:0] cmd_dst_addr,
  output logic [10:0] cmd_count,
  output logic        cmd_config_error,
  output logic        cmd_bist_start,
  output logic        cmd_bist_invert,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [2:0]  core_error,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [8:0]  bist_fail
);

  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h002;
  localparam logic [9:0] COUNT_WORD = 10'h003;
  localparam logic [9:0] SRC_LO_WORD = 10'h004;
  localparam logic [9:0] SRC_HI_WORD = 10'h005;
  localparam logic [9:0] DST_LO_WORD = 10'h006;
  localparam logic [9:0] DST_HI_WORD = 10'h007;
  localparam logic [9:0] BIST_CONTROL_WORD = 10'h008;
  localparam logic [9:0] BIST_STATUS_WORD = 10'h009;

  localparam int START_WIDTH = 1 + 11 + 40 + 40;

  // resets
  logic ahb_rst;
  logic ahb_core_rst;
  logic ahb_xrst;

  assign ahb_rst = ~hresetn;

  reset_sync u_ahb_core_reset (
    .clk      (hclk),
    .reset_in (~rst_n),
    .rst      (ahb_core_rst)
  );

  assign ahb_xrst = ahb_rst | ahb_core_rst;

  reset_sync u_core_reset (
    .clk      (clk),
    .reset_in (~rst_n),
    .rst      (core_rst)
  );

  reset_sync u_core_ahb_reset (
    .clk      (clk),
    .reset_in (~hresetn),
    .rst      (core_ahb_rst)
  );

  assign core_xrst = core_rst | core_ahb_rst;

  // bus interface
  logic [9:0]  address_word;
  logic        slow_write;
  logic [31:0] read_data;
  logic        write_enable;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic        write_refused;

  ahb_slave u_ahb_slave (
    .clk           (hclk),
    .rst           (ahb_rst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .address_word  (address_word),
    .slow_write    (slow_write),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_refused (write_refused)
  );

  assign slow_write = (address_word == CONTROL_WORD) | (address_word == BIST_CONTROL_WORD);

  // write decode
  logic write_control;
  logic write_irq_status;
  logic write_count;
  logic write_src_lo;
  logic write_src_hi;
  logic write_dst_lo;
  logic write_dst_hi;
  logic write_bist_control;

  assign write_control = write_enable & (write_word == CONTROL_WORD);
  assign write_irq_status = write_enable & (write_word == IRQ_STATUS_WORD);
  assign write_count = write_enable & (write_word == COUNT_WORD);
  assign write_src_lo = write_enable & (write_word == SRC_LO_WORD);
  assign write_src_hi = write_enable & (write_word == SRC_HI_WORD);
  assign write_dst_lo = write_enable & (write_word == DST_LO_WORD);
  assign write_dst_hi = write_enable & (write_word == DST_HI_WORD);
  assign write_bist_control = write_enable & (write_word == BIST_CONTROL_WORD);

  // command acceptance
  logic busy;
  logic refuse;
  logic start_request;
  logic bist_request;
  logic start_accept;
  logic bist_accept;

  assign refuse = busy | ahb_core_rst;
  assign start_request = write_control & write_data[0];
  assign bist_request = write_bist_control & write_data[0];
  assign write_refused = (start_request | bist_request) & refuse;
  assign start_accept = start_request & ~refuse;
  assign bist_accept = bist_request & ~refuse;

  // events from the core
  logic       done_event;
  logic [2:0] done_error;
  logic       bist_event;
  logic [8:0] bist_fail_data;

  // register next values, also read so that a read right behind a write sees it
  logic        irq_enable;
  logic        done_pending;
  logic [31:0] count;
  logic [31:0] src_lo;
  logic [7:0]  src_hi;
  logic [31:0] dst_lo;
  logic [7:0]  dst_hi;
  logic        bist_invert;
  logic        done;
  logic [2:0]  error_cause;
  logic        bist_finished;
  logic [8:0]  bist_fail_flags;

  logic        irq_enable_next;
  logic        done_pending_next;
  logic [31:0] count_next;
  logic [31:0] src_lo_next;
  logic [7:0]  src_hi_next;
  logic [31:0] dst_lo_next;
  logic [7:0]  dst_hi_next;
  logic        bist_invert_next;
  logic        done_next;
  logic [2:0]  error_cause_next;
  logic        bist_finished_next;
  logic [8:0]  bist_fail_flags_next;

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_control & ~write_refused) begin
      irq_enable_next = write_data[1];
    end

    done_pending_next = done_pending;
    if (done_event) begin
      done_pending_next = 1'b1;
    end else if (write_irq_status & write_data[0]) begin
      done_pending_next = 1'b0;
    end

    count_next = write_count ? write_data : count;
    src_lo_next = write_src_lo ? write_data : src_lo;
    src_hi_next = write_src_hi ? write_data[7:0] : src_hi;
    dst_lo_next = write_dst_lo ? write_data : dst_lo;
    dst_hi_next = write_dst_hi ? write_data[7:0] : dst_hi;

    bist_invert_next = bist_invert;
    if (write_bist_control & ~write_refused) begin
      bist_invert_next = write_data[1];
    end

    done_next = done;
    error_cause_next = error_cause;
    if (done_event) begin
      done_next = 1'b1;
      error_cause_next = done_error;
    end else if (start_accept) begin
      done_next = 1'b0;
      error_cause_next = '0;
    end

    bist_finished_next = bist_finished;
    bist_fail_flags_next = bist_fail_flags;
    if (bist_event) begin
      bist_finished_next = 1'b1;
      bist_fail_flags_next = bist_fail_data;
    end else if (bist_accept) begin
      bist_finished_next = 1'b0;
      bist_fail_flags_next = '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      irq_enable <= 1'b0;
      done_pending <= 1'b0;
      count <= '0;
      src_lo <= '0;
      src_hi <= '0;
      dst_lo <= '0;
      dst_hi <= '0;
      bist_invert <= 1'b0;
      done <= 1'b0;
      error_cause <= '0;
      bist_finished <= 1'b0;
      bist_fail_flags <= '0;
      irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      done_pending <= done_pending_next;
      count <= count_next;
      src_lo <= src_lo_next;
      src_hi <= src_hi_next;
      dst_lo <= dst_lo_next;
      dst_hi <= dst_hi_next;
      bist_invert <= bist_invert_next;
      done <= done_next;
      error_cause <= error_cause_next;
      bist_finished <= bist_finished_next;
      bist_fail_flags <= bist_fail_flags_next;
      irq <= done_pending & irq_enable;
    end
  end

  // commands in flight, cleared by the matching event
  logic batch_launched;
  logic bist_launched;

  always_ff @(posedge hclk) begin
    if (ahb_xrst) begin
      batch_launched <= 1'b0;
      bist_launched <= 1'b0;
    end else begin
      if (start_accept) begin
        batch_launched <= 1'b1;
      end else if (done_event) begin
        batch_launched <= 1'b0;
      end
      if (bist_accept) begin
        bist_launched <= 1'b1;
      end else if (bist_event) begin
        bist_launched <= 1'b0;
      end
    end
  end

  // busy as seen from hclk
  logic busy_level;
  logic bist_busy_level;
  logic busy_synced;
  logic bist_busy_synced;
  logic start_busy;
  logic bist_start_busy;
  logic bist_status_busy;

  sync_bit #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk (hclk),
    .rst (ahb_xrst),
    .d   (busy_level),
    .q   (busy_synced)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_bist_busy_sync (
    .clk (hclk),
    .rst (ahb_xrst),
    .d   (bist_busy_level),
    .q   (bist_busy_synced)
  );

  assign busy = busy_synced | batch_launched | bist_launched | start_busy | bist_start_busy;
  assign bist_status_busy = bist_busy_synced | bist_launched | bist_start_busy;

  // register read
  logic config_error;

  always_comb begin
    read_data = '0;
    case (address_word)
      CONTROL_WORD: read_data[1] = irq_enable_next;
      STATUS_WORD: begin
        read_data[0] = busy;
        read_data[1] = done_next;
        read_data[2] = |error_cause_next;
        read_data[3] = ahb_core_rst;
        read_data[6:4] = error_cause_next;
      end
      IRQ_STATUS_WORD: read_data[0] = done_pending_next;
      COUNT_WORD: read_data = count_next;
      SRC_LO_WORD: read_data = src_lo_next;
      SRC_HI_WORD: read_data[7:0] = src_hi_next;
      DST_LO_WORD: read_data = dst_lo_next;
      DST_HI_WORD: read_data[7:0] = dst_hi_next;
      BIST_CONTROL_WORD: read_data[1] = bist_invert_next;
      BIST_STATUS_WORD: begin
        read_data[0] = bist_status_busy;
        read_data[1] = bist_finished_next;
        read_data[2] = |bist_fail_flags_next;
        read_data[16:8] = bist_fail_flags_next;
      end
      default: read_data = '0;
    endcase
  end

  // start with its configuration
  assign config_error = (count > 32'd1024) | (src_lo[2:0] != 3'b000) | (dst_lo[2:0] != 3'b000);

  handshake #(.WIDTH(START_WIDTH)) u_start (
    .src_clk   (hclk),
    .src_rst   (ahb_xrst),
    .src_valid (start_accept),
    .src_data  ({config_error, count[10:0], dst_hi, dst_lo, src_hi, src_lo}),
    .src_busy  (start_busy),
    .dst_clk   (clk),
    .dst_rst   (core_xrst),
    .dst_valid (cmd_start),
    .dst_data  ({cmd_config_error, cmd_count, cmd_dst_addr, cmd_src_addr})
  );

  // bist start with invert
  handshake #(.WIDTH(1)) u_bist_start (
    .src_clk   (hclk),
    .src_rst   (ahb_xrst),
    .src_valid (bist_accept),
    .src_data  (bist_invert_next),
    .src_busy  (bist_start_busy),
    .dst_clk   (clk),
    .dst_rst   (core_xrst),
    .dst_valid (cmd_bist_start),
    .dst_data  (cmd_bist_invert)
  );

  // completions from the core
  // an event is passed on only for a command received since the last reset of the
  // crossing, so a batch or bist that runs on after hresetn alone finishes silently
  logic batch_armed;
  logic bist_armed;
  logic done_busy;
  logic bist_done_busy;

  always_ff @(posedge clk) begin
    if (core_xrst) begin
      batch_armed <= 1'b0;
      bist_armed <= 1'b0;
    end else begin
      if (cmd_start) begin
        batch_armed <= 1'b1;
      end else if (core_done) begin
        batch_armed <= 1'b0;
      end
      if (cmd_bist_start) begin
        bist_armed <= 1'b1;
      end else if (bist_done) begin
        bist_armed <= 1'b0;
      end
    end
  end

  handshake #(.WIDTH(3)) u_done (
    .src_clk   (clk),
    .src_rst   (core_xrst),
    .src_valid (core_done & batch_armed),
    .src_data  (core_error),
    .src_busy  (done_busy),
    .dst_clk   (hclk),
    .dst_rst   (ahb_xrst),
    .dst_valid (done_event),
    .dst_data  (done_error)
  );

  handshake #(.WIDTH(9)) u_bist_done (
    .src_clk   (clk),
    .src_rst   (core_xrst),
    .src_valid (bist_done & bist_armed),
    .src_data  (bist_fail),
    .src_busy  (bist_done_busy),
    .dst_clk   (hclk),
    .dst_rst   (ahb_xrst),
    .dst_valid (bist_event),
    .dst_data  (bist_fail_data)
  );

  // busy levels for hclk, held until the completion has been acknowledged so that
  // hclk never sees busy fall before the event has arrived
  always_ff @(posedge clk) begin
    if (core_xrst) begin
      busy_level <= 1'b1;
      bist_busy_level <= 1'b1;
    end else begin
      busy_level <= core_busy | bist_busy | batch_armed | bist_armed | done_busy | bist_done_busy;
      bist_busy_level <= bist_busy | bist_armed | bist_done_busy;
    end
  end

endmodule
