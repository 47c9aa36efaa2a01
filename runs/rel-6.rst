rel-6: closing run of commit e503d84 for release 1.4
====================================================

Rel-6 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit e503d84 into an empty
build folder, at 8 threads, from 00:36 UTC on 27 December, with nothing else writing into its
folder. The commit carries the bench of commit b20133b (twelve runs, the loader and windows runs
among them, runs/mutants-3.rst), the clock tree scripts of commit e41ad86 (non-leaf clock nets on
M5 and M6 with a matching estimate, far groups hung higher in their branches,
runs/tree-trace-1.rst), the ECO stage's fast-corner-first view of commit 930b6e1
(runs/eco-view-1.rst) and global routing's hold margin into the memories of commit e503d84
(runs/tree-17.rst). The RTL, the constraints, the sign-off configuration's limits and the pin plan
are release 1.3's. Its placed database equals rel-5's (3_place.odb with the same MD5 sum), its
clock tree stage printed tree-14's memory branch lines, and its global routing stage repeated
tree-17's 669 hold buffers. The development run tree-17 ran beside its first 40 minutes, and CI
(``ci: 12 passed, 0 failed`` on commit 6d431e4, 20 min 9 s) beside the end of its detailed
routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-5
     - rel-6
   * - synthesis
     - 2 min 34 s, 0.9 GB
     - 2 min 50 s, 0.9 GB
   * - placement (global, pins, resize, detailed)
     - 19 min 48 s, 2.4 GB
     - 17 min 42 s, 2.4 GB
   * - clock tree and repair
     - 24 min 25 s, 2.8 GB
     - 30 min 26 s, 2.8 GB
   * - global routing and repair
     - 29 min 31 s, 4.6 GB, no overflow
     - 35 min 8 s, 4.6 GB, no overflow
   * - detailed routing (jemalloc)
     - 1 h 56 min, 40.8 GB, 0 violations
     - 2 h 0 min 41 s, 40.9 GB, 0 violations
   * - ECO stage, finish and GDS
     - not recorded
     - 11 min 39 s

The stage times are the logs' elapsed times, and the memory figures their peak resident sizes.
Detailed routing's own peak line read 39,975 MB (rel-5: 39,804 MB; tree-14: 39,922 MB), and the
stage's process peaked at 40.93 GB (rel-5: 40.76 GB; tree-14: 40.88 GB), so the aim of 39 GB is
missed as before. The router's passes followed tree-14's: 42,349 violations after the first against
42,569, 7,023 and 5,420 after the second and third against 6,468 and 5,199, and none at the end.

runs/rel-6-units.png is the routed block (``make final-image``, run on the final database from a copy
of the checkout outside the build folder).

.. list-table:: Flow's view, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - rel-5
     - rel-6
   * - clock tree repair, hold buffers
     - 3,041
     - 3,192
   * - global routing repair, setup and TNS
     - -60.7 ps, -222.3 ps, no overflow; 381 hold buffers more
     - -11.05 ps, -49.90 ps, no overflow; 669 hold buffers more, memory inputs read 15 ps stricter
   * - routed wires, setup and hold
     - -57.4 ps, -0.9 ps
     - -23.40 ps, -1.80 ps
   * - after the ECO stage
     - +5.6 ps, -0.1 ps, 75 SLVT
     - +5.30 ps, -1.80 ps, 56 SLVT

The ECO stage's hold of -1.80 ps is ``scan_in[1]`` into a chain head with the flow's 10 ps input
margin, which sign-off's modes do not carry; its worst register path was +6.04 ps
(``u_axi_master.write_data[71]`` to ``w_skid_data[71]``), and no memory input came among its ten
worst paths. Its clock slew check printed ``[INFO FLW-0977] PASS 0 of 17606 register clock pins over
55.0 ps at TT, worst 48.30 ps at u_refetch_unit.entry_got_first[14]$_SDFFE_PP0P_/CLK``.

Sign-off
--------

