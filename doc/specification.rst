strsort specification
=====================

strsort is the string sort engine of the Batangas-SRT text-analytics accelerator, which carries 16 of
them beside its parsing and hashing units. It sorts a batch of up to 1,024 null-terminated strings in
host memory by multikey quicksort and writes the sorted array of string pointers back to host memory.
The block is implemented flat in ASAP7 with a 1.0 GHz core clock, with about 125,000 standard cells
(the first synthesis; the statement of work estimated 50,000) and nine SRAM macros. It reads and writes host memory
through an AXI4 master with 256-bit data and 40-bit addresses, and is controlled through an AHB-Lite
slave with a done interrupt. The ports and registers are specified in the strsort interface document.

Batch operation
---------------

The host writes the pointer array address (SRC), the output array address (DST) and the string count
(COUNT), then writes START. Both addresses are 8-byte aligned. A pointer array entry is 8 bytes,
little-endian, with the string address in bits 39:0, and bits 63:40 are ignored. The core captures
the configuration with START, so the registers may be rewritten while a batch runs.

1. Load. The pointer loader reads the pointer array in INCR bursts of up to 8 beats (32 pointers),
   each ending at a 256-byte boundary, so no burst crosses 4 KB. A burst is issued only when the
   64-entry pointer buffer has a free entry for every pointer of every burst in flight, so read data
   is never held back. The fetch unit takes the pointers in order, reads the first 8 bytes of each
   string with up to 48 reads outstanding, and writes the string's record into buffer A at its input
   index.
2. Partition. The sequencer starts with the descriptor (base 0, count N, depth 0, buffer A). A pass
   picks a pivot character from three of the subarray's records, then runs two sweeps over the
   subarray, four records a cycle. The count sweep classifies every record as less, equal or greater
   than the pivot at the current depth and counts the classes. The distribute sweep classifies them
   again, and the write compactor writes each record into the other buffer at its class pointer.
3. Children. The less and greater classes keep the depth and the equal class goes one character
   deeper. The sequencer continues with the smallest unfinished child and pushes the others onto the
   descriptor stack, the larger first. When a pass leaves no unfinished child, the next descriptor is
   popped.
4. Refetch. An equal child whose new depth is a multiple of 8 has run past its cached 8 bytes. Before
   its pass, the fetch unit reads the next 8 bytes of each of its strings and rewrites the records
   into the other buffer.
5. Writeback. The pointer of every finished record goes to the writeback queue as the compactor
   writes it, and is written to the output array at DST + 8 x final index.
6. Done. When N pointers have been written and every write has its response, the core signals DONE,
   and the interrupt follows if it is enabled.

A count of 0 ends at once. A count of 1 loads its record and writes its single pointer. A count above
1,024 or a misaligned address ends the batch at START with CONFIG_ERROR, before any transfer.

Formats
-------

A record holds a string's cached bytes, its pointer and its length.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 127:64
     - prefix
     - 8 string bytes from offset depth & ~7, byte k in bits 64+8k+7:64+8k
   * - 63:24
     - pointer
     - String address
   * - 23:0
     - length
     - Bytes before the terminator once the terminator has been fetched, all ones before that

A lane takes the character at depth as 0 when depth is at or beyond length, so the bytes after a
terminator in a fetched window are never compared. Depth is 24 bits wide, so strings that are equal
over their first 2^24 - 1 bytes are treated as equal, and their order is free.

A descriptor names a subarray.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 45:36
     - base
     - Index of the first record
   * - 35
     - stale
     - The cached window lies behind depth, so the subarray is refetched before its pass
   * - 34:25
     - count - 1
     - Count 1 to 1,024
   * - 24:1
     - depth
     - Character position compared in the next pass
   * - 0
     - buffer
     - 0 for buffer A, 1 for buffer B

Each buffer holds 1,024 records in four banks of 256 x 128 bits. Record i of a buffer is in bank
i mod 4, row i / 4. Four consecutive records therefore always lie in four different banks, and a
sweep reads a group of four records a cycle from any starting index. Buffer A is in the macros
``bank_a0`` to ``bank_a3`` and buffer B in ``bank_b0`` to ``bank_b3``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Module
     - Clock
     - Function
   * - ``sequencer``
     - ``clk``, data gate
     - Descriptor stack (``sram_32x46`` instance ``stack``) with a registered top entry, pivot
       selection, sweep control, refetch commands, root clock gate enables, DONE, error and abort
       handling.
   * - ``record_buffer``
     - ``clk``
     - The eight banks (``sram_256x128`` instances ``bank_a0`` to ``bank_b3``), each with its port
       multiplexer (sweep read, compactor write, fetch read and write, BIST) and its own clock gate.
   * - ``read_aligner``
     - ``clk_datapath``
     - Selects the source buffer and rotates the four banks' read data into lane order.
   * - ``partition_lane``
     - ``clk_datapath``
     - One per lane (``LANES`` = 4). Picks the depth character and classifies it.
   * - ``write_compactor``
     - ``clk_datapath``
     - Class counters, class pointers, the crossbar from the lanes into the eight banks with a write
       queue per bank, pivot capture for the continuing child, and the tap of finished records.
   * - ``pointer_loader``
     - ``clk_loader``
     - Pointer bursts and the 64-entry pointer buffer.
   * - ``refetch_unit``
     - ``clk_fetch``
     - The fetch unit. A 48-entry table of outstanding string reads, one AXI ID per entry, serving
       both the load and refetch passes.
   * - ``axi_master``
     - ``clk_memory``
     - AR, R, AW, W and B channels with registered port boundaries.
   * - ``writeback``
     - ``clk_memory``
     - 32-entry finished-pointer queue, beat formation, at most 64 writes outstanding, and the count
       of written pointers.
   * - ``mbist``
     - ``clk_bist``
     - March C- on all nine macros.
   * - ``control_registers``, ``ahb_slave``
     - ``hclk``
     - Registers, interrupt, and every crossing between ``hclk`` and ``clk`` (``sync_bit``,
       ``pulse_sync``, ``handshake``, ``reset_sync``).

Partition pass
--------------

Pivot
~~~~~

The pivot is the median of the depth characters of three records, at the indices first, middle and
last. The three must lie in three different banks so that they can be read in one cycle.

- first = base.
- last = base + count - 1, except base + count - 2 when count mod 4 is 1, because base + count - 1
  would then share the bank of first.
- middle = base + count / 2, plus one when that index shares a bank with first or last.

With b the bank of first, the rule gives these banks for count 3 and above.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - count
     - last
     - middle, k even
     - middle, k odd
   * - 4k
     - b + 3
     - b + 1 (moved from b)
     - b + 2
   * - 4k + 1
     - b + 3
     - b + 1 (moved from b)
     - b + 2
   * - 4k + 2
     - b + 1
     - b + 2 (moved from b + 1)
     - b + 3
   * - 4k + 3
     - b + 2
     - b + 1
     - b + 3

Banks are taken mod 4. The middle index moves exactly when count mod 8 is 0, 1 or 2 and count is 8 or
more, and the moved index stays between first and last. A subarray of two records uses its two
records only. Its middle and last indices are both base + 1, so the median of the characters a, b and
b is b, and the pivot is the character of the second record. Either class then holds one record,
unless the two characters are equal.

