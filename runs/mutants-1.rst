mutants-1: the surviving mutants of sign-off's draws
=====================================================

Sign-off's ``mutants`` check runs the bench of ``design.json`` on 30 mutants drawn over the RTL
and 20 more in control logic, and needs 26 and 14 of them caught. Before this run the default draw
left ``~tag_read.pivot`` held at 1 in the sequencer's ``lane_load`` and the condition of the
BIST-done handshake's data register inverted, and seed 2 left four more: ``~busy_q`` held at 1 in
the BIST engine's ``fail_q``, ``toggle_seen`` inverted in the BIST-done acknowledge, LOAD read as
LOAD_START in the data gate's enable, and the condition that stops the sweep at a halt or outside
PASS held at 0.
All runs are on the working tree over commit f393122, whose RTL this run did not change.

Only the last of these shows at the ports. After a halt that meets a sweep, the mutated sequencer
keeps issuing groups, and those that are in the datapath when ``clk_datapath`` stops reach the write
compactor in the next batch, which then writes stale pointers. The bench's axi_errors run now aborts
two small batches (empty_strings and shared_prefix) with ``hresetn`` in each cycle from 24 to 16
cycles before the first write of an undisturbed batch, and runs a clean batch after each. On a copy
with the mutant the run failed::

    BENCH FAIL: axi at 14498.5 ns: entry 0 written twice
    BENCH FAIL: 949 errors

On that copy 3 of the 9 empty_strings aborts and 4 of the 9 shared_prefix aborts failed. In a
wider sweep with a longer batch after each abort, the same offsets failed at each of the five
``hclk`` phases tried (seeds 1, 3, 5, 7 and 10). The windows depend on the timing of the sweeps, so
a design change that moves them can leave the test passing without reaching the mutant. The bist
run also rewrites INVERT behind each BIST START (the run keeps the INVERT of the START write), which
gives the handshake check below a source that changes while the crossing is busy.

By reading the RTL, none of the other five shows at a port in a way that the specification rules
out. The mutated acknowledge lets BUSY fall a few ``hclk`` cycles sooner after BIST ends, which the
specification allows. ``make bound-checks`` (scripts/bound_checks.py, in CI) builds the bench with
checks bound into the design and runs its ten runs, then proves with SymbiYosys that BIST's ``go``
never comes while the engine is busy. Where that holds, ``fail_q``'s clear does not
depend on ``~busy_q``, so that mutant equals the design at every port. The proof cuts every unit but
the sequencer, the BIST engine and their clock gates, so its inputs are free, and starts from zeros
with ``scan_en`` and ``test_mode`` low. Each check was seen failing on a copy of the RTL with its
mutant (checks of the bench, then the first failing line):

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Mutant (copy)
     - Failing runs
     - First line
   * - ``lane_load`` at a pivot read
     - 10 of 10
     - ``sequencer at 7098.5 ns ...: class load 0 one edge after lane load 1``
   * - BIST-done data register loaded without a request
     - bist
     - ``handshake at 6012.5 ns in ...u_bist_done...: destination data changed from 000 to 1ff without a request``
   * - BIST-done acknowledge with ``toggle_seen`` inverted
     - 10 of 10
     - ``handshake at 22.5 ns in ...u_bist_done...: acknowledge with every one of 0 requests answered``
   * - data gate open in all of LOAD
     - 10 of 10
     - ``sequencer at 2126.5 ns ...: data gate enable 1 in LOAD or REFETCH where the listed events give 0``
   * - sweep not stopped at a halt
     - axi_errors
     - ``datapath gate at 10937.5 ns ...: commands 1110 (lane, class, group, pivot) at an edge that clk_datapath's gate holds back``
   * - ``fail_q`` cleared by ``go`` while busy
     - none, as expected
     - the proof passes on it (``proved at frame 2 over 983 flops``)
   * - sequencer leaves BIST_RUN without ``bist_done`` (not equivalent)
     - the proof
     - ``FAIL mbist go proof: sby FAIL``, the assertion failing in frame 11

The project's RTL gave ``18 passed, 0 failed`` with every check bound, and the proof took 4 s. The
proof was also seen failing with ``assert (!busy)`` and ``assert (!go)`` in place of its property,
so neither is unreachable in the cut design.

Draws
-----

``signoff run signoff/strsort.toml --only mutants [--seed N] -j 3``, before on the bench of f393122
and after with this run's bench (caught of 30 over all modules, of 20 in control logic):

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Draw
     - Before
     - After
     - Verdict after
   * - default
     - 29, 19
     - 29, 19
     - PASS (96.7%, 95%)
   * - seed 2
     - 26, 20
     - 27, 20
     - PASS (90.0%, 100%)
   * - seed 3
     - 23, 19
     - 23, 19
     - FAIL, ``fail all: 76.667 % (at least 85), 23 of 30 caught``
   * - seed 4
     - 27, 19
     - 27, 19
     - PASS (90.0%, 95%)
   * - seed 5
     - 22, 18
     - 22, 18
     - FAIL, ``fail all: 73.333 % (at least 85), 22 of 30 caught``

