place-2: placement after the fetch-table and BIST pipelining
============================================================

Run of ``make place report image THREADS=8`` on the working tree that became commit fc7aa82, except
that rtl/mbist.sv was read before its last edit (the committed two-stage comparison differs from the
one synthesized here only inside the BIST controller), through global and detailed placement, timed at the slow corner with ideal clocks, 30 ps setup uncertainty, 5% OCV and
10% on the SRAM macros.

Cause and fix
-------------

place-1 missed setup by 159 ps in the fetch table, whose R-beat byte select, terminator search and
48-way entry select ran in one cycle. The select is now registered ahead of the table write, the
allocation writes one cycle later from a gated copy, the writeback queue head is one-hot, and the
BIST read-data comparison is split into two stages. The extra R-beat cycle moves the throughput
workload from 14,089 to 14,093 cycles.

Result
------

::

    worst slack max -30.9
    tns max -1549.5
    compactor_write_data[137]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  926.07  956.92  -30.86 (VIOLATED)
    gen_lane[1].u_partition_lane.character[4]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)  940.68  968.14  -27.46 (VIOLATED)
    worst slack min 2.1
    Design area 27554 um^2 54% utilization.
    cells LVT  22259   18.9%
    cells RVT  95704   81.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Synthesized cells
     - 132,547
     - 123,467
   * - Setup WNS at SS (ps)
     - -158.6
     - -30.9
   * - Setup TNS (ps)
     - -270,165
     - -1,550
   * - Failing endpoint groups
     - fetch table (2,560 endpoints), one lane
     - compactor write data, lane characters, pivot characters, one bank input
   * - Utilization after placement
     - 55%
     - 54%

The remaining misses are the SRAM read paths into the lanes' character registers and the pivot
character registers (240 ps of derated clock-to-output, then the aligner's rotation), and the
compactor's write data into the bank inputs. They are within the 50 ps that the placement bar
allows, and timing repair after the clock tree has not been run on them yet.

The die is 270.5 by 194.3 um (1.39 to 1), sized by the flow at 52% from the synthesized area.

Not checked
-----------

The scan enable net is not buffered: the flow's SDC holds ``scan_en`` at 0 by case analysis, and
the placer's repair then leaves the port's net alone, so the report shows slews of up to 79 ns on the
SE pins. That net needs a buffer tree before the clock tree stage. Hold was read with ideal clocks
only, the power grid was not analysed, and nothing was routed.

.. image:: place-2.png
   :width: 600
