module write_compactor
  import strsort_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // group in the classification stage
  input  logic                              group_valid,
  input  logic                              group_distribute,
  input  logic                              group_first,
  input  logic                              group_last,
  input  logic [INDEX_W-1:0]                group_index,
  input  logic [LANES-1:0]                  group_mask,
  input  logic [LANES-1:0][2:0]             lane_class,
  input  logic [LANES-1:0][RECORD_W-1:0]    lane_record,

  // pass
  input  logic [INDEX_W-1:0]                pass_base,
  input  logic                              equal_final,

  // class counts of the count sweep
  output logic                              counts_done,
  output logic [COUNT_W-1:0]                count_less,
  output logic [COUNT_W-1:0]                count_equal,
  output logic [COUNT_W-1:0]                count_greater,
  output logic [INDEX_W-1:0]                equal_base,
  output logic [INDEX_W-1:0]                greater_base,

  // sweep control
  output logic                              replay_valid,
  output logic [INDEX_W-1:0]                replay_index,
  output logic                              drain_next,

  // bank writes
  output logic [3:0]                        write_en,
  output logic [3:0][ROW_W-1:0]             write_row,
  output logic [3:0][RECORD_W-1:0]          write_data,

  // pivot capture for the continuing child
  input  logic                              capture_enable,
  input  logic [2:0][INDEX_W-1:0]           capture_index,
  input  logic [DEPTH_W-1:0]                capture_depth,
  output logic [2:0][7:0]                   capture_char,

  // finished records
  output logic [LANES-1:0]                  fin_valid,
  output logic [LANES-1:0][INDEX_W-1:0]     fin_index,
  output logic [LANES-1:0][ADDR_W-1:0]      fin_pointer,
  input  logic                              fin_ready
);

  localparam int QUEUE_ENTRIES = 3;
  localparam int LANE_COUNT_W = $clog2(LANES + 1);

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

  // class state
  logic [2:0][INDEX_W-1:0]  class_pointer;
  logic [2:0][COUNT_W-1:0]  class_count;
  logic [2:0]               class_finished;
  logic [INDEX_W-1:0]       expected_index;
  logic                     distribute_done;

  assign count_less = class_count[0];
  assign count_equal = class_count[1];
  assign count_greater = class_count[2];
  assign equal_base = class_pointer[1];
  assign greater_base = class_pointer[2];

  // bank queues, entry 0 is the head
  logic [3:0][1:0]                               occupancy;
  logic [3:0][QUEUE_ENTRIES-1:0][ROW_W-1:0]     entry_row;
  logic [3:0][QUEUE_ENTRIES-1:0][RECORD_W-1:0]  entry_record;
  logic [3:0][1:0]                               occupancy_after;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_en[b] = occupancy[b] != 2'd0;
      write_row[b] = entry_row[b][0];
      write_data[b] = entry_record[b][0];
      occupancy_after[b] = occupancy[b] - 2'(write_en[b]);
    end
  end

  // class sizes of the group
  logic [2:0][LANE_COUNT_W-1:0] group_class_count;

  always_comb begin
    group_class_count = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 3; c++) begin
        if (group_mask[k] && lane_class[k][c]) begin
          group_class_count[c] = group_class_count[c] + 1'b1;
        end
      end
    end
  end

  // destinations and bank positions
  logic [LANES-1:0][INDEX_W-1:0]     destination;
  logic [LANES-1:0][1:0]             lane_bank;
  logic [LANES-1:0]                  lane_finished;
  logic [LANES-1:0]                  lane_write;
  logic [LANES-1:0][2:0]             bank_rank;
  logic [LANES-1:0][2:0]             position;
  logic [3:0][2:0]                   arrivals;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [1:0] class_rank;
      logic [INDEX_W-1:0] pointer;
      class_rank = '0;
      for (int j = 0; j < k; j++) begin
        if (lane_class[j] == lane_class[k]) begin
          class_rank = class_rank + 1'b1;
        end
      end
      pointer = '0;
      for (int c = 0; c < 3; c++) begin
        if (lane_class[k][c]) begin
          pointer = class_pointer[c];
        end
      end
      destination[k] = pointer + INDEX_W'(class_rank);
      lane_bank[k] = destination[k][1:0];
      lane_finished[k] = |(lane_class[k] & class_finished);
      lane_write[k] = group_mask[k] & ~lane_finished[k];
    end

    arrivals = '0;
    for (int k = 0; k < LANES; k++) begin
      bank_rank[k] = '0;
      for (int j = 0; j < k; j++) begin
        if (lane_write[j] && lane_bank[j] == lane_bank[k]) begin
          bank_rank[k] = bank_rank[k] + 1'b1;
        end
      end
      position[k] = {1'b0, occupancy_after[lane_bank[k]]} + bank_rank[k];
      if (lane_write[k]) begin
        arrivals[lane_bank[k]] = arrivals[lane_bank[k]] + 1'b1;
      end
    end
  end

  // accept decision
  logic count_group;
  logic distribute_group;
  logic queues_have_room;
  logic writeback_has_room;
  logic accept;

  assign count_group = group_valid & ~group_distribute;
  assign distribute_group = group_valid & group_distribute & (group_index == expected_index);

  always_comb begin
    queues_have_room = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (({1'b0, occupancy_after[b]} + arrivals[b]) > 3'(QUEUE_ENTRIES)) begin
        queues_have_room = 1'b0;
      end
    end
  end

  assign writeback_has_room = fin_ready | ~|(group_mask & lane_finished);
  assign accept = distribute_group & queues_have_room & writeback_has_room;

  // count sweep accumulation
  logic [2:0][COUNT_W-1:0] count_next;
  logic [INDEX_W-1:0]      equal_pointer_next;
  logic [INDEX_W-1:0]      greater_pointer_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      count_next[c] = (group_first ? '0 : class_count[c]) + COUNT_W'(group_class_count[c]);
    end
    equal_pointer_next = (group_first ? pass_base : class_pointer[1])
                         + INDEX_W'(group_class_count[0]);
    greater_pointer_next = (group_first ? pass_base : class_pointer[2])
                           + INDEX_W'(group_class_count[0]) + INDEX_W'(group_class_count[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_pointer <= '0;
      class_count <= '0;
      class_finished <= '0;
      expected_index <= '0;
      counts_done <= 1'b0;
      distribute_done <= 1'b0;
    end else begin
      counts_done <= count_group & group_last;

      if (count_group) begin
        class_pointer[0] <= pass_base;
        class_pointer[1] <= equal_pointer_next;
        class_pointer[2] <= greater_pointer_next;
        class_count <= count_next;
        class_finished[0] <= count_next[0] == COUNT_W'(1);
        class_finished[1] <= (count_next[1] == COUNT_W'(1)) | equal_final;
        class_finished[2] <= count_next[2] == COUNT_W'(1);
        if (group_first) begin
          expected_index <= pass_base;
          distribute_done <= 1'b0;
        end
      end else if (accept) begin
        for (int c = 0; c < 3; c++) begin
          class_pointer[c] <= class_pointer[c] + INDEX_W'(group_class_count[c]);
        end
        expected_index <= expected_index + INDEX_W'(LANES);
        if (group_last) begin
          distribute_done <= 1'b1;
        end
      end
    end
  end

  // replay of a refused group
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      replay_index <= '0;
    end else begin
      replay_valid <= distribute_group & ~accept;
      if (distribute_group) begin
        replay_index <= group_index;
      end
    end
  end

  // queue update
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        occupancy[b] <= occupancy_after[b] + (accept ? arrivals[b][1:0] : 2'd0);
      end
    end
  end

  // Entries above the accepted occupancy are free, so a refused group may leave data in them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < QUEUE_ENTRIES; s++) begin
        logic arrival;
        arrival = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          if (lane_write[k] && lane_bank[k] == 2'(b) && position[k] == 3'(s)) begin
            arrival = 1'b1;
            entry_row[b][s] <= destination[k][INDEX_W-1:2];
            entry_record[b][s] <= lane_record[k];
          end
        end
        if (!arrival && write_en[b] && s < QUEUE_ENTRIES - 1) begin
          entry_row[b][s] <= entry_row[b][s+1];
          entry_record[b][s] <= entry_record[b][s+1];
        end
      end
    end
  end

  // every queue empty after this edge
  always_comb begin
    drain_next = distribute_done;
    for (int b = 0; b < 4; b++) begin
      if (occupancy[b] > 2'd1) begin
        drain_next = 1'b0;
      end
    end
  end

  // pivot capture
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      logic [1:0] bank;
      bank = capture_index[j][1:0];
      if (capture_enable && write_en[bank]
          && write_row[bank] == capture_index[j][INDEX_W-1:2]) begin
        capture_char[j] <= character_at(write_data[bank][127:64], write_data[bank][23:0],
                                        capture_depth);
      end
    end
  end

  // finished records
  always_ff @(posedge clk) begin
    if (rst) begin
      fin_valid <= '0;
    end else begin
      fin_valid <= accept ? (group_mask & lane_finished) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (accept && group_mask[k] && lane_finished[k]) begin
        fin_index[k] <= destination[k];
        fin_pointer[k] <= lane_record[k][63:24];
      end
    end
  end

endmodule