Sign-off counts only its own bench, so mutants that the bound checks or the proof answer stay
survivors in its report. Every survivor after this run:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Place and mutation
     - What was done
   * - default
     - sequencer.sv:904, ``~tag_read.pivot`` held at 1 in ``lane_load``
     - Sequencer check (lane load without a class load)
   * - default (control)
     - handshake.sv:71, condition of ``dst_data <= held_data`` inverted in the BIST-done handshake
     - Handshake check (destination data changed without a request)
   * - 2
     - mbist.sv:216, ``~busy_q`` held at 1 in ``fail_q``
     - Proved equal at the ports (BIST go proof)
   * - 2
     - pulse_sync.sv:41, ``toggle_seen`` inverted in the BIST-done acknowledge
     - Handshake check (acknowledge without a request)
   * - 2
     - sequencer.sv:325, LOAD read as LOAD_START in ``data_enable``
     - Sequencer check (data gate enable against the listed events)
   * - 3
     - handshake.sv:28, BIST-start ``held_data`` inverted while no launch
     - Handshake check (held data changed while busy), seen failing the bist and resets runs. By
       reading the RTL, the ``clk`` side takes the data 3 to 4 ns after the launch, before the next
       ``hclk`` edge, so no port shows it.
   * - 3
     - read_aligner.sv:62, bit 4 of the 0 for an ended first pivot record
     - Not killed. By reading the RTL it shows only for a popped subarray whose first and middle
       pivot records end at the pass depth and whose last does not. A copy passed all ten runs.
   * - 3
     - axi_master.sv:312, ``~fetch_ar_valid`` held at 1 in ``axi_idle``
     - Not killed. 205 aborts at 70% back-pressure over shared_prefix and stack_deep on sign-off's
       mutant build did not show it. The halt also waits for ``fetch_busy``. Not proved.
   * - 3
     - writeback.sv:260, queue 0 slot bit 0 inverted and queue 3 slot bit 124 held at 0 in
       ``head_entry``
     - Not killed, not analysed.
   * - 3
     - write_compactor.sv:194, bit 2 of ``class_finished``'s reset value inverted
     - Not killed. By reading the RTL, every count group loads ``class_finished`` before it is
       read. Not proved.
   * - 3
     - refetch_unit.sv:404, bit 23 of a partial record held at 0
     - Not killed. The bit is length bit 23, which no string of the bench reaches.
   * - 3 (control)
     - write_compactor.sv:204, ``count_group`` held at 1 for ``class_count``
     - Not analysed.
   * - 4
     - sequencer.sv:948, ``push_pending != '0`` inverted in ``data_wait_activity``
     - Sequencer check (data gate enable against the listed events), seen failing all ten runs
   * - 4, 5
     - sram_32x46.sv:10, the stack's ``we_in`` held at 1
     - Not killed. The macro model reads the old word in a write cycle, and by reading the RTL a
       pop's slot is not read again before a push writes it. Not proved.
   * - 4
     - refetch_unit.sv:282, the core reset lost from ``rst | batch_start`` in ``free_any``
     - Not killed, not analysed.
   * - 4 (control)
     - write_compactor.sv:259, ``position[k] == 3'(s)`` held at 1 in ``entry_record``
     - Not analysed.
   * - 5
     - mbist.sv:215, the core reset lost from ``fail_q``
     - Not killed. By reading the RTL, ``go`` clears ``fail_q`` before every run. Not proved.
   * - 5
     - refetch_unit.sv:239, ``direct_fire`` held at 0
     - Not killed. The workload run gave 14,093 and 39,649 cycles for its two batches with and
       without it.
   * - 5
     - partition_lane.sv:47, lane 0's ``record_out[16]`` held at 1
     - Not killed. The bit is length bit 16, and by reading the RTL a lane compares the length only
       at depths up to a string's terminator. Not proved.
   * - 5
     - pulse_sync.sv:36, the batch-start acknowledge's ``toggle_seen`` reset to 1
     - Handshake check (acknowledge without a request), seen failing all ten runs
   * - 5
     - handshake.sv:21, ``~busy_q`` held at 1 in the batch-end ``launch``
     - Not killed. By reading the RTL, a second DONE never comes while the first crosses. Not
       proved.
   * - 5
     - clock_gate.sv:8, the test enable of the writeback's input gate held at 1
     - Clock gate check (edge passed with enable and test enable low), seen failing all ten runs
   * - 5
     - sequencer.sv:865, the ISSUE_DISTRIBUTE match held at 0 for ``first_pending``
     - Not killed. By reading the RTL, ``first_pending`` is already clear in every distribute
       sweep. Not proved.
   * - 5 (control)
     - pointer_loader.sv:159, the column write term of ``row_enable`` held at 0, and
       write_compactor.sv:259, the queue entry write condition held at 0
     - Not analysed.

Each mutant was applied by hand to a copy of the RTL, which for an instance-specific mutant carried
a parameter to select the instance, so the copies model sign-off's mutants rather than being them.
The ``axi_idle`` and ``direct_fire`` mutants were run on sign-off's own mutant builds instead. A
survivor whose entry names no check or run was not simulated at all, and its reason rests on reading
the RTL.

Not met or not checked
----------------------

Seeds 3 and 5 still fail the bar of 26 over all modules. Their survivors that no check answers are
listed above as not killed, and none of them was proved equivalent. The default draw, which CI runs,
passes as before. The bound checks and the proof run only in ``make bound-checks`` and CI, never in
sign-off's bench or in gate simulation. The proof covers the BIST engine only through its ``go``
and busy flag, and holds in functional mode only. The bench's ten runs took about 1.8 s against
1.5 s before (axi_errors 0.06 to 0.31 s, bist 0.05 to 0.09 s, wall time on one thread beside the
flow), and sign-off's bench check passed 14 of 14 items in 27 s with the same figures as before.
