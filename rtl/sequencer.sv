module sequencer
  import strsort_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  // commands from the register block
  input  logic                             cmd_start,
  input  logic [ADDR_W-1:0]                cmd_src_addr,
  input  logic [ADDR_W-1:0]                cmd_dst_addr,
  input  logic [COUNT_W-1:0]               cmd_count,
  input  logic                             cmd_config_error,
  input  logic                             cmd_bist_start,
  input  logic                             cmd_bist_invert,
  input  logic                             abort,
  output logic                             core_busy,
  output logic                             core_done,
  output logic [2:0]                       core_error,

  // batch configuration
  output logic                             batch_start,
  output logic [ADDR_W-1:0]                batch_src_addr,
  output logic [ADDR_W-1:0]                batch_dst_addr,
  output logic [COUNT_W-1:0]               batch_count,
  output logic                             halt,

  // fetch unit
  output logic                             fetch_start,
  output logic                             fetch_refetch,
  output logic [INDEX_W-1:0]               fetch_base,
  output logic [COUNT_W-1:0]               fetch_count,
  output logic [DEPTH_W-1:0]               fetch_depth,
  output logic                             fetch_src_buffer,
  input  logic                             fetch_done,
  input  logic                             fetch_wr_en,
  input  logic                             fetch_wr_buffer,
  input  logic [INDEX_W-1:0]               fetch_wr_index,
  // only the prefix and length of a snooped record are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_W-1:0]              fetch_wr_record,
  /* verilator lint_on UNUSEDSIGNAL */

  // memory side
  input  logic                             axi_idle,
  input  logic                             axi_error,
  input  logic                             axi_read_error,
  input  logic                             axi_write_error,
  input  logic [COUNT_W-1:0]               wb_done_count,

  // memory bist
  output logic                             bist_go,
  output logic                             bist_invert,
  // bist_busy is not needed, because the run ends on the done pulse
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             bist_busy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             bist_done,
  input  logic                             stack_bist_active,
  input  logic                             stack_bist_ce,
  input  logic                             stack_bist_we,
  input  logic [4:0]                       stack_bist_addr,
  input  logic [DESC_W-1:0]                stack_bist_wdata,
  output logic [DESC_W-1:0]                stack_rdata,

  // root clock gates
  output logic [4:0]                       root_enable_next,

  // sweep reads
  output logic [3:0]                       sweep_rd_en,
  output logic                             sweep_rd_buffer,
  output logic [3:0][ROW_W-1:0]            sweep_rd_row,

  // read aligner
  output logic                             align_buffer,
  output logic [1:0]                       align_rotate,
  output logic                             pivot_read,
  output logic [2:0][1:0]                  pivot_bank,
  input  logic [2:0][7:0]                  pivot_read_char,

  // partition lanes
  output logic                             lane_load,
  output logic                             class_load,
  output logic [DEPTH_W-1:0]               pass_depth,
  output logic [7:0]                       pivot,

  // write compactor
  output logic                             group_valid,
  output logic                             group_distribute,
  output logic                             group_first,
  output logic                             group_last,
  output logic [INDEX_W-1:0]               group_index,
  output logic [LANES-1:0]                 group_mask,
  output logic [INDEX_W-1:0]               pass_base,
  output logic                             equal_final,
  output logic                             write_buffer,
  input  logic                             counts_done,
  input  logic [COUNT_W-1:0]               count_less,
  input  logic [COUNT_W-1:0]               count_equal,
  input  logic [COUNT_W-1:0]               count_greater,
  input  logic [INDEX_W-1:0]               equal_base,
  input  logic [INDEX_W-1:0]               greater_base,
  input  logic                             replay_valid,
  input  logic [INDEX_W-1:0]               replay_index,
  input  logic                             drain_next,
  output logic                             capture_enable,
  output logic [2:0][INDEX_W-1:0]          capture_index,
  output logic [DEPTH_W-1:0]               capture_depth,
  input  logic [2:0][7:0]                  capture_char
);

  typedef struct packed {
    logic [INDEX_W-1:0] base;
    logic               stale;
    logic [9:0]         count_m1;
    logic [DEPTH_W-1:0] depth;
    logic               buffer;
  } descriptor_t;

  typedef enum logic [3:0] {
    IDLE,
    START,
    LOAD_START,
    LOAD,
    PASS,
    REFETCH_START,
    REFETCH,
    FINISH,
    HALT_DRAIN,
    HALT_WAIT,
    BIST_START,
    BIST_RUN
  } state_t;

  typedef enum logic [1:0] {
    ISSUE_NONE,
    ISSUE_PIVOT,
    ISSUE_COUNT,
    ISSUE_DISTRIBUTE
  } issue_t;

  typedef struct packed {
    logic               valid;
    logic               pivot;
    logic               distribute;
    logic               first;
    logic               last;
    logic [INDEX_W-1:0] index;
    logic [LANES-1:0]   mask;
  } tag_t;

  function automatic logic [7:0] median3(input logic [7:0] a, input logic [7:0] b,
                                         input logic [7:0] c);
    logic [7:0] low;
    logic [7:0] high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    return (c < low) ? low : ((c > high) ? high : c);
  endfunction

  function automatic logic [7:0] character_at(input logic [63:0] prefix,
                                              input logic [DEPTH_W-1:0] length,
                                              input logic [DEPTH_W-1:0] depth);
    logic [7:0] character;
    character = '0;
    for (int k = 0; k < 8; k++) begin
      if (depth[2:0] == 3'(k)) begin
        character = prefix[8*k +: 8];
      end
    end
    return (depth < length) ? character : 8'd0;
  endfunction

  // Middle pivot index. The offset count/2 is moved up by one when its bank would repeat the
  // first or the last record's bank, which happens for count mod 8 in 0, 1 and 2 from 8 up.
  function automatic logic [INDEX_W-1:0] middle_index(input logic [INDEX_W-1:0] base,
                                                      input logic [COUNT_W-1:0] count);
    logic move;
    move = (count[2:0] == 3'd0) | ((count[2:0] == 3'd1) & (count != COUNT_W'(1)))
           | ((count[2:0] == 3'd2) & (count != COUNT_W'(2)));
    return base + count[INDEX_W:1] + INDEX_W'(move);
  endfunction

  // last pivot index, one lower when count mod 4 is 1 so that it leaves the first record's bank
  function automatic logic [INDEX_W-1:0] last_index(input logic [COUNT_W-1:0] end_index,
                                                    input logic [COUNT_W-1:0] count);
    logic skip;
    skip = (count[1:0] == 2'd1) & (count != COUNT_W'(1));
    return INDEX_W'(end_index - COUNT_W'(1) - COUNT_W'(skip));
  endfunction

  state_t state;
  state_t state_next;
  logic [2:0] wait_count;
  logic       aborting;
  logic       fetch_busy;
  logic       halt_request;

  assign halt_request = abort | axi_error;

  // pass registers
  logic [COUNT_W-1:0]       pass_count;
  logic [COUNT_W-1:0]       pass_end;
  logic [DEPTH_W-1:0]       pass_depth_next;
  logic                     pass_buffer;
  logic [2:0][INDEX_W-1:0]  pass_pivot_index;
  logic                     pass_idle;

  assign write_buffer = ~pass_buffer;

  // children of the pass
  logic                     children_ready;
  logic                     continue_valid;
  logic [INDEX_W-1:0]       continue_base;
  logic                     continue_stale;
  logic [DEPTH_W-1:0]       continue_depth;
  logic                     continue_buffer;
  logic [COUNT_W-1:0]       continue_count;
  logic [1:0]               push_pending;
  logic                     push_next;
  descriptor_t [1:0]        push_desc;

  // stack with its top entry in flops
  descriptor_t              top;
  logic                     top_valid;
  logic [1:0]               top_setup;
  logic                     top_ready;
  logic [COUNT_W-1:0]       top_count;
  logic [COUNT_W-1:0]       top_end;
  logic [2:0][INDEX_W-1:0]  top_pivot_index;
  logic [5:0]               stack_pointer;
  logic [1:0]               refill_stage;
  logic                     stack_empty;

  assign top_ready = top_valid & (top_setup == 2'd2);
  assign stack_empty = ~top_valid & (refill_stage == 2'd0) & (stack_pointer == '0);

  // pass end decisions
  logic pass_end_ready;
  logic start_continue;
  logic start_pop;
  logic start_sweep_continue;
  logic start_pivot_read;
  logic start_refetch;
  logic partition_done;

  assign pass_end_ready = (state == PASS) & ~halt_request & (pass_idle | (children_ready & drain_next));
  assign start_continue = pass_end_ready & continue_valid;
  assign start_pop = pass_end_ready & ~continue_valid & top_ready;
  assign start_sweep_continue = start_continue & ~continue_stale;
  assign start_pivot_read = start_pop & ~top.stale;
  assign start_refetch = (start_continue & continue_stale) | (start_pop & top.stale);
  assign partition_done = pass_end_ready & ~continue_valid & stack_empty;

  // state machine
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (!abort && cmd_start && !cmd_config_error) begin
          state_next = START;
        end else if (!abort && !cmd_start && cmd_bist_start) begin
          state_next = BIST_START;
        end
      end
      START: state_next = (batch_count == '0) ? FINISH : LOAD_START;
      LOAD_START: state_next = LOAD;
      LOAD: begin
        if (fetch_done) begin
          state_next = PASS;
        end
      end
      PASS: begin
        if (start_refetch) begin
          state_next = REFETCH_START;
        end else if (partition_done) begin
          state_next = FINISH;
        end
      end
      REFETCH_START: state_next = REFETCH;
      REFETCH: begin
        if (fetch_done) begin
          state_next = PASS;
        end
      end
      FINISH: begin
        if (wait_count == 3'd7 && wb_done_count == batch_count && axi_idle) begin
          state_next = IDLE;
        end
      end
      HALT_DRAIN: begin
        if (wait_count == 3'd7) begin
          state_next = HALT_WAIT;
        end
      end
      HALT_WAIT: begin
        if (wait_count == 3'd7 && !fetch_busy && axi_idle) begin
          state_next = IDLE;
        end
      end
      BIST_START: state_next = BIST_RUN;
      BIST_RUN: begin
        if (bist_done) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase

    // errors and abort
    if (halt_request && state inside {START, LOAD_START, LOAD, PASS, REFETCH_START, REFETCH, FINISH}) begin
      state_next = HALT_DRAIN;
    end
  end

  // Data registers are clocked while the sequencer is busy, and in idle only at the edge that
  // takes START or BIST START. The enable is combinational because cmd_start is a one-cycle pulse.
  // In LOAD and REFETCH, which wait for the fetch unit, they are clocked only at an edge where one
  // of them can change (data_wait_activity, at the end of the module).
  logic data_enable;
  logic data_clk;
  logic data_wait_activity;

  assign data_enable = rst | cmd_start | cmd_bist_start
                     | ((state != IDLE) & (!(state inside {LOAD, REFETCH}) | data_wait_activity));

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // state, done pulse and root enables on the ungated clock
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
      core_done <= 1'b0;
      root_enable_next <= '0;
    end else begin
      state <= state_next;
      wait_count <= (state_next != state) ? 3'd0 : ((wait_count == 3'd7) ? wait_count : wait_count + 3'd1);
      core_done <= 1'b0;
      if (state == IDLE && !abort && cmd_start && cmd_config_error) begin
        core_done <= 1'b1;
      end
      if (state == HALT_WAIT && state_next == IDLE && !aborting) begin
        core_done <= 1'b1;
      end
      if (state == FINISH && state_next == IDLE) begin
        core_done <= 1'b1;
      end

      // Root gate enables follow the next state, so each gate opens one edge before the
      // command that it serves reaches its unit.
      root_enable_next[0] <= state_next inside {PASS, HALT_DRAIN};
      root_enable_next[1] <= state_next inside {START, LOAD_START, LOAD, REFETCH_START, REFETCH,
                                                HALT_DRAIN, HALT_WAIT};
      root_enable_next[2] <= state_next inside {START, LOAD_START, LOAD, PASS, REFETCH_START,
                                                REFETCH, FINISH, HALT_DRAIN, HALT_WAIT};
      root_enable_next[3] <= state_next inside {BIST_START, BIST_RUN};
      root_enable_next[4] <= state_next inside {START, LOAD_START, LOAD, HALT_DRAIN, HALT_WAIT};
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      aborting <= 1'b0;
      fetch_busy <= 1'b0;
      core_error <= '0;
      batch_start <= 1'b0;
      batch_src_addr <= '0;
      batch_dst_addr <= '0;
      batch_count <= '0;
      halt <= 1'b0;
      fetch_start <= 1'b0;
      fetch_refetch <= 1'b0;
      fetch_base <= '0;
      fetch_count <= '0;
      fetch_depth <= '0;
      fetch_src_buffer <= 1'b0;
      bist_go <= 1'b0;
      bist_invert <= 1'b0;
    end else begin
      batch_start <= 1'b0;
      fetch_start <= 1'b0;
      bist_go <= 1'b0;

      // batch start and configuration error
      if (state == IDLE && !abort && cmd_start) begin
        core_error <= {2'b00, cmd_config_error};
        aborting <= 1'b0;
        if (!cmd_config_error) begin
          batch_src_addr <= cmd_src_addr;
          batch_dst_addr <= cmd_dst_addr;
          batch_count <= cmd_count;
        end
      end

      // Halt of an earlier batch is held until the units take batch_start, because the loader's
      // gate does not pass the edge after START, at which a pointer left from that batch would
      // otherwise move.
      if (state == START) begin
        batch_start <= 1'b1;
        halt <= 1'b0;
      end

      // fetch commands
      if (state == LOAD_START) begin
        fetch_start <= 1'b1;
        fetch_refetch <= 1'b0;
        fetch_base <= '0;
        fetch_count <= batch_count;
        fetch_depth <= '0;
        fetch_src_buffer <= 1'b0;
      end
      if (start_refetch) begin
        fetch_refetch <= 1'b1;
        fetch_base <= start_continue ? continue_base : top.base;
        fetch_count <= start_continue ? continue_count : top_count;
        fetch_depth <= start_continue ? continue_depth : top.depth;
        fetch_src_buffer <= start_continue ? continue_buffer : top.buffer;
      end
      if (state == REFETCH_START) begin
        fetch_start <= 1'b1;
      end
      if (fetch_start) begin
        fetch_busy <= 1'b1;
      end else if (fetch_done) begin
        fetch_busy <= 1'b0;
      end

      // errors and abort
      if (state != IDLE && state != BIST_START && state != BIST_RUN) begin
        if (axi_read_error) begin
          core_error[1] <= 1'b1;
        end
        if (axi_write_error) begin
          core_error[2] <= 1'b1;
        end
      end
      if (state_next == HALT_DRAIN && state != HALT_DRAIN) begin
        halt <= 1'b1;
        aborting <= abort;
      end

      // bist
      if (state == IDLE && state_next == BIST_START) begin
        bist_invert <= cmd_bist_invert;
      end
      if (state == BIST_START) begin
        bist_go <= 1'b1;
      end
    end
  end

  assign core_busy = state != IDLE;

  // children from the count sweep
  logic [2:0]               child_open;
  descriptor_t [2:0]        child_desc;
  logic [2:0][COUNT_W-1:0]  child_count;
  logic [2:0][COUNT_W-1:0]  child_end;
  logic [2:0][INDEX_W-1:0]  child_middle;
  logic [2:0][INDEX_W-1:0]  child_last;
  logic                     less_le_equal;
  logic                     less_le_greater;
  logic                     equal_le_greater;
  logic [1:0]               continue_select;
  logic                     continue_found;
  logic [1:0]               push_total;
  logic [1:0][1:0]          push_select;
  logic [1:0]               other_low;
  logic [1:0]               other_high;
  logic                     low_le_high;

  always_comb begin
    child_count[0] = count_less;
    child_count[1] = count_equal;
    child_count[2] = count_greater;
    child_end[0] = COUNT_W'(equal_base);
    child_end[1] = COUNT_W'(greater_base);
    child_end[2] = pass_end;
    if (count_less != '0 && child_end[0] == '0) begin
      child_end[0] = COUNT_W'(1024);
    end
    if (count_equal != '0 && child_end[1] == '0) begin
      child_end[1] = COUNT_W'(1024);
    end

    child_desc[0] = '{base: pass_base, stale: 1'b0, count_m1: 10'(count_less - 1'b1),
                      depth: pass_depth, buffer: ~pass_buffer};
    child_desc[1] = '{base: equal_base, stale: pass_depth_next[2:0] == 3'd0,
                      count_m1: 10'(count_equal - 1'b1), depth: pass_depth_next,
                      buffer: ~pass_buffer};
    child_desc[2] = '{base: greater_base, stale: 1'b0, count_m1: 10'(count_greater - 1'b1),
                      depth: pass_depth, buffer: ~pass_buffer};

    // pivot indices of all three, so that the choice only selects
    for (int c = 0; c < 3; c++) begin
      child_middle[c] = middle_index(child_desc[c].base, child_count[c]);
      child_last[c] = last_index(child_end[c], child_count[c]);
    end

    child_open[0] = count_less > COUNT_W'(1);
    child_open[1] = (count_equal > COUNT_W'(1)) & ~equal_final;
    child_open[2] = count_greater > COUNT_W'(1);

    less_le_equal = count_less <= count_equal;
    less_le_greater = count_less <= count_greater;
    equal_le_greater = count_equal <= count_greater;

    // smallest open child continues
    continue_found = 1'b1;
    if (child_open[0] && (!child_open[1] || less_le_equal) && (!child_open[2] || less_le_greater)) begin
      continue_select = 2'd0;
    end else if (child_open[1] && (!child_open[2] || equal_le_greater)) begin
      continue_select = 2'd1;
    end else if (child_open[2]) begin
      continue_select = 2'd2;
    end else begin
      continue_select = 2'd0;
      continue_found = 1'b0;
    end

    // the others are pushed larger first
    push_total = '0;
    push_select = '0;
    unique case (continue_select)
      2'd0: begin
        other_low = 2'd1;
        other_high = 2'd2;
        low_le_high = equal_le_greater;
      end
      2'd1: begin
        other_low = 2'd0;
        other_high = 2'd2;
        low_le_high = less_le_greater;
      end
      default: begin
        other_low = 2'd0;
        other_high = 2'd1;
        low_le_high = less_le_equal;
      end
    endcase
    if (child_open[other_low] && child_open[other_high]) begin
      push_total = 2'd2;
      push_select[0] = low_le_high ? other_high : other_low;
      push_select[1] = low_le_high ? other_low : other_high;
    end else if (child_open[other_low]) begin
      push_total = 2'd1;
      push_select[0] = other_low;
    end else if (child_open[other_high]) begin
      push_total = 2'd1;
      push_select[0] = other_high;
    end
    if (!continue_found) begin
      push_total = '0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      children_ready <= 1'b0;
      continue_valid <= 1'b0;
      push_pending <= '0;
      capture_enable <= 1'b0;
    end else begin
      if (state == START || start_continue || start_pop) begin
        children_ready <= 1'b0;
        continue_valid <= 1'b0;
      end else if (state == PASS && counts_done) begin
        children_ready <= 1'b1;
        continue_valid <= continue_found;
        push_pending <= push_total;
        capture_enable <= continue_found & ~child_desc[continue_select].stale;
      end
      if (state == START) begin
        push_pending <= '0;
      end else if (push_pending != '0 && refill_stage == 2'd0 && !(state == PASS && counts_done)) begin
        push_pending <= push_pending - 2'd1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (state == PASS && counts_done) begin
      continue_base <= child_desc[continue_select].base;
      continue_stale <= child_desc[continue_select].stale;
      continue_depth <= child_desc[continue_select].depth;
      continue_buffer <= child_desc[continue_select].buffer;
      continue_count <= child_count[continue_select];
      push_desc[0] <= child_desc[push_select[0]];
      push_desc[1] <= child_desc[push_select[1]];
      push_next <= 1'b0;
      capture_depth <= child_desc[continue_select].depth;
      capture_index[0] <= child_desc[continue_select].base;
      capture_index[1] <= child_middle[continue_select];
      capture_index[2] <= child_last[continue_select];
    end else if (push_pending != '0 && refill_stage == 2'd0) begin
      push_next <= 1'b1;
    end
  end

  // stack
  logic                 stack_ce;
  logic                 stack_we;
  logic [4:0]           stack_addr;
  logic [DESC_W-1:0]    stack_wdata;
  logic                 push_now;

  assign push_now = push_pending != '0 && refill_stage == 2'd0 && !(state == PASS && counts_done);

  always_ff @(posedge data_clk) begin
    if (rst) begin
      top_valid <= 1'b0;
      top_setup <= '0;
      stack_pointer <= '0;
      refill_stage <= '0;
      stack_ce <= 1'b0;
      stack_we <= 1'b0;
    end else begin
      stack_ce <= 1'b0;
      stack_we <= 1'b0;
      if (top_valid && top_setup != 2'd2) begin
        top_setup <= top_setup + 2'd1;
      end

      if (state == START) begin
        top <= '{base: '0, stale: 1'b0, count_m1: 10'(batch_count - 1'b1), depth: '0, buffer: 1'b0};
        top_valid <= batch_count != '0;
        top_setup <= '0;
        stack_pointer <= '0;
        refill_stage <= '0;
      end else if (start_pop) begin
        top_valid <= 1'b0;
        top_setup <= '0;
        if (stack_pointer != '0) begin
          stack_ce <= 1'b1;
          stack_addr <= 5'(stack_pointer - 6'd1);
          stack_pointer <= stack_pointer - 6'd1;
          refill_stage <= 2'd1;
        end
      end else if (refill_stage == 2'd1) begin
        refill_stage <= 2'd2;
      end else if (refill_stage == 2'd2) begin
        top <= stack_rdata;
        top_valid <= 1'b1;
        refill_stage <= '0;
      end else if (push_now) begin
        if (top_valid) begin
          stack_ce <= 1'b1;
          stack_we <= 1'b1;
          stack_addr <= stack_pointer[4:0];
          stack_wdata <= top;
          stack_pointer <= stack_pointer + 6'd1;
        end
        top <= push_desc[push_next];
        top_valid <= 1'b1;
        top_setup <= '0;
      end
    end
  end

  // pivot indices of the top entry, two cycles after it loads
  always_ff @(posedge data_clk) begin
    if (top_setup == 2'd0) begin
      top_count <= COUNT_W'(top.count_m1) + COUNT_W'(1);
      top_end <= COUNT_W'(top.base) + COUNT_W'(top.count_m1) + COUNT_W'(1);
    end
    if (top_setup == 2'd1) begin
      top_pivot_index[0] <= top.base;
      top_pivot_index[1] <= middle_index(top.base, top_count);
      top_pivot_index[2] <= last_index(top_end, top_count);
    end
  end

  sram_32x46 stack (
    .clk   (clk),
    .ce    (stack_bist_active ? stack_bist_ce : stack_ce),
    .we    (stack_bist_active ? stack_bist_we : stack_we),
    .addr  (stack_bist_active ? stack_bist_addr : stack_addr),
    .wdata (stack_bist_active ? stack_bist_wdata : stack_wdata),
    .rdata (stack_rdata)
  );

  // pass registers
  always_ff @(posedge data_clk) begin
    if (rst) begin
      pass_idle <= 1'b0;
    end else begin
      if (state == START) begin
        pass_idle <= 1'b1;
      end else if (start_continue || start_pop) begin
        pass_idle <= 1'b0;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (start_continue) begin
      pass_base <= continue_base;
      pass_count <= continue_count;
      pass_end <= COUNT_W'(continue_base) + continue_count;
      pass_depth <= continue_depth;
      pass_buffer <= continue_buffer ^ continue_stale;
      pass_pivot_index <= capture_index;
    end else if (start_pop) begin
      pass_base <= top.base;
      pass_count <= top_count;
      pass_end <= top_end;
      pass_depth <= top.depth;
      pass_buffer <= top.buffer ^ top.stale;
      pass_pivot_index <= top_pivot_index;
    end
  end

  // used from the end of the count sweep on
  always_ff @(posedge data_clk) begin
    pass_depth_next <= pass_depth + 1'b1;
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      pivot_bank[j] = pass_pivot_index[j][1:0];
    end
  end

  // pivot characters of a refetched subarray from the fetch writes
  logic [2:0][7:0] snoop_char;

  // on the ungated clock: a fetch write can come at any edge of REFETCH
  always_ff @(posedge clk) begin
    if (state == REFETCH && fetch_wr_en && fetch_wr_buffer == pass_buffer) begin
      for (int j = 0; j < 3; j++) begin
        if (fetch_wr_index == pass_pivot_index[j]) begin
          snoop_char[j] <= character_at(fetch_wr_record[127:64], fetch_wr_record[23:0],
                                       pass_depth);
        end
      end
    end
  end

  // sweep issue
  issue_t                 issue_mode;
  logic [COUNT_W-1:0]     cursor;
  logic [COUNT_W-1:0]     remaining;
  logic                   first_pending;
  issue_t                 mode_now;
  logic [COUNT_W-1:0]     cursor_now;
  logic [COUNT_W-1:0]     remaining_now;
  logic                   first_now;
  logic [INDEX_W-1:0]     sweep_base_now;
  logic [COUNT_W-1:0]     sweep_count_now;
  logic                   buffer_now;
  logic                   last_now;
  logic                   refetch_sweep;

  assign refetch_sweep = state == REFETCH && fetch_done && !halt_request;

  // A refused group is issued again one cycle after the replay request, which keeps the
  // subtraction off the address path.
  logic                   replay_hold;
  logic [COUNT_W-1:0]     replay_cursor;
  logic [COUNT_W-1:0]     replay_remaining;

  always_ff @(posedge data_clk) begin
    if (rst) begin
      replay_hold <= 1'b0;
    end else begin
      replay_hold <= replay_valid & (state == PASS);
    end
    // loaded only with a replay request, so that they hold while the data gate is off
    if (replay_valid) begin
      replay_cursor <= COUNT_W'(replay_index);
      replay_remaining <= pass_end - COUNT_W'(replay_index);
    end
  end

  always_comb begin
    mode_now = issue_mode;
    cursor_now = cursor;
    remaining_now = remaining;
    first_now = first_pending;
    sweep_base_now = pass_base;
    sweep_count_now = pass_count;
    buffer_now = pass_buffer;
    if (start_sweep_continue) begin
      mode_now = ISSUE_COUNT;
      cursor_now = COUNT_W'(continue_base);
      remaining_now = continue_count;
      first_now = 1'b1;
      sweep_base_now = continue_base;
      sweep_count_now = continue_count;
      buffer_now = continue_buffer;
    end else if (start_pivot_read) begin
      mode_now = ISSUE_PIVOT;
      sweep_base_now = top.base;
      sweep_count_now = top_count;
      buffer_now = top.buffer;
    end else if (replay_hold) begin
      mode_now = ISSUE_DISTRIBUTE;
      cursor_now = replay_cursor;
      remaining_now = replay_remaining;
      first_now = 1'b0;
    end
    if (halt_request || state != PASS) begin
      mode_now = ISSUE_NONE;
    end
    last_now = remaining_now <= COUNT_W'(LANES);
  end

  tag_t tag_issue;
  tag_t tag_read;
  tag_t tag_character;
  tag_t tag_class;

  always_ff @(posedge data_clk) begin
    if (rst) begin
      issue_mode <= ISSUE_NONE;
      first_pending <= 1'b0;
      sweep_rd_en <= '0;
      sweep_rd_buffer <= 1'b0;
      align_buffer <= 1'b0;
      tag_issue <= '0;
      tag_read <= '0;
      tag_character <= '0;
      tag_class <= '0;
    end else begin
      tag_read <= tag_issue;
      align_buffer <= sweep_rd_buffer;
      tag_character <= tag_read;
      tag_class <= tag_character;

      sweep_rd_en <= '0;
      tag_issue.valid <= 1'b0;

      // The tag and the buffer select load only with a read, so that they hold while the data
      // gate is off and stay equal to what an ungated clock would leave in them.
      if (mode_now != ISSUE_NONE) begin
        tag_issue.pivot <= mode_now == ISSUE_PIVOT;
        tag_issue.distribute <= mode_now == ISSUE_DISTRIBUTE;
        tag_issue.first <= first_now;
        tag_issue.last <= last_now;
        tag_issue.index <= INDEX_W'(cursor_now);
        sweep_rd_buffer <= buffer_now;
        for (int k = 0; k < LANES; k++) begin
          tag_issue.mask[k] <= COUNT_W'(k) < remaining_now;
        end
      end

      unique case (mode_now)
        ISSUE_PIVOT: begin
          tag_issue.valid <= 1'b1;
          for (int j = 0; j < 3; j++) begin
            sweep_rd_en[top_pivot_index[j][1:0]] <= 1'b1;
            sweep_rd_row[top_pivot_index[j][1:0]] <= top_pivot_index[j][INDEX_W-1:2];
          end
          issue_mode <= ISSUE_COUNT;
          cursor <= COUNT_W'(sweep_base_now);
          remaining <= sweep_count_now;
          first_pending <= 1'b1;
        end
        ISSUE_COUNT, ISSUE_DISTRIBUTE: begin
          tag_issue.valid <= 1'b1;
          for (int b = 0; b < 4; b++) begin
            logic [1:0] lane;
            lane = 2'(b) - cursor_now[1:0];
            sweep_rd_en[b] <= (32'(lane) < LANES) && (COUNT_W'(lane) < remaining_now);
            sweep_rd_row[b] <= cursor_now[INDEX_W-1:2] + ROW_W'(2'(b) < cursor_now[1:0]);
          end
          first_pending <= 1'b0;
          if (last_now) begin
            if (mode_now == ISSUE_COUNT) begin
              issue_mode <= ISSUE_DISTRIBUTE;
              cursor <= COUNT_W'(sweep_base_now);
              remaining <= sweep_count_now;
            end else begin
              issue_mode <= ISSUE_NONE;
            end
          end else begin
            issue_mode <= mode_now;
            cursor <= cursor_now + COUNT_W'(LANES);
            remaining <= remaining_now - COUNT_W'(LANES);
          end
        end
        default: begin
          if (refetch_sweep) begin
            issue_mode <= ISSUE_COUNT;
            cursor <= COUNT_W'(pass_base);
            remaining <= pass_count;
            first_pending <= 1'b1;
          end else if (halt_request || state != PASS) begin
            issue_mode <= ISSUE_NONE;
          end
        end
      endcase
    end
  end

  assign align_rotate = tag_read.index[1:0];
  assign pivot_read = tag_read.valid & tag_read.pivot;
  assign lane_load = tag_read.valid & ~tag_read.pivot;
  assign class_load = tag_character.valid & ~tag_character.pivot;
  assign group_valid = tag_class.valid & ~tag_class.pivot;
  assign group_distribute = tag_class.distribute;
  assign group_first = tag_class.first;
  assign group_last = tag_class.last;
  assign group_index = tag_class.index;
  assign group_mask = tag_class.mask;

  // pivot register
  logic pivot_from_capture;
  logic pivot_from_snoop;
  logic [7:0] pivot_next;

  always_comb begin
    if (pivot_from_capture) begin
      pivot_next = median3(capture_char[0], capture_char[1], capture_char[2]);
    end else if (pivot_from_snoop) begin
      pivot_next = median3(snoop_char[0], snoop_char[1], snoop_char[2]);
    end else begin
      pivot_next = median3(pivot_read_char[0], pivot_read_char[1], pivot_read_char[2]);
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      pivot_from_capture <= 1'b0;
      pivot_from_snoop <= 1'b0;
      pivot <= '0;
      equal_final <= 1'b0;
    end else begin
      pivot_from_capture <= start_sweep_continue;
      pivot_from_snoop <= refetch_sweep;
      if (pivot_from_capture || pivot_from_snoop || (tag_character.valid && tag_character.pivot)) begin
        pivot <= pivot_next;
        equal_final <= pivot_next == 8'd0;
      end
    end
  end

  // An edge in LOAD or REFETCH changes a data register only with one of these. Otherwise the
  // registers hold: a tag moves down the read pipeline only while some tag in it is valid, a top
  // entry's pivot indices settle while top_setup counts, and the rest load on pass events that
  // come only in PASS.
  assign data_wait_activity = fetch_start | fetch_done | halt_request | axi_read_error
                            | axi_write_error | batch_start | bist_go
                            | (push_pending != '0) | (refill_stage != '0)
                            | (top_valid & (top_setup != 2'd2)) | stack_ce | stack_we
                            | (issue_mode != ISSUE_NONE) | tag_issue.valid | tag_read.valid
                            | tag_character.valid | tag_class.valid | replay_hold
                            | pivot_from_capture | pivot_from_snoop;

endmodule