The pivot characters come from one of three places. For the child that a pass continues with, the
child's counts and pivot indices are known after the count sweep, so the compactor captures the three
characters as it writes those records in the distribute sweep. For a refetched subarray they are taken
from the refetch writes. Only a popped descriptor without the stale bit reads its pivot records from
its buffer, and it reads them after the last write of the previous pass.

Sweeps
~~~~~~

A sweep is a pipeline of five stages: bank address, SRAM read, alignment into the lane registers,
character select and classification, and compactor write into a bank write queue. A group is the four records at
base + 4g to base + 4g + 3, and the last group of a subarray holds count mod 4 records when that is
not zero. A sweep over count records takes count / 4 cycles, rounded up, without stalls.

The count sweep gives the class sizes n_lt, n_eq and n_gt. The class pointers then start at base
(less), base + n_lt (equal) and base + n_lt + n_eq (greater). In the distribute sweep every record of
a class is written to the next free index of its class in the other buffer, in input order within the
class. Each class therefore lands in consecutive records, and no record is moved twice. The three
pointers advance by the lanes' class counts in one cycle, because the next group's bank addresses and
rows come from them.

Write queues
~~~~~~~~~~~~

The writes of one class in one group go to consecutive indices and so to different banks, but the
three classes can write one bank in the same cycle. Each bank of the target buffer therefore has a
write queue of three entries behind the crossbar, and each queue writes one record a cycle into its
bank.

A group whose writes do not fit into the queues, or which carries a finished record while
``fin_ready`` is low, is refused. The class pointers then stay where they are, the groups behind it in
the pipeline are discarded, and the sequencer reissues the sweep from the refused group, which reaches
the compactor again five cycles later. A pass ends when its queues have drained.

A record is finished when its class has one record, or when its class is the equal class and the
pivot character is 0, the terminator. A finished record is not written
into the target buffer. The compactor presents it to the writeback queue instead (``fin_valid``,
``fin_index``, ``fin_pointer``), with its final index, which is the index its class pointer gives it.

Turnaround
~~~~~~~~~~

From a pass's last write into a bank to the next subarray's first classification takes at most 6
cycles, when no bank or stack conflict intervenes. The sequencer keeps the next descriptor in a
register, so a pop costs no stack read on this path. The worst case is a popped subarray that reads
its pivot records, and its first group is addressed in the cycle directly after the pivot records.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - Last write of the previous pass enters its bank
   * - 1
     - Pivot record addresses
   * - 2
     - Pivot records read, first group addressed
   * - 3
     - Pivot records registered, first group read
   * - 4
     - Pivot characters selected and their median into the pivot register, first group's records registered
   * - 5
     - First classification

The schedule leaves one cycle of slack against the 6-cycle limit, so no stage may be added to it.

Children and the stack
----------------------

After the count sweep the sequencer knows the three children.

- The less and greater classes keep the depth.
- The equal class goes to depth + 1. It is finished instead when the pivot character is 0, the
  terminator. The character at depth 2^24 - 1 always reads as 0, because the length field stays all
  ones until the terminator is known, so strings equal over their first 2^24 - 1 bytes end as equal.
- An equal child whose new depth is a multiple of 8 carries the stale bit.
- A class of one record is finished, and an empty class is dropped.

The pass continues with the unfinished child of the smallest count and pushes the others, the larger
first. Between children of equal count the RTL prefers less, then equal, then greater, but the order
is free and only the cycle count depends on it. The stack is one ``sram_32x46`` macro of
32 descriptors behind the registered top entry.

Bound
~~~~~

Let a pass over n records leave j unfinished children on the stack besides the one it continues with,
so j is 0, 1 or 2. While that pass's own entries on the stack number j, the subarray being processed
lies inside a region of at most n / (j + 1) records. With two pushed, the region is the smallest of
three children, at most n / 3. With one pushed, it is the smaller of two children, or the middle of
three once the smallest is done, and either holds at most n / 2. With none, it is at most n.

Every descriptor on the stack was pushed by a pass on the path from the whole batch to the subarray
being processed, and each such pass's region contains the next one. With s descriptors on the stack
and a current subarray of m records,

    m <= N / ((j_1 + 1) (j_2 + 1) ... ), with j_1 + j_2 + ... = s.

The stack is deepest just after a push, when m is an unfinished child of at least 2 records, so the
product is at most N / 2. A pass that pushes two descriptors divides the bound by 3, about 1.73 for
each descriptor, while a pass that pushes one divides it by 2, so the most descriptors fit when
passes push two. For N = 1,024 the product is at most 512. Five passes that push two and one that
pushes one give 3^5 x 2 = 486 and 11 descriptors, while 12 descriptors would need a product of at
least 3^6 = 729. The stack therefore never holds more than 11 descriptors for 1,024 strings, well
within 32. A batch built to split into three equal classes at every pass (972 records
into 324, 108, 36, 12 and 4) reaches the bound.

Refetch
-------

A stale subarray is refetched before its pass. For each record the fetch unit reads the 8 bytes at
pointer + depth, writes the record with its new prefix and length into the other buffer at the same
index, and the descriptor's buffer bit flips and its stale bit clears. A record whose length is
already known needs no read, because every character from depth on is 0, and it is rewritten with a
zero prefix. The pass then takes its pivot characters from the refetch writes.

Every string read, in the load or a refetch, addresses the 32-byte block that holds its first byte.
Eight bytes that cross a 32-byte boundary take a two-beat burst. Eight bytes that would cross a 4 KB
boundary are read in two steps: first the last block of the page, then, only if those bytes hold no
terminator, one beat at the start of the next page. The engine thus never touches a page beyond the
one that holds a string's terminator. The two reads use the same table entry and AXI ID.

The table has 48 entries, each owning one AXI ID (0 to 47), so string data may return in any order
and interleaved between IDs. An entry is freed when its record is written.

Writeback
---------

The writeback queue holds 32 pointers. Pointers that arrive in the same cycle and fall in one 32-byte
block of the output array are placed together and leave the queue as one beat, a single-beat write
with ID 49 whose strobes mark the entries. At most 64 writes are outstanding. ``fin_ready`` falls
while fewer than 12 entries are free, and the compactor stalls its distribute sweep while it is low.
At most 8 pointers can arrive after ``fin_ready`` falls, so no pointer is ever dropped.

``wb_done_count`` counts the pointers whose write has its B response. The batch ends when
``wb_done_count`` equals N and the AXI master is idle, with no transfer outstanding or waiting.

Errors and abort
----------------

A configuration error (count above 1,024, or bit 2:0 of SRC or DST set) ends the batch at START
without any transfer, with CONFIG_ERROR.

An R response of SLVERR or DECERR on any beat sets READ_ERROR, and a B response of SLVERR or DECERR
sets WRITE_ERROR. The sequencer raises ``halt`` two ``clk`` cycles after the error response. No unit
forms a request while ``halt`` is set. Requests formed before it, at most three reads and three writes
besides those waiting at the port, are still issued, and every outstanding response is taken. Fetch
table entries waiting for a second read after a page end are dropped, and once the AXI master is
idle the batch ends with DONE and ERROR. The output array content is then undefined.

