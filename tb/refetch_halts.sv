`timescale 1ns / 1ps

module refetch_halts;

  string previous = "";
  int refetch_edges = 0;
  int last_trial = 0;
  int halts = 0;
  int in_refetch = 0;
  int first_cycle = 0;

  // state before each entry to HALT_DRAIN, against the placement the bench wanted
  always @(posedge strsort_tb.clk) begin
    string state;
    state = strsort_tb.dut.u_sequencer.state.name();
    if (state == "HALT_DRAIN" && previous != "HALT_DRAIN" && strsort_tb.halt_wanted != strsort_tb.HALT_ANYWHERE) begin
      halts++;
      if (strsort_tb.halt_trial == last_trial)
        strsort_tb.fail($sformatf("refetch halt trial %0d halted twice", last_trial));
      last_trial = strsort_tb.halt_trial;
      $display("refetch halt trial %0d: halt from %s after %0d edges in REFETCH", last_trial, previous,
               previous == "REFETCH" ? refetch_edges : 0);
      if (previous == "REFETCH" && strsort_tb.halt_wanted == strsort_tb.HALT_IN_REFETCH)
        in_refetch++;
      else if (strsort_tb.halt_wanted == strsort_tb.HALT_IN_REFETCH)
        strsort_tb.fail($sformatf("refetch halt trial %0d halted from %s, not from REFETCH", last_trial, previous));
      if (previous == "REFETCH" && refetch_edges == 1)
        first_cycle++;
    end
    refetch_edges = state == "REFETCH" ? refetch_edges + 1 : 0;
    previous = state;
  end

  // $finish comes after the bench's verdict, so a failure here prints its own line
  final begin
    $display("refetch halts: %0d wanted in REFETCH, %0d confirmed, %0d in its first cycle, %0d sweeps",
             strsort_tb.halts_wanted_in_refetch, in_refetch, first_cycle, strsort_tb.halt_sweeps);
    if (in_refetch != strsort_tb.halts_wanted_in_refetch)
      $display("BENCH FAIL: %0d of %0d halts wanted in REFETCH came there", in_refetch,
               strsort_tb.halts_wanted_in_refetch);
    if (strsort_tb.halt_sweeps > 0 && first_cycle == 0)
      $display("BENCH FAIL: no halt of the sweep came in the first cycle of REFETCH");
  end

endmodule

bind strsort_tb refetch_halts u_refetch_halts ();
