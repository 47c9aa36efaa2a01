mutants-3: the loader and windows runs, and sign-off's draws before and after
=============================================================================

Commit b20133b adds two runs to sign-off's bench, which now has the twelve that sign-off allows.
Both were written from the specification and the interface document, and both pass on release
1.3's RTL, so no new test found a fault in the design.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Cases
   * - ``+test=loader +seed=11``
     - 39 batches. A first batch of 64 strings fills every entry of the pointer loader's buffer, then
       pointer arrays start 16 bytes into a 32-byte block with 4r + 3 strings and 24 bytes in with
       4r + 2 strings (r from 0 to 15), and 8 bytes in with 1, 5, 18, 33, 47 and 61 strings, so
       that a beat writes one column of the buffer alone in every row. Every batch places its
       strings after those of all earlier batches, so that no pointer equals the one an earlier
       batch left in the same slot, and the output array rotates its offset.
   * - ``+test=windows +seed=12``
     - Six far windows of 8 KB beside the 1 MiB window at 0x5A_0000_0000, at 0x00_0000_0000,
       0x13_FFFF_F000, 0x2A_AAAA_A000, 0x7F_FFFF_F000, 0xD5_5555_5000 and 0xFF_FFFF_E000, some across
       a bit-32 or bit-39 carry. Eight batches place the pointer array, the strings and the output
       array in different windows, sort one in place at address 0, and end one at 2^40. At its end
       the run fails unless every bit 39:5 of ``m_axi_araddr`` and of ``m_axi_awaddr`` took both
       values at an accepted request and bits 4:0 stayed 0.

The memory model keeps the main window as before and holds the far windows as pages in a sparse
array, so the workload run is unchanged: 14,093 cycles and the same idle, partition, full-load and
refetch-bound windows as rel-5 (47 to 2,046, 7,089 to 16,206, 7,409 to 7,569 and 37,319 to 38,169
ns). Coverage stays at 99.4% of lines (1,523 of 1,532) and 98.5% of branches (579 of 588), and the
twelve runs took 5.8 s together on a busy machine, against sign-off's 40 s. The bench's check that
write beats match the reference model's order has no entry for the new batches, so it does not run
on them; every other check does. A string read at the top of the address space that wrapped to
address 0 would go unflagged while the bottom window is mapped.

Checks seen failing
-------------------

The address-bit check, run over the edges run in a scratch copy (one window only)::

    BENCH FAIL: edges at 20199.7 ns: araddr bits never 1: 39 37 34 32:18; never 0: 38 36:35 33
    BENCH FAIL: edges at 20199.7 ns: awaddr bits never 1: 39 37 34 32:14 11:10; never 0: 38 36:35 33 13:12

and its bits 4:0 branch with an address bit forced in the copy. Mutants applied by hand to copies of
the RTL, with the index as a plusarg of the copy:

- The pointer loader's row gate (pointer_loader.sv:159, the term of row r and column c held at 0):
  the ten earlier runs pass at 39 of the 64 indices, and the loader run fails at 63 of them, all 39
  among them, for example ``BENCH FAIL: loader at 19434.3 ns: loader_24_2: output array is not a
  permutation of the input pointers``. Index 63 passes the loader run and fails the earlier runs.
  runs/mutants-2.rst listed row 1's column 2 among the survivors, but the earlier runs catch it.
- The writeback queue's entry 14 with pointer bit 20 held at 0 (writeback.sv:260), at each head
  position J from 0 to 3: only the windows run fails, for J = 1 in ``windows_in_place``, for the
  others in the ``windows_equal`` batches, which start four-pointer beats at each queue position.

Sign-off's draws
----------------