``hresetn`` alone, seen in ``clk``, aborts a batch. The sequencer raises ``halt`` one cycle after
``core_ahb_rst`` is asserted, with the same effect, and the core completes every outstanding AXI
transfer and returns to idle without DONE. A BIST run is not cut short, because it
makes no AXI transfer. It runs to its end and its result is dropped. Because the ``hclk`` copy of BUSY
resets to 1, START and BIST START are refused until the core is seen idle.

Clocks and crossings
--------------------

``clk`` runs at 1.0 GHz, the DFI clock of the chip's DDR5-8000 channels at 1:4, and clocks the core,
the AXI master, the SRAMs and BIST. ``hclk`` runs at 250 MHz from the fabric and clocks the AHB slave,
the registers and the interrupt. The two clocks are asynchronous. Every crossing passes through a wrapper:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Wrapper
     - Content
   * - START
     - ``handshake``
     - Configuration error flag, count, DST and SRC, hclk to clk
   * - BIST START
     - ``handshake``
     - INVERT, hclk to clk
   * - Batch end
     - ``handshake``
     - Write, read and configuration error causes, clk to hclk
   * - BIST end
     - ``handshake``
     - Nine FAIL bits, clk to hclk
   * - Batch and BIST busy
     - ``sync_bit``
     - Levels, clk to hclk, reset to 1
   * - Resets
     - ``reset_sync``
     - ``rst_n`` into ``clk`` and ``hclk``, ``hresetn`` into ``clk``

A ``handshake`` holds its data in the source domain from the request until the acknowledge returns,
so the data is stable for at least two destination edges before it is captured. Its held data has no
reset: it is loaded only at a launch, so a request already on its way when the source half is reset
still carries its own data. An event crosses as a toggle (``pulse_sync``), with one flop more on the
event path than on the reset path. Every register-to-register path between the domains is bounded
at 1.0 ns without clock latency, and the path of each event toggle into its synchronizer at 0.5 ns.
``rst_n`` is bounded at 1.0 ns from the pin, and at 0.5 ns into the ``hclk`` reset synchronizer. The
path from ``hresetn`` into the core's reset synchronizer has three core cycles from the ``hclk``
edge, of which the AHB input delay takes 2.2 ns. The derivations in Minimum lengths count these
bounds. The multicycle holds because no other
``clk`` register lies in the fan-out of ``hresetn``, so a late arrival can only delay the
synchronized reset by one cycle, and ``hresetn``'s minimum length covers that. The project's reset
path check shows this on the netlist.

Resets
------

Every flop but the held data of the four handshakes and the stages of ``reset_sync`` has a
synchronous, active-high reset, because the ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Net
     - Domain
     - Source and use
   * - ``core_rst``
     - ``clk``
     - ``rst_n`` through ``reset_sync``. Resets the core.
   * - ``core_ahb_rst``
     - ``clk``
     - ``hresetn`` through ``reset_sync``. Aborts a batch.
   * - ``core_xrst``
     - ``clk``
     - Either of the two. Resets the ``clk`` half of every crossing.
   * - ``ahb_rst``
     - ``hclk``
     - ``hresetn`` inverted, used directly. Resets the AHB slave and the registers.
   * - ``ahb_core_rst``
     - ``hclk``
     - ``rst_n`` through ``reset_sync``. Shown as STATUS.CORE_RESET.
   * - ``ahb_xrst``
     - ``hclk``
     - Either of the two. Resets the ``hclk`` half of every crossing.

``reset_sync`` has no reset of its own, so both assertion and release of a foreign reset take two
edges of the receiving clock. ``hresetn`` resets the AHB side directly, timed as an AHB input, because
the fabric releases it on an ``hclk`` edge and may start a transfer in the next cycle. The
synchronized core reset is ORed into every clock gate enable, so that gated logic sees clock edges
while it is reset. ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are ANDed with the raw
``rst_n``, so that they fall with the AXI link's reset before the synchronizer has asserted
``core_rst``.

``rst_n`` alone resets every flop in ``clk`` that has a reset, those behind clock gates included,
and through ``ahb_core_rst`` the ``hclk`` half of every crossing. A batch or BIST in progress ends without DONE
and without an interrupt, and a START or BIST START that was accepted but has not yet reached the core
is discarded. The AXI link is reset with ``rst_n``, so no outstanding transfer is awaited. The
registers keep their contents, status and pending bits included. STATUS.CORE_RESET reads 1 while
``ahb_core_rst`` is asserted, and both BUSY bits read 1 until the core's idle state has crossed into
``hclk``. START and BIST START get an ERROR response meanwhile, and every other access is served.
The ``hclk`` edges at which this refusal begins and ends are given in the strsort interface document,
section START around a core reset.

``hresetn`` alone resets every flop in ``hclk`` that has a reset, so every register reads 0 and
``irq`` is low, except the two BUSY bits, which read 1. Through ``core_ahb_rst`` it resets the ``clk`` half of every crossing,
and the sequencer aborts the batch as described in Errors and abort. A BIST in progress runs to its
end and its result is discarded, so BIST_STATUS.DONE stays 0.

When the two low periods overlap, the effects of both apply. ``hresetn`` clears the ``hclk`` halves
of the crossings at its first low edge, and the ``clk`` halves stay in reset until both ``core_rst``
and ``core_ahb_rst`` have been released.

In every case the level of a domain's reset masks the event outputs of the crossings into that domain,
and every event path is at least one flop longer than the path of the other domain's reset. No reset,
alone or with the other, therefore creates a START, BIST START, DONE or BIST DONE event.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - ``rst_n`` low at least
     - ``hresetn`` low at least
   * - ``rst_n`` alone
     - 16 ns (16 ``clk``, 4 ``hclk`` cycles)
     -
   * - ``hresetn`` alone
     -
     - 1 ``hclk`` cycle (low at one rising edge)
   * - Both, low periods overlapping
     - 4 ``clk`` cycles
     - 1 ``hclk`` cycle

The lengths count rising edges. Because the clocks are asynchronous, a synchronizer may need one edge
more than its depth to capture a change.

- Core flops. ``core_rst`` is asserted by the third ``clk`` edge after ``rst_n`` falls (one edge of
  capture uncertainty and two synchronizer flops). The root enable register samples it at the fourth
  edge, and the first gated edge is the fifth. ``core_rst`` is released no earlier than the second
  edge after ``rst_n`` rises, so ``rst_n`` must be low for at least 4 ``clk`` cycles. This holds for
  one level of gating with the enable register on the ungated trunk, and each further level whose
  enable register is itself on a gated clock adds one cycle.
- Crossings, ``rst_n`` alone. ``rst_n`` reaches the ``hclk`` reset synchronizer at most 0.5 ns after
  it changes at the pin, and the ``clk`` one no earlier than it changes there. ``ahb_core_rst`` is
  asserted by the third ``hclk`` edge after the fall has arrived, and the ``hclk`` halves are cleared
  at the fourth, at most 16.5 ns after the fall. A START, BIST START or acknowledge toggle that this
  clears reaches its ``clk`` synchronizer at most 0.5 ns later, by 17 ns. The ``clk`` halves leave reset at the second ``clk``
  edge after the rise and first sample the ``hclk`` side at the third, more than 2 ns after the rise,
  and they must see the cleared value. That needs more than 15 ns, and 16 ns leaves 1 ns of margin,
  less the clocks' uncertainties (0.12 ns on ``hclk``, 0.03 ns on ``clk``) and the clock skew between
  the registers of each domain. A shorter pulse can leave a START toggle
  set in ``hclk`` after the core half has been cleared, and the core then starts a false batch (an
  8 ns pulse does so in simulation).