Sign-off ran from 04:17 to 04:48 UTC, beside two DRC draws, and ended::

    SIGNOFF PASS strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote 23 figures to the clone's runs/signoff.csv, which this record takes over.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel-5
     - rel-6
     - Limit or release stopper
   * - Setup at SS, functional mode
     - +5.58 ps, ``u_read_aligner.pivot_depth[15]`` to ``equal_final``
     - +5.30 ps, ``u_sequencer.pass_buffer`` to ``wd_in[37]`` of bank b3
     - no negative slack; stopper under +5.0 ps
   * - Hold at FF, both modes
     - +6.04 ps, ``compactor_write_data[395]`` to ``wd_in[11]`` of bank a3
     - +6.04 ps, ``u_axi_master.write_data[222]`` to ``w_skid_data[222]``
     - no negative slack; stopper under +6.0 ps
   * - Register hold at SS and TT
     - +10.4 ps and +14.1 ps
     - +13.4 ps and +12.3 ps, scan inputs (SI pins)
     - no negative slack
   * - Clock-pin slew at TT
     - 52.64 ps, ``cmd_src_addr[7]``
     - 48.30 ps, ``u_refetch_unit.entry_got_first[14]``
     - at most 60 ps; stopper over 55 ps
   * - Port registers from the mean, ``clk`` at SS
     - 35.6 ps
     - 39.8 ps, ``m_axi_arlen[0]``
     - at most 50 ps
   * - ``clk`` arrival at the registers, SS: mean, earliest to latest
     - 325.0 ps, 298.5 to 423.9 ps
     - 334.1 ps, 293.8 to 384.1 ps
     - aims: 320 ps, 50 ps between earliest and latest
   * - ``clk`` arrival at the registers, TT and FF: mean (earliest to latest)
     - 242.1 ps (220.1 to 327.3), 196.1 ps (173.7 to 271.9)
     - 251.8 ps (214.6 to 293.3), 206.3 ps (169.3 to 242.3)
     - reported
   * - Power in the drop window (distribute sweep, TT)
     - 49.88 mW
     - 50.04 mW
     - reported
   * - Static drop, VSS and VDD
     - 1.60% and 1.57%
     - 1.60% and 1.57%
     - at most 2.4%
   * - Cell area, wire length
     - 17,010 um2, 1,073,928 um
     - 17,076 um2, 1,099,380 um
     - reported
   * - Line and branch coverage
     - 99.4%, 98.5%
     - 99.413%, 98.469%
     - at least 90%; no lower than rel-5's
   * - Mutants caught, default draw
     - 29 of 30
     - 29 of 30 (and 19 of 20 in the second item)
     - at least 85%

The ``clk`` arrivals are sign-off's own, from the sink rows of its timing tables (midway between
early and late, with the derates). The block's worst setup path now ends at a bank input: the hold
buffers that global routing put on the memory inputs took some of the write paths' setup, and the
ECO stage closed them at its 5 ps target.

Paths at the memories
---------------------

A scratch OpenROAD session read sign-off's own timing script for each corner, up to its
constraints, and then timed the memory paths (worst slack over the nine memories; the ECO view and
sign-off agree on these endpoints, runs/eco-view-1.rst):

.. list-table::
   :header-rows: 1

   * - Path
     - rel-5
     - tree-14
     - rel-6
   * - hold into the memories at FF
     - +6.0 ps (bank a3)
     - +1.22 ps, ``fetch_wr_record[126]`` to ``wd_in[126]`` of bank a0
     - +6.57 ps, ``fetch_rd_index[0]`` to ``addr_in[3]`` of bank a2
   * - setup into the memories at SS
     - +27.0 ps
     - +11.10 ps, to ``wd_in[67]`` of bank b3
     - +5.30 ps, to ``wd_in[37]`` of bank b3 (the block's worst)
   * - setup out of the memories at SS (read path)
     - +26.7 ps
     - +16.03 ps, bank b1 to ``u_refetch_unit.g_item[3].pointer_q[29]``
     - +19.99 ps, bank b1 to ``u_refetch_unit.g_item[3].pointer_q[24]``

On tree-14 hold into bank a0 was +1.22 ps; with the 15 ps margin at global routing the worst memory
input holds +6.57 ps, and banks a0, a1, a3 and b0 to b3 hold +7.6 to +17.1 ps, the stack +21.8 ps.

The memory clock branch
-----------------------

scripts/clock_trace.tcl on the final database with sign-off's SPEF of each corner (the SDC's derates,
late rising arrival)::

    registers: slow 17300 clock pins, mean 360.8 ps
    registers: fast 17300 clock pins, mean 222.5 ps

