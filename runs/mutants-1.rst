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

Seeds 3 and 5
-------------

Three survivors of seed 3 show at the ports, and the bench now reaches each of them with a batch
that it builds in the memory model itself instead of reading a case file. The five batches run at
the end of the edges run. Each is checked like a case file: the output array must hold every input
pointer once, in ascending string order, and the number of write beats must equal the reference
model's for the same memory (``sort_batch`` and ``write_beats``, run once to give the counts).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Batch
     - Strings
     - Path reached
   * - ``split_read_high_byte``
     - 96 strings of "AB", 0x80 and two letters, each 25 to 29 bytes into a 32-byte block, then
       "AB" followed by 0x01, by nothing and by 0x7F
     - Two-beat string reads whose window byte 2 is 0x80 and comes with the first beat, which the
       fetch unit keeps in the table entry. The 96 strings come first, so every one of the 48 IDs
       carries one.
   * - ``queue_wrap_1`` to ``queue_wrap_3``
     - "z", then one to three single letters, then 35 more "z", with the output array 24, 16 or
       8 bytes into a block
     - The letters finish first and leave the writeback queue's tail at entry 1, 2 or 3. The "z"
       strings then finish four a cycle in whole output blocks, so one beat of four pointers wraps
       from entry 31 to entry 0, with entry 0 in its fourth, third or second place.
   * - ``pivot_ended``
     - Twelve strings of "m", alone or with one letter, pushed at depth 1 behind "ab" and "ac"
     - A popped subarray whose first and middle pivot records end at the pass depth and whose last
       does not. The pivot is 0, so those two records finish in the distribute sweep, in two
       groups and two beats (9 beats in all).

Sign-off names the source line of a drawn mutant but not the loop index that Yosys unrolled, so
each copy of the RTL took the index as a plusarg and every index was run. Each copy failed the edges
run at every index (first failing line):

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Mutant (copy)
     - Indices failing
     - First line
   * - refetch_unit.sv:404, bit 23 of entry E's partial record held at 0, E = 0 to 47
     - 48 of 48
     - ``split_read_high_byte: 65 writes, the reference model's pass groups give 66`` (E = 1),
       then ``string at output 0 (pointer 0000005a0000803a) differs from the sorted string at
       0000005a00009020``
   * - writeback.sv:260, pointer bit 0 of queue entry 0 inverted as head entry J, J = 0 to 3
     - 4 of 4
     - ``queue_wrap_3: output array is not a permutation of the input pointers`` (J = 1). J = 0
       already failed count1.
   * - read_aligner.sv:62, 0x10 for ended pivot record J, J = 0 to 2
     - 3 of 3
     - ``pivot_ended: 8 writes, the reference model's pass groups give 9`` (J = 0). J = 1 and 2
       already failed empty_strings.

The indices that failed before the new batches (J = 0 of the queue, J = 1 and 2 of the pivot
records) cannot be the drawn survivors, and sign-off's run of seed 3 confirms that the new batches
catch all three. The ``pivot_ended`` batch sorts correctly with either pivot, because a wrong pivot
only moves the two ended records into a class of their own that finishes one pass later, in one
beat. It is therefore caught only by the beat count, which follows from the pivot rule of the
specification.

Every other survivor of seeds 3 and 5 is listed under Draws with the reason, from reading the RTL,
why no port shows it. None of them was proved equivalent, and no bound check was added for them.

Draws
-----

``signoff run signoff/strsort.toml --only mutants [--seed N] -j 3`` on the bench of f393122, before
the batches of section Seeds 3 and 5 and after them (caught of 30 over all modules, of 20 in control
logic):

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Draw
     - f393122
     - Before
     - After
     - Verdict after
   * - default
     - 29, 19
     - 29, 19
     - 29, 19
     - PASS (96.7%, 95%)
   * - seed 2
     - 26, 20
     - 27, 20
     - 27, 20
     - PASS (90.0%, 100%)
   * - seed 3
     - 23, 19
     - 23, 19
     - 26, 19
     - PASS (86.7%, 95%)
   * - seed 4
     - 27, 19
     - 27, 19
     - 27, 19
     - PASS (90.0%, 95%)
   * - seed 5
     - 22, 18
     - 22, 18
     - 22, 18
     - FAIL, ``fail all: 73.333 % (at least 85), 22 of 30 caught``

The three survivors that seed 3 lost are read_aligner.sv:62, writeback.sv:260 (queue entry 0's
pointer bit 0) and refetch_unit.sv:404, each caught by the edges run. Seeds 2, 4 and 5 and the
default draw left the same survivors as before.