``signoff run signoff/strsort.toml --only mutants [--seed N] -j 3``, each with its own ``--out``,
on clean clones of commit 326e661 (release 1.3's bench) and b20133b. The default draw and seeds 3
to 5 before are rel-5's and mutants-1's figures; seeds 2 and 6 were run on 326e661 for this table.
Sign-off's bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - 326e661, all / control
     - b20133b, all / control
     - Survivors on b20133b (all modules)
   * - default
     - 29 / 19
     - 29 / 19
     - sequencer.sv:904
   * - seed 2
     - 27 / 20
     - 27 / 20
     - mbist.sv:216, pulse_sync.sv:41, sequencer.sv:325
   * - seed 3
     - 26 / 19
     - 27 / 19
     - handshake.sv:28, axi_master.sv:312, write_compactor.sv:194
   * - seed 4
     - 27 / 19
     - 27 / 19
     - sequencer.sv:948, sram_32x46.sv:10, refetch_unit.sv:282
   * - seed 5
     - 22 / 19
     - 22 / 19
     - see below
   * - seed 6
     - 27 / 18
     - 28 / 18
     - refetch_unit.sv:583, writeback.sv:231

Seed 6 gains the writeback queue's bit 14 (writeback.sv:260, the windows run). Seed 5 stays at 22 of
30, under the bar: its draw has no row-gate mutant, and every one of its eight survivors either
needs inputs that the specification does not allow or changes nothing at the ports.

Seed 5's survivors
------------------

Each was applied by hand to a copy of the RTL and run with counters bound into the copy, which
showed that each mutant acts inside the design while every run passes. A bench of the specified
interface cannot catch any of them, so at most 22 of seed 5's 30 can be caught from tb/.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Survivor
     - Answer
     - Reason
   * - mbist.sv:215, the core reset lost from ``fail_q``
     - reason
     - FAIL is set only when a BIST completes, and the START that begins a BIST clears the engine's
       flags before any compare (interface, section Registers), so flags kept through a reset are
       never reported. A scratch case with a failing BIST, ``rst_n`` and a new BIST passed on the
       mutant.
   * - refetch_unit.sv:239, ``direct_fire``
     - reason
     - It acts only on a refetched record whose length is known. A refetched subarray is an equal
       class whose character at depth d-1 is not 0, so each string's terminator lies beyond every
       window fetched so far (specification, sections Formats, Children and the stack, Refetch).
       2,639 refetch record writes in the bench, none with a known length.
   * - partition_lane.sv:47, lane 0's ``record_out[16]`` held at 1 (a length bit)
     - reason
     - The depth never passes a record's length: a one-record class finishes, and the equal class
       finishes when the pivot is the terminator (specification, sections Formats, Children and
       the stack). At depth equal to the length the cached window holds the terminator, so a larger
       known length changes no character. A scratch batch of 96 strings packed back to back passed.
   * - pulse_sync.sv:36, the reset value of the START acknowledge's ``toggle_seen``
     - reason
     - The false acknowledge arrives at the second ``hclk`` edge after a reset, when no START can be
       crossing, since START is refused until then (specification, section Minimum lengths;
       interface, section Requests that meet). A scratch case with START in every transfer from the
       first cycle after each reset passed, with 81 false acknowledges counted.
   * - handshake.sv:21, the batch end's launch without ``~busy_q``
     - reason
     - BUSY lasts until the batch end has reached ``hclk``, so a new START leaves ``hclk`` at least 4
       ns after the acknowledge and needs more ``clk`` edges to end, while the acknowledge is back
       within 5 ns (interface, sections Registers and Requests that meet; specification, sections
       Clocks and crossings, Resets, Minimum lengths). Two proofs with the specified clocks and
       reset lengths did not end within 1,200 s (PDR frames 88 and 112) and are no part of the
       reason; with resets shorter than the minimum the property fails, as mutants-2 found.
   * - clock_gate.sv:8, the writeback input gate's ``test_enable`` held at 1
     - reason
     - The compactor changes its finished-record index and pointer only in the cycle that raises
       the matching valid bit (specification, section Clock gating), so the extra edges reload the
       values the registers hold: at every edge that the gate should hold (up to 52,998 in a run)
       the inputs equalled the contents.
   * - sram_32x46.sv:10, the stack's ``we_in`` held at 1
     - reason
     - The stack is last in, first out, so a popped slot is written again by the next push before
       any read, the model returns the old word in a write cycle, and BIST reads carry the pattern
       that the cell already holds (specification, sections Children and the stack, Memories and
       BIST).
   * - sequencer.sv:865, the first flag's case match
     - proof
     - With the sequencer alone and every input free, the mutant's first flag, carried down a copy
       of the tag pipeline, equals the design's on every count group, the only place it is read
       (``Proved output 0 in frame 10``, 2 s; two controls failed).
   * - write_compactor.sv:259, the queue entry write
     - reason and proof
     - Each class lands on consecutive indices, record i is in bank i mod 4, four records come a
       cycle and every queue is empty when a distribute sweep starts (specification, sections
       Formats, Partition pass, Sweeps, Write queues), so lane k reaches entry 2 only for k of 2 or
       more. A proof on the write compactor with those inputs found lanes 0 and 1 never take entry
       2 (``Proved output 0 in frame 2``, 24 s); that a count group comes only with every queue
       empty rests on the specification, not on a proof with the sequencer. In the bench lanes 0
       and 1 took entry 2 no time, lanes 2 and 3 83 and 173 times.

The other survivors of runs/mutants-2.rst's table: ``axi_idle``'s ``~fetch_ar_valid``
(axi_master.sv:312, seed 3) is read only at the end of a batch, when every fetch has written its
records (specification, sections Writeback, Batch operation, Refetch), and at the end of a halt,
where the reason rests on the RTL (the sequencer also waits for the fetch unit, which cannot finish
while a read holds its table entry); a proof on the fetch unit alone did not end within 1,200 s.
The row gate and the writeback queue's bit 20 are caught by the new runs.

Not run: sign-off's gate simulation of the two new runs, which needs a final netlist (run on tree-14
and at the release), and seeds other than the default and 2 to 6.