.. list-table::
   :header-rows: 1

   * - Memory clock pins after the registers' mean
     - rel-5
     - tree-14
     - rel-6
   * - eight banks, SS
     - +31.3 to +44.0 ps
     - +30.2 to +38.0 ps
     - +32.4 to +39.9 ps
   * - eight banks, FF
     - +25.0 to +37.5 ps
     - +18.5 to +26.2 ps
     - +20.1 to +27.3 ps
   * - stack, SS and FF
     - +9.4 and +15.9 ps
     - +14.0 and +15.0 ps
     - +15.1 and +15.7 ps

The clock tree stage planned 15 ps and estimated 11.9 ps for all nine pins (``[INFO FLW-0923]
memory branch on clk_pad_1_clk_tap_core_buf: memory clock pins at 376.5 ps (stack 364.8 ps),
registers at 364.6 ps, 11.9 ps after them (planned 15.0)``). The stack lies within 10 ps of the plan
at both corners; the banks miss it by 7 to 15 ps at SS and 5 to 12 ps at FF.

The per-class sums of tree-14's clock nets (the same tree as rel-6's up to global routing) show
where the estimate and the extraction part, from the stage's estimate written as SPEF and from
sign-off's SPEF at SS:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Count
     - C, stage / global routing / extracted (fF)
     - R, stage / global routing / extracted (kohm)
   * - the tree builder's leaf nets
     - 1,096
     - 7,702 / 8,602 / 7,834
     - 1,589 / 2,710 / 2,238
   * - the tree builder's upper nets
     - 305
     - 1,274 / 1,400 / 1,124
     - 204 / 308 / 262
   * - trunk, taps and pads
     - 59
     - 231 / 246 / 196
     - 31.4 / 41.4 / 32.9
   * - memory branch (tap, halves, split, stack buffers)
     - 7
     - 118 / 124 / 129
     - 11.4 / 13.9 / 13.0

The extraction gives the leaf nets 41% more resistance than the stage's estimate at nearly the same
capacitance, the trunk 15% less capacitance, and the memory branch 9% more capacitance and 14% more
resistance. A trunk lighter than estimated brings the registers earlier and a heavier memory branch
brings the banks later, which is the direction of the offset; global routing's estimate in turn puts
the leaf nets' resistance 21% above the extraction, so that stage sees the registers late (378.9 ps
against 360.9 ps routed on tree-14) and the memory pins early against them. These are sums over
classes, from SPEF totals rounded to 1 fF in sign-off's file; a stage-by-stage delay budget that
accounts for the whole of the 20 ps was not made, so the cause stays traced in part.

Late registers
--------------

From sign-off's SS sink rows, 2,776 registers come later than the earliest (293.8 ps) plus 65 ps
(tree-14: 3,186): 1,587 of the pointer loader's buffer, 192 of the writeback's response count, 108
of its queue, 87 of the sequencer's push descriptors, 46 of the stack's write data, 41 of its top
pointer, and groups of 30 to 40 on the AXI skid and address registers, the batch addresses, the
sweep row and a lane. They are the units whose taps and gates the matching left late, as tree-14's
trace named them (runs/tree-trace-1.rst): the loader's 16 row gates, rehung onto the loader tap's
net, whose tap then took two pads; the sequencer's data gate; the writeback's gates. The aim (none
later than the earliest plus 65 ps) is missed; the latest register is 90.3 ps after the earliest
(rel-5: 125.4 ps).

