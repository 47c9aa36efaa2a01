`timescale 1ns / 1ps

package crossing_path_pkg;
  int longest_reset_path = 0;
endpackage

// Edges from a change of reset_in to the same change at rst, counting the edge that samples it.
module crossing_reset_check (
  input logic clk,
  input logic reset_in,
  input logic rst
);

  logic sampled;
  logic target;
  bit started = 0;
  int age = 0;
  int changes = 0;
  int shortest = 0;
  int longest = 0;

  initial
    $display("crossing reset check in %m");

  always @(posedge clk) begin
    if (age > 0) begin
      if (rst === target) begin
        changes++;
        if (shortest == 0 || age < shortest)
          shortest = age;
        if (age > longest)
          longest = age;
        if (age > crossing_path_pkg::longest_reset_path)
          crossing_path_pkg::longest_reset_path = age;
        age = 0;
      end else begin
        age++;
      end
    end

    if (started && reset_in !== sampled && !$isunknown(reset_in)) begin
      target = reset_in;
      age = 1;
    end
    sampled = reset_in;
    started = 1;
  end

  final
    $display("crossing reset check %m: %0d changes, path %0d to %0d edges", changes, shortest, longest);

endmodule

// Follows each change of the source toggle from the edge at which the destination samples it, and
// tells an event from a toggle that a reset cleared or that changed before the destination's last
// reset. Only an event may reach dst_pulse, and only along a path longer than every reset_sync's.
module crossing_event_check (
  input logic src_clk,
  input logic src_rst,
  input logic src_pulse,
  input logic toggle,
  input logic dst_clk,
  input logic dst_rst,
  input logic dst_pulse
);

  // source side
  realtime change_time = 0;
  bit change_by_event = 0;

  always @(posedge src_clk) begin
    if (src_rst === 1'b1) begin
      if (toggle === 1'b1) begin
        change_time = $realtime;
        change_by_event = 0;
      end
    end else if (src_pulse === 1'b1) begin
      change_time = $realtime;
      change_by_event = 1;
    end
  end

  // destination side
  // The first destination reset starts the check, so that no start value is judged.
  bit armed = 0;
  realtime reset_time = 0;
  logic first_stage = 1'b0;
  int ages [$];
  bit legal [$];
  int events = 0;
  int masked = 0;
  int oldest_masked = 0;
  int shortest = 0;
  int longest = 0;
  bit reported = 0;

  string where;

  initial begin
    where = $sformatf("%m");
    $display("crossing event check in %s", where);
  end

  function automatic void fail(string message);
    $display("BENCH FAIL: crossing at %0.1f ns in %s: %s", $realtime, where, message);
  endfunction

  always @(posedge dst_clk) begin
    logic sample;

    // output of the cycle that ends at this edge
    if (armed && dst_pulse === 1'b1) begin
      if (dst_rst === 1'b1) begin
        fail("event while the destination is in reset");
      end else if (ages.size() == 0) begin
        fail("event without a change of the source toggle");
      end else if (!legal[0]) begin
        fail("event from a toggle change made by a reset, or made before the last destination reset");
      end else begin
        events++;
        if (shortest == 0 || ages[0] < shortest)
          shortest = ages[0];
        if (ages[0] > longest)
          longest = ages[0];
        if (ages[0] <= crossing_path_pkg::longest_reset_path && !reported) begin
          fail($sformatf("event path of %0d edges, not longer than a reset path of %0d",
                         ages[0], crossing_path_pkg::longest_reset_path));
          reported = 1;
        end
      end
      if (ages.size() > 0) begin
        void'(ages.pop_front());
        void'(legal.pop_front());
      end
    end

    // synchronizer's first stage
    if (dst_rst === 1'b1) begin
      foreach (legal[i])
        if (!legal[i]) begin
          masked++;
          if (ages[i] > oldest_masked)
            oldest_masked = ages[i];
        end
      ages.delete();
      legal.delete();
      reset_time = $realtime;
      armed = 1;
      sample = 1'b0;
    end else begin
      sample = toggle;
    end
    foreach (ages[i])
      ages[i]++;
    if (armed && sample !== first_stage) begin
      ages.push_back(1);
      legal.push_back(change_by_event && change_time > reset_time);
    end
    first_stage = sample;
  end

  final begin
    if (events > 0 && shortest <= crossing_path_pkg::longest_reset_path && !reported)
      fail($sformatf("event path of %0d edges, not longer than a reset path of %0d",
                     shortest, crossing_path_pkg::longest_reset_path));
    $display("crossing event check %s: %0d events, path %0d to %0d edges, %0d reset changes masked, the oldest at %0d edges",
             where, events, shortest, longest, masked, oldest_masked);
  end

endmodule

// Sign-off's bench may not reach inside the design, so only scripts/crossing_check.py adds this file.
bind reset_sync crossing_reset_check u_crossing_reset_check (.*);
bind pulse_sync crossing_event_check u_crossing_event_check (.*);
