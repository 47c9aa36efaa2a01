`timescale 1ns / 1ps

// registers behind the gates added after the freeze
`define SEQUENCER_DATA { \
    aborting, fetch_busy, core_error, batch_start, batch_src_addr, batch_dst_addr, batch_count, halt, \
    fetch_start, fetch_refetch, fetch_base, fetch_count, fetch_depth, fetch_src_buffer, bist_go, bist_invert, \
    children_ready, continue_valid, push_pending, capture_enable, continue_base, continue_stale, \
    continue_depth, continue_buffer, continue_count, push_desc, push_next, capture_depth, capture_index, \
    top_valid, top_setup, stack_pointer, refill_stage, stack_ce, stack_we, top, stack_addr, stack_wdata, \
    top_count, top_end, top_pivot_index, pass_idle, pass_base, pass_count, pass_end, pass_depth, pass_buffer, \
    pass_pivot_index, pass_depth_next, replay_hold, replay_cursor, replay_remaining, issue_mode, \
    first_pending, sweep_rd_en, sweep_rd_buffer, align_buffer, tag_issue, tag_read, tag_character, tag_class, \
    cursor, remaining, sweep_rd_row, pivot_from_capture, pivot_from_snoop, pivot, equal_final \
  }

`define ITEM_SLOT(slot) {item_index[slot], item_pointer[slot], item_length[slot]}

`define FETCH_EVENTS { \
    alloc_index, alloc_pointer, alloc_length, alloc_known, alloc_block, alloc_offset, alloc_two_beats, \
    alloc_split, complete_id, complete_prefix, reissue_address \
  }

`define POINTER_LOADER { \
    issue_block, issue_remaining, issue_lead, \
    plan_valid, plan_beats, plan_pointers, \
    ptr_ar_valid, ptr_ar_addr, ptr_ar_len, \
    credits, receive_remaining, receive_lead, \
    write_pointer, buffer, read_pointer, \
    next_index, load_valid, load_index, \
    load_pointer \
  }

module gate_hold_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic             enable,
  input logic             gated_clk,
  input logic [WIDTH-1:0] value
);

  // The check run holds the gate open, so the registers behind it take every edge of clk. A
  // change at an edge whose enable was low is an update that the real gate would lose.
  // Edges in reset are left out, because a root enable takes the core reset one edge late.
  logic [WIDTH-1:0] previous;
  logic enable_before = 1'b1;
  logic rst_before = 1'b1;
  bit armed = 0;
  longint edges = 0;
  longint gated = 0;
  longint passed_gated = 0;

  initial
    $display("gate hold check %s in %m", NAME);

  always @(posedge clk) begin
    if (armed && !rst_before) begin
      edges++;
      if (!enable_before) begin
        gated++;
        if (value !== previous)
          $fatal(1, "BENCH FAIL: gate hold check %s at %0.1f ns: %0d of %0d bits changed at an edge with the gate off",
                 NAME, $realtime, $countones(value ^ previous), WIDTH);
      end
    end
    armed = armed | rst;
    previous = value;
    enable_before = enable;
    rst_before = rst;
  end

  // proof that the gate is open in this run
  always @(posedge gated_clk)
    if (!enable)
      passed_gated++;

  final begin
    $display("gate hold check %s: %0d flops, %0d edges, %0d with the gate off", NAME, WIDTH, edges, gated);
    if (gated > 0 && passed_gated == 0)
      $display("BENCH FAIL: gate hold check %s: the gate was never open with its enable low", NAME);
  end

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/gating_check.py adds this file.
bind sequencer gate_hold_check #(
  .NAME("sequencer data"),
  .WIDTH($bits(`SEQUENCER_DATA))
) u_data_hold (
  .clk       (clk),
  .rst       (rst),
  .enable    (data_enable),
  .gated_clk (data_clk),
  .value     (`SEQUENCER_DATA)
);

bind refetch_unit gate_hold_check #(
  .NAME("item slot 0"),
  .WIDTH($bits(`ITEM_SLOT(0)))
) u_item_hold_0 (
  .clk       (clk),
  .rst       (rst),
  .enable    (g_item[0].slot_push | rst),
  .gated_clk (g_item[0].slot_clk),
  .value     (`ITEM_SLOT(0))
);

bind refetch_unit gate_hold_check #(
  .NAME("item slot 1"),
  .WIDTH($bits(`ITEM_SLOT(1)))
) u_item_hold_1 (
  .clk       (clk),
  .rst       (rst),
  .enable    (g_item[1].slot_push | rst),
  .gated_clk (g_item[1].slot_clk),
  .value     (`ITEM_SLOT(1))
);

bind refetch_unit gate_hold_check #(
  .NAME("item slot 2"),
  .WIDTH($bits(`ITEM_SLOT(2)))
) u_item_hold_2 (
  .clk       (clk),
  .rst       (rst),
  .enable    (g_item[2].slot_push | rst),
  .gated_clk (g_item[2].slot_clk),
  .value     (`ITEM_SLOT(2))
);

bind refetch_unit gate_hold_check #(
  .NAME("item slot 3"),
  .WIDTH($bits(`ITEM_SLOT(3)))
) u_item_hold_3 (
  .clk       (clk),
  .rst       (rst),
  .enable    (g_item[3].slot_push | rst),
  .gated_clk (g_item[3].slot_clk),
  .value     (`ITEM_SLOT(3))
);

bind refetch_unit gate_hold_check #(
  .NAME("fetch events"),
  .WIDTH($bits(`FETCH_EVENTS))
) u_event_hold (
  .clk       (clk),
  .rst       (rst),
  .enable    (event_enable),
  .gated_clk (event_clk),
  .value     (`FETCH_EVENTS)
);

bind pointer_loader gate_hold_check #(
  .NAME("pointer loader"),
  .WIDTH($bits(`POINTER_LOADER))
) u_loader_hold (
  .clk       (strsort.clk),
  .rst       (rst),
  .enable    (strsort.root_enable_q[4]),
  .gated_clk (clk),
  .value     (`POINTER_LOADER)
);
