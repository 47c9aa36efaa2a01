rel-4: closing run of commit 03abe1a for release 1.3, failed
=============================================================

Rel-4 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 03abe1a into an empty
build folder, at 8 threads, from 07:41 UTC on 26 December. The commit's flow is tree-8's
(runs/tree-2.rst). Its clock tree stage and global routing repeated tree-8's figures exactly. The
run cannot be released: the clock tree scripts named each buffer that they placed like the net
that it drives, which broke the extracted timing of those nets, the netlist that sign-off reads,
and the parasitics check. Release 1.2 stays the released design.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-3
     - rel-4
   * - synthesis
     - 2 min 30 s, 0.9 GB
     - 3 min 19 s, 0.5 GB
   * - placement (global, pins, resize, detailed)
     - 14 min 55 s, 2.3 GB
     - 17 min 22 s, 2.3 GB
   * - clock tree and repair
     - 30 min 46 s, 2.9 GB
     - 23 min 29 s, 2.8 GB
   * - global routing and repair
     - 30 min 46 s, 4.7 GB
     - 32 min 35 s, 4.6 GB
   * - detailed routing (jemalloc)
     - 1 h 37 min, 41.1 GB
     - 1 h 56 min, 40.8 GB, 0 violations

runs/rel-4-units.png is the routed block (``make final-image``), with the new ``clk`` trunk from the
pin to the root gates, the ungated tap, the memory branch along the bank row and the stack.

Detailed routing took 1 h 56 min 13 s, within rel-3's time plus a quarter (2 h 1 min), and peaked
at 40.75 GB against the aim of 39 GB. Its iterations followed rel-3's closely: 42,319 violations
after the first pass against 42,869, 7,020 after the second against 6,798, and a peak of 39.6 GB
in the first pass against 39.9 GB. The 59% fewer hold buffers and the 2% longer wire left the
router's peak where it was, so the peak follows the design's routed nets as a whole more than
these two.

.. list-table:: Flow's view, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - rel-3
     - rel-4
   * - clock tree repair, setup and hold buffers
     - -49.3 ps, 8,574
     - -51.2 ps, 3,384
   * - global routing repair, setup and TNS
     - -51.1 ps, -194.1 ps, no overflow
     - -56.7 ps, -215.5 ps, no overflow
   * - routed wires, setup and hold
     - -54.7 ps, +2.0 ps
     - -77.9 ps, -29.1 ps
   * - after the ECO stage
     - +5.1 ps, +2.0 ps, 82 SLVT
     - +5.5 ps, -9.3 ps, 272 SLVT

The ECO stage then warned ``[WARNING FLW-0976] clock tree fault, not repaired: 12 of 17606
register clock pins over 55.0 ps at TT, worst 64.56 ps at
u_record_buffer.fetch_read_bank[2]$_SDFFE_PP0P_/CLK``.

Sign-off
--------

