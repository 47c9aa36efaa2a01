power-2: three attempts at the idle and refetch-bound power ratios
==================================================================

The specification limits idle standard-cell power to 15% and refetch-bound power to 45% of full
load, the average over the partition phase. Full-3 with the threshold-voltage ECO measured 17.8%
and 54.6% (runs/power-1.rst), and the closing run rel-1 measures the same design again (runs/rel-1.rst).
This record holds three changes, each built through the clock tree stage and measured there. None
of them was routed or signed off, and none is in the design: each is kept as a patch against commit
b888cfe beside this record.

How the figures were made
-------------------------

Each attempt rebuilt the clock tree stage (``make cts``; the flow attempt reused full-6's placement,
whose content hashes matched) and was measured with ``make stage-power STAGE_DB=4_cts.odb``. That
target writes the stage's netlist and parasitics estimated from placement (clock wires on M5, as the
tree builder assumes) with scripts/stage_parasitics.tcl, then runs scripts/power_ratio.py on them,
at TT with the same bench windows as the routed measurement. The attempts ran the same two steps
from a scratch copy of the script at 3 or 4 threads, before the target was committed. The same
measurement of full-6's unchanged clock tree stage is the baseline: 18.1% and 55.2%, against 17.8%
and 54.6% on the routed full-3, so the stage reads about half a point high on both. A routed
estimate below adds each attempt's measured differences to the routed full-3 figures (2.684,
15.058 and 8.218 mW).

Attempt 1: clock tree power by flow changes
-------------------------------------------

Three changes to the tree, from power-1's proposals 1, 7 and 9:

* ``flow/delay_trim.tcl``: every stage of a delay chain except the last becomes
  BUFx2_ASAP7_75t_L, and stages are added or bypassed until the chain's slow-corner arrival is
  within half a stage of what it was (56 buffers swapped, 6 added).
* ``flow/cts_post.tcl``: a leaf buffer that drives registers only takes the smallest of BUFx4f and
  BUFx6f whose worst clock-pin slew at SS on estimated wires is at most 40 ps (363 BUFx4f and 401
  BUFx6f of 1,074 leaves). The limit sits well below the 60 ps at TT because one leaf of full-6
  read 33.9 ps estimated and 60.75 ps routed.
* ``flow/route.mk``: the tree builder inserts no dummy loads (323 in full-6).

Attempt 2: clock gating in the RTL
----------------------------------

Four changes from power-1's proposals 2 to 5, reviewed first as one change against the
specification and the RTL. The review found five faults of high severity in the proposal as
worded, each with its failing case, and the change was built with every required fix:

.. list-table::
   :header-rows: 1

   * - Part
     - Gate and enable as built
     - Review finding that shaped it
   * - Sequencer data registers (777 clock sinks)
     - ``u_sequencer.u_data_gate``, beside the sequencer: ``rst``, ``state != IDLE``,
       ``cmd_start`` or ``cmd_bist_start``, combinational
     - a registered enable misses the one-cycle START pulse; without ``cmd_bist_start`` a BIST with
       INVERT reads a stale ``bist_invert`` and passes every macro; without the core reset the gated
       registers keep power-up values
   * - Refetch unit item queue, 4 slots of 74 flops
     - one gate per slot: its push, or ``rst``
     - accepted as proposed, with the core reset added
   * - Pointer loader (194 flops)
     - a fifth root gate, ``clk_loader``, on with ``state_next`` in START, LOAD_START, LOAD,
       HALT_DRAIN and HALT_WAIT
     - on the load states alone, a halt raised as a pointer burst issues leaves ``ptr_ar_valid``
       high behind a closed gate, and the AXI master never goes idle
   * - Refetch unit event registers (227 flops)
     - ``u_event_gate``: ``item_pop``, ``complete_next``, the three reissue address states, or
       ``rst``
     - the allocation registers load on ``item_pop``, not on allocation, and the reissue address
       over three states; as proposed the first string of every load was read from a wrong address

Two more RTL changes came from the new hold check: the sweep tag and read buffer select now load only
with a read, and a halted batch's ``halt`` is cleared in START. The patch also changes the
specification's Clock gating, Power loads and Timing sections and adds the findings to the design
review.

The bench gained two checks (scripts/gating_check.py): the changed RTL in lockstep with the frozen
RTL, every output compared at every ``clk`` and ``hclk`` edge over all ten bench runs, and a hold
check bound into the three gated units, with the new gates held open, that fails when a register
behind a gate changes at an edge whose enable was low. They failed on a copy whose event gate
missed REISSUE_PAGE (``12 passed, 8 failed``) and on one whose loader gate followed the load states
only, where the bench itself then hung (``96 pointers in flight``). A new bench case raises a halt
as a pointer burst issues (14 aborts and 12 read errors).