Own checks
----------

The own checks ran after sign-off, from 04:48 to 05:19 UTC, beside the hand-off, the release run and
the DRC draws, and printed ``own-checks: 10 passed, 0 failed``; ``make signoff`` exited 0 at 05:19,
4 h 43 min after the start.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, every chain
     - ``17 passed, 0 failed``: 16 chains, 15 on ``clk`` and one on ``hclk``, and the chain report
   * - four-state after reset
     - ``24 passed, 0 failed``
   * - memory BIST on the final netlist
     - ``9 passed, 0 failed``: every macro passes March C- (``BIST_STATUS 00000002``) and fails with
       INVERT (``0001ff06``), DONE after 2,916 ``clk`` cycles
   * - power ratio
     - ``PASS idle 6.3%`` and ``PASS partial 33.5%`` of full load (14.518 mW over the partition
       phase, 0.917 mW idle, 4.863 mW refetch-bound, standard cells at TT)
   * - clock report
     - ``clk`` at SS 343.7 ps mean, 90.6 ps skew over 17,309 sinks (rel-5: 333.5 ps, 127.9 ps); at
       FF 211.9 ps and 74.1 ps (rel-5: 200.6 ps, 98.6 ps); ``hclk`` 98.3 ps mean, 6.7 ps skew at SS
   * - layout figures
     - 55.9% utilization, 125,585 standard cells, 56 SLVT cells (0.04%), outline 1.400 to 1
   * - pin check
     - ``pin check: 815 of 815 pins as planned, 0 failures``: release 1.3's pin plan
   * - bump check
     - ``bump-check: signoff/bumps.toml equals the bump sources of the final database``
   * - reset path check
     - ``hresetn reaches 304 hclk register inputs and 1 clk register inputs``, pass
   * - gating check
     - lockstep with the freeze commit 927e77b and the gates held open, ``24 passed, 0 failed`` over
       the twelve bench runs

The power over the partition phase rose 0.058 mW over rel-5's (0.40%, within the release's 1%) and
0.062 mW over tree-14's: combinational power rose from 4.432 to 4.498 mW, the share that tree-17
expected of the 328 hold buffers on memory inputs (at most 0.07 mW). Idle power fell 1.8% and
refetch-bound power rose 0.04%, within the release's 3%.

The clock report's branches at SS, without the derates:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Earliest to latest, SS
     - Mean, SS
   * - ungated
     - 177
     - 338.9 to 362.8 ps
     - 350.5 ps
   * - ``clk_datapath``
     - 3,305
     - 310.4 to 349.8 ps
     - 324.4 ps
   * - ``clk_fetch``
     - 6,663
     - 304.3 to 367.9 ps
     - 336.1 ps
   * - ``clk_memory``
     - 3,585
     - 303.8 to 385.4 ps
     - 350.1 ps
   * - ``clk_bist``
     - 68
     - 309.5 to 366.3 ps
     - 324.4 ps
   * - ``clk_loader``
     - 2,754
     - 302.9 to 384.4 ps
     - 367.3 ps
   * - ``u_sequencer.data_clk``
     - 749
     - 366.3 to 393.5 ps
     - 378.2 ps
   * - bank gates (clock pins of the eight ICGs)
     - 8
     - 374.5 to 381.6 ps
     - 377.9 ps

The branches repeat tree-14's routed means within 2.4 ps, and rel-6's clock tree stage is tree-14's,
so against that stage's means (runs/tree-trace-1.rst) five of the eight ``clk`` branches lie within
5 ps of the routed figure (ungated +3.8, datapath +0.6, memory +1.5, BIST +4.6, the sequencer's
data gate +4.1 ps) and three do not: the fetch branch (-5.7 ps), the loader's (-14.4 ps) and the
bank gates (+17.5 ps); ``hclk`` reads -9.2 ps. The aim of every branch within 5 ps is missed.


