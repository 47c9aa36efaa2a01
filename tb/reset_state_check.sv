`timescale 1ns / 1ps

// registers that the core reset clears, all to zero
`define MBIST_STATE { \
    bank_phase, stack_phase, element, write_op, data_value, address, draining, busy_q, done_q, invert_q, \
    bank_check, stack_check, expected, bank_check_q, stack_check_q, bank_group_q, stack_group_q, fail_q \
  }

`define FETCH_STATE { \
    active, refetch_mode, window, target_buffer, source_buffer, command_count, fetch_done, \
    read_index, read_remaining, fetch_rd_en, fetch_rd_buffer, fetch_rd_index, read_data_valid, \
    read_data_index, load_ready, item_head, item_tail, item_count, alloc_valid, free_any, free_id, \
    beat_valid, select_valid, select_store, complete_valid, fetch_wr_en, written_count, reissue_state, \
    fetch_ar_valid, fetch_ar_id, fetch_ar_addr, fetch_ar_len, busy, reissue_pending, fill_valid \
  }

`define COMPACTOR_STATE { \
    class_pointer, class_count, class_finished, expected_index, counts_done, distribute_done, \
    replay_valid, replay_index, occupancy, fin_valid \
  }

// An edge of the unit's clock with the reset high leaves every listed register at zero, which the
// next edge sees. The bist run from a random start gives the registers something to clear.
module reset_state_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] value
);

  int resets = 0;
  logic last_rst = 1'b0;

  initial
    $display("reset state check in %m");

  always @(posedge clk) begin
    if (last_rst === 1'b1) begin
      resets++;
      if (value !== '0)
        $display("BENCH FAIL: reset state at %0.1f ns in %m: %0d of %0d bits of the %s not cleared by the core reset",
                 $realtime, $countones(value), WIDTH, NAME);
    end
    last_rst = rst;
  end

  final
    $display("reset state check %m: %0d edges after a reset, %0d flops", resets, WIDTH);

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/bound_checks.py adds this file.
bind mbist reset_state_check #(
  .NAME("BIST engine"),
  .WIDTH($bits(`MBIST_STATE))
) u_reset_state_check (
  .clk   (clk),
  .rst   (rst),
  .value (`MBIST_STATE)
);

bind refetch_unit reset_state_check #(
  .NAME("fetch unit"),
  .WIDTH($bits(`FETCH_STATE))
) u_reset_state_check (
  .clk   (clk),
  .rst   (rst),
  .value (`FETCH_STATE)
);

bind write_compactor reset_state_check #(
  .NAME("write compactor"),
  .WIDTH($bits(`COMPACTOR_STATE))
) u_reset_state_check (
  .clk   (clk),
  .rst   (rst),
  .value (`COMPACTOR_STATE)
);