.. list-table::
   :header-rows: 1

   * - Run on the changed copy
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - ``SIGNOFF PARTIAL``: design 14/14, bench 14/14, coverage 3/3, mutants 2/2 (96.7% and 95%);
       lock not applicable in a copy without the locked limits
   * - ``make fetch-check``, ``make power-windows`` (monitor widened to five root enables and the
       sequencer gate)
     - 15 passed; pass
   * - lockstep and hold check
     - 20 passed, 0 failed
   * - clock gating checks of the new enables at SS, estimated wires
     - data gate 250 ps, item slots 96 to 190 ps, loader 436 ps, event gate 18.6 ps
   * - hold at FF after the tree's repair
     - -42.3 ps: scan shift paths from ``clk_datapath`` flops into the 153 registers left on the
       ungated ``clk``, whose branch now arrives late; repair stopped short

One mutant survives that the frozen draw did not hold (``~tag_read.pivot`` in ``lane_load``): every
group loads that register again a cycle before it is read, so no port can show it. Not run on the
change: equivalence, gate-level simulation, routing and sign-off.

Attempt 3: both together
------------------------

Attempt 2's RTL with attempt 1's tree, from attempt 2's placement.

Attempt 2's RTL with attempt 1's tree, from attempt 2's placement. The tree step converted 70
delay buffers to BUFx2 and added 7 stages, and the tree's repair ended at -1.76 ps of setup and
+9.63 ps of hold: with the smaller tree the hold misses on the ungated branch that stopped
attempt 2's repair (-105 ps on ``u_record_buffer.fetch_read_bank[0]`` scan input during the
repair) were mended. The power-ratio run printed::

    PASS idle 6.8% of full load, the partition phase (limit 15%)
    FAIL partial 45.5% of full load, the partition phase (limit 45%)

Results
-------

All at the clock tree stage, TT, standard cells, parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (full-6)
     - Attempt 1 (tree)
     - Attempt 2 (gating)
     - Attempt 3 (both)
   * - Idle (mW)
     - 2.691
     - 2.294
     - 1.341
     - 0.961
   * - Partition phase, full load (mW)
     - 14.843
     - 13.823
     - 15.290
     - 14.193
   * - Refetch-bound (mW)
     - 8.186
     - 7.460
     - 7.204
     - 6.460
   * - Idle ratio (limit 15%)
     - 18.1%
     - 16.6%
     - 8.8%
     - 6.8%
   * - Refetch-bound ratio (limit 45%)
     - 55.2%
     - 54.0%
     - 47.1%
     - 45.5%
   * - Routed estimate, idle and refetch-bound
     - 17.8% and 54.6% (measured)
     - 16.3% and 53.4%
     - 8.6% and 46.7%
     - 6.6% and 45.1%
   * - Setup at SS, hold at FF after the tree's repair (ps)
     - -0.01, +9.76
     - -1.34, +9.56
     - -7.55, -42.26
     - -1.76, +9.63
   * - Worst register clock-pin slew at TT, estimated (ps)
     - 64.18
     - 50.20
     - not measured
     - not measured

Causes
------

The refetch-bound load keeps three things running that full load also runs: the ``clk`` trunk
above the root gates, the registers still on the ungated ``clk``, and the ``clk_memory`` tree with
the AXI master and writeback. Smaller tree cells (attempt 1) lower full load nearly as much as
they lower the refetch-bound load, so the ratio moves by about one point. Gating (attempt 2) stops
the refetch unit's queue and event registers and the pointer loader, but the new gates add a level
of clock tree and 22 delay buffers, and full load rose by 0.447 mW, which costs the ratio about
1.4 points. Idle, by contrast, is mostly the sequencer's data registers, and gating them takes it
well under its limit.

Not done
--------

No attempt was routed, so routed clock-pin slew, setup, hold and power are estimates. Attempt 2's
hold miss at the clock tree stage was not followed through global routing repair. The tree buffers
above the leaves (263 BUFx12) were not resized, and the once-per-batch registers (power-1's
proposal 8) were not gated.

Later
-----

Attempts 1 and 2 were applied together in commit d4a3605. With the change of runs/power-3.rst they
were routed and signed off in rel-2 (runs/rel-2.rst), which measures 6.9% idle and 34.8%
refetch-bound.
