power-3: the sequencer's data gate in LOAD and REFETCH
======================================================

Power-2's third attempt, the RTL clock gating with the smaller clock tree, measured 6.8% idle and
45.5% refetch-bound at the clock tree stage, against limits of 15% and 45% (runs/power-2.rst). Both
patches are now in the design (commit d4a3605), and this record gives the change that took the
refetch-bound load under its limit, measured at the clock tree stage of the closing run rel-2.

Cause
-----

The combined attempt's refetch-bound window was split by the clock net at each register's clock pin
and by the name of each clock tree buffer. The split used ``report_power -instances`` on the same
netlist, parasitics and activity as the power-ratio run, summed by a scratch script that is not kept
in the repository. The instances sum to the window's standard-cell total.

.. list-table::
   :header-rows: 1

   * - Part, power-2 attempt 3 (mW)
     - Refetch-bound
     - Full load
   * - ``clk`` trunk and root gate branches
     - 1.486
     - 2.976
   * - sequencer data registers (777 flops on ``u_sequencer.data_clk``)
     - 0.993
     - 1.008
   * - their clock tree (45 buffers)
     - 0.495
     - 0.494
   * - repair and hold buffers
     - 0.798
     - 1.630
   * - other logic
     - 0.637
     - 2.457
   * - ``refetch_unit`` registers, gates and tree below ``clk_fetch``
     - 1.256
     - 0.016
   * - datapath registers on ``clk_datapath``
     - 0.009
     - 4.735
   * - the rest (AXI master, writeback, ungated and ``hclk`` registers, root gates)
     - 0.786
     - 0.877
   * - standard cells in all
     - 6.460
     - 14.193

The sequencer's data registers drew the same power in both loads, because their gate was on in every
state but IDLE. In a refetch they hold: the sequencer waits for ``fetch_done``, and its registers
change only on that event, on a halt, or while work from the last pass drains. Their 1.49 mW were
23% of the refetch-bound load and lift the ratio by about seven points.

Fix
---

The data gate is now on in LOAD and REFETCH only at an edge where one of its registers can change
(specification, section Clock gating): an outside event (``fetch_done``, a halt, an AXI error), a
command pulse still high, or work in flight from the last pass. The 24 flops of the pivot snoop
characters, which load on fetch writes in REFETCH, moved to the ungated ``clk``, and the replay
cursor loads only with a replay request. The change was reviewed before the run (design review G11
to G13), and the bench gained 13 halts in REFETCH for the review's finding G11.

.. list-table::
   :header-rows: 1

   * - Check on the changed RTL
     - Result
   * - ``make gating-check`` against the frozen RTL
     - ``20 passed, 0 failed``; in the review run the data gate is off at 45,536 of 62,099 edges
   * - the same, on a copy without ``fetch_done`` in the activity term
     - ``4 passed, 16 failed`` (``1 of 794 bits changed at an edge with the gate off``)
   * - the same, on a copy whose gate takes the halt in LOAD only
     - ``18 passed, 2 failed``, with the 13 new halts; ``20 passed`` without them
   * - CI on commit 1016965 (bench, coverage, mutants, fetch check, power windows, placement checks)
     - ``ci: 7 passed, 0 failed``; mutants 2 of 2, with the survivors known before

Result
------

``make stage-power STAGE_DB=4_cts.odb`` on rel-2's clock tree stage (commit 1016965) printed::

    PASS idle 7.0% of full load, the partition phase (limit 15%)
    PASS partial 35.1% of full load, the partition phase (limit 45%)

.. list-table::
   :header-rows: 1

   * - Clock tree stage, TT, estimated wires
     - Power-2 attempt 3
     - Rel-2
   * - Idle (mW)
     - 0.961
     - 0.996
   * - Full load, partition phase (mW)
     - 14.193
     - 14.222
   * - Refetch-bound (mW)
     - 6.460
     - 4.989
   * - Sequencer data registers and their tree, refetch-bound (mW)
     - 1.488
     - 0.002
   * - Idle ratio (limit 15%)
     - 6.8%
     - 7.0%
   * - Refetch-bound ratio (limit 45%)
     - 45.5%
     - 35.1%

Idle rose by 0.035 mW, about what the snoop characters on ``clk`` cost. The routed figures are in
runs/rel-2.rst.