- Crossings, ``hresetn`` alone. The ``hclk`` flops are reset at the first edge that sees ``hresetn``
  low, which changes at most 2.2 ns after an ``hclk`` edge at the registers. Sign-off times
  ``hresetn`` into the core's reset synchronizer within three ``clk`` cycles of that edge with both
  clocks starting at their ports, so it arrives by 3 ns plus the amount by which ``clk``'s insertion
  delay at the synchronizer exceeds ``hclk``'s at the registers. ``core_ahb_rst`` is asserted by the
  third ``clk`` edge after that and clears the ``clk`` halves at the fourth, by 7 ns plus that amount,
  and a batch-end, BIST-end or acknowledge toggle that this clears reaches its ``hclk`` synchronizer
  at most 0.5 ns later. The ``hclk`` halves leave reset no earlier than 8 ns after that edge, so one
  ``hclk`` cycle leaves 0.5 ns of margin, less the insertion difference, ``hclk``'s uncertainty of
  0.12 ns and the clock skew between the registers of each domain. On release 1.5's layout (run
  rel-8, with sign-off's extracted parasitics) the difference is 0.18 ns at SS and 0.12 ns at FF,
  which leaves about 0.20 ns at SS and 0.26 ns at FF before the skew. No limit bounds the
  difference: a tree with ``clk`` 0.38 ns later than ``hclk`` at these registers would leave none.
  ``hresetn`` then lasts at least 1.8 ns at the pin, and its rise takes the same path as its fall,
  0.19 ns at SS and 0.12 ns at FF on rel-8, so it is low at the synchronizer for more than one
  ``clk`` period, one ``clk`` edge captures it cleanly, and the abort always reaches the sequencer.
- Both. ``hresetn`` clears the ``hclk`` halves itself before the ``clk`` halves are released, so
  ``rst_n`` only has to cover the core flops.

After a reset ends, the AHB slave serves a transfer whose address phase is sampled at the first edge
that sees ``hresetn`` high, and ``rst_n`` never holds it in reset. With the core idle, BUSY falls at
the second to fourth ``hclk`` edge after ``hresetn`` ends, and, if an ``hclk`` edge saw ``rst_n`` low,
at the fourth or fifth after ``rst_n`` ends, because CORE_RESET is shown until the second or third
edge and the busy level takes two more. An ``rst_n`` low period that overlaps ``hresetn``'s can fall
between two ``hclk`` edges; CORE_RESET then stays 0, and BUSY still falls only after the core has
left reset, since the core's reset holds the busy level at 1 and the level reaches ``hclk`` through
its synchronizer.

Clock gating
------------

The ``clk`` root has five root clock gates beside it. The sequencer computes each enable one cycle
early (``root_enable_next``), and the top registers it on the ungated tree, ORed with
``core_rst``. The enable is therefore known a full cycle before the edge that it gates (section Clock
tree gives its timing).
A unit on a gated clock receives no command in a cycle whose edge is gated, and it holds its state
while gated.

.. list-table::
   :header-rows: 1
   :widths: 8 18 36 38

   * - Bit
     - Gated clock
     - Units
     - On
   * - 0
     - ``clk_datapath``
     - ``read_aligner``, ``partition_lane``, ``write_compactor``
     - During every sweep, pivot read and queue drain
   * - 1
     - ``clk_fetch``
     - ``refetch_unit``
     - During load and refetch, and until the AXI master is idle after a halt
   * - 2
     - ``clk_memory``
     - ``axi_master``, ``writeback``
     - From START to DONE, or from an abort until the AXI master is idle
   * - 3
     - ``clk_bist``
     - ``mbist``
     - While BIST runs
   * - 4
     - ``clk_loader``
     - ``pointer_loader``
     - From START to the end of the load, and until the AXI master is idle after a halt

Bit 4 is set in the states START, LOAD_START, LOAD, HALT_DRAIN and HALT_WAIT. START lets
``batch_start`` reach the loader, and the halt states let it drop a burst request that it raised in
the cycle of the halt, once the AXI master has taken it.

The sequencer's state register, its DONE pulse, the root enables, ``record_buffer`` and the ``clk``
half of the crossings run on the ungated ``clk``. The sequencer's other registers are clocked by a
gate of their own beside the sequencer, enabled by ``core_rst``, by ``cmd_start`` and
``cmd_bist_start``, and by any state other than IDLE, LOAD and REFETCH. This enable is
combinational, because ``cmd_start`` and ``cmd_bist_start`` are one-cycle pulses that cannot be
known a cycle early. In IDLE the gate opens only at the edge that takes START or BIST START.

In LOAD and REFETCH the sequencer waits for ``fetch_done``, and the gate opens only at an edge where
one of its registers can change.

- An event from outside: ``fetch_done``, an abort or AXI error, or an AXI read or write error.
- A command pulse still high: ``fetch_start``, ``batch_start`` or ``bist_go``.
- Work in flight: a pending push or stack refill, a stack access, a top entry whose pivot indices are
  still being formed, an issue mode other than none, a valid tag in the read pipeline, a replay, or
  a pivot load.

The three pivot snoop characters, which load on a fetch write in REFETCH, run on the ungated ``clk``.
The sweep tag, the read buffer select and the replay cursor load only with a read or a replay
request, and ``halt`` of an earlier batch is cleared in START, so that no register behind a gate
would change at an edge that the gate holds back.

Below the root gates, further gates are enabled only by the access or the data they clock.

- Each bank has its own gate, enabled by an access to it.
- The fetch table's entries are clocked in 12 groups of 4, each group enabled when one of its entries
  is allocated or takes the first beat of a two-beat or split read.
- The fetch unit's item queue has a gate for each of its 4 slots, enabled by a push at the tail.
- The fetch unit's allocation stage, completed record and reissue address share one gate, enabled by
  ``item_pop``, by ``complete_next`` and in the three states that form the reissue address.
- The pointer buffer's 16 rows are each enabled by a write to the row.
- The AXI port registers of AR, AW, W and R load only with a valid transfer, and the writeback
  queue's 8 groups of 4 entries and its beat and response registers only when written.

``core_rst`` is ORed into every enable, and ``scan_en`` drives the test enable of every clock gate,
so every flop shifts in scan shift.

Power loads
~~~~~~~~~~~

Three loads are defined for the power budget.

- Idle: no batch and both clocks running. All five root gates, the sequencer's data gate and every
  bank gate are off.
- Refetch-bound: lanes waiting on memory, as in a refetch. ``clk_fetch`` and ``clk_memory`` are on,
  and ``clk_datapath`` and ``clk_loader`` are off. Only the banks that a fetch reads or writes are
  clocked.
- Full: the average over the partition phase of the throughput batch. ``clk_datapath`` and
  ``clk_memory`` are on, ``clk_fetch`` and ``clk_loader`` are off, and in every sweep the four source
  banks are read and the target banks written.

The design holds 17,607 flops, counted in the RTL with Yosys (synthesis may change the count
slightly). The table gives those clocked in every cycle of each load, and those behind a gate of
their own that open only with an access or a transfer.

