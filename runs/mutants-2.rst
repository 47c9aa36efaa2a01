mutants-2: bound checks for the survivors of seeds 3 to 5
=========================================================

Sign-off's bench (``tb/strsort_tb.sv`` and the runs of ``design.json``) is unchanged in this run, so
sign-off's counts in mutants-1 stand: seed 5 fails with 22 of 30 caught, and seeds 3 and 4 pass
with 26 and 27. Sign-off counts only its own bench, so every mutant answered here stays a survivor
in its report. The run answers survivors of seeds 3 to 5 that no port shows with checks bound into
the design in ``make bound-checks`` (``scripts/bound_checks.py``, in CI). All runs are on the working
tree over commit b32357f, whose RTL this run did not change.

Four files of checks are new, and the bench's bist run is repeated from a random start:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - File
     - Bound into
     - A run fails when
   * - ``tb/reset_state_check.sv``
     - ``mbist``, ``refetch_unit``, ``write_compactor``
     - a register that the core reset clears is not zero at the edge after a reset edge (68 flops of
       the BIST engine, 271 of the fetch unit, 101 of the write compactor)
   * - ``tb/lane_check.sv``
     - every ``partition_lane``
     - a lane's output record differs from the record that it classified, or its class differs
       from the depth character against the pivot, with the character 0 at or beyond the length
   * - ``tb/macro_hold_check.sv``
     - ``sram_32x46``, every ``sram_256x128``
     - a macro word changes at an edge without the wrapper's write enable, or a write leaves other
       than the write data (read from the model's array)
   * - ``tb/compactor_check.sv``
     - ``write_compactor``
     - the class counts change at an edge without a count group

The random start repeats ``+test=bist +seed=8`` with ``+verilator+rand+reset+2
+verilator+seed+5``, which fills every register, memory and bench variable with random values
before the first reset. Its checks count toward its own pass or fail only, so the summary lines of
the existing checks keep the figures of the bench's ten runs.

Mutants seen failing
--------------------

Each mutant was applied by hand to a copy of the RTL (for the lane, with a parameter that selects
lane 0) and the copy was run through ``scripts/bound_checks.py`` (failing runs of 11, then the
first failing line):

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Mutant (copy)
     - Failing runs
     - First line
   * - mbist.sv:215, core reset lost from ``fail_q`` (seed 5)
     - random start
     - ``reset state at 1.5 ns in ...u_mbist.u_reset_state_check: 7 of 68 bits of the BIST engine
       not cleared by the core reset``
   * - partition_lane.sv:47, lane 0's ``record_out[16]`` held at 1 (seed 5)
     - 11 of 11
     - ``lane at 7143.5 ns in ...gen_lane[0].u_partition_lane.u_lane_check: record out
       00a5a500de814e655a00073ff9010004, classified 00a5a500de814e655a00073ff9000004``
   * - sram_32x46.sv:10, the stack's ``we_in`` held at 1 (seeds 4 and 5)
     - 6 of 11
     - ``macro at 7637.5 ns in ...u_sequencer.stack.u_macro_hold_check: word 0 changed from
       0006a6000001 to 35914c000001 by a read``
   * - refetch_unit.sv:282, core reset lost from ``free_any`` (seed 4)
     - 11 of 11
     - ``reset state at 4.5 ns in ...u_refetch_unit.u_reset_state_check: 1 of 271 bits of the fetch
       unit not cleared by the core reset``
   * - write_compactor.sv:194, bit 2 of ``class_finished``'s reset value inverted (seed 3)
     - 11 of 11
     - ``reset state at 4.5 ns in ...u_write_compactor.u_reset_state_check: 1 of 101 bits of the
       write compactor not cleared by the core reset``
   * - write_compactor.sv:204, ``count_group`` held at 1 for ``class_count`` (seed 3, control)
     - 11 of 11
     - ``compactor at 7357.5 ns in ...u_write_compactor.u_compactor_check: class counts changed from
       029c02b54 to 02a002b57 without a count group``

The stack mutant fails only the runs that pop a slot whose word differs from the last pushed
descriptor, which the write data still holds. The BIST engine's fail flags are zero at every reset
in the bench's own runs, because no run resets the core after a failing BIST, so only the random
start shows the lost reset.

Survivors without a check
-------------------------

The pointer loader's row gate (pointer_loader.sv:159, seed 5's control draw) loses a pointer when
column c alone writes row r of its buffer and the mutated term is that of (r, c). Each copy took
the index r * 4 + c as a plusarg, and 39 of the 64 indices passed the bench's ten runs (built as
in sign-off, without bound checks): column 1 and
column 2 of every row, and column 0 of rows 7, 8 and 10 to 15. A beat writes a column alone only
in the first or last beat of a batch or where a beat wraps to the next row, so the cases of the bench reach
none of them. A port shows the lost pointer (a wrong string read, or an output array that is not a
permutation of the input), but only with new batches: a source address 16 bytes into a 32-byte
block and 4r + 3 strings (r from 0 to 15) gives column 2 of row r, 24 bytes in and 4r + 2 strings
gives column 1 of row r, and 24 bytes in with 62 strings gives column 0 of rows 7 to 15.
Thirty-one such batches of 2 to 63 strings reach all 39. No bound check can see the fault without these batches,
and ``tb/strsort_tb.sv`` was not changed in this run.

