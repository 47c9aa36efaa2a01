`timescale 1ns / 1ps

module strsort_tb;

  // minimum reset lengths
  localparam int RST_N_MIN_CLK = 16;
  localparam int RST_N_MIN_HCLK = 4;
  localparam int HRESETN_MIN_HCLK = 4;

  localparam int SORT_CYCLE_LIMIT = 24000;

  // last B response to irq
  localparam int DONE_CLK_CYCLES = 4;
  localparam int DONE_HCLK_EDGES = 6;
  localparam real HCLK_PERIOD = 4.0;
  localparam longint WINDOW_BASE = 64'h5A_0000_0000;
  localparam string CASES = "tests/cases/";

  // full-load window in clk cycles after the last load beat
  localparam int FULL_LOAD_FROM = 320;
  localparam int FULL_LOAD_TO = 480;

  // registers
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] COUNT = 12'h00C;
  localparam logic [11:0] SRC_LO = 12'h010;
  localparam logic [11:0] SRC_HI = 12'h014;
  localparam logic [11:0] DST_LO = 12'h018;
  localparam logic [11:0] DST_HI = 12'h01C;
  localparam logic [11:0] BIST_CONTROL = 12'h020;
  localparam logic [11:0] BIST_STATUS = 12'h024;

  // status bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int CORE_RESET = 3;
  localparam int CONFIG_ERROR = 4;
  localparam int READ_ERROR = 5;
  localparam int WRITE_ERROR = 6;

  // transfer outcomes
  localparam int OKAY = 0;
  localparam int REFUSED = 1;
  localparam int IN_RESET = 2;
  localparam int EITHER = 3;

  // injected errors
  localparam int NO_ERROR = 0;
  localparam int POINTER_READ_ERROR = 1;
  localparam int STRING_READ_ERROR = 2;
  localparam int B_ERROR = 3;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic checks_on = 0;

  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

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

  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 16'hC35A;
  logic [15:0]  scan_out;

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
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  axi_memory memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on),
    .arid      (m_axi_arid),
    .araddr    (m_axi_araddr),
    .arlen     (m_axi_arlen),
    .arsize    (m_axi_arsize),
    .arburst   (m_axi_arburst),
    .arvalid   (m_axi_arvalid),
    .arready   (m_axi_arready),
    .rid       (m_axi_rid),
    .rdata     (m_axi_rdata),
    .rresp     (m_axi_rresp),
    .rlast     (m_axi_rlast),
    .rvalid    (m_axi_rvalid),
    .rready    (m_axi_rready),
    .awid      (m_axi_awid),
    .awaddr    (m_axi_awaddr),
    .awlen     (m_axi_awlen),
    .awsize    (m_axi_awsize),
    .awburst   (m_axi_awburst),
    .awvalid   (m_axi_awvalid),
    .awready   (m_axi_awready),
    .wdata     (m_axi_wdata),
    .wstrb     (m_axi_wstrb),
    .wlast     (m_axi_wlast),
    .wvalid    (m_axi_wvalid),
    .wready    (m_axi_wready),
    .bid       (m_axi_bid),
    .bresp     (m_axi_bresp),
    .bvalid    (m_axi_bvalid),
    .bready    (m_axi_bready)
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

  // run settings
  string test_name;
  int seed;
  real period;
  real hclk_phase;
  int timeout_us;
  int errors = 0;

  // case under test
  string case_name;
  logic [63:0] config_words [0:7];
  logic [63:0] sorted_words [0:1023];
  longint input_pointers [$];
  int case_count;
  longint case_source;
  longint case_destination;
  bit case_config_error;
  longint case_estimate;

  // batch timing
  realtime start_time;
  realtime irq_time;
  int irq_rises = 0;
  bit irq_quiet;
  int irq_written;
  int hresetn_low_edges = 0;

  // power windows of the workload test
  // The power-ratio script binds a monitor of the engine's state into the bench for its RTL run,
  // which reads these once power_windows_known is set.
  longint idle_start_ns;
  longint idle_end_ns;
  longint partition_start_ns;
  longint partition_end_ns;
  longint full_load_start_ns;
  longint full_load_end_ns;
  longint partial_start_ns;
  longint partial_end_ns;
  bit power_windows_known = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s at %0.1f ns: %s", test_name, $realtime, message);
    if (errors >= 30) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    int total = errors + memory.errors + ahb.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // clocks; hclk starts at an odd offset that differs per run
  initial begin
    string text;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      period = text.atoreal();
    timeout_us = 400;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($urandom(seed));
    hclk_phase = 0.137 + 0.291 * (seed % 13);
    $display("test %s seed %0d clk %0.3f ns hclk phase %0.3f ns", test_name, seed, period, hclk_phase);
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // watchdog
  initial begin
    #1;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog after %0d us", timeout_us));
    finish_bench();
  end

  // pointer requests, string requests with their first and last beats, and B responses of the
  // last batch, in clk cycles from its START
  longint clk_count = 0;
  longint launch_clk = 0;
  int pointer_request_clk [$];
  int string_request_clk [$];
  int string_beat_clk [$];
  int string_last_beat_clk [$];
  int response_clk [$];
  int write_request_clk [$];
  int string_ordinal [64];

  always @(posedge clk) begin
    clk_count++;
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      if (m_axi_arid == 6'd48) begin
        pointer_request_clk.push_back(int'(clk_count - launch_clk));
      end else begin
        string_ordinal[m_axi_arid] = string_beat_clk.size();
        string_request_clk.push_back(int'(clk_count - launch_clk));
        string_beat_clk.push_back(-1);
        string_last_beat_clk.push_back(-1);
      end
    end
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rid < 6'd48
        && string_ordinal[m_axi_rid] < string_beat_clk.size()) begin
      if (string_beat_clk[string_ordinal[m_axi_rid]] < 0)
        string_beat_clk[string_ordinal[m_axi_rid]] = int'(clk_count - launch_clk);
      if (m_axi_rlast === 1'b1)
        string_last_beat_clk[string_ordinal[m_axi_rid]] = int'(clk_count - launch_clk);
    end
    if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1)
      response_clk.push_back(int'(clk_count - launch_clk));
    if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1)
      write_request_clk.push_back(int'(clk_count - launch_clk));
  end

  // Halts that a trial means to put in REFETCH. This bench may not reach inside the design, so
  // the gating check binds tb/refetch_halts.sv into it, which confirms each halt against the
  // sequencer's state. A trial of a sweep may halt in any state, but one trial of each sweep must
  // halt in the first cycle of REFETCH.
  localparam int HALT_ANYWHERE = 0;
  localparam int HALT_IN_REFETCH = 1;
  localparam int HALT_SWEEP = 2;
  int halt_wanted = HALT_ANYWHERE;
  int halt_trial = 0;
  int halts_wanted_in_refetch = 0;
  int halt_sweeps = 0;

  // hresetn falls this many cycles before the first request of a refetch in the sweep
  localparam int SWEEP_FROM = 14;
  localparam int SWEEP_TO = 8;

  // interrupt and port monitors
  always @(posedge irq) begin
    if (checks_on) begin
      irq_rises++;
      irq_time = $realtime;
      irq_quiet = memory.quiet();
      irq_written = memory.entries_written();
    end
  end

  always @(posedge hclk) begin
    if (checks_on) begin
      if ($isunknown({irq, s_ahb_hreadyout, s_ahb_hresp}))
        fail("unknown AHB output or irq");
      if (scan_out !== '0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if (hresetn_low_edges > 0 && (s_ahb_hreadyout !== 1'b1 || s_ahb_hresp !== 1'b0))
        fail("AHB response while hresetn is low");
    end
    hresetn_low_edges = hresetn ? 0 : hresetn_low_edges + 1;
  end

  // register access
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int outcome = OKAY);
    logic [31:0] unused;
    ahb.transfer(1, addr, data, 3'b010, outcome, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb.transfer(0, addr, '0, 3'b010, OKAY, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h %s", addr, data, expected, mask, what));
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // poll until STATUS.BUSY falls
  task automatic wait_not_busy(int limit_hclk = 20000, string what = "");
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(STATUS, data);
      polls++;
    end while (data[BUSY] !== 1'b0 && polls * 3 < limit_hclk);
    if (data[BUSY] !== 1'b0)
      fail($sformatf("STATUS.BUSY still set after %0d hclk cycles %s", limit_hclk, what));
  endtask

  // resets
  task automatic pulse_rst_n(int clk_cycles = RST_N_MIN_CLK, int hclk_cycles = RST_N_MIN_HCLK);
    real length = real'(clk_cycles) * period;
    if (real'(hclk_cycles) * HCLK_PERIOD > length)
      length = real'(hclk_cycles) * HCLK_PERIOD;
    #(real'($urandom_range(1, 9)) * period / 10.0);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  // ends at the hclk edge that releases hresetn, so a transfer can follow in the next cycle
  task automatic hold_hresetn(int cycles);
    #(1.0);
    hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #(1.0);
    hresetn = 1;
  endtask

  task automatic pulse_hresetn(int cycles = HRESETN_MIN_HCLK);
    @(posedge hclk);
    hold_hresetn(cycles);
  endtask

  task automatic initial_reset();
    rst_n = 0;
    hresetn = 0;
    fork
      pulse_hresetn(HRESETN_MIN_HCLK);
      begin
        #(real'(RST_N_MIN_CLK) * period);
        if (real'(RST_N_MIN_HCLK) * HCLK_PERIOD > real'(RST_N_MIN_CLK) * period)
          #(real'(RST_N_MIN_HCLK) * HCLK_PERIOD - real'(RST_N_MIN_CLK) * period);
        rst_n = 1;
      end
    join
    @(posedge hclk);
    checks_on = 1;
    wait_not_busy(2000, "after the first reset");
  endtask

  // cases built by the bench
  localparam int BUILT_SOURCE = 32'h1000;
  localparam int BUILT_STRINGS = 32'h8000;
  localparam int MEMORY_BYTES = 1 << 20;

  longint built_pointers [$];
  logic [23:0] built_upper;

  function automatic void built_begin();
    for (int i = 0; i < MEMORY_BYTES; i++)
      memory.bytes[i] = 8'hA5;
    memory.unmap_far();
    memory.mapped = '0;
    memory.mapped[1] = 1'b1;
    memory.mapped[3] = 1'b1;
    memory.mapped[11:8] = '1;
    built_pointers.delete();
    built_upper = '0;
  endfunction

  function automatic void built_at(longint address, string text);
    for (int k = 0; k <= text.len(); k++)
      if (!memory.page_mapped(address + k))
        fail($sformatf("%s: built string at %h outside every window", case_name, address));
    for (int k = 0; k < text.len(); k++)
      memory.write_byte(address + k, text[k]);
    memory.write_byte(address + text.len(), 8'h00);
    built_pointers.push_back(address);
  endfunction

  function automatic void built_string(int offset, string text);
    built_at(WINDOW_BASE + longint'(offset), text);
  endfunction

  // One to ten letters from a batch and an index. A shared text starts with the same eight letters
  // as every other, so that its pass refetches at depth 8.
  function automatic string made_text(int batch, int index, bit shared);
    int unsigned state = (32'(batch) * 32'd7919 + 32'(index) * 32'd104729 + 32'd1) * 32'h9E37_79B9;
    string text = shared ? "fetchpad" : "";
    int letters;
    state = state ^ (state >> 16);
    letters = 1 + int'(state % 10);
    for (int k = 0; k < letters; k++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      text = $sformatf("%s%c", text, 8'h61 + 8'(state >> 24) % 8'd26);
    end
    return text;
  endfunction

  // strings at a stride, every third of them shared
  function automatic void built_run(longint first, int count, int stride, int batch);
    for (int i = 0; i < count; i++)
      built_at(first + longint'(stride) * i, made_text(batch, built_pointers.size(), built_pointers.size() % 3 == 0));
  endfunction

  // pointer array, configuration and the order of the strings
  function automatic void built_end(int destination);
    built_array(WINDOW_BASE + longint'(BUILT_SOURCE), WINDOW_BASE + longint'(destination));
  endfunction

  function automatic void built_array(longint source, longint destination);
    longint order [$];
    foreach (built_pointers[i])
      for (int k = 0; k < 8; k++)
        memory.write_byte(source + 8 * i + k, k < 5 ? 8'(built_pointers[i] >> (8 * k)) : built_upper[8 * (k - 5) +: 8]);
    case_count = built_pointers.size();
    case_source = source;
    case_destination = destination;
    case_config_error = 0;
    case_estimate = 4000;
    input_pointers = built_pointers;
    foreach (built_pointers[i]) begin
      int position = order.size();
      while (position > 0 && compare_strings(order[position - 1], built_pointers[i]) > 0)
        position--;
      order.insert(position, built_pointers[i]);
    end
    for (int i = 0; i < 1024; i++)
      sorted_words[i] = i < order.size() ? 64'(order[i]) : '0;
  endfunction

  // Two-beat string reads whose window byte 2 is 0x80 and comes in the first beat, which the fetch
  // unit keeps in the table entry until the second beat. The 96 strings lie 25 to 29 bytes into a
  // 32-byte block and come first, so that each of the 48 IDs carries one of them.
  function automatic void build_split_read_high_byte();
    built_begin();
    for (int i = 0; i < 96; i++)
      built_string(BUILT_STRINGS + 32 * i + 25 + i % 5, $sformatf("AB%c%c%c", 8'h80, 8'h61 + i / 26, 8'h61 + i % 26));
    built_string(BUILT_STRINGS + 32'h1000, $sformatf("AB%c", 8'h01));
    built_string(BUILT_STRINGS + 32'h1020, "AB");
    built_string(BUILT_STRINGS + 32'h1040, $sformatf("AB%c", 8'h7F));
    built_end(32'h3000);
  endfunction

  // One to three single-letter strings finish first and leave the writeback queue's tail at that
  // entry. The 36 copies of "z" then finish four a cycle in whole output blocks, so that one beat
  // of four pointers wraps from entry 31 to entry 0 at each of the three offsets.
  function automatic void build_queue_wrap(int singles);
    built_begin();
    built_string(BUILT_STRINGS, "z");
    for (int k = 0; k < singles; k++)
      built_string(BUILT_STRINGS + 16 * (k + 1), $sformatf("%c", 8'h61 + k));
    for (int i = 0; i < 35; i++)
      built_string(BUILT_STRINGS + 16 * (singles + 1 + i), "z");
    built_end(32'h3000 + 8 * ((4 - singles) % 4));
  endfunction

  // The twelve strings of "m" are pushed at depth 1 behind "ab" and "ac" and popped, so their
  // pass reads its pivot records from the buffer. The first and middle pivot records are "m" and
  // end at depth 1, so the pivot is 0 and those two finish at once, in two cycles and two beats.
  function automatic void build_pivot_ended();
    built_begin();
    for (int k = 0; k < 12; k++) begin
      string text = (k == 0 || k == 6) ? "m" : $sformatf("m%c", 8'h62 + k);
      built_string(BUILT_STRINGS + 16 * (k == 0 ? 0 : k + 2), text);
      if (k == 0) begin
        built_string(BUILT_STRINGS + 16, "ab");
        built_string(BUILT_STRINGS + 32, "ac");
      end
    end
    built_end(32'h3000);
  endfunction

  // Pointer arrays that start 8, 16 or 24 bytes into a 32-byte block, so that first and last beats
  // of one to three pointers land at every place of the 64-entry pointer buffer. Every batch puts
  // its strings after those of the batch before, and keeps them, so that a pointer lost in the
  // buffer leaves one of an earlier batch there and shows as a wrong output array.
  int loader_batches = 0;
  int loader_next;

  function automatic void build_loader(int offset, int count);
    if (loader_batches == 0) begin
      built_begin();
      loader_next = BUILT_STRINGS;
    end
    built_pointers.delete();
    memory.mapped[1] = 1'b1;
    memory.mapped[3] = 1'b1;
    for (int page = loader_next / 4096; page <= (loader_next + 16 * count) / 4096; page++)
      memory.mapped[page] = 1'b1;
    for (int i = 0; i < count; i++)
      built_string(loader_next + 16 * i, made_text(loader_batches, i, 0));
    built_array(WINDOW_BASE + longint'(BUILT_SOURCE + 32 * (loader_batches % 8) + offset),
                WINDOW_BASE + longint'(32'h3000 + 8 * (loader_batches % 4)));
    loader_next += (16 * count + 31) / 32 * 32;
    loader_batches++;
  endfunction

  // far windows of two pages each
  localparam int FAR_BYTES = 8192;
  localparam longint BOTTOM_WINDOW = 64'h00_0000_0000;
  localparam longint CARRY_WINDOW = 64'h13_FFFF_F000;
  localparam longint EVEN_WINDOW = 64'h2A_AAAA_A000;
  localparam longint MIDDLE_WINDOW = 64'h7F_FFFF_F000;
  localparam longint ODD_WINDOW = 64'hD5_5555_5000;
  localparam longint TOP_WINDOW = 64'hFF_FFFF_E000;
  localparam longint ADDRESS_END = 64'h100_0000_0000;

  function automatic void windows_begin();
    built_begin();
    memory.map_far(BOTTOM_WINDOW, FAR_BYTES);
    memory.map_far(CARRY_WINDOW, FAR_BYTES);
    memory.map_far(EVEN_WINDOW, FAR_BYTES);
    memory.map_far(MIDDLE_WINDOW, FAR_BYTES);
    memory.map_far(ODD_WINDOW, FAR_BYTES);
    memory.map_far(TOP_WINDOW, FAR_BYTES);
  endfunction

  // strings at a window's first byte, across its inner page boundary, in its second page and
  // ending at its last byte, where the next page is not mapped
  function automatic void window_edges(longint base, int batch);
    string last = made_text(batch, built_pointers.size() + 3, 0);
    built_at(base, made_text(batch, built_pointers.size(), 1));
    built_at(base + 4096 - 3, made_text(batch, built_pointers.size(), 1));
    built_at(base + 4096 + 2048, made_text(batch, built_pointers.size(), 0));
    built_at(base + FAR_BYTES - last.len() - 1, last);
  endfunction

  // pointer and output arrays in the main window, strings at the edges of every far window
  function automatic void build_windows_spread();
    windows_begin();
    window_edges(BOTTOM_WINDOW, 0);
    window_edges(CARRY_WINDOW, 0);
    window_edges(EVEN_WINDOW, 0);
    window_edges(MIDDLE_WINDOW, 0);
    window_edges(ODD_WINDOW, 0);
    window_edges(TOP_WINDOW, 0);
    built_run(WINDOW_BASE + BUILT_STRINGS, 4, 32'h40, 0);
    built_end(32'h3008);
  endfunction

  // Every pointer has address bit 20 set, and the array at address 0 is sorted in place.
  function automatic void build_windows_in_place();
    string last = made_text(1, 0, 0);
    windows_begin();
    built_at(TOP_WINDOW + FAR_BYTES - last.len() - 1, last);
    built_run(TOP_WINDOW + 32'hF00, 12, 32'h130, 1);
    built_run(ODD_WINDOW + 32'h40, 12, 32'h2A0, 1);
    built_run(MIDDLE_WINDOW + 32'h100, 10, 32'h180, 1);
    built_at(MIDDLE_WINDOW + 4096 - 3, made_text(1, built_pointers.size(), 1));
    built_run(CARRY_WINDOW + 32'h80, 10, 32'h170, 1);
    built_array(BOTTOM_WINDOW, BOTTOM_WINDOW);
  endfunction

  // The pointer array crosses the page at 0x14_0000_0000 with ones in bits 63:40 of its entries,
  // and the output array ends at the last byte of the address space.
  function automatic void build_windows_top();
    windows_begin();
    built_run(BOTTOM_WINDOW, 12, 32'h2A0, 2);
    built_run(EVEN_WINDOW + 32'h30, 12, 32'h2A8, 2);
    built_run(WINDOW_BASE + BUILT_STRINGS, 12, 32'h40, 2);
    built_upper = '1;
    built_array(CARRY_WINDOW + 32'hF80, ADDRESS_END - 8 * built_pointers.size());
  endfunction

  // The pointer array crosses 0x80_0000_0000 and the output array the inner page of its window.
  function automatic void build_windows_middle();
    windows_begin();
    window_edges(BOTTOM_WINDOW, 3);
    window_edges(CARRY_WINDOW, 3);
    window_edges(ODD_WINDOW, 3);
    window_edges(TOP_WINDOW, 3);
    built_run(EVEN_WINDOW + 32'h100, 8, 32'h100, 3);
    built_run(MIDDLE_WINDOW + 32'h1200, 8, 32'h100, 3);
    built_array(MIDDLE_WINDOW + 32'hF40, EVEN_WINDOW + 32'hFA0);
  endfunction

  // One to three single letters finish first, then 36 copies of "z" finish four a cycle in whole
  // output blocks, so the four-pointer beats start at each place of the writeback queue modulo 4.
  // Every string address has bit 20 set.
  function automatic void build_windows_equal(int singles);
    windows_begin();
    for (int k = 0; k < singles; k++)
      built_at(TOP_WINDOW + 32'h1F00 + 16 * k, $sformatf("%c", 8'h61 + k));
    for (int i = 0; i < 36; i++)
      built_at((i % 2 ? ODD_WINDOW : TOP_WINDOW) + 32'h7F0 + 16 * i, "z");
    built_array(CARRY_WINDOW + 32'h400, MIDDLE_WINDOW + 32'h1100 + 8 * ((4 - singles) % 4));
  endfunction

  // loader batches are named loader_OFFSET_COUNT
  function automatic bit build_case(string name);
    string fields;
    int offset;
    int count;
    if (name.len() > 7 && name.substr(0, 6) == "loader_") begin
      fields = name.substr(7, name.len() - 1);
      foreach (fields[k])
        if (fields[k] == "_")
          fields[k] = " ";
      if ($sscanf(fields, "%d %d", offset, count) != 2)
        return 0;
      build_loader(offset, count);
      return 1;
    end
    case (name)
      "split_read_high_byte": build_split_read_high_byte();
      "queue_wrap_1":         build_queue_wrap(1);
      "queue_wrap_2":         build_queue_wrap(2);
      "queue_wrap_3":         build_queue_wrap(3);
      "pivot_ended":          build_pivot_ended();
      "windows_spread":       build_windows_spread();
      "windows_in_place":     build_windows_in_place();
      "windows_top":          build_windows_top();
      "windows_middle":       build_windows_middle();
      "windows_equal_0":      build_windows_equal(0);
      "windows_equal_1":      build_windows_equal(1);
      "windows_equal_2":      build_windows_equal(2);
      "windows_equal_3":      build_windows_equal(3);
      default:                return 0;
    endcase
    return 1;
  endfunction

  // case files
  function automatic bit load_case(string name);
    string path = {CASES, name};
    int file;
    case_name = name;
    if (!memory.load(path))
      return 0;
    for (int i = 0; i < 8; i++)
      config_words[i] = '0;
    for (int i = 0; i < 1024; i++)
      sorted_words[i] = '0;
    $readmemh({path, ".cfg"}, config_words);
    file = $fopen({path, ".sorted"}, "r");
    if (file == 0) begin
      fail({"cannot open ", path, ".sorted"});
      return 0;
    end
    $fclose(file);
    $readmemh({path, ".sorted"}, sorted_words);
    case_count = int'(config_words[0]);
    case_source = longint'(config_words[1]);
    case_destination = longint'(config_words[2]);
    case_config_error = config_words[3][0];
    case_estimate = longint'(config_words[5]);
    input_pointers.delete();
    if (!case_config_error)
      for (int i = 0; i < case_count; i++)
        input_pointers.push_back(longint'(memory.read_word(case_source + 8 * i) & 64'hFF_FFFF_FFFF));
    return 1;
  endfunction

  task automatic program_batch(int count, longint source, longint destination);
    reg_write(COUNT, 32'(count));
    reg_write(SRC_LO, source[31:0]);
    reg_write(SRC_HI, {24'h0, source[39:32]});
    reg_write(DST_LO, destination[31:0]);
    reg_write(DST_HI, {24'h0, destination[39:32]});
  endtask

  function automatic int batch_entries(int count, bit config_error);
    if (config_error)
      return 0;
    return count > 1024 ? 1024 : count;
  endfunction

  task automatic launch(bit irq_enable, int outcome = OKAY);
    memory.begin_batch(case_source, batch_entries(case_count, case_config_error), case_destination, batch_entries(case_count, case_config_error));
    reg_write(CONTROL, {30'h0, irq_enable, 1'b1}, outcome);
    start_time = ahb.data_phase_time;
    launch_clk = clk_count;
    pointer_request_clk.delete();
    string_request_clk.delete();
    string_beat_clk.delete();
    string_last_beat_clk.delete();
    response_clk.delete();
    write_request_clk.delete();
  endtask

  // waits for irq, or polls DONE when the interrupt is off
  task automatic wait_done(bit irq_enable, int limit_clk, output bit done);
    int rises = irq_rises;
    logic [31:0] data;
    int cycles = 0;
    done = 0;
    if (irq_enable) begin
      while (irq_rises == rises && cycles < limit_clk) begin
        @(posedge hclk);
        cycles += 4;
      end
      done = irq_rises != rises;
    end else begin
      while (!done && cycles < limit_clk) begin
        reg_read(STATUS, data);
        cycles += 12;
        done = data[DONE] === 1'b1;
      end
      irq_time = $realtime;
      irq_quiet = memory.quiet();
      irq_written = memory.entries_written();
    end
    if (!done)
      fail($sformatf("%s: no DONE within %0d clk cycles", case_name, limit_clk));
  endtask

  // string order
  function automatic int compare_strings(longint first, longint second);
    for (int k = 0; k < (1 << 20); k++) begin
      logic [7:0] a = memory.read_byte(first + k);
      logic [7:0] b = memory.read_byte(second + k);
      if (a != b)
        return a < b ? -1 : 1;
      if (a == 8'h00)
        return 0;
    end
    return 0;
  endfunction

  function automatic void check_output();
    longint output_pointers [$];
    longint expected [$];
    longint produced [$];
    bit permutation = 1;
    for (int i = 0; i < case_count; i++) begin
      logic [63:0] entry = memory.read_word(case_destination + 8 * i);
      if (entry[63:40] != 0)
        fail($sformatf("%s: output entry %0d has upper bits %h", case_name, i, entry[63:40]));
      output_pointers.push_back(longint'(entry[39:0]));
      if (memory.written[i] != 1)
        fail($sformatf("%s: output entry %0d written %0d times", case_name, i, memory.written[i]));
    end
    expected = input_pointers;
    produced = output_pointers;
    expected.sort();
    produced.sort();
    foreach (expected[i])
      if (expected[i] != produced[i])
        permutation = 0;
    if (!permutation) begin
      fail($sformatf("%s: output array is not a permutation of the input pointers", case_name));
      return;
    end
    for (int i = 0; i < case_count; i++) begin
      longint reference = longint'(sorted_words[i] & 64'hFF_FFFF_FFFF);
      if (compare_strings(output_pointers[i], reference) != 0) begin
        fail($sformatf("%s: string at output %0d (pointer %h) differs from the sorted string at %h", case_name, i, output_pointers[i], reference));
        return;
      end
      if (i > 0 && compare_strings(output_pointers[i - 1], output_pointers[i]) > 0) begin
        fail($sformatf("%s: output %0d and %0d out of order", case_name, i - 1, i));
        return;
      end
    end
  endfunction

  // Write beats of each case, one per 32-byte block of the records finishing in one group of a
  // pass in the reference model, as printed when the cases are generated. A different pivot
  // still sorts correctly but finishes records in other groups. The counts of the built cases
  // come from the reference model on the same memory.
  function automatic int model_writes(string name);
    case (name)
      "workload_random":    return 635;
      "workload_refetch":   return 204;
      "count0":             return 0;
      "count1":             return 1;
      "count2":             return 2;
      "count2_equal":       return 1;
      "count3":             return 2;
      "count4":             return 2;
      "count7_offset":      return 5;
      "count1024_equal":    return 256;
      "empty_strings":      return 15;
      "short_strings":      return 33;
      "unmapped_neighbor":  return 22;
      "count5_collisions":  return 4;
      "count9_collisions":  return 7;
      "count13_collisions": return 8;
      "count17_collisions": return 8;
      "pointer_upper_bits": return 19;
      "shared_prefix":      return 23;
      "high_bytes":         return 20;
      "duplicate_pointers": return 8;
      "page_crossing":      return 17;
      "stack_deep":         return 86;
      "split_read_high_byte": return 66;
      "queue_wrap_1":       return 10;
      "queue_wrap_2":       return 10;
      "queue_wrap_3":       return 10;
      "pivot_ended":        return 9;
      default:              return -1;
    endcase
  endfunction

  // hclk rising edges up to and including a moment
  function automatic int hclk_edges_until(realtime moment);
    realtime first = hclk_phase + HCLK_PERIOD / 2.0;
    if (moment < first)
      return 0;
    return int'($floor((moment - first) / HCLK_PERIOD + 0.001)) + 1;
  endfunction

  // one batch and its checks
  task automatic serve_batch(string name, int injected, int ordinal, bit irq_enable,
                             int backpressure, output int cycles);
    bit done;
    int limit;
    logic [31:0] expected_status;
    logic [31:0] data;
    cycles = 0;

    // Built cases are made here alone, because the compiled bench repeats a function at each call.
    case_name = name;
    if (!build_case(name) && !load_case(name))
      return;
    memory.backpressure = backpressure;
    memory.clear_errors_injected();
    if (injected == POINTER_READ_ERROR || injected == STRING_READ_ERROR) begin
      memory.r_error_kind = injected;
      memory.r_error_ordinal = ordinal;
    end else if (injected == B_ERROR) begin
      memory.b_error_ordinal = ordinal;
    end
    program_batch(case_count, case_source, case_destination);
    launch(irq_enable);
    limit = 4 * int'(case_estimate) + 20000;
    wait_done(irq_enable, limit, done);
    if (!done)
      return;
    cycles = int'((irq_time - start_time) / period + 0.5);
    memory.clear_errors_injected();

    // status and interrupt
    expected_status = '0;
    expected_status[DONE] = 1;
    expected_status[CONFIG_ERROR] = case_config_error;
    expected_status[READ_ERROR] = injected == POINTER_READ_ERROR || injected == STRING_READ_ERROR;
    expected_status[WRITE_ERROR] = injected == B_ERROR;
    expected_status[ERROR] = expected_status[CONFIG_ERROR] | expected_status[READ_ERROR] | expected_status[WRITE_ERROR];
    reg_read(STATUS, data);
    if (data !== expected_status)
      fail($sformatf("%s: STATUS %h, expected %h", name, data, expected_status));
    reg_expect(IRQ_STATUS, 32'h1, '1, name);
    if (irq !== irq_enable)
      fail($sformatf("%s: irq %b with IRQ_ENABLE %b and DONE_PENDING set", name, irq, irq_enable));
    if (!irq_quiet)
      fail($sformatf("%s: DONE before every AXI response was taken", name));
    if (injected != NO_ERROR && memory.error_response_cycle == 0)
      fail($sformatf("%s: the injected error response was never sent", name));

    // The batch end waits for the master to be idle, which is seen one cycle after the last B
    // is counted, so irq comes no sooner than 4 clk cycles and then 6 hclk edges after that B.
    if (irq_enable && expected_status[ERROR] == 0 && memory.aw_count > 0) begin
      int edges = hclk_edges_until(irq_time) - hclk_edges_until(memory.last_b_time + real'(DONE_CLK_CYCLES) * period);
      if (edges < DONE_HCLK_EDGES)
        fail($sformatf("%s: irq %0d hclk edges after the last B response, expected at least %0d", name, edges, DONE_HCLK_EDGES));
    end

    // output array
    if (expected_status[ERROR] == 0 && model_writes(name) >= 0 && memory.aw_count != model_writes(name))
      fail($sformatf("%s: %0d writes, the reference model's pass groups give %0d", name, memory.aw_count, model_writes(name)));
    if (case_config_error || case_count == 0) begin
      if (memory.ar_count != 0 || memory.aw_count != 0)
        fail($sformatf("%s: %0d reads and %0d writes for a batch without work", name, memory.ar_count, memory.aw_count));
    end
    if (expected_status[ERROR] == 0) begin
      if (irq_written != case_count)
        fail($sformatf("%s: DONE with %0d of %0d entries written", name, irq_written, case_count));
      check_output();
    end

    // acknowledge
    reg_write(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 32'h0, '1, name);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after DONE_PENDING was cleared", name));
    $display("%s: %0d strings, %0d clk cycles, %0d reads, %0d writes", name, case_count, cycles, memory.ar_count, memory.aw_count);
  endtask

  // batches are run by one process, so that each call site stays small in the compiled bench
  string batch_name;
  int batch_injected;
  int batch_ordinal;
  bit batch_irq_enable;
  int batch_backpressure;
  int batch_cycles;
  int batch_requests = 0;
  int batches_served = 0;

  initial begin
    forever begin
      wait (batch_requests != batches_served);
      serve_batch(batch_name, batch_injected, batch_ordinal, batch_irq_enable, batch_backpressure, batch_cycles);
      batches_served++;
    end
  end

  // a whole batch with its checks; returns the cycles from START to irq
  task automatic run_batch(string name, int injected = NO_ERROR, int ordinal = 1, bit irq_enable = 1,
                           int backpressure = 0, output int cycles);
    batch_name = name;
    batch_injected = injected;
    batch_ordinal = ordinal;
    batch_irq_enable = irq_enable;
    batch_backpressure = backpressure;
    batch_requests++;
    wait (batches_served == batch_requests);
    cycles = batch_cycles;
  endtask

  task automatic run_clean(string name, int backpressure = 0);
    int cycles;
    run_batch(name, NO_ERROR, 1, 1, backpressure, cycles);
  endtask

  // AXI quiet for a while, with no new request after a reset
  task automatic expect_no_traffic(int clk_cycles, string what);
    int reads = memory.ar_count;
    int writes = memory.aw_count;
    wait_clk(clk_cycles);
    if (memory.ar_count != reads || memory.aw_count != writes)
      fail($sformatf("AXI requests after %s", what));
  endtask

  // DONE_PENDING is expected equal to DONE unless pending_expected is 0 or 1
  task automatic expect_idle_status(string what, bit done_expected = 0, int pending_expected = -1);
    logic [31:0] data;
    bit pending = pending_expected < 0 ? done_expected : pending_expected[0];
    reg_read(STATUS, data);
    if (data[BUSY] !== 1'b0 || data[DONE] !== done_expected || data[CORE_RESET] !== 1'b0)
      fail($sformatf("STATUS %h after %s", data, what));
    reg_read(IRQ_STATUS, data);
    if (data[0] !== pending)
      fail($sformatf("IRQ_STATUS %h after %s", data, what));
  endtask

  // start a batch and wait until string reads are in flight
  task automatic launch_into_traffic(string name, int reads_wanted);
    int cycles = 0;
    void'(load_case(name));
    memory.backpressure = 0;
    memory.clear_errors_injected();
    program_batch(case_count, case_source, case_destination);
    launch(1);
    while (memory.string_reads_outstanding < reads_wanted && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (memory.string_reads_outstanding < reads_wanted)
      fail($sformatf("%s: fewer than %0d string reads in flight", name, reads_wanted));
  endtask

  task automatic bist(bit invert, logic [31:0] expected);
    logic [31:0] data;
    int polls = 0;
    reg_write(BIST_CONTROL, {30'h0, invert, 1'b1});
    reg_read(BIST_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0)
      fail($sformatf("BIST_STATUS %h just after BIST START", data));
    reg_read(STATUS, data);
    if (data[BUSY] !== 1'b1)
      fail($sformatf("STATUS %h while BIST runs", data));
    reg_write(BIST_CONTROL, 32'h1, REFUSED);
    reg_write(CONTROL, 32'h1, REFUSED);
    do begin
      wait_hclk(40);
      reg_read(BIST_STATUS, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 200);
    if (data !== expected)
      fail($sformatf("BIST_STATUS %h, expected %h", data, expected));
    reg_expect(BIST_CONTROL, {30'h0, invert, 1'b0}, '1, "after BIST");
    wait_not_busy(200, "after BIST");
  endtask

  // INVERT comes from the BIST START write. A BIST_CONTROL write without START in the next
  // transfer changes the register but not the run.
  task automatic bist_invert_rewritten(bit invert, logic [31:0] expected);
    logic [31:0] data;
    int polls = 0;
    ahb.pair(1, BIST_CONTROL, {30'h0, invert, 1'b1}, 1, BIST_CONTROL, {30'h0, !invert, 1'b0}, OKAY, data);
    do begin
      wait_hclk(40);
      reg_read(BIST_STATUS, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 200);
    if (data !== expected)
      fail($sformatf("BIST_STATUS %h, expected %h, with INVERT %b at BIST START and rewritten behind it", data, expected, invert));
    reg_expect(BIST_CONTROL, {30'h0, !invert, 1'b0}, '1, "after INVERT was rewritten behind BIST START");
    wait_not_busy(200, "after BIST");
  endtask

  // tests
  task automatic test_workload();
    int cycles;
    realtime idle_start;
    realtime partition_start;
    realtime partition_end;
    realtime full_start;
    realtime full_end;
    idle_start = $realtime;
    wait_hclk(500);
    idle_start_ns = longint'(idle_start);
    idle_end_ns = longint'($realtime);
    $display("FIGURE idle_start_ns %0d", idle_start_ns);
    $display("FIGURE idle_end_ns %0d", idle_end_ns);

    run_batch("workload_random", NO_ERROR, 1, 1, 0, cycles);
    $display("FIGURE sort_cycles %0d", cycles);
    if (cycles > SORT_CYCLE_LIMIT)
      fail($sformatf("sort_cycles %0d above %0d", cycles, SORT_CYCLE_LIMIT));

    // The random workload needs no refetch, so its load ends at the last R beat before the first
    // quiet stretch of the read channel. The count sweep over 1,024 records takes 256 cycles after
    // the pivot reads, so 320 to 480 cycles after that beat lie within the distribute sweep. The
    // power-ratio check confirms this from the sequencer's state.
    if (!memory.load_done)
      fail("no end of the load seen in workload_random");
    partition_start = memory.load_end_time;
    partition_end = irq_time;
    full_start = partition_start + real'(FULL_LOAD_FROM) * period;
    full_end = partition_start + real'(FULL_LOAD_TO) * period;
    if (full_end >= partition_end)
      fail("full-load window runs past the partition phase");
    partition_start_ns = longint'(partition_start);
    partition_end_ns = longint'(partition_end);
    full_load_start_ns = longint'(full_start);
    full_load_end_ns = longint'(full_end);
    $display("FIGURE partition_start_ns %0d", partition_start_ns);
    $display("FIGURE partition_end_ns %0d", partition_end_ns);
    $display("FIGURE full_load_start_ns %0d", full_load_start_ns);
    $display("FIGURE full_load_end_ns %0d", full_load_end_ns);

    // longest stretch of string reads in flight after the load
    run_batch("workload_refetch", NO_ERROR, 1, 1, 0, cycles);
    if (memory.longest_end - memory.longest_start < 100.0 * period)
      fail("no refetch stretch of 100 cycles in workload_refetch");
    partial_start_ns = longint'(memory.longest_start);
    partial_end_ns = longint'(memory.longest_end);
    $display("FIGURE partial_start_ns %0d", partial_start_ns);
    $display("FIGURE partial_end_ns %0d", partial_end_ns);
    power_windows_known = 1;
  endtask

  task automatic test_edges();
    string names [] = '{"count0", "count1", "count2", "count2_equal", "count3", "count4", "count7_offset", "empty_strings",
                        "short_strings", "page_crossing", "unmapped_neighbor", "pointer_upper_bits",
                        "high_bytes", "duplicate_pointers"};
    string built [] = '{"split_read_high_byte", "queue_wrap_1", "queue_wrap_2", "queue_wrap_3", "pivot_ended"};
    foreach (names[i])
      run_clean(names[i], (i % 2) ? 30 : 0);
    foreach (built[i])
      run_clean(built[i]);
  endtask

  task automatic test_loader();
    int eight [] = '{1, 5, 18, 33, 47, 61};

    // every buffer entry written once, so that a lost write leaves a known pointer
    run_clean("loader_0_64");

    // 16 bytes in, 4r + 3 strings: a last beat of one pointer, at entry 4r + 2
    for (int row = 0; row < 16; row++)
      run_clean($sformatf("loader_16_%0d", 4 * row + 3), (row % 2) ? 30 : 0);

    // 24 bytes in, 4r + 2 strings: a first beat of one pointer, beats of four from entry 1, and a
    // last beat of one at entry 4r + 1
    for (int row = 0; row < 16; row++)
      run_clean($sformatf("loader_24_%0d", 4 * row + 2), (row % 2) ? 30 : 0);

    // 8 bytes in: a first beat of three pointers, then beats of four from entry 3
    foreach (eight[i])
      run_clean($sformatf("loader_8_%0d", eight[i]), (i % 2) ? 30 : 0);
  endtask

  // address bits 39:5 that never took a value, or bits 4:0 that were ever set
  function automatic string bit_list(logic [39:0] bits);
    string text = "";
    int high = 39;
    while (high >= 0) begin
      int low = high;
      if (bits[high]) begin
        while (low > 0 && bits[low - 1])
          low--;
        text = {text, text.len() > 0 ? " " : "", low == high ? $sformatf("%0d", high) : $sformatf("%0d:%0d", high, low)};
      end
      high = low - 1;
    end
    return text.len() > 0 ? text : "none";
  endfunction

  function automatic void check_address_bits(string port, logic [39:0] ones, logic [39:0] zeros);
    logic [39:0] never_one = {~ones[39:5], 5'b0};
    logic [39:0] never_zero = {~zeros[39:5], 5'b0};
    if (ones[4:0] != '0)
      fail($sformatf("%s bits %s set in an accepted request", port, bit_list({35'b0, ones[4:0]})));
    if (never_one != '0 || never_zero != '0)
      fail($sformatf("%s bits never 1: %s; never 0: %s", port, bit_list(never_one), bit_list(never_zero)));
  endfunction

  task automatic test_windows();
    string names [] = '{"windows_spread", "windows_in_place", "windows_top", "windows_middle",
                        "windows_equal_0", "windows_equal_1", "windows_equal_2", "windows_equal_3"};
    memory.clear_address_bits();
    foreach (names[i])
      run_clean(names[i], (i % 2) ? 30 : 0);
    check_address_bits("araddr", memory.ar_ones, memory.ar_zeros);
    check_address_bits("awaddr", memory.aw_ones, memory.aw_zeros);
  endtask

  task automatic test_large();
    run_clean("count1024_equal", 20);
    run_clean("stack_deep", 0);
    run_clean("shared_prefix", 30);
  endtask

  task automatic test_stress();
    string names [] = '{"high_bytes", "page_crossing", "empty_strings", "duplicate_pointers", "short_strings", "count17_collisions"};
    foreach (names[i])
      run_clean(names[i], 50);
  endtask

  // hresetn in PASS, while the sweeps that finish a batch's first records run. A sweep must stop
  // at the halt, since groups issued after it are held in the datapath behind its clock gate and
  // reach the write compactor in the next batch. The aborts fall 24 to 16 cycles before the first
  // write of an undisturbed batch, and a clean batch follows each.
  task automatic halt_in_pass();
    string names [] = '{"empty_strings", "shared_prefix"};
    int cycles;
    int first_write;
    foreach (names[i]) begin
      run_batch(names[i], NO_ERROR, 1, 1, 0, cycles);
      if (write_request_clk.size() == 0) begin
        fail($sformatf("%s: no write seen", names[i]));
        continue;
      end
      first_write = write_request_clk[0];
      for (int offset = first_write - 24; offset <= first_write - 16; offset++) begin
        abort_at(names[i], offset, $sformatf("hresetn %0d cycles after START, %0d before the first write",
                                             offset, first_write - offset));
        run_clean("count4");
      end
    end
  endtask

  task automatic test_axi_errors();
    int cycles;
    run_batch("stack_deep", POINTER_READ_ERROR, 1, 1, 0, cycles);
    run_clean("count4");
    run_batch("stack_deep", POINTER_READ_ERROR, 3, 1, 30, cycles);
    run_batch("short_strings", STRING_READ_ERROR, 20, 1, 30, cycles);
    run_clean("count3");
    run_batch("short_strings", B_ERROR, 3, 1, 0, cycles);
    run_batch("count1", B_ERROR, 1, 0, 0, cycles);
    run_clean("count5_collisions", 30);
    halt_in_pass();
  endtask

  task automatic test_config();
    string names [] = '{"config_count1025", "config_count2048", "misaligned_source", "misaligned_destination"};
    int cycles;
    foreach (names[i]) begin
      run_batch(names[i], NO_ERROR, 1, 1, 0, cycles);
      if (!case_config_error)
        fail({names[i], " does not expect CONFIG_ERROR"});
    end

    // count above 1,024 with bits 10:0 in range
    void'(load_case("count4"));
    program_batch(case_count, case_source, case_destination);
    reg_write(COUNT, 32'h8000_0004);
    memory.begin_batch(case_source, 0, case_destination, 0);
    reg_write(CONTROL, 32'h3);
    begin
      bit done;
      wait_done(1, 2000, done);
    end
    reg_expect(STATUS, 32'h16, '1, "for COUNT 0x80000004");
    if (memory.ar_count != 0 || memory.aw_count != 0)
      fail("AXI traffic after a configuration error");
    reg_write(IRQ_STATUS, 32'h1);

    run_clean("count0");
    run_clean("count4");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int cycles;
    bit done;
    longint first_destination;

    // reset values
    reg_expect(CONTROL, 32'h0);
    reg_expect(STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(COUNT, 32'h0);
    reg_expect(SRC_LO, 32'h0);
    reg_expect(SRC_HI, 32'h0);
    reg_expect(DST_LO, 32'h0);
    reg_expect(DST_HI, 32'h0);
    reg_expect(BIST_CONTROL, 32'h0);
    reg_expect(BIST_STATUS, 32'h0);

    // field widths
    reg_write(COUNT, 32'hFFFF_FFFF);
    reg_expect(COUNT, 32'hFFFF_FFFF);
    reg_write(SRC_LO, 32'hDEAD_BEEF);
    reg_expect(SRC_LO, 32'hDEAD_BEEF);
    reg_write(SRC_HI, 32'hFFFF_FFFF);
    reg_expect(SRC_HI, 32'h0000_00FF);
    reg_write(DST_LO, 32'h1234_5678);
    reg_expect(DST_LO, 32'h1234_5678);
    reg_write(DST_HI, 32'hFFFF_FF5A);
    reg_expect(DST_HI, 32'h0000_005A);
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h2);
    reg_write(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'h0);
    reg_write(BIST_CONTROL, 32'hFFFF_FFFE);
    reg_expect(BIST_CONTROL, 32'h2);
    reg_write(BIST_CONTROL, 32'h0);

    // read-only and unmapped offsets
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0);
    reg_write(BIST_STATUS, 32'hFFFF_FFFF);
    reg_expect(BIST_STATUS, 32'h0);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_write(12'h028, 32'hFFFF_FFFF);
    reg_expect(12'h028, 32'h0);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'hFFC, 32'h0);
    reg_expect(12'h800, 32'h0);

    // transfers other than words
    reg_write(COUNT, 32'h0000_0055);
    ahb.transfer(1, COUNT, 32'h0000_00AA, 3'b000, REFUSED, data);
    ahb.transfer(1, COUNT, 32'h0000_00AA, 3'b001, REFUSED, data);
    ahb.transfer(1, CONTROL, 32'h0000_0003, 3'b000, REFUSED, data);
    ahb.transfer(0, COUNT, 32'h0, 3'b011, REFUSED, data);
    ahb.transfer(1, BIST_CONTROL, 32'h1, 3'b001, REFUSED, data);
    reg_expect(COUNT, 32'h0000_0055, '1, "after refused narrow writes");
    reg_expect(CONTROL, 32'h0, '1, "after a refused narrow write");
    reg_expect(STATUS, 32'h0, '1, "after a refused narrow START");
    reg_expect(BIST_STATUS, 32'h0, '1, "after a refused narrow BIST START");

    // back to back
    ahb.pair(1, COUNT, 32'h0000_0123, 0, COUNT, 32'h0, OKAY, data);
    if (data !== 32'h0000_0123)
      fail($sformatf("read right after a write gave %h", data));
    ahb.pair(1, IRQ_STATUS, 32'h1, 0, DST_HI, 32'h0, OKAY, data);
    if (data !== 32'h0000_005A)
      fail($sformatf("DST_HI read after an IRQ_STATUS write gave %h", data));

    // batch polled without the interrupt, then IRQ_ENABLE and W1C
    run_batch("count5_collisions", NO_ERROR, 1, 0, 0, cycles);
    void'(load_case("count4"));
    program_batch(case_count, case_source, case_destination);
    launch(0);
    wait_done(0, 20000, done);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h1, '1, "after writing 0");
    reg_write(CONTROL, 32'h2);
    wait_hclk(2);
    if (irq !== 1'b1)
      fail("irq low after IRQ_ENABLE was set with DONE_PENDING");
    reg_write(CONTROL, 32'h0);
    wait_hclk(2);
    if (irq !== 1'b0)
      fail("irq high after IRQ_ENABLE was cleared");
    reg_write(CONTROL, 32'h2);
    reg_write(IRQ_STATUS, 32'h1);
    wait_hclk(2);
    if (irq !== 1'b0)
      fail("irq high after W1C");
    reg_expect(IRQ_STATUS, 32'h0);
    check_output();

    // START, BIST START and configuration writes while busy
    void'(load_case("count5_collisions"));
    first_destination = case_destination;
    program_batch(case_count, case_source, case_destination);
    launch(1);
    reg_expect(STATUS, 32'h1, '1, "while the batch runs");
    reg_write(CONTROL, 32'h1, REFUSED);
    reg_expect(CONTROL, 32'h2, '1, "after a refused START");
    reg_write(BIST_CONTROL, 32'h3, REFUSED);
    reg_expect(BIST_CONTROL, 32'h0, '1, "after a refused BIST START");
    reg_write(DST_LO, 32'(case_destination + 32'h100));
    reg_expect(DST_LO, 32'(case_destination + 32'h100), '1, "written while busy");
    reg_write(COUNT, 32'(case_count));
    wait_done(1, 20000, done);
    reg_expect(STATUS, 32'h2, '1, "after the first batch");
    check_output();
    reg_write(IRQ_STATUS, 32'h1);

    // the next START takes the new destination
    case_destination = first_destination + 32'h100;
    launch(1);
    reg_expect(STATUS, 32'h1, '1, "START clears DONE");
    wait_done(1, 20000, done);
    reg_expect(STATUS, 32'h2, '1, "after the second batch");
    check_output();
    reg_write(IRQ_STATUS, 32'h1);

    // two START writes in consecutive transfers
    case_destination = first_destination;
    memory.begin_batch(case_source, case_count, case_destination, case_count);
    reg_write(DST_LO, case_destination[31:0]);
    ahb.pair(1, CONTROL, 32'h3, 1, CONTROL, 32'h3, REFUSED, data);
    start_time = ahb.data_phase_time;
    wait_done(1, 20000, done);
    reg_expect(STATUS, 32'h2, '1, "after the double START");
    check_output();
    reg_write(IRQ_STATUS, 32'h1);

    // DONE_PENDING is not cleared by START
    launch(1);
    wait_done(1, 20000, done);
    reg_write(CONTROL, 32'h0);
    launch(0);
    reg_expect(IRQ_STATUS, 32'h1, '1, "after START with DONE_PENDING set");
    wait_done(0, 20000, done);
    reg_write(IRQ_STATUS, 32'h1);
    check_output();
  endtask

  task automatic test_bist();
    int cycles;
    reg_write(CONTROL, 32'h2);
    bist(0, 32'h0000_0002);
    if (irq !== 1'b0)
      fail("irq after BIST");
    expect_idle_status("BIST");
    bist(1, 32'h0001_FF06);
    bist_invert_rewritten(1, 32'h0001_FF06);
    bist_invert_rewritten(0, 32'h0000_0002);
    run_clean("count5_collisions");
    bist(0, 32'h0000_0002);
    reg_write(BIST_CONTROL, 32'h0);

    // BIST START refused while a batch runs
    void'(load_case("count9_collisions"));
    program_batch(case_count, case_source, case_destination);
    launch(1);
    reg_write(BIST_CONTROL, 32'h3, REFUSED);
    reg_expect(BIST_CONTROL, 32'h0);
    reg_expect(BIST_STATUS, 32'h0000_0002, '1, "BIST_STATUS kept during a batch");
    begin
      bit done;
      wait_done(1, 20000, done);
    end
    check_output();
    reg_write(IRQ_STATUS, 32'h1);
  endtask

  // rst_n alone while string reads are in flight
  task automatic reset_core_in_traffic();
    logic [31:0] data;
    launch_into_traffic("stack_deep", 8);
    fork
      pulse_rst_n(RST_N_MIN_CLK * 16, RST_N_MIN_HCLK * 4);
      begin
        wait_hclk(8);
        reg_write(COUNT, 32'h0000_0004);
        reg_write(CONTROL, 32'h3, REFUSED);
        reg_write(BIST_CONTROL, 32'h1, REFUSED);
        reg_read(STATUS, data);
        if (data[CORE_RESET] !== 1'b1 || data[BUSY] !== 1'b1)
          fail($sformatf("STATUS %h while rst_n is low", data));
      end
    join
    memory.halt_check_cycle = memory.cycle + 1;

    // sampled at the second hclk edge after the rise, where START is still refused
    @(posedge hclk);
    #(0.5);
    ahb.transfer(1, CONTROL, 32'h3, 3'b010, REFUSED, data, 1);
    reg_expect(COUNT, 32'h0000_0004, '1, "first read after rst_n");
    reg_expect(CONTROL, 32'h2, '1, "IRQ_ENABLE kept through rst_n");
    wait_not_busy(2000, "after rst_n");
    expect_idle_status("rst_n in traffic");
    if (irq !== 1'b0)
      fail("irq after rst_n in traffic");
    expect_no_traffic(400, "rst_n in traffic");
    run_clean("count4");
  endtask

  // hresetn alone while string reads are in flight: abort, START refused until idle, no stale DONE
  task automatic reset_ahb_in_traffic();
    logic [31:0] data;
    int polls = 0;
    int rises = irq_rises;
    launch_into_traffic("stack_deep", 8);
    pulse_hresetn(HRESETN_MIN_HCLK);
    ahb.transfer(1, COUNT, 32'h0000_0011, 3'b010, OKAY, data, 1);
    memory.halt_check_cycle = memory.cycle + memory.halt_grace;
    reg_expect(COUNT, 32'h0000_0011, '1, "write in the first cycle after hresetn");
    reg_expect(CONTROL, 32'h0, '1, "after hresetn");
    if (memory.reads_outstanding == 0)
      fail("no reads left to complete after hresetn");
    reg_write(CONTROL, 32'h3, REFUSED);
    reg_write(BIST_CONTROL, 32'h1, REFUSED);
    do begin
      reg_read(STATUS, data);
      polls++;
      if (data[BUSY] === 1'b1 && memory.reads_outstanding > 4)
        reg_write(CONTROL, 32'h1, REFUSED);
    end while (data[BUSY] !== 1'b0 && polls < 2000);
    if (!memory.quiet())
      fail("BUSY fell before the aborted batch completed its transfers");
    expect_idle_status("hresetn in traffic");
    expect_no_traffic(300, "the abort");
    if (irq !== 1'b0 || irq_rises != rises)
      fail("irq after an aborted batch");
    run_clean("count9_collisions");
  endtask

  // reset during each cycle of the START crossing
  task automatic reset_in_start_crossing(bit core, int step);
    logic [31:0] data;
    int rises = irq_rises;
    memory.begin_batch(case_source, case_count, case_destination, case_count);
    reg_write(CONTROL, 32'h2);
    fork
      begin
        ahb.transfer(1, CONTROL, 32'h3, 3'b010, EITHER, data);
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        if (core) begin
          wait_clk(step);
          pulse_rst_n();
        end else begin
          repeat (step) @(posedge hclk);
          hold_hresetn(HRESETN_MIN_HCLK);
        end
      end
    join
    memory.halt_check_cycle = memory.cycle + (core ? 1 : memory.halt_grace);
    wait_not_busy(4000, $sformatf("reset in the START crossing, step %0d", step));
    expect_idle_status($sformatf("reset in the START crossing, step %0d", step));
    expect_no_traffic(300, $sformatf("reset in the START crossing, step %0d", step));
    if (irq_rises != rises)
      fail($sformatf("irq after a reset in the START crossing, step %0d", step));
  endtask

  // reset during each cycle of the DONE crossing, counted from the last B response
  task automatic reset_in_done_crossing(bit core, int step);
    logic [31:0] data;
    int rises = irq_rises;
    int cycles = 0;
    bit done_seen;
    reg_write(CONTROL, 32'h2);
    memory.begin_batch(case_source, case_count, case_destination, case_count);
    reg_write(CONTROL, 32'h3);
    while (memory.b_count < 1 && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (core) begin
      wait_clk(step);
      pulse_rst_n();
    end else begin
      repeat (step) @(posedge hclk);
      pulse_hresetn(HRESETN_MIN_HCLK);
    end
    memory.halt_check_cycle = memory.cycle + 1;
    wait_not_busy(4000, $sformatf("reset in the DONE crossing, step %0d", step));
    reg_read(STATUS, data);
    done_seen = data[DONE];
    if (!core && done_seen)
      fail($sformatf("DONE after hresetn in the DONE crossing, step %0d", step));
    wait_clk(300);
    reg_read(STATUS, data);
    if (data[DONE] !== done_seen || data[BUSY] !== 1'b0)
      fail($sformatf("STATUS %h changed after a reset in the DONE crossing, step %0d", data, step));
    if (core ? irq_rises - rises != int'(done_seen) : irq_rises - rises > 1)
      fail($sformatf("%0d irq rises for a reset in the DONE crossing, step %0d", irq_rises - rises, step));
    if (!core && irq !== 1'b0)
      fail($sformatf("irq after hresetn in the DONE crossing, step %0d", step));
    expect_no_traffic(100, $sformatf("reset in the DONE crossing, step %0d", step));
    reg_write(IRQ_STATUS, 32'h1);
  endtask

  // START or BIST START sampled at a given hclk edge after rst_n falls or rises, with COUNT 0, DONE
  // set and nothing pending beforehand
  task automatic start_near_rst_n(bit after_rise, int edge_number, bit bist_start, int outcome);
    logic [31:0] data;
    logic [31:0] bist_before;
    bit refused;
    int rises = irq_rises;
    real offset = 0.3 + real'($urandom_range(0, 14)) / 10.0;
    string command = "START";
    string what;
    if (bist_start)
      command = "BIST START";
    what = $sformatf("%s at edge %0d after rst_n %s", command, edge_number, after_rise ? "rises" : "falls");
    reg_read(BIST_STATUS, bist_before);

    // rst_n low for 8 hclk cycles, with the transfer started just after an edge
    @(posedge hclk);
    #(offset);
    rst_n = 0;
    fork
      begin
        repeat (8) @(posedge hclk);
        #(offset);
        rst_n = 1;
      end
      begin
        if (after_rise)
          wait (rst_n === 1'b1);
        repeat (edge_number - 1) @(posedge hclk);
        if (edge_number > 1)
          #(offset);
        ahb.transfer(1, bist_start ? BIST_CONTROL : CONTROL, bist_start ? 32'h1 : 32'h3, 3'b010, outcome, data, 1);
        refused = ahb.last_refused;
      end
    join
    memory.halt_check_cycle = memory.cycle + 1;
    wait_not_busy(4000, what);

    // a START taken before the crossing was reset is discarded with DONE already cleared
    expect_idle_status(what, refused || after_rise, !refused && after_rise);
    reg_expect(BIST_STATUS, bist_before, '1, what);
    if (!refused && !after_rise) begin
      reg_write(CONTROL, 32'h3);
      wait_not_busy(400, what);
    end
    if (!refused) begin
      reg_write(IRQ_STATUS, 32'h1);
      rises++;
    end
    if (irq_rises != rises)
      fail($sformatf("%0d irq rises after %s", irq_rises - rises + 1, what));
    expect_no_traffic(50, what);
  endtask

  // edges 1 to 6 after the fall, then after the rise, each followed by a BIST START at edge 3
  task automatic start_window_around_rst_n();
    void'(load_case("count0"));
    program_batch(case_count, case_source, case_destination);
    memory.begin_batch(case_source, 0, case_destination, 0);
    reg_write(CONTROL, 32'h3);
    wait_not_busy(400, "count0 before the START window");
    reg_write(IRQ_STATUS, 32'h1);
    for (int step = 0; step < 14; step++) begin
      bit after_rise = step >= 7;
      bit bist_start = step % 7 == 6;
      int edge_number = bist_start ? 3 : step % 7 + 1;
      int outcome;
      if (!after_rise)
        outcome = edge_number < 3 ? EITHER : REFUSED;
      else
        outcome = edge_number < 4 ? REFUSED : edge_number == 4 ? EITHER : OKAY;
      start_near_rst_n(after_rise, edge_number, bist_start, outcome);
    end
  endtask

  // minimum-length resets from a random state
  task automatic reset_from_random_state(int iteration);
    int activity = $urandom_range(0, 2);
    int which = $urandom_range(0, 2);
    int delay;
    int rises = irq_rises;
    string what = $sformatf("random reset %0d (activity %0d, reset %0d)", iteration, activity, which);
    logic [31:0] data;
    bit done_kept;
    bit pending_kept;
    reg_write(CONTROL, 32'h2);
    reg_read(STATUS, data);
    done_kept = data[DONE] && activity != 1;
    reg_read(IRQ_STATUS, data);
    pending_kept = data[0];
    if (activity == 1) begin
      void'(load_case("short_strings"));
      program_batch(case_count, case_source, case_destination);
      launch(1);
      delay = $urandom_range(0, 380);
    end else if (activity == 2) begin
      reg_write(BIST_CONTROL, 32'h1);
      delay = $urandom_range(0, 2000);
    end else begin
      delay = $urandom_range(0, 200);
    end
    wait_clk(delay);
    case (which)
      0: pulse_rst_n();
      1: pulse_hresetn();
      default: begin
        fork
          pulse_rst_n();
          begin
            #(real'($urandom_range(0, 40)) / 10.0);
            pulse_hresetn();
          end
        join
      end
    endcase
    memory.halt_check_cycle = memory.cycle + (which == 1 ? memory.halt_grace : 1);
    wait_not_busy(8000, what);
    expect_idle_status(what, which == 0 && done_kept, which == 0 && pending_kept);
    if (irq_rises != rises)
      fail({"irq after ", what});
    expect_no_traffic(200, what);
    run_clean("count4");
  endtask

  // A BIST with INVERT, a batch with a string read error and a batch with COUNT 2,048 end, and
  // rst_n alone at its minimum length falls in one clk cycle of the window from before the end is
  // launched until it has reached hclk. The end may be lost, but DONE comes only with its own FAIL
  // bits or causes (specification, Resets and Clocks and crossings). kind 0 is the BIST, 1 the
  // read error, 2 the configuration error. With measure set the end runs undisturbed, and done_clk
  // gives the clk cycles from the reference to the first register read that shows DONE.
  task automatic end_crossing_trial(int kind, bit measure, int step, output int done_clk, output bit delivered);
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] status_register;
    longint reference;
    int rises = irq_rises;
    int cycles = 0;
    string what = $sformatf("%s end, %s", kind == 0 ? "BIST" : kind == 1 ? "read error" : "configuration error",
                            measure ? "undisturbed" : $sformatf("rst_n %0d clk cycles after the reference", step));
    done_clk = -1;
    delivered = 0;
    status_register = kind == 0 ? BIST_STATUS : STATUS;
    if (kind == 0) begin
      expected = 32'h0001_FF06;
      reg_write(BIST_CONTROL, 32'h3);
      // the reference is the end of the BIST START write, and the run takes 2,880 cycles more
      wait_clk(2860);
    end else begin
      void'(load_case(kind == 1 ? "count3" : "config_count2048"));
      memory.backpressure = 0;
      memory.clear_errors_injected();
      if (kind == 1) begin
        memory.r_error_kind = STRING_READ_ERROR;
        memory.r_error_ordinal = 1;
      end
      expected = kind == 1 ? 32'h0000_0026 : 32'h0000_0016;
      program_batch(case_count, case_source, case_destination);
      reg_write(CONTROL, 32'h2);
      memory.begin_batch(case_source, batch_entries(case_count, case_config_error), case_destination,
                         batch_entries(case_count, case_config_error));
      reg_write(CONTROL, 32'h3);
      // after a read error the end waits for every response and for 15 clk cycles after the error
      // response, so the reference is the first clk edge at which both have passed
      if (kind == 1) begin
        while (!(memory.error_response_cycle != 0 && memory.cycle >= memory.error_response_cycle + 15 &&
                 memory.quiet()) && cycles < 20000) begin
          @(posedge clk);
          cycles++;
        end
        if (cycles >= 20000)
          fail({what, ": the error response or the end of the traffic never came"});
      end
    end
    reference = clk_count;
    if (measure) begin
      do
        reg_read(status_register, data);
      while (data[DONE] !== 1'b1 && clk_count - reference < 4000);
      done_clk = int'(clk_count - reference);
      // BUSY falls a few edges after DONE
      if ((data & ~32'h1) !== expected)
        fail($sformatf("%s: %h undisturbed, expected %h with BUSY either way", what, data, expected));
      wait_not_busy(4000, what);
    end else begin
      wait_clk(step);
      pulse_rst_n();
      if (kind == 1)
        memory.halt_check_cycle = memory.cycle + 1;
      wait_not_busy(4000, what);
      reg_read(status_register, data);
      if (data !== expected && data !== 32'h0)
        fail($sformatf("%s: %h, expected %h or no DONE (0)", what, data, expected));
    end
    delivered = data[DONE] === 1'b1;
    if (kind != 0) begin
      reg_read(IRQ_STATUS, data);
      if (data[0] !== delivered)
        fail($sformatf("%s: IRQ_STATUS %h with DONE %b", what, data, delivered));
      if (irq_rises - rises != int'(delivered))
        fail($sformatf("%s: %0d irq rises with DONE %b", what, irq_rises - rises, delivered));
      reg_write(IRQ_STATUS, 32'h1);
    end
    expect_no_traffic(50, what);
  endtask

  // Each sweep steps rst_n through every clk cycle from 32 before the first read that showed DONE
  // undisturbed, or from the reference if that is later, to one after it. Its first step must lose
  // the end and its last deliver it, so that the sweep spans the launch and the arrival in hclk.
  task automatic end_crossing_sweeps();
    int done_clk;
    int unused;
    int first;
    bit delivered;
    int delivered_count;
    for (int kind = 0; kind < 3; kind++) begin
      end_crossing_trial(kind, 1, 0, done_clk, delivered);
      first = done_clk > 32 ? done_clk - 32 : 0;
      delivered_count = 0;
      for (int step = first; step <= done_clk + 1; step++) begin
        end_crossing_trial(kind, 0, step, unused, delivered);
        delivered_count += int'(delivered);
        if (step == first && delivered)
          fail($sformatf("end crossing %0d: DONE delivered at the sweep's first step %0d", kind, step));
        if (step == done_clk + 1 && !delivered)
          fail($sformatf("end crossing %0d: DONE lost at the sweep's last step %0d", kind, step));
      end
      $display("end crossing %0d: DONE first read %0d clk cycles after the reference, %0d of %0d steps delivered",
               kind, done_clk, delivered_count, done_clk + 2 - first);
    end
    reg_write(BIST_CONTROL, 32'h0);
  endtask

  task automatic test_resets();
    reg_write(CONTROL, 32'h2);
    reset_core_in_traffic();
    reset_ahb_in_traffic();
    start_window_around_rst_n();

    // START may be taken or refused while the core reset crosses, but DONE must stay clear
    void'(load_case("count2"));
    pulse_hresetn();
    wait_not_busy(2000, "hresetn before the START sweep");
    program_batch(case_count, case_source, case_destination);
    for (int step = 0; step < 16; step++)
      reset_in_start_crossing(1, step);
    for (int step = 0; step < 6; step++) begin
      program_batch(case_count, case_source, case_destination);
      reset_in_start_crossing(0, step);
    end

    void'(load_case("count1"));
    for (int step = 0; step < 16; step++) begin
      program_batch(case_count, case_source, case_destination);
      reset_in_done_crossing(1, step);
    end
    for (int step = 0; step < 5; step++) begin
      program_batch(case_count, case_source, case_destination);
      reset_in_done_crossing(0, step);
    end

    for (int iteration = 0; iteration < 8; iteration++)
      reset_from_random_state(iteration);

    end_crossing_sweeps();
  endtask

  // An abort or a read error that raises halt in the cycle in which the pointer loader issues a
  // burst. The loader must keep its clock until the AXI master has taken the burst, or the
  // request stays valid and the batch never ends. The undisturbed batch gives the cycle of a
  // pointer request while string beats arrive, and the trials put the halt in each cycle
  // around it, by hresetn and by an error on a string read whose beat comes then.
  task automatic halt_at_pointer_burst();
    int target = -1;
    int first_beat = -1;
    int reference_beats [$];
    int ordinals [$];
    int cycles;
    string what;

    run_clean("stack_deep");
    reference_beats = string_beat_clk;
    foreach (reference_beats[ordinal])
      if (reference_beats[ordinal] >= 0 && (first_beat < 0 || reference_beats[ordinal] < first_beat))
        first_beat = reference_beats[ordinal];
    foreach (pointer_request_clk[index])
      if (target < 0 && first_beat >= 0 && pointer_request_clk[index] > first_beat + 8)
        target = pointer_request_clk[index];
    if (target < 0) begin
      fail("stack_deep: no pointer request after the first string beat");
      return;
    end

    for (int offset = target - 12; offset <= target + 1; offset++) begin
      what = $sformatf("hresetn %0d cycles after START, pointer request at %0d", offset, target);
      void'(load_case("stack_deep"));
      memory.backpressure = 0;
      memory.clear_errors_injected();
      program_batch(case_count, case_source, case_destination);
      launch(1);
      while (clk_count - launch_clk < longint'(offset))
        @(posedge clk);
      #(0.3 * period);
      hresetn = 0;
      repeat (HRESETN_MIN_HCLK) @(posedge hclk);
      #(1.0);
      hresetn = 1;
      memory.halt_check_cycle = memory.cycle + memory.halt_grace;
      wait_not_busy(8000, what);
      if (!memory.quiet())
        fail({"BUSY fell before the aborted batch completed its transfers, ", what});
      expect_idle_status(what);
      expect_no_traffic(200, what);
    end

    foreach (reference_beats[ordinal])
      if (reference_beats[ordinal] >= target - 12 && reference_beats[ordinal] <= target + 1)
        ordinals.push_back(ordinal + 1);
    if (ordinals.size() == 0)
      fail($sformatf("stack_deep: no string beat within 12 cycles of the pointer request at %0d", target));
    foreach (ordinals[index])
      run_batch("stack_deep", STRING_READ_ERROR, ordinals[index], 1, 0, cycles);
    $display("halt at a pointer request %0d cycles after START: 14 aborts and %0d read errors", target, ordinals.size());
    run_clean("count4");
  endtask

  // hresetn alone at a given clk cycle after START, and the checks of an aborted batch
  task automatic abort_at(string name, int offset, string what);
    int rises = irq_rises;
    void'(load_case(name));
    memory.backpressure = 0;
    memory.clear_errors_injected();
    program_batch(case_count, case_source, case_destination);
    launch(1);
    while (clk_count - launch_clk < longint'(offset))
      @(posedge clk);
    #(0.3 * period);
    hresetn = 0;
    repeat (HRESETN_MIN_HCLK) @(posedge hclk);
    #(1.0);
    hresetn = 1;
    memory.halt_check_cycle = memory.cycle + memory.halt_grace;
    wait_not_busy(8000, what);
    if (!memory.quiet())
      fail({"BUSY fell before the aborted batch completed its transfers, ", what});
    expect_idle_status(what);
    expect_no_traffic(200, what);
    if (irq !== 1'b0 || irq_rises != rises)
      fail({"irq after an aborted batch, ", what});
  endtask

  // Read errors, aborts and a write error while shared_prefix refetches. The refetches are found
  // from the ports of an undisturbed batch: a string request more than 64 cycles after the one
  // before starts a refetch, and the refetch lasts until the last beat of its reads.
  task automatic halt_in_refetch();
    int first_ordinal [$];
    int first_request [$];
    int last_beat [$];
    int reads [$];
    int responses [$];
    int write_ordinal = 0;
    int refetch = 1;
    int cycles;
    string what;

    run_clean("shared_prefix");
    foreach (string_request_clk[index]) begin
      if (index == 0 || string_request_clk[index] - string_request_clk[index - 1] > 64) begin
        first_ordinal.push_back(index + 1);
        first_request.push_back(string_request_clk[index]);
        last_beat.push_back(-1);
        reads.push_back(0);
      end
      reads[$]++;
      if (string_last_beat_clk[index] > last_beat[$])
        last_beat[$] = string_last_beat_clk[index];
    end
    responses = response_clk;
    $display("shared_prefix: load and %0d refetches, %0d string reads", reads.size() - 1, string_request_clk.size());
    if (reads.size() < 3) begin
      fail("shared_prefix: fewer than two refetches seen at the ports");
      return;
    end

    // Read errors on the first, a middle and the last read of the first refetch. At the memory's
    // read latency they all come in the last fifth of the refetch, so the first read is also
    // taken at a latency of 8 cycles, which puts its error near the refetch's start.
    for (int step = 0; step < 4; step++) begin
      int ordinal = first_ordinal[refetch] + (step == 1 ? reads[refetch] / 2 : step == 2 ? reads[refetch] - 1 : 0);
      int latency = memory.read_latency;
      if (step == 3)
        memory.read_latency = 8;
      halt_trial++;
      halt_wanted = HALT_IN_REFETCH;
      halts_wanted_in_refetch++;
      run_batch("shared_prefix", STRING_READ_ERROR, ordinal, 1, 0, cycles);
      halt_wanted = HALT_ANYWHERE;
      memory.read_latency = latency;
      $display("shared_prefix: read error on string read %0d, read %0d of %0d of refetch %0d, read latency %0d",
               ordinal, ordinal - first_ordinal[refetch] + 1, reads[refetch], refetch, step == 3 ? 8 : latency);
      run_clean("count4");
    end

    // hresetn in the middle of the first refetch, then swept across its first cycle
    what = $sformatf("hresetn %0d cycles after START, in refetch %0d", first_request[refetch] + 100, refetch);
    halt_trial++;
    halt_wanted = HALT_IN_REFETCH;
    halts_wanted_in_refetch++;
    abort_at("shared_prefix", first_request[refetch] + 100, what);
    halt_wanted = HALT_ANYWHERE;
    halt_sweeps++;
    for (int offset = first_request[refetch] - SWEEP_FROM; offset <= first_request[refetch] - SWEEP_TO; offset++) begin
      what = $sformatf("hresetn %0d cycles after START, first refetch request at %0d", offset, first_request[refetch]);
      halt_trial++;
      halt_wanted = HALT_SWEEP;
      abort_at("shared_prefix", offset, what);
      halt_wanted = HALT_ANYWHERE;
    end
    run_clean("count4");

    // a write error whose B response comes while a refetch waits for its reads
    foreach (responses[index])
      for (int group = 1; group < reads.size(); group++)
        if (write_ordinal == 0 && responses[index] > first_request[group] + 2 && responses[index] < last_beat[group] - 8) begin
          write_ordinal = index + 1;
          refetch = group;
        end
    if (write_ordinal == 0) begin
      fail("shared_prefix: no B response during a refetch");
      return;
    end
    halt_trial++;
    halt_wanted = HALT_IN_REFETCH;
    halts_wanted_in_refetch++;
    run_batch("shared_prefix", B_ERROR, write_ordinal, 1, 0, cycles);
    halt_wanted = HALT_ANYWHERE;
    $display("shared_prefix: write error on B response %0d, %0d cycles after the first request of refetch %0d",
             write_ordinal, responses[write_ordinal - 1] - first_request[refetch], refetch);
    run_clean("shared_prefix");
  endtask

  task automatic test_review();
    int cycles;
    logic [31:0] data;
    int rises;

    // R1, R2 and the pivot rule
    run_clean("count5_collisions");
    run_clean("count9_collisions", 30);
    run_clean("count13_collisions");
    run_clean("count17_collisions", 30);
    run_clean("count2");

    // R3: DONE waits for every write response
    run_clean("count2_equal", 50);

    // R4: no needless refetch of an already refetched subarray
    run_batch("shared_prefix", NO_ERROR, 1, 1, 0, cycles);
    if (longint'(cycles) > case_estimate * 3 / 2 + 500)
      fail($sformatf("shared_prefix took %0d cycles against an estimate of %0d", cycles, case_estimate));

    // D1: halts in REFETCH
    halt_in_refetch();

    // R5: pointer array across a 4 KB boundary, back-pressure on every channel
    run_clean("pointer_upper_bits", 40);

    // R6: no stale pointers after an error and a core reset
    run_batch("short_strings", B_ERROR, 2, 1, 0, cycles);
    pulse_rst_n();
    wait_not_busy(2000, "rst_n after a write error");
    run_clean("count4");

    // R7: empty string and a short string beside an unmapped page
    run_clean("unmapped_neighbor", 30);

    // R8: a write in the first cycle after hresetn
    pulse_hresetn();
    ahb.transfer(1, SRC_LO, 32'h0000_1008, 3'b010, OKAY, data, 1);
    reg_expect(SRC_LO, 32'h0000_1008, '1, "write in the first cycle after hresetn");
    wait_not_busy(200, "hresetn when idle");

    // R9: a reset alone after a batch makes no event
    reg_write(CONTROL, 32'h2);
    void'(load_case("count3"));
    program_batch(case_count, case_source, case_destination);
    launch(1);
    begin
      bit done;
      wait_done(1, 20000, done);
    end
    rises = irq_rises;
    pulse_rst_n();
    memory.halt_check_cycle = memory.cycle + 1;
    wait_not_busy(2000, "rst_n after a batch");
    expect_idle_status("rst_n after a batch", 1);
    expect_no_traffic(400, "rst_n after a batch");
    pulse_hresetn();
    wait_not_busy(2000, "hresetn after a batch");
    reg_write(CONTROL, 32'h2);
    wait_clk(400);
    expect_idle_status("hresetn after a batch", 0);
    if (irq !== 1'b0 || irq_rises != rises)
      fail("irq after a reset alone");

    // hresetn during a batch, then START refused until the core is idle
    reset_ahb_in_traffic();

    // P3: halt as the pointer loader issues a burst
    halt_at_pointer_burst();
  endtask

  // run
  initial begin
    #0;
    initial_reset();
    case (test_name)
      "workload":   test_workload();
      "edges":      test_edges();
      "large":      test_large();
      "stress":     test_stress();
      "axi_errors": test_axi_errors();
      "config":     test_config();
      "registers":  test_registers();
      "bist":       test_bist();
      "resets":     test_resets();
      "review":     test_review();
      "loader":     test_loader();
      "windows":    test_windows();
      default:      fail({"unknown test ", test_name});
    endcase
    wait_clk(20);
    finish_bench();
  end

endmodule
