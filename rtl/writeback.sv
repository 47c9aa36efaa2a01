module writeback
  import strsort_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  // batch
  input  logic                              batch_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                 batch_dst_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              halt,

  // finished records from the compactor
  input  logic [LANES-1:0]                  fin_valid,
  input  logic [LANES-1:0][INDEX_W-1:0]     fin_index,
  input  logic [LANES-1:0][ADDR_W-1:0]      fin_pointer,
  output logic                              fin_ready,

  // writes to the axi master
  output logic                              write_valid,
  input  logic                              write_ready,
  output logic [ADDR_W-1:0]                 write_addr,
  output logic [AXI_DATA_W-1:0]             write_data,
  output logic [31:0]                       write_strb,
  input  logic                              b_valid,

  output logic [COUNT_W-1:0]                wb_done_count
);

  localparam int QUEUE_ENTRIES = 32;
  localparam int QUEUE_GROUPS = 8;
  localparam int GROUP_ENTRIES = QUEUE_ENTRIES / QUEUE_GROUPS;
  localparam int QUEUE_LOW_WATER = 12;
  localparam int MAX_WRITES = 64;
  localparam int KEY_W = INDEX_W + 1;
  localparam int BLOCK_KEY_W = KEY_W - 2;
  localparam int LANE_W = $clog2(LANES);

  // Keys count 8-byte words from the 32-byte block that holds the output array's first entry.
  // Two pointers share a beat exactly when their keys agree above bit 1.
  typedef struct packed {
    logic               chain;
    logic [KEY_W-1:0]   key;
    logic [ADDR_W-1:0]  pointer;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  logic fin_any;
  logic pop;
  logic [2:0] pop_count;

  assign fin_any = |fin_valid;

  // input register
  logic [LANES-1:0]              in_valid;
  logic [LANES-1:0][INDEX_W-1:0] in_index;
  logic [LANES-1:0][ADDR_W-1:0]  in_pointer;
  logic                          in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (fin_any | rst),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      in_valid <= '0;
    end else begin
      in_valid <= fin_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_index <= fin_index;
    in_pointer <= fin_pointer;
  end

  // group by output block
  // Pointers of one block are placed next to each other, and each but the last carries the chain
  // bit, so a whole group leaves the queue as one beat.
  logic [LANES-1:0][KEY_W-1:0]   in_key;
  logic [LANES-1:0][BLOCK_KEY_W-1:0] in_block;
  logic [LANES-1:0][LANE_W-1:0]  in_leader;
  logic [LANES-1:0][1:0]         in_position;
  logic [LANES-1:0]              in_chain;
  logic [2:0]                    in_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      in_key[k] = {1'b0, in_index[k]} + {{(KEY_W-2){1'b0}}, batch_dst_addr[4:3]};
      in_block[k] = BLOCK_KEY_W'(in_key[k] >> 2);
    end
    for (int k = 0; k < LANES; k++) begin
      in_leader[k] = LANE_W'(k);
      for (int j = LANES - 1; j >= 0; j--) begin
        if ((j < k) & in_valid[j] & (in_block[j] == in_block[k])) begin
          in_leader[k] = LANE_W'(j);
        end
      end
    end
    in_count = '0;
    for (int k = 0; k < LANES; k++) begin
      in_position[k] = '0;
      in_chain[k] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (in_valid[j] & ((in_leader[j] < in_leader[k]) | ((in_leader[j] == in_leader[k]) & (j < k)))) begin
          in_position[k] = in_position[k] + 2'd1;
        end
        if (in_valid[j] & (in_leader[j] == in_leader[k]) & (j > k)) begin
          in_chain[k] = 1'b1;
        end
      end
      in_count = in_count + 3'(in_valid[k]);
    end
  end

  logic [LANES-1:0]            group_valid;
  logic [LANES-1:0][1:0]       group_position;
  logic [LANES-1:0]            group_chain;
  logic [LANES-1:0][KEY_W-1:0] group_key;
  logic [LANES-1:0][ADDR_W-1:0] group_pointer;
  logic [2:0]                  group_count;
  logic                        group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((|in_valid) | rst),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      group_valid <= '0;
      group_count <= '0;
    end else begin
      group_valid <= in_valid;
      group_count <= in_count;
    end
  end

  always_ff @(posedge group_clk) begin
    group_position <= in_position;
    group_chain <= in_chain;
    group_key <= in_key;
    group_pointer <= in_pointer;
  end

  // queue
  logic [4:0]                      tail;
  logic [QUEUE_ENTRIES-1:0]        head;
  logic [5:0]                      queue_count;
  logic [QUEUE_ENTRIES-1:0]        entry_write;
  logic [QUEUE_ENTRIES-1:0][LANE_W-1:0] entry_lane;
  logic [QUEUE_GROUPS-1:0]         group_enable;
  logic [QUEUE_ENTRIES*ENTRY_W-1:0] queue;

  always_comb begin
    entry_write = '0;
    entry_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        if (group_valid[k] & (5'(tail + 5'(group_position[k])) == 5'(e))) begin
          entry_write[e] = 1'b1;
          entry_lane[e] = LANE_W'(k);
        end
      end
    end
    for (int g = 0; g < QUEUE_GROUPS; g++) begin
      group_enable[g] = rst | (|entry_write[g*GROUP_ENTRIES +: GROUP_ENTRIES]);
    end
  end

  for (genvar g = 0; g < QUEUE_GROUPS; g++) begin : g_queue
    logic queue_clk;
    logic [GROUP_ENTRIES*ENTRY_W-1:0] slot;

    assign queue[g*GROUP_ENTRIES*ENTRY_W +: GROUP_ENTRIES*ENTRY_W] = slot;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int i = 0; i < GROUP_ENTRIES; i++) begin
        if (entry_write[g*GROUP_ENTRIES + i]) begin
          slot[i*ENTRY_W +: ENTRY_W] <= {group_chain[entry_lane[g*GROUP_ENTRIES + i]],
                                         group_key[entry_lane[g*GROUP_ENTRIES + i]],
                                         group_pointer[entry_lane[g*GROUP_ENTRIES + i]]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      tail <= '0;
      head <= QUEUE_ENTRIES'(1);
      queue_count <= '0;
    end else begin
      tail <= tail + 5'(group_count);
      if (pop) begin
        head <= QUEUE_ENTRIES'({head, head} >> (QUEUE_ENTRIES - 32'(pop_count)));
      end
      queue_count <= queue_count + 6'(group_count) - (pop ? 6'(pop_count) : 6'd0);
    end
  end

  // flow control toward the compactor
  // Every pointer from the input register to the queue is counted, because all of them are
  // already accepted.
  logic [5:0] occupancy;
  logic [5:0] occupancy_next;
  logic [2:0] fin_count;

  always_comb begin
    fin_count = '0;
    for (int k = 0; k < LANES; k++) begin
      fin_count = fin_count + 3'(fin_valid[k]);
    end
  end

  assign occupancy_next = occupancy + 6'(fin_count) - (pop ? 6'(pop_count) : 6'd0);

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      occupancy <= '0;
      fin_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      fin_ready <= occupancy_next <= 6'(QUEUE_ENTRIES - QUEUE_LOW_WATER);
    end
  end

  // beat formation
  // The head is kept one-hot, and each lane takes the one pointer of the beat whose key selects
  // it, so neither an adder nor a priority chain sits between the queue and the beat register.
  entry_t [3:0]        head_entry;
  logic [2:0]          head_span;
  logic [3:0]          head_in_beat;
  logic [3:0]          head_lane_valid;
  logic [3:0][ADDR_W-1:0] head_lane_pointer;
  logic                beat_valid;
  logic                beat_advance;
  logic [6:0]          writes_outstanding;

  always_comb begin
    head_entry = '0;
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        head_entry[j] = head_entry[j]
                        | ({ENTRY_W{head[(e - j + QUEUE_ENTRIES) % QUEUE_ENTRIES]}} & queue[ENTRY_W*e +: ENTRY_W]);
      end
    end
    head_span = 3'd1;
    if (head_entry[0].chain) begin
      head_span = 3'd2;
      if (head_entry[1].chain) begin
        head_span = 3'd3;
        if (head_entry[2].chain) begin
          head_span = 3'd4;
        end
      end
    end
    head_in_beat[0] = 1'b1;
    head_in_beat[1] = head_entry[0].chain;
    head_in_beat[2] = head_entry[0].chain & head_entry[1].chain;
    head_in_beat[3] = head_entry[0].chain & head_entry[1].chain & head_entry[2].chain;
    head_lane_valid = '0;
    head_lane_pointer = '0;
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 4; j++) begin
        if (head_in_beat[j] & (head_entry[j].key[1:0] == 2'(l))) begin
          head_lane_valid[l] = 1'b1;
        end
        head_lane_pointer[l] = head_lane_pointer[l]
                               | ({ADDR_W{head_in_beat[j] & (head_entry[j].key[1:0] == 2'(l))}}
                                  & head_entry[j].pointer);
      end
    end
  end

  assign pop_count = head_span;
  assign beat_advance = beat_valid & (~write_valid | write_ready);
  assign pop = ~halt & (queue_count != '0) & (writes_outstanding < 7'(MAX_WRITES))
               & (~beat_valid | beat_advance);

  logic [BLOCK_KEY_W-1:0] beat_block;
  logic [3:0]             beat_lane_valid;
  logic [3:0][ADDR_W-1:0] beat_lane_pointer;
  logic [2:0]             beat_count;
  logic                   beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      beat_valid <= 1'b0;
    end else if (pop) begin
      beat_valid <= 1'b1;
    end else if (beat_advance) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_block <= head_entry[0].key[KEY_W-1:2];
    beat_lane_valid <= head_lane_valid;
    beat_lane_pointer <= head_lane_pointer;
    beat_count <= head_span;
  end

  // write request
  logic [2:0] write_count;
  logic       write_clk;
  logic       write_fire;

  assign write_fire = write_valid & write_ready;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_advance | rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      write_valid <= 1'b0;
    end else if (beat_advance) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  // destination address
  // The block offset only carries into the upper address bits, so both of their values are
  // registered at batch start and the carry selects one.
  localparam int UPPER_W = ADDR_W - 5 - BLOCK_KEY_W;
  logic [UPPER_W-1:0]   dst_upper;
  logic [UPPER_W-1:0]   dst_upper_next;
  logic [BLOCK_KEY_W:0] block_sum;

  always_ff @(posedge clk) begin
    if (batch_start) begin
      dst_upper <= batch_dst_addr[ADDR_W-1 -: UPPER_W];
      dst_upper_next <= batch_dst_addr[ADDR_W-1 -: UPPER_W] + 1'b1;
    end
  end

  assign block_sum = {1'b0, batch_dst_addr[5 +: BLOCK_KEY_W]} + {1'b0, beat_block};

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_addr <= '0;
      write_data <= '0;
      write_strb <= '0;
      write_count <= '0;
    end else begin
      write_addr <= {block_sum[BLOCK_KEY_W] ? dst_upper_next : dst_upper, block_sum[BLOCK_KEY_W-1:0], 5'b00000};
      for (int l = 0; l < 4; l++) begin
        write_data[64*l +: 64] <= {{(64-ADDR_W){1'b0}}, beat_lane_pointer[l]};
        write_strb[8*l +: 8] <= {8{beat_lane_valid[l]}};
      end
      write_count <= beat_count;
    end
  end

  // responses
  // B responses of one id return in order, so a FIFO of pointer counts pairs them with their writes.
  logic [MAX_WRITES-1:0][2:0] response_count;
  logic [5:0]                 response_tail;
  logic [5:0]                 response_head;
  logic                       response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (write_fire | rst),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (write_fire) begin
      response_count[response_tail] <= write_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      response_tail <= '0;
      response_head <= '0;
      writes_outstanding <= '0;
      wb_done_count <= '0;
    end else begin
      response_tail <= response_tail + 6'(write_fire);
      response_head <= response_head + 6'(b_valid);
      writes_outstanding <= writes_outstanding + 7'(pop) - 7'(b_valid);
      if (b_valid) begin
        wb_done_count <= wb_done_count + COUNT_W'(response_count[response_head]);
      end
    end
  end

endmodule