.. list-table::
   :header-rows: 1
   :widths: 34 12 11 11 11 21

   * - Flops
     - Clock
     - Idle
     - Refetch
     - Full
     - Gated further
   * - ``sequencer`` state, DONE and root enables, ``record_buffer``, ``clk`` half of the crossings,
       root enable registers
     - ``clk``
     - 101
     - 101
     - 101
     -
   * - ``sequencer`` data registers
     - data gate
     -
     -
     - 794
     - 794 in LOAD and REFETCH, at edges where one can change
   * - ``sequencer`` pivot snoop characters
     - ``clk``
     - 24
     - 24
     - 24
     -
   * - ``control_registers`` and ``ahb_slave``, ``hclk`` side
     - ``hclk``
     - 312
     - 312
     - 312
     -
   * - ``read_aligner``, 4 ``partition_lane``, ``write_compactor``
     - ``clk_datapath``
     -
     -
     - 3,049
     -
   * - ``pointer_loader``
     - ``clk_loader``
     -
     -
     -
     - 203 from START to the end of the load, 2,560 in 16 rows
   * - ``refetch_unit``
     - ``clk_fetch``
     -
     - 413
     -
     - 5,694 in 12 entry groups and the beat stage, 296 in 4 item slots, 227 on the event gate
   * - ``axi_master``
     - ``clk_memory``
     -
     - 31
     - 31
     - 1,028 port registers
   * - ``writeback``
     - ``clk_memory``
     -
     - 66
     - 66
     - 2,778 in queue groups and stages
   * - ``mbist``
     - ``clk_bist``
     -
     -
     -
     - 31 while BIST runs
   * - Every cycle
     -
     - 437
     - 947
     - 4,377
     -

Idle thus clocks 2% of the flops and the refetch-bound load 5%, against 25% at full load. The part
of ``refetch_unit`` that ``clk_fetch`` clocks in every cycle holds its command state and the record
being written. Its 48 table entries (5,424 payload flops) are clocked only by the group being
allocated or taking a first beat. By flop count alone the refetch-bound load clocks 22% of the flops
that full load clocks. The measured ratio decides.

Clock tree
----------

``clk`` enters at the north centre (x 136 um) and reaches about 17,300 registers and the nine
memory clock pins. The tree is built by the flow scripts in three parts: a trunk that the scripts
place, leaves that the tree builder clusters below each tap and each lower clock gate, and a memory
branch that joins the register tree once it is built. Every clock buffer and clock gate is LVT,
like the flops, so that the trunk, the gates and the leaves scale alike from SS to FF.

Trunk and taps
~~~~~~~~~~~~~~

A root buffer (BUFx16f) stands 3 um inside the core below the ``clk`` pin, and the five root gates
stand in a row beside it. Their enable registers stay near the sequencer that computes the
enables, on the ungated register tree with the other registers. The enable path from such a
register to its gate therefore starts at the registers' mean arrival, crosses about 150 um, and
ends at the gate's clock pin, about 300 ps earlier at SS, which leaves it about 500 ps of its
1,000 ps. The root buffer drives the root gates and one trunk for the ungated registers. Each trunk
runs from its gate (or from the root buffer) toward the centre of its branch's sinks, with a
BUFx16f repeater every 80 um, and ends in taps.

- A register tap (BUFx16f) at the centre of the branch's registers. The tree builder clusters the
  registers below it, 20 sinks at most within 60 um, with BUFx12 buffers.
- A gate tap (BUFx16f) for each group of the branch's lower clock gates, at most 50 um across. It
  drives the gates directly, and the tree builder builds each gate's own tree below it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Region
     - Branch
     - Registers on the tap
     - Lower clock gates
   * - Lanes, aligner and compactor between the banks
     - ``clk_datapath``
     - 3,305
     - none
   * - Sequencer and the core's ungated registers
     - ``clk`` (root buffer)
     - 176, the root gates' enable registers among them
     - the sequencer's data gate (749)
   * - Fetch unit
     - ``clk_fetch``
     - 408
     - 12 entry groups (440 each), 4 item slots (74 each), select, fill, event and beat
   * - Pointer loader
     - ``clk_loader``
     - 194
     - 16 rows (160 each)
   * - AXI master and writeback
     - ``clk_memory``
     - 176
     - AR, AW, R and W port registers, 8 queue groups, beat, group, input and response
   * - BIST
     - ``clk_bist``
     - 68
     - none

``hclk`` (306 registers on the west edge) is left to the tree builder.

Far pins and wires
~~~~~~~~~~~~~~~~~~

A leaf whose farthest register lies more than 60 um from its driver hands every register beyond 45
um to a split buffer beside the driver and a far buffer at the registers, so that the long wire
reaches no register clock pin. The split buffer then moves higher in the same branch, to a net that
the leaf's nearest clock gate (or its register tap, where no gate lies below the tap) reaches
through buffers alone, so that the far registers keep exactly the gates above them. Of those nets,
it takes the one whose driver's arrival, plus the delay from the leaf's driver to the far registers
as first built, comes nearest the mean of the registers on the leaf and its sibling leaves without
passing it, or the earliest where every one passes it. The split buffer stands beside the new net's
driver, a tenth of the way toward the far registers. These moves come before the matching and the
memory branch, and all of them are timed together once built. A group that is still early is then
trimmed by a weaker split buffer (BUFx6f down to BUFx2), one size a round for every group, and a
size that leaves a group further from its mean is taken back.

Every non-leaf clock net (the trunks, the taps' nets, the memory branch and the tree builder's upper
levels) is routed on M5 and M6 alone, and the clock tree stage estimates those nets with M5's RC for
vertical and M6's for horizontal wires. Leaf nets, which drive register or memory clock pins, are
routed on the signal layers and estimated as signal nets. Without the layer range the router ran
the memory branch's horizontal wires on M4 around the banks, and the memory clock pins came 17 to
26 ps later than the clock tree stage had estimated (run record tree-trace-1).

Matching
~~~~~~~~

Branches differ in depth, because a lower gate and its tree add about one buffer stage and the
builder's trees grow with their sink count. The ungated trunk, which has no root gate, takes three
repeaters more than its length asks, in that gate's place. Once the tree is built, each register tap and each lower gate is
a unit, and its mean register arrival at SS is compared with the latest unit's. A unit that lies
more than one and a half pad delays early moves to another net of its own branch that the branch
reaches through buffers alone, so that the unit keeps exactly the gates above it. The net must lie
above the leaves, outside the unit's own cone, and have a load within 60 um of the unit, and its
arrival there must make up the difference without passing it. The new wire is not in that estimate,
so every move is timed again and taken back where the unit ends further from the target than it
was, or more than 5 ps after it, since no pad can make up a late unit. A move that is taken back
is tried once more on an earlier net, with its first overshoot added to the estimate. Any rest is
made up with at most two BUFx2 pads in front of the unit, and a pad is taken out again where the
unit ends more than 10 ps after the target. No branch carries a longer delay chain. The tree builder moves every gate that drives a net of its list to the centre of
that net's sinks, so each gate tap is moved back to the centre of its gates first.

