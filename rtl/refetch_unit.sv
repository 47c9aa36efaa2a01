module refetch_unit
  import strsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // batch and commands
  input  logic                  batch_start,
  input  logic                  halt,
  input  logic                  fetch_start,
  input  logic                  fetch_refetch,
  input  logic [INDEX_W-1:0]    fetch_base,
  input  logic [COUNT_W-1:0]    fetch_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DEPTH_W-1:0]    fetch_depth,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  fetch_src_buffer,
  output logic                  fetch_done,

  // pointers from the loader
  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [INDEX_W-1:0]    load_index,
  input  logic [ADDR_W-1:0]     load_pointer,

  // record buffer
  output logic                  fetch_rd_en,
  output logic                  fetch_rd_buffer,
  output logic [INDEX_W-1:0]    fetch_rd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_W-1:0]   fetch_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  fetch_wr_en,
  output logic                  fetch_wr_buffer,
  output logic [INDEX_W-1:0]    fetch_wr_index,
  output logic [RECORD_W-1:0]   fetch_wr_record,

  // string reads
  output logic                  fetch_ar_valid,
  input  logic                  fetch_ar_ready,
  output logic [AXI_ID_W-1:0]   fetch_ar_id,
  output logic [ADDR_W-1:0]     fetch_ar_addr,
  output logic [7:0]            fetch_ar_len,
  input  logic                  r_fetch_valid,
  input  logic [AXI_ID_W-1:0]   r_id,
  input  logic [AXI_DATA_W-1:0] r_data,
  input  logic                  r_last,
  input  logic                  r_error
);

  localparam int ENTRIES = FETCH_IDS;
  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS = ENTRIES / GROUP_ENTRIES;
  localparam int ITEM_SLOTS = 4;
  localparam int BLOCK_W = ADDR_W - 5;
  localparam int PARTIAL_W = 56;
  localparam logic [DEPTH_W-1:0] LENGTH_UNKNOWN = '1;

  typedef enum logic [2:0] {
    REISSUE_IDLE,
    REISSUE_POINTER,
    REISSUE_SUM,
    REISSUE_PAGE,
    REISSUE_REQUEST
  } reissue_state_t;

  // command
  logic                   active;
  logic                   refetch_mode;
  logic [DEPTH_W-1:0]     window;
  logic                   target_buffer;
  logic                   source_buffer;
  logic [COUNT_W-1:0]     command_count;
  logic [COUNT_W-1:0]     written_count;
  logic [INDEX_W-1:0]     read_index;
  logic [COUNT_W-1:0]     read_remaining;
  logic                   drained;
  logic                   command_end;

  assign command_end = active & ((written_count == command_count) | (halt & drained));

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      active <= 1'b0;
      refetch_mode <= 1'b0;
      window <= '0;
      target_buffer <= 1'b0;
      source_buffer <= 1'b0;
      command_count <= '0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= command_end;
      if (fetch_start) begin
        active <= 1'b1;
        refetch_mode <= fetch_refetch;
        window <= fetch_refetch ? {fetch_depth[DEPTH_W-1:3], 3'b000} : '0;
        target_buffer <= fetch_refetch & ~fetch_src_buffer;
        source_buffer <= fetch_src_buffer;
        command_count <= fetch_count;
      end else if (command_end) begin
        active <= 1'b0;
      end
    end
  end

  // item queue
  // Source records are read only when a slot is reserved for them, because their data arrives
  // one cycle after the read whether or not there is room.
  logic [ITEM_SLOTS-1:0][INDEX_W-1:0] item_index;
  logic [ITEM_SLOTS-1:0][ADDR_W-1:0]  item_pointer;
  logic [ITEM_SLOTS-1:0][DEPTH_W-1:0] item_length;
  logic [1:0]             item_head;
  logic [1:0]             item_tail;
  logic [2:0]             item_count;
  logic [2:0]             item_count_next;
  logic                   read_data_valid;
  logic [INDEX_W-1:0]     read_data_index;
  logic                   load_fire;
  logic                   item_push;
  logic                   item_pop;
  logic                   read_issue;
  logic [2:0]             reads_reserved;

  assign load_fire = load_valid & load_ready;
  assign item_push = (load_fire | read_data_valid) & ~halt;
  assign item_count_next = item_count + 3'(item_push) - 3'(item_pop);
  assign reads_reserved = item_count + 3'(fetch_rd_en) + 3'(read_data_valid);
  assign read_issue = active & refetch_mode & ~halt & (read_remaining != '0)
                      & (reads_reserved < 3'(ITEM_SLOTS));

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      read_index <= '0;
      read_remaining <= '0;
      fetch_rd_en <= 1'b0;
      fetch_rd_buffer <= 1'b0;
      fetch_rd_index <= '0;
      read_data_valid <= 1'b0;
      read_data_index <= '0;
      load_ready <= 1'b0;
    end else begin
      if (fetch_start) begin
        read_index <= fetch_base;
        read_remaining <= fetch_refetch ? fetch_count : '0;
      end else if (read_issue) begin
        read_index <= read_index + 1'b1;
        read_remaining <= read_remaining - 1'b1;
      end
      fetch_rd_en <= read_issue;
      fetch_rd_buffer <= source_buffer;
      if (read_issue) begin
        fetch_rd_index <= read_index;
      end
      read_data_valid <= fetch_rd_en;
      read_data_index <= fetch_rd_index;
      load_ready <= active & ~refetch_mode & ~halt & (item_count_next < 3'(ITEM_SLOTS));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | batch_start | halt) begin
      item_head <= '0;
      item_tail <= '0;
      item_count <= '0;
    end else begin
      item_head <= item_head + 2'(item_pop);
      item_tail <= item_tail + 2'(item_push);
      item_count <= item_count_next;
    end
  end

  // each slot on a gate of its own, opened by a push at the tail
  for (genvar slot = 0; slot < ITEM_SLOTS; slot++) begin : g_item
    logic               slot_clk;
    logic               slot_push;
    logic [INDEX_W-1:0] index_q;
    logic [ADDR_W-1:0]  pointer_q;
    logic [DEPTH_W-1:0] length_q;

    assign slot_push = item_push & (item_tail == 2'(slot));
    assign item_index[slot] = index_q;
    assign item_pointer[slot] = pointer_q;
    assign item_length[slot] = length_q;

    clock_gate u_item_gate (
      .clk         (clk),
      .enable      (slot_push | rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_push) begin
        if (refetch_mode) begin
          index_q <= read_data_index;
          pointer_q <= fetch_rd_data[63:24];
          length_q <= fetch_rd_data[23:0];
        end else begin
          index_q <= load_index;
          pointer_q <= load_pointer;
          length_q <= LENGTH_UNKNOWN;
        end
      end
    end
  end

  // read address of the head item
  logic [ADDR_W-1:0]      head_address;
  logic                   head_last_block;
  logic                   head_crosses;

  assign head_address = item_pointer[item_head] + {{(ADDR_W-DEPTH_W){1'b0}}, window};
  assign head_crosses = head_address[4:0] > 5'd24;
  assign head_last_block = &head_address[11:5];

  // allocation stage
  logic                   alloc_valid;
  logic [INDEX_W-1:0]     alloc_index;
  logic [ADDR_W-1:0]      alloc_pointer;
  logic [DEPTH_W-1:0]     alloc_length;
  logic                   alloc_known;
  logic [BLOCK_W-1:0]     alloc_block;
  logic [4:0]             alloc_offset;
  logic                   alloc_two_beats;
  logic                   alloc_split;
  logic                   alloc_fire;
  logic                   direct_fire;
  logic                   alloc_advance;
  logic                   ar_slot_free;
  logic                   reissue_request;
  logic                   free_any;
  logic [AXI_ID_W-1:0]    free_id;
  logic                   complete_valid;
  logic                   event_clk;

  assign ar_slot_free = ~fetch_ar_valid | fetch_ar_ready;
  assign alloc_fire = alloc_valid & ~alloc_known & ~halt & free_any & ar_slot_free & ~reissue_request;
  assign direct_fire = alloc_valid & alloc_known & ~halt & ~complete_valid;
  assign alloc_advance = alloc_fire | direct_fire;
  assign item_pop = (item_count != '0) & ~halt & (~alloc_valid | alloc_advance);

  always_ff @(posedge clk) begin
    if (rst | batch_start | halt) begin
      alloc_valid <= 1'b0;
    end else if (item_pop) begin
      alloc_valid <= 1'b1;
    end else if (alloc_advance) begin
      alloc_valid <= 1'b0;
    end
  end

  always_ff @(posedge event_clk) begin
    if (item_pop) begin
      alloc_index <= item_index[item_head];
      alloc_pointer <= item_pointer[item_head];
      alloc_length <= item_length[item_head];
      alloc_known <= item_length[item_head] != LENGTH_UNKNOWN;
      alloc_block <= head_address[ADDR_W-1:5];
      alloc_offset <= head_address[4:0];
      alloc_two_beats <= head_crosses & ~head_last_block;
      alloc_split <= head_crosses & head_last_block;
    end
  end

  // free entry search
  // The entry offered last cycle is left out, because its busy bit may be set only now.
  logic [ENTRIES-1:0]     busy;
  logic [ENTRIES-1:0]     reissue_pending;
  logic [ENTRIES-1:0]     free_candidates;
  logic [ENTRIES-1:0]     offered;

  always_comb begin
    offered = '0;
    if (free_any) begin
      offered[free_id] = 1'b1;
    end
    free_candidates = ~busy & ~offered;
  end

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      free_any <= 1'b0;
      free_id <= '0;
    end else begin
      free_any <= |free_candidates;
      free_id <= '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (free_candidates[e]) begin
          free_id <= AXI_ID_W'(e);
        end
      end
    end
  end

  // read data stage 1: entry offset
  logic                   beat_valid;
  logic [AXI_ID_W-1:0]    beat_id;
  logic                   beat_last;
  logic                   beat_error;
  logic [4:0]             beat_offset;
  logic                   beat_split;
  logic [AXI_DATA_W-1:0]  beat_data;
  logic                   beat_clk;
  logic [ENTRIES-1:0][4:0] entry_offset;
  logic [ENTRIES-1:0]     entry_split;
  logic [ENTRIES-1:0]     entry_got_first;
  logic [ENTRIES-1:0][PARTIAL_W-1:0] entry_partial;
  logic [ENTRIES-1:0][INDEX_W-1:0] entry_index;
  logic [ENTRIES-1:0][ADDR_W-1:0] entry_pointer;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (r_fetch_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= r_fetch_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_id <= r_id;
    beat_last <= r_last;
    beat_error <= r_error;
    beat_offset <= entry_offset[r_id];
    beat_split <= entry_split[r_id];
    beat_data <= r_data;
  end

  // read data stage 2: byte select
  // Byte k of the window is byte (offset + k) mod 32 of a beat. Bytes that wrap come from the
  // second beat, and the bytes of the first beat before them are kept in the entry meanwhile.
  // The select is registered ahead of the table write, because the write fans out to every entry.
  logic [7:0][7:0]        beat_bytes;
  logic [7:0]             beat_first_part;
  logic                   beat_terminated;
  logic                   select_clk;
  logic                   select_valid;
  logic                   select_store;
  logic                   select_last;
  logic [AXI_ID_W-1:0]    select_id;
  logic [ENTRIES-1:0]     select_entry;
  logic [7:0][7:0]        select_bytes;
  logic [7:0]             select_first_part;

  always_comb begin
    beat_bytes = 64'({beat_data, beat_data} >> {beat_offset, 3'b000});
    beat_terminated = 1'b0;
    for (int k = 0; k < 8; k++) begin
      beat_first_part[k] = beat_offset <= 5'(31 - k);
      beat_terminated = beat_terminated | (beat_first_part[k] & (beat_bytes[k] == 8'h00));
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_store <= 1'b0;
    end else begin
      select_valid <= beat_valid;
      select_store <= beat_valid & (~beat_last | (beat_split & ~beat_error & ~beat_terminated));
    end
  end

  always_ff @(posedge select_clk) begin
    select_last <= beat_last;
    select_id <= beat_id;
    for (int e = 0; e < ENTRIES; e++) begin
      select_entry[e] <= beat_id == AXI_ID_W'(e);
    end
    select_bytes <= beat_bytes;
    select_first_part <= beat_first_part;
  end

  // read data stage 3: merge and table write
  // A beat keeps its first part in the entry only when the entry holds none yet. The select is
  // one-hot, so the entry's own got-first bit stands in for the table read on the write enable.
  logic [ENTRIES-1:0]     beat_select;
  logic [7:0][7:0]        merged;
  logic [7:0][7:0]        first_bytes;
  logic                   got_first;
  logic [PARTIAL_W-1:0]   partial;
  logic                   store_partial;
  logic                   complete_next;

  always_comb begin
    got_first = 1'b0;
    partial = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      got_first = got_first | (select_entry[e] & entry_got_first[e]);
      partial = partial | ({PARTIAL_W{select_entry[e]}} & entry_partial[e]);
    end
    beat_select = {ENTRIES{select_store}} & select_entry & ~entry_got_first;
    for (int k = 0; k < 8; k++) begin
      first_bytes[k] = select_first_part[k] ? select_bytes[k] : 8'h00;
    end
    for (int k = 0; k < 7; k++) begin
      if (got_first) begin
        merged[k] = select_first_part[k] ? partial[8*k +: 8] : select_bytes[k];
      end else begin
        merged[k] = first_bytes[k];
      end
    end
    merged[7] = got_first ? select_bytes[7] : first_bytes[7];
    store_partial = select_store & ~got_first;
    complete_next = select_valid & ~store_partial;
  end

  // read data stage 4: record
  logic [AXI_ID_W-1:0]    complete_id;
  logic [63:0]            complete_prefix;

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= complete_next;
    end
  end

  always_ff @(posedge event_clk) begin
    if (complete_next) begin
      complete_id <= select_id;
      complete_prefix <= merged;
    end
  end

  logic [DEPTH_W-1:0]     complete_length;

  always_comb begin
    complete_length = LENGTH_UNKNOWN;
    for (int k = 7; k >= 0; k--) begin
      if (complete_prefix[8*k +: 8] == 8'h00) begin
        complete_length = {window[DEPTH_W-1:3], 3'(k)};
      end
    end
  end

  // Records whose length is already known skip the read and take the write port when no read
  // completes.
  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      fetch_wr_en <= 1'b0;
      written_count <= '0;
    end else begin
      fetch_wr_en <= complete_valid | direct_fire;
      if (fetch_start) begin
        written_count <= '0;
      end else if (complete_valid | direct_fire) begin
        written_count <= written_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_wr_buffer <= target_buffer;
    if (complete_valid) begin
      fetch_wr_index <= entry_index[complete_id];
      fetch_wr_record <= {complete_prefix, entry_pointer[complete_id], complete_length};
    end else if (direct_fire) begin
      fetch_wr_index <= alloc_index;
      fetch_wr_record <= {64'd0, alloc_pointer, alloc_length};
    end
  end

  // second read after a page end
  reissue_state_t         reissue_state;
  logic [AXI_ID_W-1:0]    reissue_id;
  logic [ADDR_W-1:0]      reissue_address;

  logic                   reissue_fire;

  assign reissue_request = reissue_state == REISSUE_REQUEST;
  assign reissue_fire = reissue_request & ar_slot_free & ~halt;

  always_ff @(posedge clk) begin
    if (rst | batch_start | halt) begin
      reissue_state <= REISSUE_IDLE;
    end else begin
      case (reissue_state)
        REISSUE_IDLE: begin
          if (|reissue_pending) begin
            reissue_state <= REISSUE_POINTER;
          end
        end
        REISSUE_POINTER: reissue_state <= REISSUE_SUM;
        REISSUE_SUM: reissue_state <= REISSUE_PAGE;
        REISSUE_PAGE: reissue_state <= REISSUE_REQUEST;
        REISSUE_REQUEST: begin
          if (reissue_fire) begin
            reissue_state <= REISSUE_IDLE;
          end
        end
        default: reissue_state <= REISSUE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reissue_state == REISSUE_IDLE) begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (reissue_pending[e]) begin
          reissue_id <= AXI_ID_W'(e);
        end
      end
    end
  end

  always_ff @(posedge event_clk) begin
    case (reissue_state)
      REISSUE_POINTER: reissue_address <= entry_pointer[reissue_id];
      REISSUE_SUM: reissue_address <= reissue_address + {{(ADDR_W-DEPTH_W){1'b0}}, window};
      REISSUE_PAGE: reissue_address <= {reissue_address[ADDR_W-1:12] + 1'b1, 12'h000};
      default: ;
    endcase
  end

  // The allocation stage, the completed record and the reissue address share one gate, opened
  // by the events that load them.
  logic event_enable;

  assign event_enable = rst | item_pop | complete_next
                        | (reissue_state inside {REISSUE_POINTER, REISSUE_SUM, REISSUE_PAGE});

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  // read requests

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      fetch_ar_valid <= 1'b0;
      fetch_ar_id <= '0;
      fetch_ar_addr <= '0;
      fetch_ar_len <= '0;
    end else if (reissue_fire) begin
      fetch_ar_valid <= 1'b1;
      fetch_ar_id <= reissue_id;
      fetch_ar_addr <= reissue_address;
      fetch_ar_len <= 8'd0;
    end else if (alloc_fire) begin
      fetch_ar_valid <= 1'b1;
      fetch_ar_id <= free_id;
      fetch_ar_addr <= {alloc_block, 5'b00000};
      fetch_ar_len <= {7'd0, alloc_two_beats};
    end else if (fetch_ar_ready) begin
      fetch_ar_valid <= 1'b0;
    end
  end

  // entry status
  // An entry that waits for its second read, or would start to, is dropped on halt, since that read
  // is never issued.
  logic [ENTRIES-1:0]     alloc_select;
  logic [ENTRIES-1:0]     complete_select;
  logic [ENTRIES-1:0]     reissue_select;
  logic [ENTRIES-1:0]     reissue_set;

  always_comb begin
    alloc_select = '0;
    complete_select = '0;
    reissue_select = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_select[e] = alloc_fire & (free_id == AXI_ID_W'(e));
      complete_select[e] = complete_valid & (complete_id == AXI_ID_W'(e));
      reissue_select[e] = reissue_fire & (reissue_id == AXI_ID_W'(e));
    end
    reissue_set = beat_select & {ENTRIES{select_last}};
  end

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      busy <= '0;
      reissue_pending <= '0;
    end else if (halt) begin
      busy <= (busy & ~complete_select & ~reissue_pending & ~reissue_set) | alloc_select;
      reissue_pending <= '0;
    end else begin
      busy <= (busy & ~complete_select) | alloc_select;
      reissue_pending <= (reissue_pending & ~reissue_select) | reissue_set;
    end
  end

  assign drained = (busy == '0) & ~beat_valid & ~select_valid & ~complete_valid;

  // entry payload write
  // The payload of an allocated entry is written one cycle after its busy bit, from a copy of the
  // allocation stage, to keep halt and the AR handshake off the enables of the whole table. Its
  // first R beat comes at least three cycles later.
  logic                   fill_valid;
  logic [AXI_ID_W-1:0]    fill_id;
  logic [INDEX_W-1:0]     fill_index;
  logic [ADDR_W-1:0]      fill_pointer;
  logic [4:0]             fill_offset;
  logic                   fill_split;
  logic                   fill_clk;
  logic [ENTRIES-1:0]     fill_select;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (alloc_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= alloc_fire;
    end
  end

  always_ff @(posedge fill_clk) begin
    fill_id <= free_id;
    fill_index <= alloc_index;
    fill_pointer <= alloc_pointer;
    fill_offset <= alloc_offset;
    fill_split <= alloc_split;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_select[e] = fill_valid & (fill_id == AXI_ID_W'(e));
    end
  end

  // entry payload, clocked in groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_entry
    logic group_clk;
    logic group_enable;

    assign group_enable = rst
                          | (|fill_select[g*GROUP_ENTRIES +: GROUP_ENTRIES])
                          | (|beat_select[g*GROUP_ENTRIES +: GROUP_ENTRIES]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    logic [GROUP_ENTRIES-1:0][INDEX_W-1:0]   index_q;
    logic [GROUP_ENTRIES-1:0][ADDR_W-1:0]    pointer_q;
    logic [GROUP_ENTRIES-1:0][4:0]           offset_q;
    logic [GROUP_ENTRIES-1:0]                split_q;
    logic [GROUP_ENTRIES-1:0]                got_first_q;
    logic [GROUP_ENTRIES-1:0][PARTIAL_W-1:0] partial_q;

    assign entry_index[g*GROUP_ENTRIES +: GROUP_ENTRIES] = index_q;
    assign entry_pointer[g*GROUP_ENTRIES +: GROUP_ENTRIES] = pointer_q;
    assign entry_offset[g*GROUP_ENTRIES +: GROUP_ENTRIES] = offset_q;
    assign entry_split[g*GROUP_ENTRIES +: GROUP_ENTRIES] = split_q;
    assign entry_got_first[g*GROUP_ENTRIES +: GROUP_ENTRIES] = got_first_q;
    assign entry_partial[g*GROUP_ENTRIES +: GROUP_ENTRIES] = partial_q;

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < GROUP_ENTRIES; i++) begin
        if (fill_select[g*GROUP_ENTRIES + i]) begin
          index_q[i] <= fill_index;
          pointer_q[i] <= fill_pointer;
          offset_q[i] <= fill_offset;
          split_q[i] <= fill_split;
          got_first_q[i] <= 1'b0;
        end else if (beat_select[g*GROUP_ENTRIES + i]) begin
          got_first_q[i] <= 1'b1;
          partial_q[i] <= first_bytes[PARTIAL_W/8-1:0];
        end
      end
    end
  end

endmodule
