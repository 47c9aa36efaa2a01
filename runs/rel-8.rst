rel-8: closing run of commit 0eecd10 for release 1.5
====================================================

Rel-8 runs ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0eecd10 into an empty
build folder, at 8 threads. It started at 19:29 UTC on 27 December, with nothing else writing into its
folder and no other flow run beside it. The commit carries the handshakes' held data without reset
(rtl/handshake.sv), the functional SDC's 0.5 ns bounds on the eight event toggles and on ``rst_n``
into the ``hclk`` reset synchronizer and the setup multicycle of 3 from ``hresetn``
(constraints/func.sdc), the resets run's end-crossing sweeps (tb/strsort_tb.sv), the clock tree
stage's mend for a far-pin group without sibling registers (flow/clock_balance.tcl, commit
de5fea5) and the floorplan on the pin plan's outline (flow/config.mk, commit ac23f96). Commit
0eecd10 differs from ac23f96 in README and records only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-6 (release 1.4)
     - rel-8
   * - synthesis
     - 2 min 50 s, 0.9 GB, 123,915 cells
     - 6 min 27 s, 0.9 GB, 124,364 cells, 26,295 um2
   * - floorplan
     - not recorded
     - 4 min 54 s, 1.2 GB
   * - placement (global, pins, resize, detailed)
     - 17 min 42 s, 2.4 GB
     - 33 min 21 s, 2.4 GB (global placement 18 min 24 s)
   * - clock tree and repair
     - 30 min 26 s, 2.8 GB, 3,192 hold buffers
     - 49 min 29 s, 2.8 GB, 1,951 hold buffers
   * - global routing and repair
     - 35 min 8 s, 4.6 GB, 669 hold buffers, no overflow
     - 1 h 4 min 51 s, 4.6 GB, 298 hold buffers, no overflow (31.15% of the routing resources)
   * - detailed routing (jemalloc)
     - 2 h 0 min 41 s, 40.9 GB, 0 violations
     - second session: 4 h 27 min 30 s, 40.9 GB (39,893 MB in the router's own line), 0 violations
   * - ECO stage, finish and GDS
     - 11 min 39 s
     - 21 min (06:29 to 06:50 UTC): ECO stage 9 min 26 s, final report 10 min 4 s, GDS 37 s

The stage times are the logs' elapsed times, and the memory figures their peak resident sizes.

.. list-table:: Flow's view, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - rel-6
     - rel-8
   * - detailed placement, ideal clocks
     - not recorded
     - -138.56 ps, TNS -17,621 ps
   * - clock tree repair
     - 3,192 hold buffers
     - -35.17 ps, TNS -37.30 ps, hold +9.41 ps; 1,951 hold buffers
   * - global routing repair
     - -11.05 ps, TNS -49.90 ps; 669 hold buffers
     - -52.49 ps, TNS -74.75 ps over 4 endpoints, hold +6.60 ps; 298 hold buffers
   * - routed wires
     - -23.40 ps, -1.80 ps
     - -43.26 ps, +2.41 ps
   * - after the ECO stage
     - +5.30 ps, -1.80 ps, 56 SLVT
     - +5.31 ps, +3.89 ps, 77 SLVT

At global routing the one endpoint far under target is ``equal_final``, from
``u_read_aligner.pivot_depth[1]`` through the pivot comparison (about 865 ps of buffers and logic
from the launching register's output, all LVT but one OR3x1 in RVT). Its launching register sits
under the datapath gate at 344 ps and the capture under the sequencer's data gate at 280 ps, so the
clock tree costs the path 64 ps there. The repair at global routing began at -67.02 ps (bank b1's
``wd_in[54]``) over 2,759 endpoints under its 30 ps margin, had the design at -59.44 ps with
``equal_final`` worst after ten moves, and ended at -52.53 ps with
``[WARNING RSZ-0062] Unable to repair all setup violations``.

runs/rel-8-units.png is rel-8's global routing database (flow/image.tcl and flow/image.py, the
scripts of ``make final-image``, run at 01:10 UTC on the stage's database): the units sit as on
rel-6 and pre-1, the sequencer west of the compactor above banks A2 and A3, the record buffer and
aligner between the two bank rows.

The ECO stage swaps cells of a failing path to SLVT on the routed wires; on this path 12% of 865 ps
would be about 100 ps, against the 57 ps that the 5 ps target asks at global routing. Whether it
closes the path on the routed wires is for the rest of the run to show (rel-5 went from -60.7 ps at
global routing to +5.6 ps after the ECO stage, rel-6 from -11.05 to +5.30 ps).

Where the first session left it
-------------------------------

Every stage up to global routing ran slower than on rel-6: placement 33 min against 18 (global
placement alone 18 min 24 s, nine routability iterations from a weighted congestion of 1.0403 to
1.0099, the same figures as in CI's clone of commit ac23f96), the clock tree stage 49 min against 30
(its timing repair 16 min of it) and global routing 65 min against 35 (timing repair 29 min over
2,759 endpoints under its 30 ps margin, pin access 15 min). Detailed routing started at 22:08 UTC.
Its first pass took 59 min and left 43,869 violations (rel-6: 42,349); the second took 1 h 18 min 35
s and left 7,294 (rel-6: 7,023), and the third had reached 60% with 5,943 at 01:09 UTC. A closing
run at this pace needs about seven hours from an empty folder to the release run, more than fits in
one working session, so the run was ended by hand at 01:09 UTC, during detailed routing, and the
session landed. Nothing of rel-8 was signed off then.

The build folder keeps the finished stages: synthesis, floorplan, placement, the clock tree and
global routing, each with the hash of its inputs' content. A later session resumes the run with a
clean clone of the same commit and that folder as build/ (``make signoff SIGNOFF_ARGS=--record``):
the stages whose inputs are unchanged print ``inputs unchanged``, and detailed routing, the ECO
stage, the final stage, sign-off, the own checks, the hand-off views and the release run follow. If
the folder is not given back, the run starts again from an empty folder.

Second session
--------------

The build folder came back on 28 December. A clean clone of commit 0eecd10 with that folder as
build/ ran ``make signoff SIGNOFF_ARGS=--record`` from 02:01 UTC: synthesis, floorplan, placement,
the clock tree and global routing printed ``inputs unchanged``, and detailed routing began at once.

.. list-table:: Detailed routing, second session
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - pin access
     -
     - 10 min 41 s
   * - 1
     - 43,869 (first session: 43,869)
     - 1 h 5 min 3 s
   * - 2
     - 7,294 (first session: 7,294)
     - 1 h 27 min 12 s
   * - 3
     - 5,424
     - 1 h 4 min 0 s
   * - 4
     - 160
     - 32 min 41 s
   * - 5 to 7
     - 7, 3, 0
     - 3 min 50 s, 9 s, 12 s

The first two passes repeat the first session's counts exactly, as a run at a fixed thread count
should. The router took 4 h 13 min 13 s in its own line after pin access and 4 h 27 min 30 s in the stage's
log, with a peak of 39,893 MB in its own line and 40,850,492 kB in the log's (rel-6: 2 h 0 min 41 s,
40.9 GB).
The work per pass is within 4% of rel-6's (43,869 and 7,294 violations after the first two passes,
against 42,349 and 7,023), so the longer time is the machine's pace rather than the layout's: every
stage of rel-8, synthesis included (6 min 27 s against 2 min 50 s), ran 1.6 to 2.3 times as long as
on rel-6. The processor reads ``Intel(R) Xeon(R) Processor @ 2.00GHz`` with 15 cores; rel-6's was
not recorded, so the cause is not traced further.

The ECO stage (flow/eco_vt.tcl) read the routed wires at -43.26 ps of setup at SS and +2.41 ps of
hold at FF in its view. It swapped 77 cells to SLVT in 38 setup passes, the first on seven endpoints
under its 5 ps target and every later one on a single endpoint, to +5.31 ps, and 6 cells one
threshold slower for hold on eight endpoints under its 6 ps target, to +3.89 ps with two endpoints
left under the target in its view. That view times port paths with the flow's input delays; on
rel-6 it read -1.80 ps of hold where sign-off read +6.04 ps. The stage printed ``[INFO FLW-0977]
PASS 0 of 17606 register clock pins over 55.0 ps at TT, worst 46.96 ps at
u_refetch_unit.complete_prefix[54]$_DFFE_PP_/CLK`` and an SLVT share of 0.06% of 124,020 cells.

Sign-off
--------

Sign-off (``signoff run`` inside ``make signoff``) began at 06:50 UTC on the final database. Its
checks printed, in order of completion: lock, size, placement, structure, design, grid, equiv,
crossings, bench (16 of 16 items), coverage, macros, lvs, electrical, parasitics, slack (36 of 36),
corners, rtl, power, gatesim (24 of 24), exceptions, constrained, clocks and sdc, each PASS, by
07:29 UTC (2,305 s). Then mutants, ir, routing (2,971 s) and drc (3,088 s) passed, and the run
ended at 07:41 UTC with::

    SIGNOFF PASS strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote 23 figures to the clone's runs/signoff.csv, which this record takes over: setup
0.005313 ns, hold 0.006461 ns, 124,355 synthesized cells, 16,966.7 um2 of cell area, 50.0555 mW in
the drop window, and 21 exceptions over 484 endpoints (rel-6: 18 over 475; the functional SDC's
event-toggle and ``rst_n`` bounds and the ``hresetn`` multicycle of 3 are new in this commit).

The own checks (inside ``make signoff``), ``make handoff`` and the release run (``signoff run
signoff/strsort.toml -j 7 --release``) began at 07:42 UTC and had not ended when this record
landed, nor had the reset-path bounds on sign-off's SPEF (scripts/reset_bounds.tcl) and the layout
picture of the final database. They are for a later entry of this record; until then release 1.5
is not named.

From sign-off's own timing reports (timing/func/SS/setup.rpt and timing/func/FF/hold.rpt in its
output folder):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel-6 (release 1.4)
     - rel-8
     - Limit or release stopper
   * - Setup at SS, functional mode
     - +5.30 ps, ``u_sequencer.pass_buffer`` to ``wd_in[37]`` of bank b3
     - +5.31 ps, ``u_read_aligner.pivot_depth[1]`` to ``equal_final``; next +10.1 ps
       (``u_writeback.head[16]`` to ``u_writeback.beat_lane_pointer[21]``)
     - no negative slack; stopper under +5.0 ps
   * - Hold at FF, both modes
     - +6.04 ps, ``u_axi_master.write_data[222]`` to ``w_skid_data[222]``
     - +6.46 ps, ``fetch_wr_record[124]`` to bank a3; next +6.8 ps (``u_writeback.dst_upper[25]``
       to ``cmd_dst_addr[26]``)
     - no negative slack; stopper under +6.0 ps
   * - Register hold at SS and TT
     - +13.4 ps and +12.3 ps
     - +16.54 ps and +12.74 ps, ``fetch_wr_record[89]`` to ``u_refetch_unit.entry_partial[1015]``
     - no negative slack

