strsort interface
=================

strsort is seen from outside through an AXI4 master on ``clk``, which reads the pointer array and the
strings and writes the sorted pointers, an AHB-Lite slave and the ``irq`` output on ``hclk``, which
carry the registers, and the test ports. Every AXI and AHB output is driven from a register, except
that ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are ANDed with the raw ``rst_n`` at
the port, because the AXI link is reset with ``rst_n``.

The batch, its error handling and the resets with their minimum lengths are specified in the
strsort specification. This
document gives what verification needs at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz. AXI, SRAMs and BIST run on it.
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous. It also resets the AXI link.
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, sampled on ``hclk`` as a synchronous reset.
   * - ``m_axi_arid``
     - out
     - 6
     - ``clk``
     - 0 to 47 for string reads, 48 for pointer bursts.
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - Read address, always 32-byte aligned.
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - 0 or 1 for string reads, 0 to 7 for pointer bursts.
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - Always 3'b101 (32 bytes).
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - Always INCR (2'b01).
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - Low while ``rst_n`` is low.
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_rid``
     - in
     - 6
     - ``clk``
     - Must be an ID with a read outstanding.
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     -
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - SLVERR or DECERR (bit 1 set) on any beat is a read error. OKAY and EXOKAY are taken alike.
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - Low in reset, high in every other cycle.
   * - ``m_axi_awid``
     - out
     - 6
     - ``clk``
     - Always 49.
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - 32-byte aligned block of the output array.
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - Always 0 (one beat).
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - Always 3'b101.
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - Always INCR.
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - Low while ``rst_n`` is low.
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_wdata``
     - out
     - 256
     - ``clk``
     - Four 8-byte entries. A written entry holds the pointer in bits 39:0 and zeros in 63:40.
   * - ``m_axi_wstrb``
     - out
     - 32
     - ``clk``
     - All eight strobes of an entry are set or clear together.
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - Always 1.
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - Low while ``rst_n`` is low.
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_bid``
     - in
     - 6
     - ``clk``
     - Expected 49. It is not checked.
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - SLVERR or DECERR is a write error.
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - Low in reset, high in every other cycle.
   * - ``s_ahb_hsel``
     - in
     - 1
     - ``hclk``
     -
   * - ``s_ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Bits 1:0 are ignored.
   * - ``s_ahb_htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ are served alike. IDLE and BUSY are ignored.
   * - ``s_ahb_hwrite``
     - in
     - 1
     - ``hclk``
     -
   * - ``s_ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Only 3'b010 (word) is served.
   * - ``s_ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Taken in the first data-phase cycle.
   * - ``s_ahb_hready``
     - in
     - 1
     - ``hclk``
     -
   * - ``s_ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     -
   * - ``s_ahb_hrdata``
     - out
     - 32
     - ``hclk``
     -
   * - ``s_ahb_hresp``
     - out
     - 1
     - ``hclk``
     -
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - DONE_PENDING and IRQ_ENABLE, registered. Level, active high.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 in scan shift.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 16
     - both
     - One input per chain. The chains are split by clock domain.
   * - ``scan_out``
     - out
     - 16
     - both
     - Gated by ``test_mode``, so constant 0 in functional operation.

AXI4 master
-----------

The engine makes three kinds of transfer. Each beat is 32 bytes, and every address is the 32-byte
block that holds the first byte wanted.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Transfer
     - ID
     - Beats
     - Address and data
   * - Pointer burst
     - 48
     - 1 to 8
     - Reads the pointer array. A burst ends at a 256-byte boundary or at the block that holds the
       last entry, so no burst crosses 4 KB. The first and last beats can carry up to 24 bytes
       outside the array, which are ignored. Only bits 39:0 of each entry are used.
   * - String read
     - 0 to 47
     - 1 or 2
     - Reads the 8 bytes at pointer + depth & ~7 of one string (pointer + 0 during the load). It
       takes two beats when the 8 bytes cross a 32-byte boundary. A read that would cross a 4 KB
       boundary first reads up to the boundary in one beat, and the bytes beyond it are read in a
       second transfer only if no terminator came first.
   * - Pointer write
     - 49
     - 1
     - Writes finished pointers at DST + 8 x final index. Pointers of one 32-byte block that finish
       in the same cycle share a beat, and the strobes mark the entries written.

Ordering and limits:

- At most 48 string reads are outstanding, each on an ID of its own, so their data can return in
  any order and interleaved between IDs. The two beats of a string read return in order, as AXI
  requires.
- Pointer bursts share ID 48 and return in order. A pointer is in flight from the AR handshake of
  its burst until the R beat that carries it. A burst is issued only while the pointer buffer has a
  free entry for each pointer in flight and each pointer of the new burst, and an entry stays taken
  until the fetch unit takes its pointer. At most 64 pointers are therefore in flight at any time.
- Writes share ID 49 and at most 64 are outstanding. Their B responses return in order. The engine
  needs no order between a write and any read, because it never reads what it writes in a batch.
- A pointer burst waiting to issue goes ahead of string reads.
- ``m_axi_rready`` and ``m_axi_bready`` are never held low outside reset.

Each output array entry is written exactly once per batch, so every 32-byte block receives at most
four writes, with disjoint strobes. The output array may be the pointer array itself, because every
pointer has been read before the first write is issued. It must not overlap any string byte.
String reads touch only 4 KB pages that hold some byte of the string, its terminator included.

AHB-Lite slave
--------------

Registers are 32 bits at word offsets of ``s_ahb_haddr``. A transfer is taken when ``s_ahb_hsel``,
``s_ahb_hready`` and ``s_ahb_htrans[1]`` are high. Reads and most writes complete with no wait state.
Writes to CONTROL and BIST_CONTROL take one wait state, because whether they are refused depends on
the write data. A read returns the value after every earlier write, including a write in the
immediately preceding transfer. A read sampled at an ``hclk`` edge returns the two BUSY bits and
CORE_RESET as they were before that edge and every other field as it is after it, so DONE and
DONE_PENDING are read one cycle before ``irq`` rises.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Data phase (``s_ahb_hreadyout``, ``s_ahb_hresp``) by cycle
   * - Read, or write to any offset other than CONTROL and BIST_CONTROL
     - (1, 0)
   * - Write to CONTROL or BIST_CONTROL, accepted
     - (0, 0), (1, 0)
   * - Write of START or BIST START, refused
     - (0, 0), (0, 1), (1, 1)
   * - Any transfer with ``s_ahb_hsize`` other than 3'b010
     - (0, 1), (1, 1)

A transfer with an ERROR response has no effect. Offsets 0x28 to 0xFFC read 0 and ignore writes,
with an OKAY response. Writes to STATUS and BIST_STATUS are ignored with OKAY.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - CONTROL
     - RW
     - Bit 0 START (write 1 to start a batch, reads 0), bit 1 IRQ_ENABLE.
   * - 0x04
     - STATUS
     - RO
     - Bit 0 BUSY, 1 DONE, 2 ERROR, 3 CORE_RESET, 4 CONFIG_ERROR, 5 READ_ERROR, 6 WRITE_ERROR.
   * - 0x08
     - IRQ_STATUS
     - W1C
     - Bit 0 DONE_PENDING.
   * - 0x0C
     - COUNT
     - RW
     - Bits 31:0, the number of strings.
   * - 0x10
     - SRC_LO
     - RW
     - Bits 31:0 of the pointer array address. Bits 2:0 must be 0.
   * - 0x14
     - SRC_HI
     - RW
     - Bits 7:0 are address bits 39:32.
   * - 0x18
     - DST_LO
     - RW
     - Bits 31:0 of the output array address. Bits 2:0 must be 0.
   * - 0x1C
     - DST_HI
     - RW
     - Bits 7:0 are address bits 39:32.
   * - 0x20
     - BIST_CONTROL
     - RW
     - Bit 0 START (write 1 to start BIST, reads 0), bit 1 INVERT.
   * - 0x24
     - BIST_STATUS
     - RO
     - Bit 0 BUSY, 1 DONE, 2 FAIL, bits 16:8 FAIL of each macro.

Bits not listed read 0. Every field resets to 0 with ``hresetn``, except STATUS.BUSY and
BIST_STATUS.BUSY, which reset to 1 and fall once the core is seen idle (BIST_STATUS.BUSY once BIST
is). ``rst_n`` alone changes no
stored field. Only the two BUSY bits and STATUS.CORE_RESET follow it.

.. list-table:: Fields
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Behaviour
   * - CONTROL.START
     - A write of 1 starts a batch with the configuration held at that moment. It is refused with
       an ERROR response while STATUS.BUSY or STATUS.CORE_RESET is set.
   * - CONTROL.IRQ_ENABLE
     - Written by every CONTROL write that is not refused.
   * - STATUS.BUSY
     - Set from an accepted START or BIST START until its completion has reached ``hclk``, while an
       abort completes, and after either reset until the core is seen idle.
   * - STATUS.DONE
     - Set when a batch ends, with or without an error. Cleared by an accepted START. Not set by
       BIST or by an abort. Set at most 8 ``hclk`` edges after the batch's last response, counted
       after an error from the later of that response and the 15th ``clk`` cycle after the error
       response, and at most 12 ``hclk`` edges after the edge that sampled the START address phase
       for a count of 0 or a configuration error. BUSY falls after DONE, at most 6 edges later.
   * - STATUS.ERROR
     - OR of the three cause bits.
   * - STATUS.CORE_RESET
     - ``rst_n`` as seen in ``hclk``, two or three ``hclk`` edges late on assertion and on release.
   * - STATUS.CONFIG_ERROR
     - At START, COUNT was above 1,024, or SRC_LO or DST_LO had a bit 2:0 set. Nothing is read or
       written, and the batch ends at once.
   * - STATUS.READ_ERROR, WRITE_ERROR
     - An R or B response was SLVERR or DECERR. Both can be set. The three cause bits are set when
       the batch ends and cleared by an accepted START.
   * - IRQ_STATUS.DONE_PENDING
     - Set when a batch ends. Cleared by writing 1. A batch end in the cycle of that write wins.
       An accepted START does not clear it.
   * - COUNT, SRC, DST
     - Written at any time, also while BUSY. The core takes them only at an accepted START.
       Bits 10:0 of COUNT give the count.
   * - BIST_CONTROL.START
     - A write of 1 runs March C- on all nine macros. Refused with an ERROR response while
       STATUS.BUSY or STATUS.CORE_RESET is set. It takes INVERT from the same write.
   * - BIST_CONTROL.INVERT
     - Flips the expected data, so that every macro must report FAIL. Written by every
       BIST_CONTROL write that is not refused.
   * - BIST_STATUS.BUSY
     - Set from an accepted BIST START until its completion has reached ``hclk``.
   * - BIST_STATUS.DONE, FAIL
     - Set when BIST completes, cleared by an accepted BIST START. FAIL bits 16:8 are the macros
       bank_a0 to bank_a3, bank_b0 to bank_b3 and stack, in that order. BIST raises no interrupt.

``irq`` follows DONE_PENDING and IRQ_ENABLE one ``hclk`` cycle later.

Programming a batch:

1. Write COUNT, SRC_LO, SRC_HI, DST_LO and DST_HI in any order.
2. Write CONTROL with START and, if wanted, IRQ_ENABLE.
3. Wait for ``irq`` or poll STATUS until DONE is set.
4. Read STATUS for the cause bits, and write 1 to IRQ_STATUS.

The output array then holds the pointers in ascending byte order of their strings. Strings compare
as unsigned bytes up to the terminator, a shorter string before any longer string that it begins.
Equal strings, and strings equal over their first 2^24 - 1 bytes, may appear in any order among
themselves. A count of 0 ends at once without any transfer. After an ERROR end the output array
content is undefined.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - START while BUSY (batch or BIST)
     - ERROR response, no effect. IRQ_ENABLE keeps its value.
   * - BIST START while a batch runs, or while BIST runs
     - ERROR response, no effect. INVERT keeps its value.
   * - START or BIST START while CORE_RESET is set
     - ERROR response, no effect.
   * - Two START writes in consecutive transfers
     - The second is refused, because BUSY is set from the cycle after the first write's data phase.
   * - COUNT, SRC or DST written while BUSY
     - Written, readable at once, used by the next START only.
   * - IRQ_STATUS write of 1 in the cycle a batch ends
     - DONE_PENDING stays set.
   * - Access in the first ``hclk`` cycle after ``hresetn`` rises
     - Served with zero wait states (a CONTROL or BIST_CONTROL write with its one). Registers read
       their reset values, BUSY 1 and CORE_RESET 0. START and BIST START get ERROR until BUSY falls,
       at the second to fourth ``hclk`` edge after the reset ends when the core is idle, and later
       while an aborted batch completes or a BIST finishes.
   * - Access in the first ``hclk`` cycle after ``rst_n`` alone rises
     - Served as above, with the register values kept, BUSY 1 and CORE_RESET 1. CORE_RESET falls at
       the second or third ``hclk`` edge and BUSY at the fourth or fifth. START and BIST START get
       ERROR as given in START around a core reset.
   * - Any access while ``hresetn`` is low
     - Not taken. ``s_ahb_hreadyout`` is high and ``s_ahb_hresp`` low.
   * - Access while ``rst_n`` alone is low
     - Served. Configuration writes take effect. START and BIST START get ERROR from the third
       ``hclk`` edge after the fall, as given in START around a core reset.
   * - ``hresetn`` alone during a batch
     - The core aborts. No request is formed after halt (strsort specification, section Errors and
       abort). The core completes every outstanding transfer and returns to idle without DONE or
       ``irq``. The output array content is undefined.
   * - ``hresetn`` low in the data phase of a START or BIST START write
     - The command is dropped, or it reaches the core and the batch is aborted at once without DONE
       (a BIST runs to its end and its result is dropped). Which one is free.
   * - ``hresetn`` alone during BIST
     - BIST runs to its end, and its result is dropped. BUSY stays set until then.
   * - ``rst_n`` during a batch or BIST
     - The batch or BIST is lost, without DONE or ``irq``. The AXI link is reset with it, so no
       response is awaited. A START accepted but not yet in the core is discarded.
   * - R error response on a pointer burst or a string read
     - READ_ERROR. No request is formed after halt (strsort specification, section Errors and
       abort). Every outstanding response is taken, then DONE with ERROR.
   * - B error response
     - WRITE_ERROR, with the same end as a read error.
   * - R data for an ID with no read outstanding
     - Not allowed. The outcome is undefined.
   * - Fetch table full (48 string reads outstanding)
     - No string read is issued until one completes. R is still taken in every cycle.
   * - Pointer buffer without room for a burst
     - The burst waits. R is still taken in every cycle.
   * - Writeback queue with fewer than 12 free entries
     - The distribute sweep stalls. No pointer is dropped.
   * - 64 writes outstanding
     - The next write waits for a B response.
   * - Several string reads ready in one cycle
     - Issued one per cycle, in an order that is free.
   * - Two pointer entries with the same string address
     - Sorted as equal strings, and their order is free.
   * - Pointer bits 63:40 not zero
     - Ignored.
   * - DST equal to SRC
     - Allowed. The sorted array replaces the pointer array.

START around a core reset
-------------------------

The response to START or BIST START follows ``rst_n`` through the same synchronizers as
STATUS.CORE_RESET and STATUS.BUSY. It is decided in the first data-phase cycle, from their state
after the ``hclk`` edge that sampled the address phase, so the BUSY and CORE_RESET bits of a STATUS
read sampled at that edge show the state one edge older. Edges are the rising ``hclk`` edges after
the change of ``rst_n``, and the first of them is number 1. The table holds for ``rst_n`` alone,
with the core idle after the reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge that samples the address phase
     - Response
   * - First or second after the fall
     - OKAY or ERROR. An accepted START clears DONE and the cause bits as usual, and the reset then
       discards it, so no batch or BIST runs and no DONE follows.
   * - Third after the fall up to the third after the rise
     - ERROR, with no effect.
   * - Fourth after the rise
     - OKAY or ERROR.
   * - Fifth after the rise and later
     - OKAY, and the batch or BIST starts.
