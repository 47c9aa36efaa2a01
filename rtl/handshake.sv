module handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // source side
  logic             launch;
  logic             acknowledge;
  logic             busy_q;
  logic [WIDTH-1:0] held_data;

  assign launch = src_valid & ~busy_q;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      busy_q <= 1'b0;
    end else if (launch) begin
      busy_q <= 1'b1;
    end else if (acknowledge) begin
      busy_q <= 1'b0;
    end
  end

  // held_data has no reset: it is loaded only at a launch, and a source reset that meets a request
  // already on its way must not change the data that the destination loads with it
  always_ff @(posedge src_clk) begin
    if (launch) begin
      held_data <= src_data;
    end
  end

  assign src_busy = busy_q;

  // request and acknowledge
  logic request;

  pulse_sync u_request (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_pulse (launch),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_pulse (request)
  );

  pulse_sync u_acknowledge (
    .src_clk   (dst_clk),
    .src_rst   (dst_rst),
    .src_pulse (request),
    .dst_clk   (src_clk),
    .dst_rst   (src_rst),
    .dst_pulse (acknowledge)
  );

  // destination capture
  // held_data has been stable for at least two dst_clk edges when request is seen
  logic valid_q;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      valid_q <= 1'b0;
      dst_data <= '0;
    end else begin
      valid_q <= request;
      if (request) begin
        dst_data <= held_data;
      end
    end
  end

  assign dst_valid = valid_q & ~dst_rst;

endmodule
