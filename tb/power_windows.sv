module power_windows;

  localparam int IDLE = 0;
  localparam int FULL_LOAD = 1;
  localparam int REFETCH = 2;
  localparam int PARTITION = 3;
  localparam int KINDS = 4;
  localparam string BANKS [8] = '{"a0", "a1", "a2", "a3", "b0", "b1", "b2", "b3"};

  typedef struct {
    realtime first;
    realtime last;
  } stretch_t;

  stretch_t stretches [KINDS][$];
  bit open [KINDS];
  realtime first_edge [KINDS];
  realtime last_edge [KINDS];
  realtime accesses [8][$];
  realtime edge_times [$];
  string edge_states [$];
  int distribute_sweeps = 0;
  string previous_mode = "";

  // engine state at each clk edge
  always @(posedge strsort_tb.clk) begin
    string state;
    string mode;
    logic [7:0] bank_enable;
    logic [4:0] root_enable;
    logic data_enable;
    bit holds [KINDS];

    state = strsort_tb.dut.u_sequencer.state.name();
    mode = strsort_tb.dut.u_sequencer.issue_mode.name();
    root_enable = strsort_tb.dut.root_enable_q;
    data_enable = strsort_tb.dut.u_sequencer.data_enable;
    bank_enable = {strsort_tb.dut.u_record_buffer.bank_b3.ce, strsort_tb.dut.u_record_buffer.bank_b2.ce,
                   strsort_tb.dut.u_record_buffer.bank_b1.ce, strsort_tb.dut.u_record_buffer.bank_b0.ce,
                   strsort_tb.dut.u_record_buffer.bank_a3.ce, strsort_tb.dut.u_record_buffer.bank_a2.ce,
                   strsort_tb.dut.u_record_buffer.bank_a1.ce, strsort_tb.dut.u_record_buffer.bank_a0.ce};
    edge_times.push_back($realtime);
    edge_states.push_back(state);

    // first distribute sweep of each batch
    if (state == "START")
      distribute_sweeps = 0;
    if (mode == "ISSUE_DISTRIBUTE" && previous_mode == "ISSUE_COUNT")
      distribute_sweeps++;
    previous_mode = mode;

    // loads of the specification
    holds[IDLE] = state == "IDLE" && root_enable == '0 && bank_enable == '0 && !data_enable;
    holds[FULL_LOAD] = state == "PASS" && mode == "ISSUE_DISTRIBUTE" && distribute_sweeps == 1
                       && root_enable[2:0] == 3'b101;
    holds[REFETCH] = state == "REFETCH" && root_enable[2:0] == 3'b110 && !root_enable[4];
    holds[PARTITION] = state == "PASS";

    // stretches of each load
    for (int kind = 0; kind < KINDS; kind++) begin
      if (holds[kind]) begin
        if (!open[kind])
          first_edge[kind] = $realtime;
        last_edge[kind] = $realtime;
        open[kind] = 1;
      end else if (open[kind]) begin
        stretches[kind].push_back('{first_edge[kind], last_edge[kind]});
        open[kind] = 0;
      end
    end

    // bank accesses
    for (int bank = 0; bank < 8; bank++)
      if (bank_enable[bank])
        accesses[bank].push_back($realtime);
  end

  function automatic bit find_stretch(int kind, longint start, longint stop, bit window_inside, output stretch_t found);
    stretch_t stretch;
    for (int index = 0; index < stretches[kind].size() + 1; index++) begin
      if (index < stretches[kind].size())
        stretch = stretches[kind][index];
      else if (open[kind])
        stretch = '{first_edge[kind], last_edge[kind]};
      else
        break;
      if (window_inside ? stretch.first <= real'(start) && real'(stop) <= stretch.last
                 : real'(start) <= stretch.first && stretch.last <= real'(stop)) begin
        found = stretch;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_window(string window, string phase, int kind, longint start, longint stop);
    stretch_t stretch;
    if (find_stretch(kind, start, stop, 1, stretch))
      $display("INFO power window %s %0d to %0d ns in %s %0.1f to %0.1f ns", window, start, stop, phase,
               stretch.first, stretch.last);
    else
      strsort_tb.fail($sformatf("%s window %0d to %0d ns lies outside %s", window, start, stop, phase));
  endfunction

  // The bench ends the partition window at the rise of irq, so it also holds the last cycles of
  // the load, the drain in FINISH and the crossing of the interrupt to hclk.
  function automatic void check_partition(longint start, longint stop);
    stretch_t stretch;
    int cycles [string];
    string counts;
    if (find_stretch(PARTITION, start, stop, 0, stretch))
      $display("INFO power window partition %0d to %0d ns holds the passes %0.1f to %0.1f ns", start, stop,
               stretch.first, stretch.last);
    else
      strsort_tb.fail($sformatf("partition window %0d to %0d ns does not hold the batch's passes", start, stop));
    for (int index = 0; index < edge_times.size(); index++)
      if (edge_times[index] >= real'(start) && edge_times[index] < real'(stop))
        cycles[edge_states[index]]++;
    counts = "";
    foreach (cycles[state]) begin
      counts = {counts, $sformatf(" %s %0d", state, cycles[state])};
      if (!(state inside {"LOAD", "PASS", "FINISH", "IDLE"}))
        strsort_tb.fail($sformatf("partition window %0d to %0d ns holds %0d cycles in %s", start, stop,
                                  cycles[state], state));
    end
    $display("INFO power window partition cycles by state%s", counts);
  endfunction

  initial begin
    string counts;
    int count [8];

    // windows against the loads
    wait (strsort_tb.power_windows_known);
    check_window("idle", "an idle stretch", IDLE, strsort_tb.idle_start_ns, strsort_tb.idle_end_ns);
    check_partition(strsort_tb.partition_start_ns, strsort_tb.partition_end_ns);
    check_window("full_load", "the first distribute sweep", FULL_LOAD, strsort_tb.full_load_start_ns,
                 strsort_tb.full_load_end_ns);
    check_window("partial", "a refetch", REFETCH, strsort_tb.partial_start_ns, strsort_tb.partial_end_ns);

    // bank accesses at full load
    counts = "";
    for (int bank = 0; bank < 8; bank++) begin
      count[bank] = 0;
      for (int index = 0; index < accesses[bank].size(); index++)
        if (accesses[bank][index] >= real'(strsort_tb.full_load_start_ns)
            && accesses[bank][index] < real'(strsort_tb.full_load_end_ns))
          count[bank]++;
      counts = {counts, $sformatf(" %s %0d", BANKS[bank], count[bank])};
    end
    $display("INFO power window full_load bank accesses%s", counts);
    for (int bank = 0; bank < 8; bank++)
      if (count[bank] == 0)
        strsort_tb.fail($sformatf("bank %s not accessed in the full_load window %0d to %0d ns", BANKS[bank],
                                  strsort_tb.full_load_start_ns, strsort_tb.full_load_end_ns));
    $display("INFO power windows checked against the engine's state");
  end

endmodule

bind strsort_tb power_windows u_power_windows ();
