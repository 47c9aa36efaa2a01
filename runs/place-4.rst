place-4: placement with the depth character off the SRAM read cycle
==================================================================

Run of ``make report`` and ``make check`` at 8 threads for placement on commit 252e6c7 with the
flow of the first full pass (the flow SDC with free test controls, chains fixed to the clock
domains, the core aspect setting at 0.710). It is the placement of run full-1. The die is 270.6 by
193.3 um (1.400 to 1), against 1.392 to 1 in place-3.

::

    worst slack max -41.7
    tns max -1132.1
    pivot_read_char[6]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)  933.07  974.78  -41.71 (VIOLATED)
    fin_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  925.48  965.40  -39.92 (VIOLATED)
    u_write_compactor.entry_record[513]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  947.18  966.36  -19.18 (VIOLATED)
    worst slack min -1.8
    Design area 27448 um^2 54% utilization.
    cells LVT  24140   20.6%
    cells RVT  92792   79.4%

The lanes now register the aligned record and the depth, and select the depth character in the
classification stage, so no lane register ends an SRAM read path. The lanes' 9 endpoints at
-50.7 ps in place-3 are gone, and setup at SS meets the placement bar of -50 ps with -41.7 ps.
The remaining misses are the pivot characters (the same select, for the three pivot records), the
finish flag of the fetch table and the compactor's entries.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - WNS (ps)
     - -50.7
     - -41.7
   * - TNS (ps)
     - -6,314
     - -1,132
   * - Synthesized cells
     - 122,217
     - 122,268
   * - Area (um2)
     - 27,494
     - 27,448

Timing is read with the functional SDC (test controls held low) on the global placement, before
the repair of slew, as in place-3. The slew misses listed there (up to 354 ps against 320 ps) lie
on nets that the repair after global placement buffers.

scripts/check_floorplan.py passed 48 of 50 checks. Chains 2 and 4 end on a flop whose data comes
from ``hclk`` (the BIST start toggle and the START handshake's data), because the stitching
script found such flops through timing paths and missed these two. It now reads the flop's
fan-in from the netlist, as the check does, and moves the last flop of the band that is not fed
from another clock to the chain's end. A first version moved only the foreign flop up the chain,
which left another flop of the same handshake at the end (a repeat of this placement, which was
stopped after placement, still failed chains 2 and 4). signoff --early passed lock, placement, constrained,
exceptions and sdc; the scan-in crossings of place-3 are gone, now that each chain's ports are
given against its own clock.