The worst figures are report.json's; the next paths are from the reports, which print slack to
0.1 ps. The ECO stage's hold of +3.89 ps in its own view is on paths that sign-off times at
+6.46 ps or more, since that is sign-off's worst hold in both modes.

After sign-off
--------------

scripts/reset_bounds.tcl ran on the final database with sign-off's SPEF of each corner
(parasitics/SS.spef and FF.spef in its output folder), from 07:42 to 07:50 UTC, and timed 10 paths
at each. Its lines for ``hresetn`` (clock latency: ``hclk`` at the AHB reference register /
``clk`` at the synchronizer)::

    SS: hresetn into the core's reset synchronizer   bound 3000.0 ps  arrival 2491.7 ps  slack  724.7 ps  clock latency 105.7 / 282.9 ps
    FF: hresetn into the core's reset synchronizer   bound 3000.0 ps  arrival 2380.3 ps  slack  750.0 ps  clock latency 61.1 / 177.3 ps

The arrival holds the 2.2 ns input delay and ``hclk``'s clock network delay at the reference
register, so the path inside the block takes 186.0 ps at SS and 119.2 ps at FF (pre-1: 84.1 and
42.8 ps), and ``clk``'s insertion at the synchronizer exceeds ``hclk``'s by 177.2 ps at SS and
116.2 ps at FF (pre-1: 132.2 and 80.4 ps). The other eight paths (``rst_n`` into the ``hclk``
synchronizer and the eight event toggles) met their 0.5 ns bounds with 209.0 ps or more at SS and
360.6 ps or more at FF. The specification's section Minimum lengths takes rel-8's figures: 0.5 ns
less the difference and ``hclk``'s uncertainty of 0.12 ns leaves about 0.20 ns at SS and 0.26 ns
at FF before the clock skew.