The batches were tried in a copy of the bench outside the repository, built in memory and added to
the edges run. Each batch placed its strings at addresses that depend on its count, so that no
pointer equals the one that the batch before left in the same slot. The edges run passed on the
design (0.47 s against 0.18 s) and failed at every one of the 39 indices, for index 1 with
``loader_3_2: output array is not a permutation of the input pointers``. With the strings at the
same addresses in every batch, 31 of the 39 passed, because the lost write left the same pointer
from the batch before.

The write compactor's queue entry write (write_compactor.sv:259, seed 5's control draw, held at 0)
and its position match (the same line, seed 4's control draw, held at 1) were swept the same way
over bank b, entry s and lane k (index b * 12 + s * 4 + k). Eight of the 48 write indices survive
(entry 2 from lane 0 or 1, in every bank), and 24 of the 48 position indices (entry 1 from lane 0
or 1, and entry 2 from every lane). A count bound into the compactor (in a copy, not kept) found
that in the accepted groups of six of the bench's runs (workload, edges, large, stress, axi_errors and
review) lanes 0 and 1 never reach entry 2, while lanes 2 and 3 do, 81 and 166 times in the
workload run, and that no distribute group was refused. A lost or misplaced entry writes a
wrong record into the bank, which a port shows, so these need stimulus rather than a
check. Whether real operation can reach them was not decided: a proof of the compactor alone with
free inputs fails at step 11 on inputs that the sequencer cannot give (classes that are not
one-hot, first flags in a distribute sweep).

The batch-end handshake's launch without its busy term (handshake.sv:21, seed 5) equals the
design at the ports if the batch end never comes while the handshake is busy. A proof of that
property in the style of the BIST go proof was tried and is not part of ``make bound-checks``.
With the register block alone and every input free it fails at step 19, where two resets shorter
than the specification's minimum lengths let two STARTs reach the core in consecutive cycles and
the free batch end follows each. The specification describes this effect of short resets
(section Minimum lengths). With the sequencer kept and a model of the
clocks and resets (4 ``clk`` edges in each ``hclk`` period, ``hresetn`` changing within 2 ``clk``
edges of an ``hclk`` edge, and the minimum lengths) the proof did not end within 1,800 s. A first
model that allowed 3 to 5 ``clk`` edges per period failed at step 105 with a DONE event from a
launch that ``hresetn``'s reset in ``clk`` cleared two edges later, after the ``hclk`` side had left
reset. That trace needs an ``hclk`` period of 3 ``clk`` edges, which the specification's clocks do
not have. The mutant is left without a check.

The sequencer's first flag (sequencer.sv:865, seed 5) equals the design if no distribute group is
issued while the first count group is pending. A proof of that property with the sequencer and the
write compactor kept, whose replay request issues a distribute group, did not end within 900 s, and
it is not part of ``make bound-checks``.

The other survivors keep the reasons of mutants-1: ``direct_fire`` (refetch_unit.sv:239) cannot be
reached because a refetched record never has a known length, ``axi_idle``'s
``~fetch_ar_valid`` term (axi_master.sv:312) waits on a busy table entry, and queue entry 14's
pointer bit 20 (writeback.sv:260) needs a memory window in which address bit 20 can be set.

Survivors
---------