Before and after
----------------

The figures of the release 1.4 plan, release 1.3's closing run rel-5 against release 1.4's rel-6,
each from a clean checkout into an empty build folder:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - rel-5 (release 1.3)
     - rel-6 (release 1.4)
   * - Mutants, sign-off's check
     - default draw 29 of 30; seeds 3, 4, 5: 26, 27, 22 of 30 (bar 26)
     - default draw 29 of 30 in rel-6's sign-off; on the bench of b20133b, seeds 3, 4, 5: 27, 27,
       22 of 30, seeds 2 and 6: 27 and 28 (runs/mutants-3.rst; seed 5's eight survivors each with a
       reason or a proof)
   * - Survivors without a test
     - row gate, compactor entry 2, ``~busy_q``, first flag, ``direct_fire``, ``~fetch_ar_valid``,
       writeback pointer bit 20
     - row gate and bit 20 caught by the loader and windows runs; the others each with a test, a
       proof or a reason from the specification (runs/mutants-3.rst)
   * - The bench's memory
     - one 1 MiB window, address bits 20 to 39 fixed
     - the windows run spreads memory over the 40-bit space and checks that bits 39:5 of both
       addresses take both values and bits 4:0 stay 0 (seen failing with one window)
   * - Memory clock pins after the registers' mean, banks (scripts/clock_trace.tcl)
     - +31.3 to +44.0 ps at SS, +25.0 to +37.5 ps at FF (rel-5's record, which the plan's table quotes,
       reads +35.6 to +48.2 and +27.6 to +40.1 against the mean of all 17,615 clock pins, ``hclk``'s
       among them)
     - +32.4 to +39.9 ps at SS, +20.1 to +27.3 ps at FF; stack +15.1 and +15.7 ps
   * - Memory clock pins at the clock tree stage
     - 14.5 ps, planned 15
     - 11.9 ps, planned 15
   * - Clock wire model at the clock tree stage
     - ``set_wire_rc -clock -layer M5``; no layer range for clock nets at global routing
     - M5 and M6 in both directions; non-leaf clock nets routed on M5 and M6
   * - Earliest to latest register at SS
     - 125.4 ps (17,254 of 17,300 within 61.5 ps)
     - 90.3 ps (13,854 within 61.5 ps; 14,524 within 65 ps)
   * - Hold into the banks at FF, read path out of the banks at SS
     - +6.0 ps, +26.7 ps
     - +6.57 ps, +19.99 ps
   * - Setup into the banks at SS
     - +27.0 ps
     - +5.30 ps (the block's worst setup path)
   * - Setup at SS, hold at FF, clock-pin slew at TT (sign-off)
     - +5.58 ps, +6.04 ps, 52.64 ps
     - +5.30 ps, +6.04 ps, 48.30 ps
   * - Standard-cell power over the partition phase, idle, refetch-bound (TT)
     - 14.460, 0.934, 4.861 mW
     - 14.518, 0.917, 4.863 mW (+0.40%, -1.8%, +0.04%)
   * - Power ratios, idle and refetch-bound
     - 6.5%, 33.6%
     - 6.3%, 33.5%
   * - Detailed routing
     - 1 h 56 min, 40.8 GB
     - 2 h 0 min 41 s, 40.9 GB
   * - Wire length
     - 1,073,928 um
     - 1,099,380 um (+2.4%, the M5 and M6 range for clock nets)


Hand-off views
--------------

``make handoff`` ran on rel-6's final database from 04:48 to 05:18 UTC, beside the own checks, the
release run and the DRC draws, with its output outside the build folder, and exited 0::

    sdc_references: /work/rel6/build/signoff/strsort/report.json (verdict PASS) timed build/strsort/final.odb, which is /work/rel6/build/strsort/orfs/results/asap7/strsort/base/6_final.odb (sha256 7c53856111fb)
    sdc_references: pass, 4 of 4 mode and clock pairs refer to sign-off's registers, from the SDC sources that sign-off read
    readback: pass
    compare: 135 of 815 signal ports without a timed figure in either view: m_axi_arburst[0] ...
    compare: 38412 rows, 0 more than 0.5 ps optimistic, 0 more than 10 ps pessimistic, 0 not computed

The pin plan is release 1.3's (the pin check: 815 of 815 pins as planned). Every model figure lies
1.22 to 2.73 ps on the pessimistic side of flat timing of the block's netlist and SPEF (rel-5: 1.26
to 2.73 ps). Each corner's views are written in a session of their own (``HANDOFF_CORNER``, one
``sta`` run a corner), as the sign-off tool's notes on closing ask.


