Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding was shown with a concrete failing case, and the plan was fixed
before the RTL was written. Findings R1 to R12 are from that review. Cases S1 to S3 came from a second
review of the plan and were settled before the unit RTL. Cases G1 to G8 are from a review of the clock
gating added after the RTL freeze (specification, section Clock gating), and G9 and G10 were found by
the gating check while that change was built. Cases G11 to G13 are from a review of the later change
that closes the sequencer's data gate in LOAD and REFETCH, made by reading the RTL and the bench
without running them. Cases T1 to T5 are from the review of the plan for release 1.3's clock tree
against the budgets and at the limits, before the tree was built (specification, section Clock
tree). Cases T6 to T11 are from a review of the tree's own plan, once written, by one reviewer given
only the requirements and the plan. Cases T12 to T19 are from a second such review of the plan as
changed after tree-5 to tree-7 (runs/tree-2.rst): the ungated trunk's three repeaters, the memory
branch's split buffer and the datapath's tap left out of the matching. Cases T20 to T26 are from a review of the
plan as changed for release 1.4 (the far-pin groups hung higher in their branch, and the non-leaf
clock nets on M5 and M6 with a matching estimate), by one reviewer given only the requirements and
the plan. Cases P1 to P5 are the findings of the review of the job plan for release 1.4, in
ordinary operation, at limits and against the budgets, before the work began.

