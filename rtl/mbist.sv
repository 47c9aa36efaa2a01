module mbist
  import strsort_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    go,
  input  logic                    invert,
  output logic                    busy,
  output logic                    done,
  output logic [MACROS-1:0]       fail,

  // record banks, all eight in parallel
  output logic                    bank_active,
  output logic                    bank_ce,
  output logic                    bank_we,
  output logic [ROW_W-1:0]        bank_row,
  output logic [RECORD_W-1:0]     bank_wdata,
  input  logic [8*RECORD_W-1:0]   bank_rdata,

  // descriptor stack
  output logic                    stack_active,
  output logic                    stack_ce,
  output logic                    stack_we,
  output logic [4:0]              stack_addr,
  output logic [DESC_W-1:0]       stack_wdata,
  input  logic [DESC_W-1:0]       stack_rdata
);

  localparam int BANKS = 8;
  localparam logic [ROW_W-1:0] BANK_LAST = ROW_W'(255);
  localparam logic [ROW_W-1:0] STACK_LAST = ROW_W'(STACK_DEPTH - 1);

  // march c- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. the state is the operation on the macro pins in this cycle.
  logic             bank_phase;
  logic             stack_phase;
  logic [2:0]       element;
  logic             write_op;
  logic             data_value;
  logic [ROW_W-1:0] address;
  logic [1:0]       draining;
  logic             busy_q;
  logic             done_q;
  logic             invert_q;

  // next operation
  logic             paired;
  logic             descending;
  logic [ROW_W-1:0] last_address;
  logic             element_end;
  logic [2:0]       element_next;
  logic             write_next;
  logic [ROW_W-1:0] address_next;
  logic             data_next;
  logic             running;

  assign running = bank_phase | stack_phase;
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = bank_phase ? BANK_LAST : STACK_LAST;
  assign element_end = descending ? (address == '0) : (address == last_address);

  always_comb begin
    element_next = element;
    write_next = 1'b0;
    address_next = address;

    if (paired & ~write_op) begin
      write_next = 1'b1;
    end else if (~element_end) begin
      address_next = descending ? address - 1'b1 : address + 1'b1;
      write_next = element == 3'd0;
    end else if (element != 3'd5) begin
      element_next = element + 3'd1;
      address_next = (element_next == 3'd3 || element_next == 3'd4) ? last_address : '0;
    end else begin
      element_next = 3'd0;
      write_next = 1'b1;
      address_next = '0;
    end

    case (element_next)
      3'd1, 3'd3: data_next = write_next;
      3'd2, 3'd4: data_next = ~write_next;
      default: data_next = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_phase <= 1'b0;
      stack_phase <= 1'b0;
      element <= '0;
      write_op <= 1'b0;
      data_value <= 1'b0;
      address <= '0;
      draining <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      invert_q <= 1'b0;
    end else begin
      done_q <= 1'b0;

      if (~busy_q) begin
        if (go) begin
          bank_phase <= 1'b1;
          element <= 3'd0;
          write_op <= 1'b1;
          data_value <= 1'b0;
          address <= '0;
          busy_q <= 1'b1;
          invert_q <= invert;
        end
      end else if (running) begin
        element <= element_next;
        write_op <= write_next;
        data_value <= data_next;
        address <= address_next;
        if (element == 3'd5 && element_end) begin
          bank_phase <= 1'b0;
          stack_phase <= bank_phase;
          write_op <= bank_phase;
          draining <= {1'b0, stack_phase};
        end
      end else if (draining != '0) begin
        // the last read takes two cycles through the compare pipeline, so fail is final one
        // edge after the second drain cycle
        draining <= {draining[0], 1'b0};
        done_q <= draining[1];
      end else if (done_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  // macro pins
  assign bank_active = bank_phase;
  assign bank_ce = bank_phase;
  assign bank_we = write_op;
  assign bank_row = address;
  assign bank_wdata = {RECORD_W{data_value}};

  assign stack_active = stack_phase;
  assign stack_ce = stack_phase;
  assign stack_we = write_op;
  assign stack_addr = address[4:0];
  assign stack_wdata = {DESC_W{data_value}};

  // compare pipeline
  // The XOR and a first OR over each group of 32 bits are registered in the cycle after the
  // read, and the groups are combined into the sticky fail bit one cycle later. This keeps the
  // path from the macro outputs short, so the first stage can sit beside each bank.
  localparam int GROUP_W = 32;
  localparam int BANK_GROUPS = RECORD_W / GROUP_W;
  localparam int STACK_GROUPS = (DESC_W + GROUP_W - 1) / GROUP_W;

  logic                                bank_check;
  logic                                stack_check;
  logic                                expected;
  logic [STACK_GROUPS*GROUP_W-1:0]     stack_difference;
  logic [BANKS-1:0][BANK_GROUPS-1:0]   bank_group_next;
  logic [STACK_GROUPS-1:0]             stack_group_next;
  logic                                bank_check_q;
  logic                                stack_check_q;
  logic [BANKS-1:0][BANK_GROUPS-1:0]   bank_group_q;
  logic [STACK_GROUPS-1:0]             stack_group_q;
  logic [MACROS-1:0]                   mismatch;
  logic [MACROS-1:0]                   fail_q;

  // first stage
  assign stack_difference = (STACK_GROUPS*GROUP_W)'(stack_rdata ^ {DESC_W{expected}});

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    for (genvar g = 0; g < BANK_GROUPS; g++) begin : g_group
      assign bank_group_next[i][g] = |(bank_rdata[i*RECORD_W + g*GROUP_W +: GROUP_W]
                                       ^ {GROUP_W{expected}});
    end
  end

  for (genvar g = 0; g < STACK_GROUPS; g++) begin : g_stack_group
    assign stack_group_next[g] = |stack_difference[g*GROUP_W +: GROUP_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_check <= 1'b0;
      stack_check <= 1'b0;
      expected <= 1'b0;
      bank_check_q <= 1'b0;
      stack_check_q <= 1'b0;
      bank_group_q <= '0;
      stack_group_q <= '0;
    end else begin
      bank_check <= bank_phase & ~write_op;
      stack_check <= stack_phase & ~write_op;
      expected <= data_value ^ invert_q;
      bank_check_q <= bank_check;
      stack_check_q <= stack_check;
      bank_group_q <= bank_group_next;
      stack_group_q <= stack_group_next;
    end
  end

  // second stage
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      mismatch[i] = bank_check_q & (|bank_group_q[i]);
    end
    mismatch[MACROS-1] = stack_check_q & (|stack_group_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_q <= '0;
    end else if (~busy_q & go) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | mismatch;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
