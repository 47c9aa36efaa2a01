`timescale 1ns / 1ps

module ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam real DRIVE = 1.0;

  // expected outcome of a transfer
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int IN_RESET = 2;
  localparam int EITHER = 3;

  int errors;
  realtime data_phase_time;
  bit last_refused;

  assign hready = hreadyout;

  initial begin
    errors = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: ahb at %0.1f ns: %s", $realtime, message);
  endfunction

  // (hreadyout, hresp) in each data-phase cycle
  function automatic string expected_phases(bit write, logic [11:0] addr, logic [2:0] size, int outcome);
    if (outcome == IN_RESET)
      return "10";
    if (size != WORD)
      return "01 11";
    if (write && (addr[11:2] == 10'h000 || addr[11:2] == 10'h008))
      return outcome == ERROR ? "00 01 11" : "00 10";
    return outcome == ERROR ? "01 11" : "10";
  endfunction

  // inputs change one nanosecond after the edge; outputs are read at the falling edge before it
  task automatic next_drive();
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic tick(output logic ready, output logic response, output logic [31:0] data);
    @(negedge hclk);
    ready = hreadyout;
    response = hresp;
    data = hrdata;
    next_drive();
  endtask

  task automatic address_phase(bit write, logic [11:0] addr, logic [2:0] size);
    hsel = 1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
  endtask

  task automatic wait_address();
    logic ready;
    logic response;
    logic [31:0] data;
    do
      tick(ready, response, data);
    while (ready !== 1'b1);
    data_phase_time = $realtime - DRIVE;
  endtask

  task automatic data_phase(bit write, logic [11:0] addr, logic [2:0] size, int outcome, output logic [31:0] rdata);
    string phases = "";
    string expected = expected_phases(write, addr, size, outcome == EITHER ? ERROR : outcome);
    int cycles = 0;
    logic ready;
    logic response;
    do begin
      tick(ready, response, rdata);
      phases = {phases, phases.len() ? " " : "", $sformatf("%b%b", ready, response)};
      cycles++;
    end while (ready !== 1'b1 && cycles < 16);
    last_refused = response === 1'b1;
    if (outcome == EITHER && phases == expected_phases(write, addr, size, OKAY))
      expected = phases;
    if (phases != expected)
      fail($sformatf("%s at %h size %0d gave data phase (%s), expected (%s)", write ? "write" : "read", addr, size, phases, expected));
    if (!write && outcome == OKAY && $isunknown(rdata))
      fail($sformatf("read at %h returned %h", addr, rdata));
  endtask

  // transfers are served by one process, so that each call site stays small in the compiled bench
  bit request_pair;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0] request_size;
  int request_outcome;
  bit request_now;
  bit request_second_write;
  logic [11:0] request_second_addr;
  logic [31:0] request_second_wdata;
  logic [31:0] response_rdata;
  int requests = 0;
  int served = 0;

  task automatic serve_single(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, int outcome, output logic [31:0] rdata, input bit now);
    if (!now)
      next_drive();
    address_phase(write, addr, size);
    wait_address();
    hsel = 0;
    htrans = IDLE;
    if (write)
      hwdata = wdata;
    data_phase(write, addr, size, outcome, rdata);
  endtask

  task automatic serve_pair(bit first_write, logic [11:0] first_addr, logic [31:0] first_wdata,
                            bit second_write, logic [11:0] second_addr, logic [31:0] second_wdata,
                            int second_outcome, output logic [31:0] second_rdata);
    logic [31:0] first_rdata;
    next_drive();
    address_phase(first_write, first_addr, WORD);
    wait_address();
    address_phase(second_write, second_addr, WORD);
    if (first_write)
      hwdata = first_wdata;
    data_phase(first_write, first_addr, WORD, OKAY, first_rdata);
    hsel = 0;
    htrans = IDLE;
    if (second_write)
      hwdata = second_wdata;
    data_phase(second_write, second_addr, WORD, second_outcome, second_rdata);
  endtask

  initial begin
    forever begin
      wait (requests != served);
      if (request_pair)
        serve_pair(request_write, request_addr, request_wdata, request_second_write, request_second_addr,
                   request_second_wdata, request_outcome, response_rdata);
      else
        serve_single(request_write, request_addr, request_wdata, request_size, request_outcome, response_rdata, request_now);
      served++;
    end
  end

  // one transfer; with now set, the address phase starts in the current cycle
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, int outcome, output logic [31:0] rdata, input bit now = 0);
    request_pair = 0;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_size = size;
    request_outcome = outcome;
    request_now = now;
    requests++;
    wait (served == requests);
    rdata = response_rdata;
  endtask

  // two transfers back to back; the first must complete OKAY
  task automatic pair(bit first_write, logic [11:0] first_addr, logic [31:0] first_wdata,
                      bit second_write, logic [11:0] second_addr, logic [31:0] second_wdata,
                      int second_outcome, output logic [31:0] second_rdata);
    request_pair = 1;
    request_write = first_write;
    request_addr = first_addr;
    request_wdata = first_wdata;
    request_second_write = second_write;
    request_second_addr = second_addr;
    request_second_wdata = second_wdata;
    request_outcome = second_outcome;
    requests++;
    wait (served == requests);
    second_rdata = response_rdata;
  endtask

endmodule
