module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // source toggle
  logic toggle;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      toggle <= 1'b0;
    end else if (src_pulse) begin
      toggle <= ~toggle;
    end
  end

  // destination edge detect
  logic toggle_synced;
  logic toggle_seen;
  logic pulse_q;

  sync_bit #(.RESET_VALUE(1'b0)) u_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (toggle),
    .q   (toggle_synced)
  );

  // the extra pulse_q stage makes the event path one flop longer than a reset
  // brought in through reset_sync, and dst_rst masks the output while it is asserted
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      toggle_seen <= 1'b0;
      pulse_q <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      pulse_q <= toggle_synced ^ toggle_seen;
    end
  end

  assign dst_pulse = pulse_q & ~dst_rst;

endmodule
