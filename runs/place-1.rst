place-1: first placement of the whole engine
============================================

Run of ``make place report image THREADS=8`` on the RTL of commit a347641 with the flow of commit
40a3bb1, through global and detailed placement, timed at the slow corner with ideal clocks, 30 ps
setup uncertainty, 5% OCV and 10% on the SRAM macros.

Result
------

Synthesis gave 132,547 cells and 26,679 um2, of which 11,304 um2 are the nine macros. The plan
expected about 50,000 cells. The flops account for most of the difference: 17,040 flops, most of
them in the fetch table (48 entries), the pointer buffer (64 entries) and the writeback queue (32
entries), each with its enable multiplexer, and every flop is a scan flop. ``LANES`` moves little
of this, because the lanes and the compactor hold about 3,000 flops, so it stays at 4.

The core was sized at 52% from the synthesized area (51,666 um2) and placement ended at 55%. Setup
missed by 159 ps::

    worst slack max -158.6
    tns max -270164.7
    u_refetch_unit.entry_partial[1330]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  946.82 1105.38 -158.56 (VIOLATED)
    worst slack min 1.9
    cells LVT  27082   21.0%
    cells RVT 101775   79.0%

The worst path starts at ``beat_offset`` in the fetch unit and runs through the byte select of the
R beat, the terminator search and the 48-way entry select into the table. Only one other group was
negative, a lane's character register at -51 ps.

Fix
---

The fetch unit now registers the byte select, terminator result and entry select ahead of the table
write, and the writeback's queue head is one-hot. Both changes are in the commit that follows this
run, and place-2 measures them.

.. image:: place-1.png
   :width: 600

The picture shows buffer A's banks in the south-west, buffer B's in the south-east, the stack at the
centre of the south edge and the routing channels between the banks.