Sign-off counts only its own bench, so mutants that the bound checks or the proof answer stay
survivors in its report. Every survivor after the new batches:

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
     - axi_master.sv:312, ``~fetch_ar_valid`` held at 1 in ``axi_idle``
     - Not killed. A string read that the fetch unit has not yet handed to the master belongs to a
       busy table entry, so the fetch unit is not drained and ``fetch_busy`` holds HALT_WAIT. At
       FINISH every record has been written, so no string read can wait. 205 aborts at 70%
       back-pressure over shared_prefix and stack_deep on sign-off's mutant build did not show it.
   * - 3
     - writeback.sv:260, pointer bit 20 of queue entry 14 held at 0 in ``head_entry``
     - Not killed. Every pointer of the bench lies in the memory model's 1 MB window at
       0x5A_0000_0000, whose address bit 20 is 0. A pointer with bit 20 set needs a larger window
       in tb/axi_memory.sv.
   * - 3
     - write_compactor.sv:194, bit 2 of ``class_finished``'s reset value inverted
     - Not killed. The first count group of every pass loads ``class_finished`` before a
       distribute group reads it.
   * - 3 (control)
     - write_compactor.sv:204, ``count_group`` held at 1 for ``class_count``
     - Not analysed.
   * - 4
     - sequencer.sv:948, ``push_pending != '0`` inverted in ``data_wait_activity``
     - Sequencer check (data gate enable against the listed events), seen failing all ten runs
   * - 4, 5
     - sram_32x46.sv:10, the stack's ``we_in`` held at 1
     - Not killed. The macro model reads the old word in a write cycle, so a pop also writes the
       slot that it reads, which the next push writes again before any read. Every BIST read
       writes the value that the cell already holds.
   * - 4
     - refetch_unit.sv:282, the core reset lost from ``rst | batch_start`` in ``free_any``
     - Not killed, not analysed.
   * - 4 (control)
     - write_compactor.sv:259, ``position[k] == 3'(s)`` held at 1 in ``entry_record``
     - Not analysed.
   * - 5
     - mbist.sv:215, the core reset lost from ``fail_q``
     - Not killed. ``fail_q`` reaches BIST_STATUS only with BIST's done, and the ``go`` that starts
       every run clears it first.
   * - 5
     - refetch_unit.sv:239, ``direct_fire`` held at 0
     - Not reachable. A refetched subarray is an equal class whose pivot character at depth - 1 is
       not 0, so each of its strings ends at depth or later, beyond its cached window, and its
       length is unknown. The coverage report lists the branch that writes such a record
       (refetch_unit.sv:473) as never taken in the ten runs.
   * - 5
     - partition_lane.sv:47, lane 0's ``record_out[16]`` held at 1
     - Not killed. It raises only a known length, and no record is classified beyond its length,
       where the raised bit would let a byte after the terminator through. At the length itself
       the window holds the terminator.
   * - 5
     - pulse_sync.sv:36, the batch-start acknowledge's ``toggle_seen`` reset to 1
     - Handshake check (acknowledge without a request), seen failing all ten runs. The false
       acknowledge comes one ``hclk`` edge after the crossing's reset, while the handshake is not
       busy and before any START can be accepted, so no port shows it.
   * - 5
     - handshake.sv:21, ``~busy_q`` held at 1 in the batch-end ``launch``
     - Not killed. The batch-end handshake's busy flag is part of BUSY, so no START and no second
       batch end can come before its acknowledge.
   * - 5
     - clock_gate.sv:8, the test enable of the writeback's input gate held at 1
     - Clock gate check (edge passed with enable and test enable low), seen failing all ten runs.
       The input registers then load in every cycle, but the queue takes only lanes whose
       ``in_valid`` is set, and those were loaded with their pointer, so no port shows it.
   * - 5
     - sequencer.sv:865, the ISSUE_DISTRIBUTE match held at 0 for ``first_pending``
     - Not killed. ``first_pending`` is already clear in every distribute sweep.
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

Seed 5 still fails the bar of 26 over all modules with 22 caught. By reading the RTL none of its
eight survivors shows at the ports, so no bench test can bring it to the bar, and none of them was
proved equivalent. Seed 3 passes with 26, none to spare. Its survivor in queue entry 14's pointer
bit 20 needs a memory window in which address bit 20 can be set. The default draw, which CI runs,
passes as before. The bound checks and the proof run only in ``make bound-checks`` and CI, never in
sign-off's bench or in gate simulation. The proof covers the BIST engine only through its ``go``
and busy flag, and holds in functional mode only. The bench's ten runs took about 1.8 s against
1.5 s before the halts in PASS (axi_errors 0.06 to 0.31 s, bist 0.05 to 0.09 s, wall time on one
thread beside the flow), and sign-off's bench check passed 14 of 14 items in 27 s with the same
figures as before. The five built batches add 5 us of simulated time to the edges run (15 to
20 us) and took the ten runs from 1.74 and 1.71 s to 1.80 and 1.77 s in two alternating repeats
(edges 0.11 to 0.14 s, one thread beside the flow). Sign-off's bench check then passed 14 of 14
items in 22 s with the same figures, and its coverage check passed with 99.413% of lines and
98.469% of branches as before. ``make fetch-check`` (15 passed), ``make bound-checks`` (18 passed,
the proof included) and ``make crossing-check`` (24 passed) passed on the new bench.