DRC windows
-----------

Sign-off's own draw and further seeds, each run with ``signoff run signoff/strsort.toml --only drc
--seed N -j 3`` (seeds 9 to 12 with ``-j 2``) and its own ``--out`` outside the build folder, beside
sign-off, the own checks, the hand-off and the release run, gave (scripts/drc_windows.py):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered
     - Judged markers
   * - sign-off's own
     - 112
     - 112
     - 112
     - 0 (drc pass)
   * - seed 2
     - 112
     - 74
     - 186
     - 0 (drc pass)
   * - seed 3
     - 111
     - 53
     - 239
     - 0 (drc pass)
   * - seed 4
     - 112
     - 35
     - 274
     - 0 (drc pass)
   * - seed 5
     - 112
     - 19
     - 293
     - 0 (drc pass)
   * - seed 6
     - 112
     - 19
     - 312
     - 0 (drc pass)
   * - seed 7
     - 112
     - 12
     - 324
     - 0 (drc pass)
   * - seed 9
     - 112
     - 11
     - 335
     - 0 (drc pass)
   * - seed 10
     - 112
     - 4
     - 339
     - 0 (drc pass)
   * - seed 11
     - 111
     - 2
     - 341
     - 0 (drc pass)
   * - seed 12
     - 112
     - 4
     - 345
     - 0 (drc pass)

::

    drc windows: 345 of 560 windows (61.6%) checked at least once; windows of 9.715 x 9.715 um, column and row from the south-west corner

Seeds 9 to 12 ran in a second batch; the first batch, which queued them too, started each again
after seed 7 and sign-off refused those starts (``SIGNOFF ERROR: another run is using`` the seed's
folder), so every seed ran once. Every draw was clean. After sign-off's draw and seeds 2, 3, 4, 5, 6, 7, 9, 10, 11 and 12 the deck had checked 345 of the
560 windows on rel-6, against rel-5's 321 (sign-off's draw and seeds 2 to 7) and rel-3's 345
(sign-off's draw and seeds 2 to 7 and 9 to 12). The windows that the deck never reached on rel-6: 162 over the banks (rows 0 to 8 of
columns 0 to 8 and 19 to 27), 25 on the die's outer ring and 28 elsewhere
(1,9 1,10 1,18 3,9 3,10 4,9 5,17 8,17 9,1 9,2 9,8 10,17 14,1 15,1 18,4 21,18 22,18 23,10 23,18 24,17 24,18 25,16 25,17 25,18 26,9 26,10 26,16 26,17). In these windows the router's own check, with 0 violations over the whole die,
stands in for the deck, and the rules that the kit's deck adds to the router's stay unchecked.

Release
-------

``signoff run signoff/strsort.toml -j 7 --release --out /var/cache/strsort/rel6-release`` ran in
the clone, with the records of ``--record`` in its runs/signoff.csv, from 04:48 to 05:21 UTC, beside
the own checks, the hand-off and the DRC draws, and ended::

    SIGNOFF PASS strsort: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``PASS record 25 of 25 items passed`` against the figures that sign-off recorded, and
signoff/pending empty. Commit e503d84 is release 1.4.