The datapath's register tap is left out of the matching and keeps its natural arrival, before the
target. Its registers launch the block's longest paths, the comparison from the read aligner into
registers behind the sequencer's data gate (``equal_final`` and the lanes' pivot registers among
them), while the paths into the datapath keep the most slack. The difference is useful skew for
those paths, and the spread counts it. On tree-8's clock tree stage the datapath's registers came
11.6 ps before the registers' mean at SS.

Memory branch
~~~~~~~~~~~~~

The eight bank gates (ICGx8DC) and the stack's clock pin are taken off ``clk`` before the tree is
built. After the matching, a memory tap at the centre of the bank row drives one BUFx12 for each
half row, each feeding four bank gates, and two BUFx12 at a third and two thirds of the way from
the tap to the stack. The stack has no gate, and the two buffers stand in for the bank gates'
stage. The branch joins the ungated tree above its leaves, at the net whose arrival puts the
memory clock pins nearest the planned offset from the registers' mean, through a split buffer
beside that net's driver and a run of trunk repeaters from there to the memory tap. The candidates
are the nets that the root buffer reaches through buffers alone, so no gate but a bank's own
stands above a memory clock pin. The eight whose driver's arrival comes nearest are each built and
timed, and the nearest that is not late is kept. A weaker split buffer (BUFx12 down to BUFx2) then
trims the arrival toward the offset. The split buffer's input is thus the only load that the branch
adds to a register net, and the registers keep the arrival that the matching gave them.

The memory clock pins are planned 15 ps after the registers' mean at SS. The offset was first set
at 30 ps from three paths measured on rel-3's clock tree stage, where the memory clocks came about
20 ps after the registers' mean, and then lowered on rel-4's routed database, read on correctly
extracted wires (runs/rel-4.rst): at 30 ps the bank inputs kept -1.4 ps of hold at FF, while the
paths into the banks kept 76.8 ps of setup at SS and the paths out of them 59.5 ps. Each
picosecond less at SS gives the hold side about 0.6 ps at FF and moves one picosecond of setup
from the paths into the banks to the paths out of them. The paths as first measured on rel-3:

- Into the banks (setup at SS, budget 915 ps): the write data leave the compactor's write queues in
  the centre gap and cross the crossbar to the far banks. The worst bank input kept only 2.5 ps
  (``wd_in[43]`` of bank b2). Every picosecond that the memories' clock comes later is added to
  this path.
- Out of the banks (setup at SS, budget 730 ps): the worst read path kept 92.6 ps.
- Into the banks at FF (hold, 63 ps): the paths from the write queues are long, and on rel-3 only 2
  of 9,059 hold buffers served a memory input. The offset grows the hold requirement by its FF
  value.

On-chip variation counts from the point where the two clock paths split. The write queues hang on
``clk_datapath``, which leaves at the root gate, while the memory branch leaves the ungated tree, so
the two clock paths share only the root buffer. With 5% on the rest, about 300 ps on each side at
SS and 180 ps at FF, a setup check between a write queue and a bank sees about 30 ps of variation,
and a hold check at FF about 18 ps. Sign-off applies the derates itself, so this variation is not in
the budgets of section Timing and comes out of the margins above. An offset planned at SS shrinks at
FF with the delays, to about 0.6 of its SS value (9 ps here), which is the hold side's extra
requirement.

The memory clock pins are not registers, so the spread of the register tree counts without them.

The global routing stage's estimate still puts the memory clock pins earlier after the registers
than the routed wires do: on tree-14 the bank clock pins came 12.0 to 12.2 ps later at FF routed
than in that estimate, and a write-data path into bank a0 that the stage's hold repair had left at
its 10 ps margin read +1.22 ps in sign-off. The cause is traced only in part (run records
tree-trace-1 and tree-17). The stage's repair therefore reads hold into the nine memories with a
hold uncertainty of 23 ps at their clock pins, the SDC's 8 ps and 15 ps more, and the stage takes
it off again before it writes its constraints, so that routing, the ECO stage and sign-off read the
SDC's figure. It costs hold buffers on memory inputs only (669 at the stage against 341 on the same
database, run record tree-17).

Figures
~~~~~~~

The aims for the tree are an insertion of at most 320 ps at SS, at most 50 ps between the earliest
and the latest register clock pin, the memory clock pins within 10 ps of their planned offset at
SS and at FF, every register clock pin at most 55 ps of slew at TT, and the port registers within
50 ps of the mean. No register may come later than the earliest plus 65 ps in sign-off's tables at
SS, and each branch's mean at the clock tree stage must lie within 5 ps of the routed figure, so
that the matching and the memory offset hold after routing. scripts/clock_report.tcl gives the
insertion and spread per branch without the SDC's derates (``CLOCK_ESTIMATE=placement`` for the
clock tree stage's own estimate), and scripts/clock_trace.tcl gives each stage of the memory branch
and of the late registers' paths.

Measured on the layout of release 1.5 (its rebuild rel-8r, which repeats the closing run rel-8 in
every figure that rel-8 recorded), in sign-off: ``clk`` insertion 296.0 ps mean at SS, from 268.8
to 345.2 ps (17,260 of the 17,300 registers within 65 ps of the earliest), 220.4 ps at TT and
178.1 ps at FF; the worst register clock pin 46.96 ps at TT; port registers within 19.2 ps of the
mean; hold +6.46 ps at FF and setup +5.31 ps at SS. The insertion meets its aim; the spread misses
it by 26 ps, and 40 registers come later than the earliest plus 65 ps, the memory BIST's and the
write compactor's class counts. With the SDC's derates (scripts/clock_trace.tcl) the bank clock
pins stand +24.2 to +32.5 ps after the registers' mean at SS and +16.8 to +23.9 ps at FF, and the
stack's +3.8 and +8.4 ps, against the 15 ps planned: banks b1 and b2 and all eight at FF meet the
offset's aim, six banks miss it at SS by up to 7.5 ps, and the stack misses it at SS by 1.2 ps. The
memory paths pass: hold into the memories +6.46 ps at FF, the block's worst hold. The branches'
routed means were not compared with the clock tree stage's estimate on release 1.5. On rel-6, the
closing run of release 1.4: insertion 334.1 ps at SS, 293.8 to 384.1 ps, slew 48.30 ps, hold
+6.04 ps, setup +5.30 ps, and the bank clock pins +32.4 to +39.9 ps after the registers' mean at
SS (run record rel-6).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``hclk`` 4.0 ns
   * - ``shift``
     - 1
     - 1
     - Both 10 ns

The design is full scan. The 16 chains (``scan_in``, ``scan_out``) are split by clock domain and
stitched by the flow after placement. ``scan_out`` is gated by ``test_mode``, so it is constant in
``func``. In the RTL ``scan_out`` is tied to 0.

Memories and BIST
-----------------

The nine macros are the eight banks (fakeram_256x128) and the descriptor stack (fakeram_32x46,
instance ``stack``). A 256 x 128 macro is 16.72 x 84 um and the stack 6.08 x 11.2 um. Every signal pin is on the left edge
on M4, at a pitch of 0.288 um, and the obstruction covers M1 to M4 only. Clock to output is 218 ps and
setup and hold are 50 ps. The Liberty view is typical only, so the macros are derated by 10% at every
corner. The behavioral model ORs a write into the old word, and nothing in the design or the testbench
may depend on that, or on the read data after a cycle without chip enable.

BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0), one operation a cycle,
on the eight banks in parallel and then on the stack. Read data is compared in the cycle after the
read. A run takes 10 x 256 + 10 x 32 = 2,880 cycles, and BIST_STATUS.DONE is set 2,880 to 2,930 ns
after the ``hclk`` edge that sampled the BIST START address phase. INVERT flips the
expected data so that every macro must report FAIL. BIST overwrites both buffers and the stack.

Floorplan
---------

The outline is a rectangle 1.4 wide by 1 tall at 52% starting utilization, counting cells and macros
over the core. The flow gives the die as the pin plan's outline, 272.033 by 194.303 um, and the core
as the sites and rows that fit 2 um inside it, so that a change of the synthesized area moves
neither.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Eight banks
     - 8 x 16.72 x 84 = 11,236 um2
   * - Stack
     - 6.08 x 11.2 = 68 um2
   * - Standard cells
     - 15,249 um2 for 124,664 cells, the synthesis of the frozen RTL at four lanes
   * - Core area at 52%
     - (15,249 + 11,304) / 0.52 = 51,063 um2 (50,962 um2 once snapped to rows and sites)
   * - Core at 1.4:1
     - 268.1 x 190.1 um, 704 rows of 0.27 um
   * - Die
     - 272.2 x 194.4 um = 52,913 um2, with a margin of about 2 um on every side of the core

The planned size is about 125,000 synthesized cells at four lanes, most of them the flop tables of the
fetch unit, the pointer buffer and the writeback queue. The statement of work's 50,000 placed
instances was its estimate before the first synthesis. The outline is fixed at RTL freeze, and the
specification's limit on the die area is 53,000 um2: the die does not grow to relieve routing or
memory.

The eight banks stand in one row along the south edge, buffer A in the west half and buffer B in the
east half, with 106 um of the core height above them. Each group is mirrored so that its pins face the
center, A in MY and B in R0. Bank a3 and bank b0 then face the center directly, and the other six banks
each face the back of a neighbour across a channel.

The channels carry the pin escapes and are blocked for placement up to the top of the bank row. A
bank has 267 signal pins, and each pin leaves its edge on M4 and turns onto a vertical track of M5
or M7 in the channel beside it. With 20.8 M5 and 15.6 M7 tracks per um, one track per pin takes
267 / 36.5 = 7.3 um, so each channel is 7.34 um wide (136 sites). M5 to M7 also cross over the banks,
and the 1,312 M6 tracks over each bank's height remain for the crossbar. The row takes
8 x 16.72 + 6 x 7.34 = 178 um of the 268 um core width, and leaves a center gap of about 90 um
between the two groups.

The read aligner, the lanes and the write compactor fill that center gap and the band just above the
banks. The stack stands in the center gap at the south edge, beside the sequencer. The AXI port
registers, the fetch unit, the pointer loader and the writeback lie along the north edge. The AHB
slave, the registers, the crossings and the BIST controller lie along the west edge, while the BIST
multiplexers sit in the bank wrappers.

Every signal pin has a fixed place, given by the pin plan (flow/pin_plan.toml) and kept from release
to release. Each group is one run of pins in bit order, on the tracks of its layer, and stands
opposite the logic that it serves. The logic's places were read from the placed databases of full-2,
full-3, full-5, full-6, rel-1 and rel-2, in which the placer had set the pins freely. Across those
six runs the pointer loader's cells centred at x 37 to 39 um, the refetch unit's at 124 to 128 um,
the writeback's at 207 to 211 um, and the control registers' at y 107 to 117 um on the west side.

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 54

   * - Group
     - Pins
     - Place (um)
     - Logic opposite
   * - R
     - 267
     - north, x 6.0 to 82.6
     - The R port registers, whose words load the pointer loader and buffer A in the west half, and
       go on to the refetch unit
   * - ``rst_n``
     - 1
     - north, x 90.0
     - The core reset synchronizer
   * - AR
     - 61
     - north, x 112.0 to 129.3
     - Requests of the pointer loader and the refetch unit, between the two
   * - ``clk``
     - 1
     - north, x 136.0
     - The clock root, with no other pin within 4 um
   * - AW and B
     - 71
     - north, x 140.0 to 162.6
     - The writeback's address side, between the clock root and W
   * - W
     - 291
     - north, x 166.0 to 249.5
     - The writeback queue in the east half
   * - Test
     - 34
     - west, y 88.0 to 100.7
     - The ends of the scan chains, which run in bands up from the bank row
   * - ``hclk``, ``hresetn``
     - 2
     - west, y 102.0 and 103.0
     - The AHB side's clock root and reset
   * - AHB
     - 86
     - west, y 104.6 to 137.2
     - The AHB slave and the control registers
   * - ``irq``
     - 1
     - west, y 138.5
     - The interrupt register

The AXI pins stand 0.288 um apart (six M5 tracks), so that the 692 north pins spread over 244 um of the
268 um core width and the port registers spread along the edge instead of packing at it. The west pins stand
0.384 um apart (eight M4 tracks), and all of them stay above the bank row, whose obstructions cover M1
to M4. The plan holds the outline of 272.033 x 194.303 um that it was made for.

Signals use M1 to M7. The ``clk`` root is at the north center, with the root gates beside it, and the
SRAM clock pins hang on the register tree (section Clock tree).

Power grid
----------

The bumps lie on a 50 um pitch over the block, with VDD and VSS in a checkerboard. About
230 / 50 x 165 / 50, or 15, bump sites fall over the core, seven or eight of each net. The grid is
one mesh from the rails to the bumps.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails along the rows, VDD and VSS alternating every 0.27 um
   * - M5
     - 0.12 um
     - 5.4 um
     - Vertical straps from the rails upward. They cross every macro's M4 supply pins, which run
       across the full macro width every 0.768 um, and connect to them.
   * - M6
     - 0.288 um
     - 5.4 um
     - Horizontal straps
   * - M7
     - 0.544 um
     - 10.8 um
     - Vertical straps
   * - M8, M9
     - 1.6 um
     - 25 um
     - Mesh under the bumps. The M9 straps are the block's supply pins.

The M8 and M9 pitch of a VDD and VSS pair is half the bump pitch, so every bump of either net lies
within 12.5 um of a strap of its own net in both directions. The macros keep a 2 um halo to the grid.
Sign-off feeds each net over its M9 pins.

Budgets
-------

Throughput
~~~~~~~~~~

The target is 24,000 cycles for 1,024 strings with random, distinct 8-byte prefixes, four lanes and a
memory latency of 200 cycles, counted from the write of START to the rise of ``irq``.

The reference model replays the sort of such a batch against a cycle estimate of each phase.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Phase
     - Cycles
     - Content
   * - Load
     - 4,850
     - 1,024 string reads with 48 outstanding at 200 cycles would take 4,270 cycles. The 64-entry
       pointer buffer lets a full burst issue only while at most 32 pointers are buffered or in
       flight, so the table waits for pointers in most rounds.
   * - Sweeps
     - 5,544
     - Count and distribute sweeps of 729 passes, count / 4 cycles each, rounded up
   * - Turnaround
     - 4,374
     - 6 cycles per pass
   * - Write queues
     - 118
     - Stalls and drains of the bank write queues
   * - Drain
     - 201
     - From the end of the last pass to the last B response
   * - Total
     - 15,087
     - 63% of the target

