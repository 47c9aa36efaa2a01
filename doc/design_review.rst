Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding was shown with a concrete failing case, and the plan was fixed
before the RTL was written. Findings R1 to R12 are from that review. Cases S1 to S3 came from a second
review of the plan and were settled before the unit RTL.

The last column names the testbench run that covers each case (plusarg ``+test=NAME``) or the sign-off
check. Severity is High where a batch can give a wrong result, hang or break a limit, and Medium where
only a figure or a margin suffers.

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