Every stopper of the release plan holds: sign-off, the own checks, the hand-off and the release run
pass; setup at SS is +5.30 ps (stopper under +5.0), hold at FF +6.04 ps (under +6.0), clock-pin slew
at TT 48.30 ps (over 55); standard-cell power over the partition phase is 14.518 mW, 0.40% above
rel-5's 14.460 mW (stopper 1%), idle 0.917 mW against 0.934 mW and refetch-bound 4.863 mW against
4.861 mW (stoppers 3%); and the ratios, 6.3% and 33.5%, are under their limits.


Items of the release plan
-------------------------

- The bench (section 1): the loader and windows runs, twelve runs in all, with sign-off's bench,
  coverage (99.413% lines, 98.469% branches, against rel-5's 99.4% and 98.5%) and mutants checks
  passing on rel-6 and the workload run's throughput unchanged at 14,093 cycles; sign-off's gate
  simulation of the twelve runs passes on the final netlist. The mutants table before and after is
  runs/mutants-3.rst; seed 5 stays at 22 of 30 with each survivor's reason. No new test failed on the
  design, so the RTL did not change.
- The memory clock branch (section 2): traced net by net in runs/tree-trace-1.rst, with the
  per-class sums above. The layer range and the two-layer estimate (commit e41ad86) hold the branch's
  wire lengths to the estimate, but the banks' clock pins still land 17 to 25 ps over the plan at SS.
  The cause is traced in part, not fixed at its root; the hold side is covered at global routing
  (commit e503d84), judged there on tree-17 before detailed routing. The late registers are named
  above, with their cause; they are not brought in. Hold into the banks at FF +6.57 ps, setup into
  them +5.30 ps and the read path +19.99 ps, against rel-5's +6.0, +27.0 and +26.7 ps. The wires of
  the clock tree are not widened or spaced, so no extra capacitance counts in idle power.
- The plan of the tree changed in commit e41ad86 and went through one reviewer's reading, entered
  as T20 to T26 in doc/design_review.rst; the hold margin at global routing is a repair setting, not a
  change of the tree's plan, and had no review of its own.
- ECO: ``ECO=vt-hold`` ran once (runs/eco-hold-2.rst) and is not signed off; hold after routing is
  repaired by threshold swaps in the released flow. The ECO stage's targets stay 5 and 6 ps, set from
  the measured agreement of its view with sign-off's (runs/eco-view-1.rst); sign-off read +5.30 and
  +6.04 ps against the ECO stage's +5.30 and +6.04 ps on register and memory paths.
- DRC: sign-off's draw and seeds 2 to 7 and 9 to 12 on the closing database, all clean, reached
  345 of the 560 windows, against rel-5's 321 and rel-3's 345.
- The router peaked at 40.9 GB (39,975 MB in its own line), against the aim of 39 GB.
- CI: ``make gating-check`` runs in CI's bench lane (commit 4ecd521); CI took 20 min 9 s beside this
  run's detailed routing, and a run with nothing beside it was not made.


What failed or was not checked
------------------------------

- The clock tree's aims are missed: insertion 334.1 ps against 320, spread 90.3 ps against 50,
  2,776 registers later than the earliest plus 65 ps, the bank clock pins 17 to 25 ps over the
  planned offset's 10 ps window at SS (5 to 12 ps at FF), and three of the eight ``clk`` branches
  more than 5 ps from the stage's mean. The cause of the memory offset is traced in part.
- The margins are thin: setup +5.30 ps (the stopper is +5.0) and hold +6.04 ps (the stopper is
  +6.0). Setup into the banks fell from +27.0 ps on rel-5 and +11.10 ps on tree-14 to +5.30 ps,
  the block's worst path.
- Detailed routing peaked at 40.9 GB against the aim of 39 GB.
- CI with nothing beside it was not run within this job's session; the previous landing's CI, which
  runs after a stop with no other job of this project, passed in 1,156 s (19 min 16 s) on commit
  8eb259c.
- ``make bist-fault`` was not run on rel-6.
- The paths at the memories come from a scratch session built on sign-off's own timing script, and
  the per-class clock-net sums from a scratch reading of the two SPEFs; neither is a committed
  script.
