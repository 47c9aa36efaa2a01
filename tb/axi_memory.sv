`timescale 1ns / 1ps

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,

  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam longint WINDOW_BASE = 64'h5A_0000_0000;
  localparam int WINDOW_BYTES = 1 << 20;
  localparam int PAGE_BYTES = 4096;
  localparam int READ_LATENCY = 200;
  localparam int WRITE_LATENCY = 200;
  localparam int POINTER_ID = 48;
  localparam int WRITE_ID = 49;
  localparam int MAX_WRITES = 64;
  localparam int MAX_POINTERS = 64;
  localparam int LOAD_GAP = 50;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    int     id;
    longint addr;
    int     len;
    int     beat;
    longint due;
    bit     error;
  } read_t;

  typedef struct {
    longint addr;
    int     len;
    int     beat;
  } write_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } beat_t;

  typedef struct {
    longint due;
    bit     error;
  } response_t;

  logic [7:0] bytes [0:WINDOW_BYTES-1];
  logic [255:0] mapped;

  // other windows, as pages anywhere in the 40-bit space
  logic [7:0] far_bytes [longint];
  bit far_pages [longint];

  // address bits seen at accepted AR and AW requests
  logic [39:0] ar_ones;
  logic [39:0] ar_zeros;
  logic [39:0] aw_ones;
  logic [39:0] aw_zeros;

  // batch under test
  longint pointer_base;
  int pointer_count;
  longint output_base;
  int output_count;
  int written [0:1023];

  // knobs set by the bench
  int backpressure;
  int r_error_kind;
  int r_error_ordinal;
  int b_error_ordinal;
  longint halt_check_cycle;
  int halt_grace;
  int read_latency;

  // traffic counts
  int errors;
  longint cycle;
  int ar_count;
  int aw_count;
  int r_beats;
  int b_count;
  int w_beats;
  int reads_outstanding;
  int string_reads_outstanding;
  int pointers_in_flight;
  int writes_outstanding;
  int writes_completed;
  int pointer_reads;
  int string_reads;
  int rst_high_cycles;
  longint error_response_cycle;

  // load end and refetch stretches
  bit load_done;
  realtime load_end_time;
  realtime load_candidate_time;
  longint load_candidate_cycle;
  bit load_candidate;
  realtime first_aw_time;
  realtime last_b_time;
  bit stretch_open;
  realtime stretch_start;
  realtime longest_start;
  realtime longest_end;

  read_t reads[$];
  write_t writes[$];
  beat_t beats[$];
  response_t responses[$];
  int presented;
  bit [63:0] busy_ids;
  bit ar_waiting;
  bit aw_waiting;
  bit w_waiting;
  logic [39:0] ar_held_addr;
  logic [5:0] ar_held_id;
  logic [7:0] ar_held_len;
  logic [39:0] aw_held_addr;
  logic [255:0] w_held_data;
  logic [31:0] w_held_strb;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: axi at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic bit in_main(longint address, int size);
    return address >= WINDOW_BASE && address + size <= WINDOW_BASE + WINDOW_BYTES;
  endfunction

  function automatic bit in_window(longint address, int size);
    if (in_main(address, size))
      return 1;
    for (longint page = address / PAGE_BYTES; page <= (address + size - 1) / PAGE_BYTES; page++)
      if (!far_pages.exists(page))
        return 0;
    return 1;
  endfunction

  function automatic bit page_mapped(longint address);
    if (!in_main(address, 1))
      return far_pages.exists(address / PAGE_BYTES);
    return mapped[int'((address - WINDOW_BASE) / PAGE_BYTES)];
  endfunction

  function automatic logic [7:0] read_byte(longint address);
    if (in_main(address, 1))
      return bytes[int'(address - WINDOW_BASE)];
    if (far_bytes.exists(address))
      return far_bytes[address];
    return 8'hA5;
  endfunction

  function automatic void write_byte(longint address, logic [7:0] value);
    if (in_main(address, 1))
      bytes[int'(address - WINDOW_BASE)] = value;
    else if (far_pages.exists(address / PAGE_BYTES))
      far_bytes[address] = value;
  endfunction

  // a far window of whole pages, outside the main one
  function automatic void map_far(longint base, int size);
    for (longint page = base / PAGE_BYTES; page < (base + size + PAGE_BYTES - 1) / PAGE_BYTES; page++)
      far_pages[page] = 1;
  endfunction

  function automatic void unmap_far();
    far_pages.delete();
    far_bytes.delete();
  endfunction

  function automatic void clear_address_bits();
    ar_ones = '0;
    ar_zeros = '0;
    aw_ones = '0;
    aw_zeros = '0;
  endfunction

  function automatic logic [63:0] read_word(longint address);
    logic [63:0] word;
    for (int k = 0; k < 8; k++)
      word[8*k +: 8] = read_byte(address + k);
    return word;
  endfunction

  function automatic bit load(string name);
    int file;
    logic [255:0] page_words [0:0];
    file = $fopen({name, ".mem"}, "r");
    if (file == 0) begin
      fail({"cannot open ", name, ".mem"});
      return 0;
    end
    $fclose(file);
    unmap_far();
    for (int i = 0; i < WINDOW_BYTES; i++)
      bytes[i] = 8'hA5;
    $readmemh({name, ".mem"}, bytes);
    page_words[0] = '0;
    $readmemh({name, ".pages"}, page_words);
    mapped = page_words[0];
    return 1;
  endfunction

  function automatic void begin_batch(longint source, int count, longint destination, int written_count);
    pointer_base = source;
    pointer_count = count;
    output_base = destination;
    output_count = written_count;
    for (int i = 0; i < 1024; i++)
      written[i] = 0;
    ar_count = 0;
    aw_count = 0;
    r_beats = 0;
    b_count = 0;
    w_beats = 0;
    writes_completed = 0;
    pointer_reads = 0;
    string_reads = 0;
    error_response_cycle = 0;
    halt_check_cycle = 0;
    load_done = 0;
    load_candidate = 0;
    first_aw_time = 0;
    last_b_time = 0;
    stretch_open = 0;
    longest_start = 0;
    longest_end = 0;
  endfunction

  function automatic void clear_errors_injected();
    r_error_kind = 0;
    r_error_ordinal = 0;
    b_error_ordinal = 0;
  endfunction

  function automatic int entries_written();
    int total = 0;
    for (int i = 0; i < 1024; i++)
      total += written[i];
    return total;
  endfunction

  function automatic bit quiet();
    return reads.size() == 0 && writes.size() == 0 && beats.size() == 0 && responses.size() == 0 && !rvalid && !bvalid;
  endfunction

  function automatic int pointers_in(longint address, int size);
    longint first = address;
    longint last = address + size;
    longint array_end = pointer_base + 8 * pointer_count;
    if (first < pointer_base)
      first = pointer_base;
    if (last > array_end)
      last = array_end;
    if (last <= first)
      return 0;
    return int'((last - first + 7) / 8);
  endfunction

  function automatic bit drop();
    return backpressure > 0 && ($urandom % 100) < backpressure;
  endfunction

  // address channel checks
  function automatic void check_read_request();
    longint address = longint'(araddr);
    int size = (int'(arlen) + 1) * 32;
    if (arsize !== 3'b101)
      fail($sformatf("arsize %b", arsize));
    if (arburst !== 2'b01)
      fail($sformatf("arburst %b", arburst));
    if (address[4:0] != 0)
      fail($sformatf("araddr %h not 32-byte aligned", araddr));
    if (address / PAGE_BYTES != (address + size - 1) / PAGE_BYTES)
      fail($sformatf("read burst at %h length %0d crosses 4 KB", araddr, arlen));
    if (!in_window(address, size)) begin
      fail($sformatf("read at %h length %0d outside every window", araddr, arlen));
    end else begin
      for (longint block = address; block < address + size; block += 32)
        if (!page_mapped(block))
          fail($sformatf("read at %h touches unmapped page %0d", block, (block - WINDOW_BASE) / PAGE_BYTES));
    end
    if (arid > POINTER_ID)
      fail($sformatf("arid %0d above %0d", arid, POINTER_ID));
    else if (arid == POINTER_ID) begin
      if (arlen > 7)
        fail($sformatf("pointer burst arlen %0d", arlen));
      for (longint block = address; block < address + size; block += 32)
        if (pointers_in(block, 32) == 0)
          fail($sformatf("pointer beat at %h outside the pointer array", block));
    end else begin
      if (arlen > 1)
        fail($sformatf("string read arlen %0d", arlen));
      if (busy_ids[arid])
        fail($sformatf("string read on ID %0d while one is outstanding", arid));
    end
  endfunction

  function automatic void check_write_request();
    longint address = longint'(awaddr);
    int size = (int'(awlen) + 1) * 32;
    if (awsize !== 3'b101)
      fail($sformatf("awsize %b", awsize));
    if (awburst !== 2'b01)
      fail($sformatf("awburst %b", awburst));
    if (awid !== 6'(WRITE_ID))
      fail($sformatf("awid %0d", awid));
    if (awlen !== 8'd0)
      fail($sformatf("awlen %0d", awlen));
    if (address[4:0] != 0)
      fail($sformatf("awaddr %h not 32-byte aligned", awaddr));
    if (address / PAGE_BYTES != (address + size - 1) / PAGE_BYTES)
      fail($sformatf("write burst at %h crosses 4 KB", awaddr));
    if (!in_window(address, size))
      fail($sformatf("write at %h outside every window", awaddr));
  endfunction

  // one W beat against its AW
  function automatic void write_beat(longint address, beat_t beat, bit last_expected);
    if (beat.last !== last_expected)
      fail($sformatf("wlast %b on the beat at %h", beat.last, address));
    for (int entry = 0; entry < 4; entry++) begin
      logic [7:0] lanes = beat.strb[8*entry +: 8];
      longint entry_address = address + 8 * entry;
      if (lanes == 8'h00)
        continue;
      if (lanes != 8'hFF) begin
        fail($sformatf("partial strobes %h on the entry at %h", lanes, entry_address));
        continue;
      end
      if (entry_address < output_base || entry_address >= output_base + 8 * output_count) begin
        fail($sformatf("write of the entry at %h outside the output array", entry_address));
        continue;
      end
      if (beat.data[64*entry+40 +: 24] != 0)
        fail($sformatf("entry at %h has upper bits %h", entry_address, beat.data[64*entry+40 +: 24]));
      written[int'((entry_address - output_base) / 8)]++;
      if (written[int'((entry_address - output_base) / 8)] > 1)
        fail($sformatf("entry %0d written twice", (entry_address - output_base) / 8));
      for (int k = 0; k < 8; k++)
        write_byte(entry_address + k, beat.data[64*entry+8*k +: 8]);
    end
  endfunction

  function automatic void reset_link();
    reads.delete();
    writes.delete();
    beats.delete();
    responses.delete();
    busy_ids = '0;
    presented = -1;
    reads_outstanding = 0;
    string_reads_outstanding = 0;
    pointers_in_flight = 0;
    writes_outstanding = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endfunction

  initial begin
    arready = 0;
    awready = 0;
    wready = 0;
    rvalid = 0;
    bvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    bid = '0;
    bresp = '0;
    backpressure = 0;
    halt_grace = 24;
    read_latency = READ_LATENCY;
    void'($value$plusargs("read_latency=%d", read_latency));
    errors = 0;
    cycle = 0;
    mapped = '0;
    clear_address_bits();
    clear_errors_injected();
    reset_link();
    begin_batch(0, 0, 0, 0);
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (checks_on && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
        fail("AXI valid high while rst_n is low");
      reset_link();
      rst_high_cycles = 0;
      arready <= 0;
      awready <= 0;
      wready <= 0;
      rvalid <= 0;
      bvalid <= 0;
    end else begin
      bit fresh_ar;
      bit fresh_aw;
      rst_high_cycles++;

      if (checks_on && rst_high_cycles > 2) begin
        if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
          fail("unknown AXI valid or ready");
        if (rst_high_cycles > 32 && (rready !== 1'b1 || bready !== 1'b1))
          fail($sformatf("rready %b bready %b outside reset", rready, bready));
      end

      // held requests must not change
      if (checks_on && ar_waiting && (arvalid !== 1'b1 || araddr !== ar_held_addr || arid !== ar_held_id || arlen !== ar_held_len))
        fail("AR request changed before arready");
      if (checks_on && aw_waiting && (awvalid !== 1'b1 || awaddr !== aw_held_addr))
        fail("AW request changed before awready");
      if (checks_on && w_waiting && (wvalid !== 1'b1 || wdata !== w_held_data || wstrb !== w_held_strb))
        fail("W beat changed before wready");
      fresh_ar = arvalid === 1'b1 && !ar_waiting;
      fresh_aw = awvalid === 1'b1 && !aw_waiting;
      if (halt_check_cycle != 0 && cycle >= halt_check_cycle) begin
        if (fresh_ar)
          fail($sformatf("new AR at %h after the engine was halted", araddr));
        if (fresh_aw)
          fail($sformatf("new AW at %h after the engine was halted", awaddr));
      end
      ar_waiting = arvalid === 1'b1 && !arready;
      aw_waiting = awvalid === 1'b1 && !awready;
      w_waiting = wvalid === 1'b1 && !wready;
      ar_held_addr = araddr;
      ar_held_id = arid;
      ar_held_len = arlen;
      aw_held_addr = awaddr;
      w_held_data = wdata;
      w_held_strb = wstrb;

      // read requests
      if (arvalid === 1'b1 && arready) begin
        read_t request;
        check_read_request();
        ar_ones |= araddr;
        ar_zeros |= ~araddr;
        request.id = int'(arid);
        request.addr = longint'(araddr);
        request.len = int'(arlen);
        request.beat = 0;
        request.due = cycle + read_latency;
        request.error = 0;
        if (arid == POINTER_ID) begin
          pointers_in_flight += pointers_in(request.addr, (request.len + 1) * 32);
          if (pointers_in_flight > MAX_POINTERS)
            fail($sformatf("%0d pointers in flight", pointers_in_flight));
          pointer_reads++;
          if (r_error_kind == 1 && pointer_reads == r_error_ordinal)
            request.error = 1;
        end else begin
          busy_ids[arid] = 1;
          string_reads_outstanding++;
          string_reads++;
          if (r_error_kind == 2 && string_reads == r_error_ordinal)
            request.error = 1;
          if (load_done && !stretch_open && string_reads_outstanding == 1) begin
            stretch_open = 1;
            stretch_start = $realtime;
          end
        end
        reads.push_back(request);
        reads_outstanding++;
        ar_count++;
        load_candidate = 0;
      end

      // read data
      if (rvalid && rready === 1'b1) begin
        read_t request;
        request = reads[presented];
        r_beats++;

        // a pointer stops being in flight with the beat that carries it
        if (request.id == POINTER_ID)
          pointers_in_flight -= pointers_in(request.addr + 32 * request.beat, 32);
        if (request.error && error_response_cycle == 0) begin
          error_response_cycle = cycle;
          halt_check_cycle = cycle + halt_grace;
        end
        if (request.beat == request.len) begin
          reads.delete(presented);
          reads_outstanding--;
          if (request.id != POINTER_ID) begin
            busy_ids[request.id] = 0;
            string_reads_outstanding--;
            if (stretch_open && string_reads_outstanding == 0) begin
              stretch_open = 0;
              if ($realtime - stretch_start > longest_end - longest_start) begin
                longest_start = stretch_start;
                longest_end = $realtime;
              end
            end
          end
          if (reads_outstanding == 0 && !load_done) begin
            load_candidate = 1;
            load_candidate_time = $realtime;
            load_candidate_cycle = cycle;
          end
        end else begin
          reads[presented].beat++;
        end
        presented = -1;
      end
      if (load_candidate && !load_done && cycle - load_candidate_cycle >= LOAD_GAP) begin
        load_done = 1;
        load_end_time = load_candidate_time;
      end

      // pick the next beat, any ID whose oldest request is due
      if (presented < 0) begin
        int eligible[$];
        bit [63:0] seen;
        eligible.delete();
        seen = '0;
        foreach (reads[i]) begin
          if (!seen[reads[i].id]) begin
            seen[reads[i].id] = 1;
            if (reads[i].due <= cycle)
              eligible.push_back(i);
          end
        end
        if (eligible.size() > 0 && !drop()) begin
          read_t request;
          presented = eligible[$urandom % eligible.size()];
          request = reads[presented];
          rvalid <= 1;
          rid <= 6'(request.id);
          for (int k = 0; k < 32; k++)
            rdata[8*k +: 8] <= read_byte(request.addr + 32 * request.beat + k);
          rresp <= request.error ? SLVERR : 2'b00;
          rlast <= request.beat == request.len;
        end else begin
          rvalid <= 0;
        end
      end

      // write requests and data
      if (awvalid === 1'b1 && awready) begin
        write_t request;
        check_write_request();
        aw_ones |= awaddr;
        aw_zeros |= ~awaddr;
        request.addr = longint'(awaddr);
        request.len = int'(awlen);
        request.beat = 0;
        writes.push_back(request);
        aw_count++;
        writes_outstanding++;
        if (writes_outstanding > MAX_WRITES)
          fail($sformatf("%0d writes outstanding", writes_outstanding));
        if (first_aw_time == 0)
          first_aw_time = $realtime;
      end
      if (wvalid === 1'b1 && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        beats.push_back(beat);
        w_beats++;
      end
      while (writes.size() > 0 && beats.size() > 0) begin
        write_beat(writes[0].addr + 32 * writes[0].beat, beats[0], writes[0].beat == writes[0].len);
        beats.pop_front();
        if (writes[0].beat == writes[0].len) begin
          response_t response;
          response.due = cycle + WRITE_LATENCY;
          writes_completed++;
          response.error = writes_completed == b_error_ordinal;
          responses.push_back(response);
          writes.pop_front();
        end else begin
          writes[0].beat++;
        end
      end

      // write responses, in order
      if (bvalid && bready === 1'b1) begin
        if (responses[0].error && error_response_cycle == 0) begin
          error_response_cycle = cycle;
          halt_check_cycle = cycle + halt_grace;
        end
        responses.pop_front();
        writes_outstanding--;
        b_count++;
        last_b_time = $realtime;
      end
      if ((!bvalid || bready === 1'b1) && responses.size() > 0 && responses[0].due <= cycle && !drop()) begin
        bvalid <= 1;
        bid <= 6'(WRITE_ID);
        bresp <= responses[0].error ? SLVERR : 2'b00;
      end else if (bvalid && bready === 1'b1) begin
        bvalid <= 0;
      end

      // ready back-pressure
      arready <= !drop();
      awready <= !drop();
      wready <= !drop();
    end
  end

endmodule