These figures are estimates. The write queue figure differs from the RTL in two ways. The model lets
a group that does not fit wait one cycle, while the RTL replays it five cycles later, and the model
also queues finished records, which the RTL sends to writeback only. The crossings of START and of the
interrupt between ``hclk`` and ``clk`` add a few tens of cycles, which the estimate leaves out. The
same model gives at most 6 stacked descriptors for this batch, against the bound of 11.

Timing
~~~~~~

Setup closes at SS (0.63 V, 100 C) and hold at FF, both with 5% on-chip variation on cells and nets
and the 10% macro derate. The setup uncertainty is 30 ps on ``clk`` and 120 ps on ``hclk``, and the
hold uncertainty 8 ps on both.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Budget
     - Derivation
   * - ``clk`` register to register
     - 970 ps
     - 1,000 - 30
   * - SRAM read into the lane's record register
     - 730 ps
     - 970 - 240 (218 ps clock to output x 1.1), for the buffer and rotate select only, because
       the lane selects the depth character from its registered record in the classification stage
   * - Into an SRAM input
     - 915 ps
     - 970 - 55 (50 ps setup x 1.1)
   * - SRAM input hold at FF
     - 63 ps
     - 55 + 8, on 1,157 macro inputs (8 x 138 + 53)
   * - AXI input, pin to register
     - 520 ps
     - 1,000 - 450 - 30
   * - AXI output, register to pin
     - 520 ps
     - 1,000 - 450 - 30
   * - AHB input or output, ``hresetn``
     - 1,680 ps
     - 4,000 - 2,200 - 120
   * - Scan ports in ``shift``
     - 5,880 ps
     - 10,000 - 4,000 - 120, the ``hclk`` chains being the tighter
   * - Crossings, ``rst_n``
     - 1,000 ps
     - Maximum delay without clock latency

The AXI port budgets count from the mean clock arrival at the registers, so the insertion delay,
expected at about 320 to 330 ps at SS with the tree of section Clock tree (325.0 ps mean on rel-5,
the closing run of release 1.3), is not taken from them. The AXI port registers stay on the balanced register tree
and never sit behind a bank gate, and their distance from the mean arrival is held by sign-off's
clock check. Every input is driven by BUFx4_ASAP7_75t_L, and the output loads are 3 fF on AXI, 10 fF
on AHB and ``irq``, and 5 fF on the scan ports. The class pointer update and the root gate enables
each close in one cycle. The enables of the sequencer's data gate and of the fetch unit's slot and
event gates are combinational, and each closes against the clock at its gate, which arrives ahead of
the registers below it.

Power
~~~~~

Full load is the average standard-cell power over the partition phase of the throughput batch, which
is lower than the distribute peak and so the harder reference. Idle must stay at or below 15% of it
and refetch-bound load at or below 45%. The ratios compare standard-cell power only, because the macro
power figures are estimates.

The bench takes each window from what it sees at the ports. The partition phase runs from the last
read beat of the load of the throughput batch to the rise of ``irq``. The idle window is the 500
``hclk`` cycles after reset, before the first START, and the refetch-bound window is the longest
stretch of string reads in flight after the load of a batch that refetches. The power-ratio check
confirms from the engine's state that the partition window holds every pass of the batch, that the
sequencer is idle with its data gate and every root and bank gate off in the idle window, and that it
is in a refetch with the datapath and loader gates off in the refetch-bound window (Scripts, section
Power ratio).

Power is taken at sign-off's power corner (TT) on the routed netlist with its extracted parasitics.
Memory power is the power of the fakeram views plus the fixed addition on each bank that sign-off
makes (macro-power: memory power for the drop analysis). The views are typical only, so memory power
is an estimate. On the closing run rel-2, idle power is 6.9% and refetch-bound power 34.8% of the
partition phase.

.. table generated by scripts/power_ratio.py (make power-ratio POWER_RUN=rel-2) on rel-2

.. list-table:: Power of rel-2 at TT
   :header-rows: 1
   :widths: 16 18 30 9 9 9 9

   * - Load
     - Bench run and window (ns)
     - How the window was found
     - Standard cells (mW)
     - Memory, estimate (mW)
     - Total (mW)
     - Ratio to full load (limit)
   * - Idle
     - ``+test=workload``, before ``workload_random``, 47 to 2046
     - 500 ``hclk`` cycles after reset, before START. The monitor sees the sequencer idle with its data gate off, and every root and bank gate off.
     - 0.998
     - 9.290
     - 10.288
     - 6.9% (15%)
   * - Full (partition phase)
     - ``+test=workload``, ``workload_random``, 7089 to 16206
     - Last R beat of the load to the rise of ``irq``. The monitor sees every pass inside it and no state other than ``LOAD``, ``PASS``, ``FINISH`` and ``IDLE``.
     - 14.538
     - 18.149
     - 32.687
     - reference
   * - Distribute sweep, 160 cycles (sign-off's power and IR window)
     - ``+test=workload``, ``workload_random``, 7409 to 7569
     - 320 to 480 ``clk`` cycles after the last R beat of the load. The monitor places it in the first distribute sweep, with all eight banks accessed.
     - 18.310
     - 30.726
     - 49.036
     - 125.9% (no limit)
   * - Refetch-bound
     - ``+test=workload``, ``workload_refetch``, 37319 to 38169
     - Longest stretch of string reads in flight after the load. The monitor sees ``REFETCH``, with the datapath and loader gates off and the fetch and memory gates on.
     - 5.053
     - 10.283
     - 15.336
     - 34.8% (45%)

IR drop
~~~~~~~

The limit is 3% of the supply per rail at 1.25 times full-load power. Static drop scales with current,
so at the measured full load the limit is 3% / 1.25 = 2.4%, which is 16.8 mV at the typical corner's
0.7 V. The bumps sit over the block, so the whole limit belongs to its own grid. Sign-off's power and
IR window is the first pass's distribute sweep, where all eight banks are active, the peak. The
bench places it 320 to 480 cycles after the last read beat of the load, and the power-ratio check
confirms from the sequencer's state that these 160 cycles lie inside that sweep and that each of the
eight banks is accessed in them. The analysis takes an accessed bank at 3.5 mW, a deselected bank at
0.3 mW and the stack at 1 mW. In the window the macros thus draw 8 x 3.5 + 1 = 29 mW, about 41 mA at
0.7 V, all in the south row. These macro figures are estimates.

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

About 125,000 synthesized cells are planned with four lanes (the statement of work estimated 50,000
placed instances), and ``LANES`` is set from the first synthesis (2 to 4 are accepted). LVT is the main threshold voltage, RVT is used for leakage, and SLVT
for the critical paths only, on at most 28% of the cells.

Synthesis, placement and the repairs before detailed routing use LVT and RVT only. The last setup
and hold misses are repaired on the routed database by the ECO stage, on wires extracted as
sign-off extracts them. Cells on a path under the setup target go to SLVT, and cells on a path under
the hold target, the launching flop included, go one threshold slower where the setup slack through
them allows it. A cell and its twins of the other threshold voltages share their footprint and pin
shapes, so the swaps move no cell and change no wire. The targets are 5 ps of setup slack and 6 ps
of hold slack.