The survivors of seeds 3 to 5 as listed in mutants-1, with what answers each now:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Place and mutation
     - What was done
   * - 3
     - handshake.sv:28, BIST-start ``held_data`` inverted while no launch
     - Handshake check (mutants-1)
   * - 3
     - axi_master.sv:312, ``~fetch_ar_valid`` held at 1 in ``axi_idle``
     - Not killed (mutants-1)
   * - 3
     - writeback.sv:260, pointer bit 20 of queue entry 14 held at 0
     - Not killed, needs a memory window with address bit 20 set (mutants-1)
   * - 3
     - write_compactor.sv:194, bit 2 of ``class_finished``'s reset value inverted
     - Reset state check (write compactor), all 11 runs
   * - 3 (control)
     - write_compactor.sv:204, ``count_group`` held at 1 for ``class_count``
     - Compactor check, all 11 runs
   * - 4
     - sequencer.sv:948, ``push_pending != '0`` inverted in ``data_wait_activity``
     - Sequencer check (mutants-1)
   * - 4, 5
     - sram_32x46.sv:10, the stack's ``we_in`` held at 1
     - Macro check, 6 of 11 runs
   * - 4
     - refetch_unit.sv:282, the core reset lost from ``free_any``
     - Reset state check (fetch unit), all 11 runs
   * - 4 (control)
     - write_compactor.sv:259, ``position[k] == 3'(s)`` held at 1 in ``entry_record``
     - Not killed. 24 of 48 indices pass the bench, whose accepted groups never place lanes 0 and 1 in entry 2
   * - 5
     - mbist.sv:215, the core reset lost from ``fail_q``
     - Reset state check (BIST engine), the random start
   * - 5
     - refetch_unit.sv:239, ``direct_fire`` held at 0
     - Not reachable (mutants-1), not proved
   * - 5
     - partition_lane.sv:47, lane 0's ``record_out[16]`` held at 1
     - Lane check, all 11 runs
   * - 5
     - pulse_sync.sv:36, the batch-start acknowledge's ``toggle_seen`` reset to 1
     - Handshake check (mutants-1)
   * - 5
     - handshake.sv:21, ``~busy_q`` held at 1 in the batch-end ``launch``
     - Not killed. The proof of its premise did not end within 1,800 s
   * - 5
     - clock_gate.sv:8, the test enable of the writeback's input gate held at 1
     - Clock gate check (mutants-1)
   * - 5
     - sequencer.sv:865, the ISSUE_DISTRIBUTE match held at 0 for ``first_pending``
     - Not killed. The proof of its premise did not end within 900 s
   * - 5 (control)
     - pointer_loader.sv:159, the column write term of ``row_enable`` held at 0
     - Not killed. 39 of 64 indices pass the bench, and 31 new batches would catch all of them
       at the ports
   * - 5 (control)
     - write_compactor.sv:259, the queue entry write condition held at 0
     - Not killed. 8 of 48 indices pass the bench, whose accepted groups never place lanes 0 and 1 in entry 2

Sign-off names the source line of a drawn mutant but not its unrolled index, and the seed 5 draw
was not run again, so for the two indexed control mutants it is not known which index was drawn.

Not met or not checked
----------------------

Sign-off's counts are unchanged: seed 5 still fails its bar with 22 of 30 caught, since every check
of this run is outside sign-off's bench. The draws were not run again. Of the 18 survivors of
seeds 3 to 5, 10 now have a check (six of them new), and eight have none: ``axi_idle``, queue
entry 14's pointer bit 20, ``direct_fire``, the batch-end launch, ``first_pending``, the pointer
loader's row gate and the compactor's queue entry write and position match (three of the eight in
control logic). The row gate and bit 20 need bench
batches that ``tb/strsort_tb.sv`` and ``tb/axi_memory.sv`` do not have. The proofs of the two
premises were left undecided and are not in ``make bound-checks``. No mutant of this run was
proved equivalent.

The reset state check compares registers with zero and covers only the three units listed. The
macro check reads the fakeram model's array, so it runs on the RTL only. The random start uses one
fixed seed. ``make bound-checks`` passed 25 of 25 on the working tree in 69.4 s on 2 threads in an
empty work folder, against 66.8 s for the 18 items before (same conditions, run one after the
other beside the flow). The Verilator build takes nearly all of it, the ten runs 2.6 s and the
random start 0.15 s. CI's other steps were not timed.