runs/rel-8-final.png is the final database, drawn by flow/image.tcl and flow/image.py at 07:51 UTC:
the units sit as on the global routing picture (runs/rel-8-units.png).

The own checks, the hand-off views and the release run
-------------------------------------------------------

These ended after commit 971ccb9 had landed at 07:55 UTC. Their logs were read at 08:52 UTC; the
figures below are copied from them. The build folder and the logs were lost with the machine
before they were committed, so the figures that were not copied then (listed at the end) are not
recorded.

- The own checks, the last step of ``make signoff``, ended at 08:41 UTC with ``own-checks: 10
  passed, 0 failed``: scan shift 17 of 17 (16 chains and the chain report), four-state 24 of 24,
  BIST 9 of 9 macros passing March C- and failing with INVERT, the power ratio (idle 6.0% and
  refetch-bound 32.8% of full load, against 15% and 45%; rel-6: 6.3% and 33.5%), the clock report,
  the layout figures, the pin check, the bump check, the reset path check and the gating check.
  ``make signoff`` exited 0.
- ``make handoff`` ended at 08:46 UTC and exited 0: ``compare: 38412 rows, 0 more than 0.5 ps
  optimistic, 0 more than 10 ps pessimistic, 0 not computed``, with 135 of the 815 ports without a
  timed figure.
- The release run, ``signoff run signoff/strsort.toml -j 7 --release``, ran
  from 07:42 to 08:52 UTC and printed::

      SIGNOFF PASS strsort: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with 25 of 25 figures in its record and signoff/pending empty.

Release 1.5 is commit 0eecd10, built by this run.

Not recorded: the clock report's and sign-off's clock figures (insertion, spread, port registers
against the mean, memory clock pins; the clock-pin slew above is the ECO stage's), the power
ratio's milliwatt figures, the static IR drop, the drc check's window count, the coverage figures,
the placed and routed cell counts and utilization, and the report.json figures beyond those of
runs/signoff.csv. The integration notes give rel-6's figures for these, named as rel-6's, and the
README marks them as not recorded. The workload run's throughput on commit 0eecd10 was measured again in the next session
with ``make power-windows`` on a clean clone (``workload_random: 1024 strings, 14093 clk cycles``),
the same as rel-6's, and sign-off's coverage check alone on that clone (``signoff run
signoff/strsort.toml --only coverage``, which judges the RTL and the bench only) read 99.41% of
lines (1,523 of 1,532) and 98.47% of branches (580 of 589), against 90% each.