The last column names the testbench run that covers each case (plusarg ``+test=NAME``), the sign-off
check, or the project's own check (``make gating-check``, Scripts, section Gating check). Severity is High where a batch can give a wrong result, hang or break a limit, Medium where only a
figure or a margin suffers, and Low where an estimate, or a register value that nothing reads, is off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Compactor writes collide in one bank. Five strings (pear, fig, apple, kiwi, lime) at depth 0
       gave pivot l and class pointers 0, 3 and 4, so the first distribute group wrote records 4 and 0
       into bank 0 in one cycle. About 45% of the distribute groups of the 1,024-string workload
       collide.
     - High
     - A write queue of three entries per bank behind the crossbar. The sweep stalls while a queue is
       full, and a pass ends when its queues have drained. Under the pivot rule of S3 the five strings
       above take pivot k, and because finished records are not written to the buffer they no longer
       collide. Five strings starting y, z, a, m and b still write records 4 and 0 into bank 0 in one
       cycle.
     - ``test=review``, ``test=workload``
   * - R2
     - Pivot records read before they are written. The less child's pivot records B[0] to B[2] were
       still in the write pipeline when they were read, so the pivot was stale or unknown. Base,
       middle and last also fell in one bank for counts 9, 17 and 25.
     - High
     - The compactor captures the three pivot characters of the continuing child as it writes them.
       A popped descriptor reads its pivot records only after the last write of the pass, on the
       turnaround schedule. The middle index is moved so that the three reads use three banks
       (completed by S3).
     - ``test=review``, ``test=edges``
   * - R3
     - DONE rises before the last pointers are written. Two strings "b" and "a" finish both pointers
       in the last write cycle, and the planned DONE condition held before any AW was sent. The
       writeback queue had no back-pressure, and 1,024 equal strings finish four pointers a cycle.
     - High
     - DONE waits for N finished pointers, a B response for every write and an idle AXI master. The
       32-entry writeback queue stalls the distribute sweep while fewer than 12 entries are free.
     - ``test=review``, ``test=edges``
   * - R4
     - A descriptor cannot tell when a refetch is due. With URLs that share "https://", the less child
       at depth 8 of an already refetched subarray is refetched again, 25 needless refetches that
       cost about 20,000 cycles.
     - Medium
     - The count is stored as count - 1 in 10 bits, and bit 35 is a stale bit. It is set on an equal
       child whose new depth is a multiple of 8 and cleared by that child's refetch.
     - ``test=review``
   * - R5
     - Pointer bursts block the R channel. A 16-beat burst returns 64 pointers, the fetch table takes
       48, and the loader has to hold RREADY low while string data queues behind the pointer beat, so
       no table entry ever frees.
     - High
     - Pointer bursts of 8 beats that never cross 4 KB, issued only when the 64-entry pointer buffer
       has room for every pointer of every burst in flight. RREADY is never held low.
     - ``test=workload``, ``test=edges``
   * - R6
     - Clock gates stay off during a core reset, so gated logic with synchronous resets is never
       reset. After an ERROR batch and a reset, the writeback queue kept 12 old pointers and wrote
       them into the next batch's output array.
     - High
     - The synchronized core reset is ORed into every root gate enable. The minimum reset length
       covers the synchronizer, the enable register and one gated edge.
     - ``test=resets``
   * - R7
     - String reads go past the terminator into the next page. An empty string at 0x00_1234_5FFF made
       the split read take 7 bytes from an unmapped page, and the DECERR ended a valid batch.
     - High
     - A read that would cross 4 KB reads up to the boundary first, and reads the rest only if those
       bytes hold no terminator.
     - ``test=edges``
   * - R8
     - The first AHB access after hresetn is lost. The fabric releases HRESETn on an HCLK edge and may
       start a write in the next cycle, while a release synchronizer held the slave in reset for two
       more edges, so the write completed OKAY without effect.
     - High
     - ``hresetn`` resets the AHB side directly as a synchronous reset, timed as an AHB input at
       2.2 ns.
     - ``test=resets``
   * - R9
     - A reset of one domain alone fires a false START or DONE. After a batch, rst_n alone cleared the
       core's copy of the START toggle while the hclk side kept it, and the core restarted the old
       batch. The mirror case raised irq after hresetn alone.
     - High
     - Each reset is brought into the other domain, and both halves of every crossing stay in reset
       while either reset is asserted. START and BIST START during a core reset get an ERROR
       response, and STATUS shows the reset (completed by S1).
     - ``test=resets``
   * - R10
     - The fetch table stays clocked in the refetch-bound load. About 3,700 table flops and 340 port
       flops clocked every cycle put partial load at about 50 to 60% of full load.
     - High
     - Table entries are clock-gated in groups, enabled on allocation and on R beats, and the port
       registers load only on valid. The specification counts the flops that each load clocks.
     - Partial-load power figure from ``test=workload``
   * - R11
     - Full load taken at the distribute peak makes the power ratios look 1.6 times better, because
       distribute sweeps are only 27% of the partition phase.
     - Medium
     - The ratios take full load as the average over the partition phase. Sign-off's power and IR
       window stays on the first pass's distribute sweep, the peak, which is conservative for IR.
     - Power ratio figures from ``test=workload``
   * - R12
     - AXI outputs would miss 450 ps against a full clock insertion delay of 350 to 450 ps at SS.
     - Medium
     - None needed. Port budgets count from the mean clock arrival at the registers, so the insertion
       delay is not taken from the 450 ps. Port registers far from the mean remain a risk, held by
       sign-off's clock check. The AXI port registers stay on the balanced register tree and never
       sit behind a bank gate.
     - Sign-off timing (ports and clocks)
   * - S1
     - A reset of one domain alone creates a false START, DONE or BIST event. A crossing's two halves
       leave reset in different cycles, and a toggle left behind on one side is taken as an event by
       the other.
     - High
     - The foreign reset is synchronized for assertion and release. Its level masks the crossing's
       event outputs and clears the crossing flops, and every event path is at least one flop longer
       than that reset path.
     - ``test=resets``
   * - S2
     - hresetn alone leaves the old batch running. The host resets the AHB side, programs a new batch
       and sets START, while the old batch still writes its output array and its DONE is taken for the
       new one.
     - High
     - The core aborts on hresetn seen in clk. It stops issuing, completes the outstanding AXI
       transfers and returns to idle without DONE. The hclk copy of BUSY resets to 1, so START and
       BIST START get ERROR until the core is seen idle. The configuration is captured at START.
     - ``test=resets``
   * - S3
     - Pivot reads collide for counts of 4k+1. Base and base + count - 1 lie in one bank (count 5:
       records 0 and 4 in bank 0), so the three pivot records cannot be read in one cycle.
     - High
     - The last pivot index is base + count - 2 when count mod 4 is 1. The middle index is moved by one
       where it shares a bank with either end, and a subarray of two uses its two records.
     - ``test=edges``, ``test=review``
   * - G1
     - BIST START from idle leaves INVERT behind. ``cmd_bist_start`` moves the ungated state from IDLE
       to BIST_START, but a data gate enabled by ``state != IDLE``, ``cmd_start`` and ``abort`` is off at
       that edge, so ``bist_invert`` keeps its old value and BIST with INVERT reports every macro
       passing.
     - High
     - ``cmd_bist_start`` is in the data gate's enable.
     - ``test=bist``, ``make gating-check``
   * - G2
     - START from idle with a registered data gate enable. ``cmd_start`` is a one-cycle pulse, so an
       enable registered a cycle ahead is low at the IDLE to START edge. The configuration is not
       captured, ``batch_count`` stays 0, and every batch ends with DONE and no pointer written.
     - High
     - The enable is combinational from ``cmd_start`` and ``cmd_bist_start``, and the gate stands
       beside the sequencer, not at the root. Its clock gating check is timed at the gate.
     - ``test=workload``, ``make gating-check``, clock gating check of the flow
   * - G3
     - A data gate enable without ``core_rst``. At power-up with the state at the IDLE code, the gated
       registers see no edge during ``rst_n``, so ``sweep_rd_en``, ``stack_ce`` and ``stack_we`` keep
       their power-up values until the first START, and a bank gate can stay open in idle.
     - High
     - ``core_rst`` is ORed into every new enable, as into the root and bank gates.
     - ``test=resets``, ``make power-windows`` (every bank gate off in the idle window)
   * - G4
     - Halt as the pointer loader issues a burst. With ``clk_loader`` on the load states alone, an abort
       or READ_ERROR that raises ``halt`` at the edge that raises ``ptr_ar_valid`` leaves the loader one
       more edge, at which ``ptr_ar_ready`` is still low. The request then stays valid, the AXI master
       takes the same burst every second cycle and the batch never ends.
     - High
     - Bit 4 is set in START, LOAD_START, LOAD, HALT_DRAIN and HALT_WAIT. A bench case puts the halt in
       each cycle around a pointer request, by 14 aborts and by 12 read errors. On a copy with bit 4 on
       the load states alone it stops with 96 pointers in flight.
     - ``test=review``, ``make gating-check``
   * - G5
     - A shared gate for the fetch unit's event registers enabled on allocation, completion and the
       reissue request. The allocation stage loads on ``item_pop`` and the reissue address over three
       states, so the first string of every load is read from the previous string's address, and a
       page-split second read goes to a stale one.
     - High
     - The enable is ``item_pop``, ``complete_next``, the states REISSUE_POINTER, REISSUE_SUM and
       REISSUE_PAGE, and ``core_rst``. The gate clocks 227 flops: the six registers named (213) and
       the allocation stage's flags and ``complete_id``. A copy without REISSUE_PAGE in the enable
       fails the gating check in four bench runs.
     - ``test=edges``, ``make gating-check``
   * - G6
     - A bench check that no gated register changes while its gate is off cannot fail, because a flop
       without an edge does not change. The power window monitor also took four root enables, so the
       idle window ignored ``clk_loader`` and the sequencer's gate.
     - Medium
     - The gating check runs the bench beside the frozen RTL and compares every output in every cycle,
       and runs it again with the new gates held open, where no register behind them may change at an
       edge whose enable is low. The monitor takes five root enables, requires the data gate and
       ``clk_loader`` off in the idle window and ``clk_loader`` off in the refetch-bound window.
     - ``make gating-check``, ``make power-windows``
   * - G7
     - The refetch-bound estimate meets 45% only at its best end. The limit is 6.776 mW against the
       8.218 mW of full-3 with the threshold-voltage ECO, and scaling the ``clk_fetch`` tree and flops
       by the flops that stop toggling gives at most about 1.65 mW saved, about 44%.
     - Medium
     - None in the RTL. The limit is taken as met only on a measured ratio from a routed run with the
       gating, and the miss stays on the sign-off pending list until then.
     - Power ratio on a routed run
   * - G8
     - The idle estimate of 8% needs 1.479 mW removed, while the sequencer's 760 gated flops account for
       about 0.973 mW at the measured mean per flop, which gives about 11%. The ``clk`` trunk is not
       removed by a gate beside the sequencer.
     - Low
     - None needed. About 11% is quoted until measured, within the 15% limit.
     - Power ratio on a routed run
   * - G9
     - The sweep tag and the read buffer select loaded in every idle cycle from the cursor and the
       pass registers. After a reset they left their reset values in the first idle cycles, a change
       that the data gate holds back, so the gated registers differed from the ungated design's. Only
       the valid bit is read in idle, so no port showed it.
     - Low
     - The tag and the buffer select load only with a read.
     - ``make gating-check``
   * - G10
     - A pointer left in the loader's buffer by a halted batch would move at the edge after the next
       START, because ``halt`` fell on entering START and the loader's gate holds that edge back.
       ``batch_start`` resets the loader at the following edge, so no port showed it.
     - Low
     - ``halt`` of an earlier batch is cleared in START, so that it holds the loader until
       ``batch_start`` arrives.
     - ``make gating-check``
   * - G11
     - No bench run raises a halt while the sequencer is in REFETCH. Every abort, read error and write
       error falls around START or DONE, or in a batch whose strings end before byte 8 and so never
       refetch. A copy whose data gate takes ``halt_request`` in LOAD only loses ``halt`` and
       READ_ERROR at the edge into HALT_DRAIN, and an aborted batch then raises DONE, yet every bench
       run passes.
     - Medium
     - The review run gains 13 halts in the refetches of ``shared_prefix``: read errors on three reads
       of the first refetch and on one at a read latency of 8, aborts by ``hresetn`` in the middle of
       a refetch and in a sweep of seven cycles that reaches REFETCH's first cycle, and a write error.
       A monitor that only the gating check binds confirms where each halt came. On the copy above the
       gating check fails (``18 passed, 2 failed``) and two trials fail at the ports (``STATUS
       00000002, expected 00000026``), while the bench as it was passes. An abort alone shows only in
       the gating check, because the lost ``halt`` leaves no mark at the ports.
     - ``test=review``, ``make gating-check``
   * - G12
     - The specification's sections Clock gating and Power loads still gave the data gate on in every
       state but IDLE, and counted the pivot snoop characters behind it.
     - Low
     - Both sections give the enable in LOAD and REFETCH, the snoop characters on ``clk`` and the flop
       counts of each load.
     - None needed
   * - G13
     - Eleven of the 26 bits of the activity term are never needed in LOAD or REFETCH: the AXI read and
       write errors come with ``axi_error``, ``stack_we`` only with ``stack_ce``, and ``batch_start``,
       ``bist_go``, the issue mode, the first tag's valid bit, ``replay_hold`` and the two pivot flags
       are cleared at the LOAD_START and REFETCH_START edges, which the gate passes. They cost one level
       of logic on the gate's enable.
     - Low
     - Kept. The enable then does not depend on the argument that those edges clear them, and the clock
       gating check of ``u_sequencer.u_data_gate`` is read on the routed run.
     - Clock gating check on a routed run
   * - T1
     - The insertion delay is a hand-off figure. A top balanced on release 1.2's ``clk`` insertion
       (484 ps mean at SS on rel-3) would receive a block whose registers clock well over 100 ps
       earlier with the new tree, and every boundary path would shift by that much.
     - High
     - The integration notes give the insertion at SS, TT and FF of release 1.2 and of release 1.3
       and the change that a top balanced on 1.2 must make, and the specification's expected range
       follows the new tree.
     - Sign-off's timing tables on rel-5, the closing run of release 1.3: ``clk`` insertion 325.0,
       242.1 and 196.1 ps mean at SS, TT and FF against rel-3's 476.6, 354.7 and 285.4 ps, in the
       integration notes' section Clocks
   * - T2
     - A memory clock offset chosen at SS alone, with variation counted over the whole clock path
       and the memory pins inside the register spread, either overstates the margin that the bank
       paths get or forces the register spread to cover the offset.
     - Medium
     - The offset is derived with on-chip variation counted from the point where the memory and
       register clock paths split, setup at SS and hold at FF separately, and the memory pins stand
       outside the register spread (specification, section Clock tree, Memory branch).
     - scripts/clock_report.tcl, memory pins against the planned offset at SS and FF
   * - T3
     - The flow repairs clock slew at SS and FF, while sign-off reads register clock pins at TT, 4
       to 10% lower than at SS. On rel-3 the flow left ``u_sequencer.snoop_char[8]``'s driver
       unrepaired, sign-off read 59.43 ps against 60, and the ECO stage had swapped clock drivers to
       SLVT to get there.
     - Medium
     - The tree's leaves are sized for 55 ps at TT, the flow's and sign-off's clock-pin slew are
       compared pin by pin at TT on the routed parasitics, and the ECO stage reports a register clock
       pin over 55 ps at TT as a fault of the tree instead of swapping its driver.
     - rel-5: the ECO stage read 52.64 ps at TT on ``cmd_src_addr[7]`` and sign-off 52.644 ps on the
       same pin, with no clock driver swapped
   * - T4
     - A new tree that signs off with less hold or clock-slew margin than release 1.2 (+4.1 ps, 59.43
       ps), or with more standard-cell power, would be released although it is worse at hand-off.
     - Medium
     - Release 1.3 needs sign-off, the own checks and the hand-off to pass, hold at FF and clock-pin
       slew at TT no worse than rel-3's, and the partition-phase, idle and refetch-bound standard-cell
       power no higher than rel-3's (14.48, 1.01 and 5.00 mW). Otherwise release 1.2 stays released.
     - rel-5: sign-off, the own checks, the hand-off and the release run pass, hold +6.0 ps at FF,
       clock-pin slew 52.64 ps at TT, standard-cell power 14.460, 0.934 and 4.861 mW; release 1.3 made
   * - T5
     - Drawing further DRC seeds until a coverage aim is met never ends, because sign-off's draws
       never fall on the windows over the banks (rel-3: 345 of 560 windows after eleven draws).
     - Low
     - The closing database gets sign-off's draw and the same ten seeds as rel-3 (2 to 7 and 9 to
       12), and its coverage is compared with rel-3's 345 windows.
     - rel-5: sign-off's draw and seeds 2 to 7, all clean, 321 of 560 windows against rel-3's 323
       after the same draws; seeds 9 to 12 were not run on rel-5
   * - T6
     - A memory clock offset of 0 ps takes 20 ps from the bank write path against rel-3, where the
       memory clocks came 20 ps after the registers' mean and ``wd_in[43]`` of bank b2 kept 2.5 ps
       at SS: 2.5 - 20 = -17.5 ps.
     - High
     - The memory clock pins are planned 30 ps after the registers' mean at SS. The read path keeps
       about 82 ps of its 92.6, and the hold side needs 18 ps more at FF, where rel-3 used 2 hold
       buffers on memory inputs. On rel-4's routed wires 30 ps left the bank inputs -1.4 ps of hold
       at FF with 77 ps of setup into the banks, and the offset is now 15 ps (runs/rel-4.rst).
     - rel-5 with an offset of 15 ps planned: setup into the banks +27.0 ps at SS, out of them
       +26.7 ps, hold into them +6.0 ps at FF (sign-off's SPEF, scratch session, run record rel-5)
   * - T7
     - The plan let a unit move to any net of its branch. An ungated unit moved below the sequencer's
       data gate would clock the state register, the root enables and the core half of the
       crossings through a gate that opens in IDLE only on START, so START would never be taken.
     - High
     - A unit moves only to a net that its branch reaches through buffers alone, so it keeps exactly
       the gates above it. flow/clock_balance.tcl collects its candidates that way
       (``balance_cone`` without gates), and the plan now says so.
     - rel-5: sign-off's bench and gate simulation pass on the final netlist, and ``make gating-check``
       passes 20 of 20
   * - T8
     - The stack's clock pin, driven by a buffer beside the tap, skips the bank gates' ICG stage and
       arrives about 40 ps at SS (24 ps at FF) before the bank clock pins.
     - Medium
     - The stack hangs from the memory tap behind two BUFx12 at a third and two thirds of the way
       to it, two stages below the tap as the banks are, and the stage log reports the stack's
       arrival beside the banks' (tree-3, below the west half's buffer: 54 ps after the banks;
       tree-7, one buffer halfway: 38 ps before them; tree-8: about 19 ps before them).
     - rel-5: the stage log put the stack at 351.5 ps and the banks at 368.5 ps; routed, with the
       derates, the stack stood 13.7 ps after the registers' mean at SS and the banks 35.6 to
       48.2 ps after it
   * - T9
     - The plan counted the shared clock path to the trunk repeater and said the variation from the
       split was carried by the budgets. The write queues hang on ``clk_datapath``, so they share only
       the root buffer with the memory branch, about 30 ps of variation at SS and 18 ps at FF, and the
       budgets of section Timing hold none of it.
     - Medium
     - The plan counts from the root buffer and states that sign-off applies the derates, so the
       variation comes out of the path margins. The closing run's timing is read on the extracted
       wires with the derates.
     - rel-5: sign-off's setup and hold pass with the derates, the bank paths at +27.0 ps (into),
       +26.7 ps (out) and +6.0 ps (hold into)
   * - T10
     - A bank gate's enable is timed against the gate's clock pin, one ICG delay ahead of the bank's
       clock pin, so it has less time than the bank's data inputs. If the enable is formed as late
       as the write data, the gate's setup fails before the bank input does.
     - Medium
     - None in the design: the enables are timed by sign-off's clock gating checks against the
       gate's own clock pin, they passed on rel-3, and the RTL changes only on a failing report.
       The closing run reads them again with the later memory clocks.
     - rel-5: the clock gate enables keep +32.0 ps of setup at SS and +99.7 ps of hold at FF
       (sign-off's SPEF, scratch session), and sign-off's slack passes
   * - T11
     - The enable registers of the root gates sit on the ungated register tree, so the enable path
       starts at the registers' mean and ends at the gate's clock pin about 300 ps earlier at SS.
       The plan said the enables lose no insertion delay.
     - Low
     - The path keeps about 500 ps of its 1,000 ps, as on rel-3 (its enable registers were clocked
       111 to 306 ps after their gates). The enable registers stay near the sequencer on the ungated
       register tree, and the plan and section Clock gating now give this timing.
     - rel-5: the five root gates' enables keep 371.6 to 393.5 ps of setup at SS, not the 500 ps
       of the plan's estimate, and 276.4 to 281.4 ps of hold at FF (sign-off's SPEF, scratch session)
   * - T12
     - The memory offset counts from the mean of all registers, while it was derived from paths
       between the banks and the datapath. With the datapath left early by L, the memory pins stand
       about 30 + 0.8L after the datapath, which the read path out of the banks loses.
     - High
     - Kept for release 1.3: L was 11.6 ps at SS on tree-8's clock tree stage, so the read path
       keeps about 70 ps of its 92.6 on the plan's own arithmetic. The closing run's sign-off
       timing gives the bank read and write paths, and a later tree can take the offset from the
       datapath's mean.
     - rel-5: the read path out of the banks keeps +26.7 ps, not the 70 ps of the arithmetic, since
       the memory clock pins stood 36 to 48 ps after the registers' mean instead of 15 ps
   * - T13
     - The datapath's useful skew is whatever the tree builder gives, with no planned figure, no
       bound and no check of the paths from other branches into the datapath, and it costs hold at
       FF on every path that the datapath launches into a later branch.
     - High
     - The figure is measured and stated (11.6 ps before the mean at SS on tree-8), and the paths
       that it serves run into registers behind the sequencer's data gate, not inside the
       datapath (the reviewer read the lanes' pivot registers as datapath registers). A planned
       figure with a target of its own is left to a later tree.
     - rel-5: the worst setup path is the one the skew serves (``u_read_aligner.pivot_depth[15]``
       to ``equal_final``, +5.6 ps at SS), and hold keeps +6.0 ps at FF at a bank input
   * - T14
     - Three repeaters more than the ungated trunk's length asks are a delay chain of BUFx16f, and
       their count is not derived from the root gate's delay that they stand in for.
     - Medium
     - Kept: they are spread along the trunk as repeaters, not stacked in one place, and they bring
       the ungated tap and the data gate to the target (356.0 and 349.3 ps against 357.0 ps in the
       matching's measure on tree-6 to tree-8), where one left them 40 ps early.
     - The clock tree stage log (FLW-0911) on the closing run
   * - T15
     - A candidate net below the sequencer's data gate would gate the banks and the stack with the
       sequencer's registers and lose loader and refetch writes. The plan did not restrict the
       candidates nor say that each is timed once built.
     - High
     - The candidates are only nets that the root buffer reaches through buffers alone (the
       ungated trunk, its pads and taps, and the builder's nets above the ungated leaves), and the
       eight nearest are each built and timed. The plan now says so.
     - rel-5: sign-off's bench and gate simulation pass, the BIST own check passes 9 of 9 macros,
       and ``make gating-check`` passes 20 of 20
   * - T16
     - The bank input margin was given as 12 ps more than rel-3's for an offset 10 ps larger, and
       the section Timing still expects 350 to 450 ps of insertion against the tree's aim of 320 ps.
     - Medium
     - The sum is corrected to 10 ps. The expected insertion in section Timing is brought to the
       closing run's figure.
     - rel-5: the worst bank input keeps +27.0 ps of setup (``wd_in[77]`` of bank a0), and section
       Timing now expects 320 to 330 ps (325.0 ps measured)
   * - T17
     - The memory branch is a repeater run with long wires, which shrink less than cells from SS to
       FF, so the offset can meet its aim at SS and miss it at FF, where hold is checked.
     - Medium
     - The offset is read at FF on the built tree, not taken from the 0.6 factor: +26.6 ps at FF
       against +27.7 ps at SS on tree-8's clock tree stage.
     - rel-5, with the derates: the banks' clock pins 27.6 to 40.1 ps after the registers' mean at
       FF against 35.6 to 48.2 ps at SS, so the offset shrank less than the 0.6 factor; both miss the
       15 ps planned by 13 to 33 ps
   * - T18
     - The stack inherits the banks' offset, though its partners are the sequencer's registers,
       and its two buffers at fixed thirds of the way are not trimmed.
     - Low
     - Kept: the stack came 12 ps after the registers' mean on tree-8's stage (366.3 ps against
       354.1 ps), about 19 ps before the banks. Its paths are read in sign-off's timing.
     - rel-5: the stack's paths keep +223.3 ps (into) and +262.5 ps (out) of setup at SS and +9.3 ps
       of hold at FF, with its clock pin 13.7 ps after the registers' mean at SS
   * - T19
     - The ungated tree grows by two trunk repeaters and the memory branch, which every idle cycle
       clocks.
     - Low
     - The idle ratio is checked against 15% of full load and rel-3's 1.01 mW.
     - rel-5 power ratio: idle 0.934 mW (6.5% of full load) against rel-3's 1.012 mW, with the
       clock tree's share 0.536 mW
   * - T20
     - A far group's split buffer allowed up to "the branch's tap or gate" could hang above the far
       registers' own lower clock gate, for example on a gate tap's net above an item slot gate,
       and clock them without that gate.
     - High
     - The candidates are the nets that the leaf's nearest clock gate, or its register tap where no
       gate lies below the tap, reaches through buffers alone; the walk stops at the first gate.
       The plan now says so in the words of the matching.
     - tree-14's clock tree stage (``FLW-0916``: every group on a net of its own gate's or tap's
       tree); the release run's rtl and equiv checks
   * - T21
     - Candidate nets lie a whole buffer stage apart, so where a leaf hangs directly below its tap
       or gate no candidate comes near the mean, and a trimmed group can land early enough to become
       the block's earliest register.
     - High
     - Where every candidate passes the mean, the earliest is taken, and an early group is trimmed
       by weaker split buffers. In this design every group had two or three candidates above its
       leaf. The early case happened: on tree-14 the write address group (``clksplit_1``) came
       35.4 ps before its leaf's registers at the stage.
     - tree-14 sign-off: earliest register 293.7 ps, spread 90.2 ps at SS, and the far groups no
       longer among the latest (runs/tree-trace-1.rst)
   * - T22
     - The far-pin estimate leaves out the new wire and the split buffer's load on the higher net,
       no step times the moves, and their order against the matching is not given.
     - Medium
     - The moves come before the matching and the memory branch, are timed together once built,
       and each trim is taken back where it leaves its group further from the mean.
     - tree-14's clock tree stage (``FLW-0915`` estimates against ``FLW-0916`` timed figures)
   * - T23
     - The layer range stops at the leaf nets into the memory clock pins, which could take M4 around
       the banks, and the plan does not place the bank gates at their banks.
     - Medium
     - Kept: flow/bank_gates.tcl places each bank gate at its bank's clock pin, and on rel-5 the gate
       to bank nets were 2.4 to 7.3 um long and the stack's last net 26 um on M3, 1.6 ps from its
       estimate (runs/tree-trace-1.rst).
     - tree-14 (routed): scripts/clock_trace.tcl on the memory clock pins
   * - T24
     - M5 and M6 alone must carry every non-leaf clock net through the crowded gap between the banks,
       with a via stack at every pin, and the estimate sees neither detours nor the stacks.
     - Medium
     - Judged at global routing before detailed routing.
     - tree-14's global routing: no overflow on any layer, M5 19.7% and M6 23.3% used
   * - T25
     - The slew aim is set at TT, and a BUFx2 split buffer can drive a long wire to a far buffer,
       which no aim covers.
     - Medium
     - TT is the corner of sign-off's clock-pin slew check; every pin's slew at SS and FF, far
       buffers' inputs included, is in sign-off's electrical check against the Liberty limits.
     - tree-14 sign-off: clock-pin slew 47.66 ps at TT, electrical check with 0 pins over; rel-6
       (release 1.4): 48.30 ps at TT, electrical check passing
   * - T26
     - The memory offset's FF figure is taken as 0.6 of the SS one, while rel-5 measured about 0.8,
       and the aims mix figures with and without derates.
     - Low
     - The offset is read at both corners with the SDC's derates, as sign-off reads it, and the FF
       figure is measured, not scaled.
     - tree-14 (routed): memory clock pins +30.2 to +38.0 ps at SS and +18.5 to +26.2 ps at FF after
       the registers' mean, a ratio of about 0.65 (runs/tree-trace-1.rst); rel-6: +32.4 to +39.9
       ps at SS and +20.1 to +27.3 ps at FF (runs/rel-6.rst)
   * - P1
     - The address-bit check must hold within one run, since a run writes no file, and must count
       only bits 39:5, since the interface aligns every burst to 32 bytes.
     - Medium
     - The windows run keeps OR masks of both values of every address bit at each accepted request
       and fails at its end; bits 4:0 must stay 0.
     - ``test=windows``; seen failing over the edges run's single window (runs/mutants-3.rst)
   * - P2
     - A new test that fails on the design is a finding against release 1.3, and must not be
       weakened or swapped for one that passes.
     - High
     - A failing new test stays in the bench and the fault is fixed in the RTL with that run as the
       reason. No new test failed: the loader and windows runs pass on release 1.3's RTL.
     - ``test=loader``, ``test=windows`` (commit b20133b, sign-off's bench and coverage)
   * - P3
     - The ECO stage's targets were set without knowing how its view differs from sign-off's, so
       sign-off could read less than the stoppers.
     - Medium
     - The difference was measured per endpoint on rel-5: 0.00 ps on every register and memory
       endpoint that sets sign-off's figures, once the stage reads the fast corner first, so the
       targets stay 5 and 6 ps.
     - runs/eco-view-1.rst; rel-6: sign-off +5.30 ps setup and +6.04 ps hold, the ECO stage's own
       figures on register and memory paths (runs/rel-6.rst)
   * - P4
     - The workload run feeds the throughput figure and the power windows, so its cases and memory
       placement must not change, and clock wire changes move idle power.
     - Medium
     - The new cases go into new runs, and no clock wire was widened or spaced.
     - ``test=workload``: 14,093 cycles and unchanged windows; tree-14's sign-off power 49.91 mW
       against rel-5's 49.88 mW; rel-6: 50.04 mW, and standard-cell power over the partition phase
       14.518 mW against 14.460 mW (runs/rel-6.rst)
   * - P5
     - "The late registers" needs a fixed rule, or the aim cannot be checked.
     - Low
     - Every register later than the earliest plus 65 ps in sign-off's tables at SS is named with its
       cause (specification, section Clock tree, Figures).
     - runs/tree-trace-1.rst (rel-5's 21 registers and tree-14's); runs/rel-6.rst (rel-6's 2,776
       by group, with their cause; not brought in)
