module pointer_loader
  import strsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // batch and load command
  input  logic                  batch_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]     batch_src_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  halt,
  input  logic                  fetch_start,
  input  logic                  fetch_refetch,
  input  logic [COUNT_W-1:0]    fetch_count,

  // pointer bursts
  output logic                  ptr_ar_valid,
  input  logic                  ptr_ar_ready,
  output logic [ADDR_W-1:0]     ptr_ar_addr,
  output logic [7:0]            ptr_ar_len,
  input  logic                  r_ptr_valid,
  input  logic [AXI_DATA_W-1:0] r_data,

  // pointers to the fetch unit
  output logic                  load_valid,
  input  logic                  load_ready,
  output logic [INDEX_W-1:0]    load_index,
  output logic [ADDR_W-1:0]     load_pointer
);

  localparam int BUFFER_ROWS = 16;
  localparam int BLOCK_W = ADDR_W - 5;

  logic                 load_command;

  assign load_command = fetch_start & ~fetch_refetch;

  // burst plan
  // Bursts are aligned to 256 bytes, so none of them crosses a 4 KB page.
  logic [BLOCK_W-1:0] issue_block;
  logic [COUNT_W-1:0] issue_remaining;
  logic [1:0]         issue_lead;
  logic               plan_valid;
  logic [3:0]         plan_beats;
  logic [5:0]         plan_pointers;
  logic [6:0]         credits;
  logic [3:0]         beats_to_boundary;
  logic [5:0]         pointers_to_boundary;
  logic [5:0]         pointers_next;
  logic [3:0]         beats_next;
  logic               issue;
  logic               pop;

  assign beats_to_boundary = 4'd8 - {1'b0, issue_block[2:0]};
  assign pointers_to_boundary = {beats_to_boundary, 2'b00} - {4'd0, issue_lead};
  assign pointers_next = (issue_remaining < COUNT_W'(pointers_to_boundary))
                         ? issue_remaining[5:0] : pointers_to_boundary;
  assign beats_next = 4'(({4'd0, issue_lead} + pointers_next + 6'd3) >> 2);
  assign issue = plan_valid & ~halt & (credits >= {1'b0, plan_pointers})
                 & (~ptr_ar_valid | ptr_ar_ready);

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      issue_block <= '0;
      issue_remaining <= '0;
      issue_lead <= '0;
      plan_valid <= 1'b0;
      plan_beats <= '0;
      plan_pointers <= '0;
    end else if (load_command) begin
      issue_block <= batch_src_addr[ADDR_W-1:5];
      issue_remaining <= fetch_count;
      issue_lead <= batch_src_addr[4:3];
      plan_valid <= 1'b0;
    end else if (issue) begin
      issue_block <= issue_block + BLOCK_W'(plan_beats);
      issue_remaining <= issue_remaining - COUNT_W'(plan_pointers);
      issue_lead <= '0;
      plan_valid <= 1'b0;
    end else if (~plan_valid & (issue_remaining != '0)) begin
      plan_valid <= 1'b1;
      plan_beats <= beats_next;
      plan_pointers <= pointers_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      ptr_ar_valid <= 1'b0;
      ptr_ar_addr <= '0;
      ptr_ar_len <= '0;
    end else if (issue) begin
      ptr_ar_valid <= 1'b1;
      ptr_ar_addr <= {issue_block, 5'b00000};
      ptr_ar_len <= {4'd0, plan_beats - 4'd1};
    end else if (ptr_ar_ready) begin
      ptr_ar_valid <= 1'b0;
    end
  end

  // buffer credits
  // A pointer holds its credit from burst issue until it leaves the buffer.
  always_ff @(posedge clk) begin
    if (rst | batch_start | load_command) begin
      credits <= 7'd64;
    end else begin
      credits <= credits + 7'(pop) - (issue ? {1'b0, plan_pointers} : 7'd0);
    end
  end

  // beat receive
  logic [COUNT_W-1:0] receive_remaining;
  logic [1:0]         receive_lead;
  logic [2:0]         beat_pointers;
  logic [6:0]         write_pointer;
  logic [6:0]         read_pointer;

  assign beat_pointers = (receive_remaining < COUNT_W'(3'd4 - {1'b0, receive_lead}))
                         ? receive_remaining[2:0] : 3'd4 - {1'b0, receive_lead};

  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      receive_remaining <= '0;
      receive_lead <= '0;
      write_pointer <= '0;
    end else if (load_command) begin
      receive_remaining <= fetch_count;
      receive_lead <= batch_src_addr[4:3];
      write_pointer <= '0;
    end else if (r_ptr_valid) begin
      receive_remaining <= receive_remaining - COUNT_W'(beat_pointers);
      receive_lead <= '0;
      write_pointer <= write_pointer + 7'(beat_pointers);
    end
  end

  // buffer columns
  // Entry e sits in column e mod 4, so the pointers of one beat land in up to four columns at once.
  logic [3:0]                   column_write;
  logic [3:0][3:0]              column_row;
  logic [3:0][ADDR_W-1:0]       column_data;
  logic [BUFFER_ROWS-1:0]       row_enable;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] slot;
      logic [1:0] lane;
      slot = 2'(c) - write_pointer[1:0];
      lane = slot + receive_lead;
      column_write[c] = r_ptr_valid & ({1'b0, slot} < beat_pointers);
      column_row[c] = write_pointer[5:2] + 4'(2'(c) < write_pointer[1:0]);
      column_data[c] = r_data[64*lane +: ADDR_W];
    end
    for (int r = 0; r < BUFFER_ROWS; r++) begin
      row_enable[r] = rst;
      for (int c = 0; c < 4; c++) begin
        row_enable[r] = row_enable[r] | (column_write[c] & (column_row[c] == 4'(r)));
      end
    end
  end

  logic [BUFFER_ROWS*4*ADDR_W-1:0] buffer;

  for (genvar r = 0; r < BUFFER_ROWS; r++) begin : g_row
    logic row_clk;
    logic [3:0][ADDR_W-1:0] row;

    assign buffer[r*4*ADDR_W +: 4*ADDR_W] = row;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable[r]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int c = 0; c < 4; c++) begin
        if (column_write[c] & (column_row[c] == 4'(r))) begin
          row[c] <= column_data[c];
        end
      end
    end
  end

  // hand-off to the fetch unit
  logic [INDEX_W-1:0] next_index;

  assign pop = ~halt & (write_pointer != read_pointer) & (~load_valid | load_ready);

  always_ff @(posedge clk) begin
    if (rst | batch_start | load_command) begin
      read_pointer <= '0;
      next_index <= '0;
      load_valid <= 1'b0;
    end else if (pop) begin
      read_pointer <= read_pointer + 7'd1;
      next_index <= next_index + 1'b1;
      load_valid <= 1'b1;
    end else if (load_ready) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      load_index <= next_index;
      load_pointer <= buffer[ADDR_W*read_pointer[5:0] +: ADDR_W];
    end
  end

endmodule