Sign-off began at about 11:10 UTC and ended::

    SIGNOFF FAIL strsort (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

drc (112 windows, 0 judged markers), lvs, routing, mutants, macros, grid, bench and coverage
passed. Its checks that read the netlist stopped at once::

    ERROR rtl          0 of 1 items passed, 21 s
            error run: yosys exited with 1: .../layout/final.v:476468: ERROR: Cannot add cell
            `\clk_memory_east' because a signal with the same name was already created at
            .../layout/final.v:84220.7-84220.22!

and so did structure, crossings, equiv, power, ir and gatesim. The parasitics check failed on 99
nets with no or partial parasitics (``clk_memory_stack_2``, ``clk_pad_54_u_pointer_loader_...``
and 97 more), electrical on one pin over the slew limit at SS (``place22212/A``, 0.339 ns against
0.32), slack on hold at FF (``-0.009317 ns``, ``load_pointer[20]`` to
``u_writeback.dst_upper[0]``/SI, 41 endpoints) and at TT, and clocks on the clock-pin slew at TT
(64.562 ps at ``u_record_buffer.fetch_read_bank[2]``, 11 pins over 60 ps) and on port skew (53.6 ps
at ``u_axi_master.aw_skid_addr[32]`` against 50, 28 of 776 port registers). The own checks that
followed ended with ``own-checks: 6 passed, 4 failed``: scan shift, four-state, BIST and the power
ratio failed because Verilator and Icarus Verilog refused the same netlist, and ``make signoff``
exited 2 at 11:39 UTC. The 22
figures that ``--record`` wrote went to the clone's runs/signoff.csv and were not taken over.

Cause
-----

flow/clock_tree.tcl, clock_balance.tcl and clock_memory.tcl created each trunk repeater, tap,
pad and memory buffer with the name of its output net. In the SPEF, a net's internal nodes are
written as name:index, and the reader took ``clk_root:117`` as pin 117 of the instance
``clk_root`` and dropped it (``[WARNING STA-1652] ... pin clk_root:117 not found``, over 1,000
times in the ECO stage's log, every one on a trunk, pad or memory branch net). The wires of 102
clock nets thus went missing from the ECO stage's timing and from sign-off's, and Yosys refused a
netlist with a cell and a wire of the same name.

The final database was read again in a scratch session with the 102 clashing instances renamed
(suffix ``_buf``), extracted with the ECO stage's rules and timed in the flow's corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Names clashing (ECO stage)
     - Instances renamed
   * - Setup at SS
     - +5.51 ps
     - +5.51 ps (``compactor_write_data[452]``)
   * - Hold at FF
     - -9.32 ps (``load_pointer[20]`` to ``u_writeback.dst_upper[0]``)
     - -1.38 ps (``we_in`` of bank a0)
   * - Setup into the banks, out of the banks
     - not read
     - +76.8 ps, +59.5 ps
   * - Worst register hold at FF
     - -9.32 ps
     - +1.00 ps (``scan_in[11]`` to ``u_pointer_loader.buffer[2321]``/SI, with the flow's 10 ps input
       margin)
   * - Pins over the slew limit at SS
     - 1 (sign-off)
     - 1 (``place22212/A``, 338.96 ps, a NOR2x1 driving 76 um)
   * - Latest port register from the mean, ``clk`` at SS
     - 53.6 ps (sign-off)
     - 36.9 ps (``u_axi_master.aw_skid_addr[32]``, sign-off's arrival procedures on the flow's SDC)

On correct wires the register hold misses are gone, and hold is short only at the bank inputs:
the memory clock offset of 30 ps takes more hold at FF than the bank inputs have, while the paths
into and out of the banks keep 77 and 60 ps of setup.

The ECO stage's script, run on that renamed database with the changes below, took the one slew
violation to none (``slew: 1 pins over the limit at SS, 1 drivers to SLVT, 0 pins over after``)
and hold in the flow's view from +0.21 to +1.00 ps, the rest being input ports that carry the
flow's 10 ps margin (``hold pass 1: 41 endpoints under 6 ps, 33 cells one threshold slower``).

The clock-pin slew faults are the far-pin splits of the clock tree stage: ``clksplit_5`` drove one
register 130 um away (64.56 ps at TT) and ``clksplit_2`` eleven BIST registers over 58.6 um of wire
(up to 61.01 ps).

Changes for the next closing run
--------------------------------

- Every instance that the clock tree scripts create takes the suffix ``_buf``, so that no instance
  shares a net's name.
- A far-pin split gets a second BUFx12 at the far pins' centre, so that the long wire ends at a
  buffer input instead of at register clock pins.
- The memory clock offset is 15 ps instead of 30 ps (specification, section Clock tree). The
  join's eight nearest candidates are timed instead of three, the nearest that is not late is
  kept, and a weaker split buffer trims it toward the offset. The registers' mean is now taken
  with the memory branch floating: built on the root net first, its wire to the bank row slowed
  every register by about 6 ps, so that each offset came out that much short of the branch's
  real one (tree-8's candidate on ``clk_pad_1_clk_tap_core`` read +22.9 ps, and +29.3 ps once
  built).
- The ECO stage swaps the driver of a net over the slew limit at SS to SLVT, and aims hold at 6 ps
  instead of 3 ps.

Trials of the changes at the clock tree stage
---------------------------------------------

Each started from rel-3's placed database like the trials of runs/tree-2.rst.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Memory join
   * - tree-9
     - instances renamed, far-pin repeaters, offset 15 ps, three candidates
     - ``clk_tap_core_gates_1``, 1.1 ps after the registers: the ungated tap's pad nets, renamed
       with it, fell out of the candidates' name pattern
   * - tree-10
     - pattern mended, eight candidates
     - ``clk_pad_1_clk_tap_core_buf`` at +22.9 ps as timed, +29.3 ps once built; candidates from
       -107.6 to +58.7 ps
   * - tree-11
     - registers timed with the branch floating, the nearest early candidate, split buffer trim
     - ``clk_tap_core_gates_1`` at +1.2 ps, then the split buffer trimmed: BUFx12 +7.6 ps, BUFx6f
       +6.7 ps, BUFx4f +14.5 ps (kept); ``clk_pad_1_clk_tap_core_buf`` now read +29.4 ps as timed,
       as it was once built

Both earlier trials were stopped once the memory join had been read. tree-11 ran the stage to its
end in 24 min 33 s: setup -50.7 ps (TNS -163.4 ps) and hold +5.5 ps in the flow's view, with 3,041
hold buffers, against tree-8's -51.2 ps, -165.5 ps, +4.8 ps and 3,384. The ungated tap and the
data gate kept 356.3 and 349.3 ps against the target of 357.0 ps. The routed effect of the
far-pin repeaters, the names and the offset is for the next closing run to show.

What was not run
----------------

The hand-off, the release run and the DRC draws were not run on rel-4, which cannot be released.
Clock power, the power ratios and the routed insertion and spread are not known for the new tree,
since sign-off's power and the own checks' power ratio could not read the netlist and the clock
report read the broken parasitics.
