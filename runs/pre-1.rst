pre-1: release 1.5's netlist through global routing
===================================================

Pre-1 ran ``make grt`` at 8 threads on a clone of commit de5fea5, in a copy of rel-7's build
folder (runs/rel-7.rst), from 15:16 UTC on 27 December. The stage hashes of synthesis, floorplan and
placement matched (``1_synth: inputs unchanged``, ``2_floorplan``, ``3_place``), since de5fea5
changes only flow/clock_balance.tcl among the flow's inputs, so the run started at the clock tree
stage on rel-7's placed database. It is a development run and nothing of it is signed off. It
stopped after global routing, because detailed routing (about 2 h), the ECO stage and sign-off would
not have ended before this session's end.

Before it, on the RTL, bench and constraints of commits 7a84220 to 6a1c495 (the same RTL and bench as
main): sign-off's ``--only lock,design,bench,coverage,mutants`` (``-j 4``) passed with 2 survivors
of 50, the default draw's ``sequencer.sv:904`` and, in control logic, the condition of
``dst_data <= held_data`` in the BIST-end handshake (both as on release 1.4, runs/mutants-3.rst);
``make fetch-check`` printed ``17 passed, 0 failed``, ``make bound-checks`` ``27 passed, 0 failed``,
``make crossing-check`` passed every run, and ``make gating-check`` with the mended handshake ``24
passed, 0 failed``. Sign-off's early run on rel-7's floorplan database passed lock, placement,
constrained, exceptions and sdc.

The new bench sweeps
--------------------

The resets run (``+test=resets +seed=9``, Verilator, the bench of commit 7a84220) printed on main's
RTL::

    end crossing 0: DONE first read 49 clk cycles after the reference, 16 of 34 steps delivered
    end crossing 1: DONE first read 36 clk cycles after the reference, 24 of 34 steps delivered
    end crossing 2: DONE first read 24 clk cycles after the reference, 15 of 26 steps delivered
    BENCH PASS

and with release 1.4's rtl/handshake.sv in its place it failed at two steps of each sweep::

    BIST end, rst_n 35 clk cycles after the reference: 00000002, expected 0001ff06 or no DONE (0)
    read error end, rst_n 14 clk cycles after the reference: 00000002, expected 00000026 or no DONE (0)
    configuration error end, rst_n 11 clk cycles after the reference: 00000002, expected 00000016 or no DONE (0)

(and at steps 36, 15 and 12). The run takes 3.2 s against 2.2 s before; the twelve runs together
took 8.6 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-6 (release 1.4)
     - pre-1
   * - synthesis (rel-7)
     - 123,915 cells
     - 124,364 cells, 26,295 um2
   * - clock tree and repair
     - 30 min 26 s, 3,192 hold buffers
     - 1 h 0 min 5 s, 2.8 GB, 2,236 hold buffers; setup -28.23 ps, TNS -38.69 ps, hold +9.35 ps
   * - global routing and repair
     - 35 min 8 s, 669 hold buffers, -11.05 ps, TNS -49.90 ps, no overflow
     - 1 h 16 min 23 s, 4.6 GB, 381 hold buffers, -28.15 ps, TNS -206.98 ps, no overflow (30.56%
       of the routing resources)

The setup repair at global routing found 2,570 endpoints under its 30 ps margin and took 2,623 s;
it ended with 1,019 of them and ``[WARNING RSZ-0062] Unable to repair all setup violations``. The
worst path runs from ``u_read_aligner.pivot_depth[18]`` through about 25 gates of the pivot
comparison to ``equal_final``, 1.19 ns of logic at SS; on rel-6 the worst setup path ended at bank
b3's ``wd_in[37]``. The placement differs from rel-6's for a netlist that differs only in the four
handshakes' held data (synthesis gave 449 cells more), and this path came 148.87 ps short after
detailed placement. The ECO stage swaps cells of such a path to SLVT on the routed wires (56 SLVT
cells on rel-6, against a limit of 28% of the cells), so the gap is expected to close there, but
that is for the closing run to show.

The clock tree stage's memory branch line read ``memory clock pins at 335.3 ps (stack 323.4 ps),
registers at 324.6 ps, 10.7 ps after them (planned 15.0)``, and its mean arrivals were 301.3 ps for
``clk`` over 17,300 registers and 107.1 ps for ``hclk`` over 306 registers at SS.

runs/pre-1-units.png is the global routing database (flow/image.tcl and flow/image.py, the scripts of
``make final-image``), beside runs/rel-6-units.png: the units sit as on rel-6, with the sequencer
and the control registers moved.

The reset bounds
----------------

``scripts/reset_bounds.tcl`` on the clock tree stage's database with placement parasitics
(``BOUNDS_SPEF=placement``):

.. list-table::
   :header-rows: 1

   * - Path (bound)
     - SS arrival / slack
     - FF arrival / slack
   * - ``rst_n`` into the ``hclk`` reset synchronizer (0.5 ns)
     - 75.1 / +401.5 ps
     - 36.0 / +451.2 ps
   * - ``hresetn`` into the core's reset synchronizer (3 ``clk`` cycles)
     - 2,366.8 / +786.9 ps, launch 82.7 ps, capture 214.9 ps
     - 2,290.8 / +793.3 ps, launch 48.0 ps, capture 128.4 ps
   * - the eight event toggles (0.5 ns)
     - 93.9 to 95.1 / +377.4 to +377.9 ps
     - 47.4 to 47.9 / +438.4 to +439.0 ps

The ``hresetn`` arrival holds the 2.2 ns input delay and ``hclk``'s clock network delay at the
reference register, so the path inside the block takes 84.1 ps at SS and 42.8 ps at FF, and
``clk``'s insertion at the synchronizer exceeds ``hclk``'s by 132.2 ps at SS and 80.4 ps at FF. The
specification's section Minimum lengths takes these figures for its margin; the closing run's
routed database gives the ones of the release.

The die
-------

Pre-1's die is 272.060 by 194.323 um with 4,963 sites a row, not the pin plan's 272.033 by
194.303 um: the floorplan was sized by 52% utilization, so it followed the synthesized area of the
mended netlist. CI's pin check on commit 5d81f35 failed on it (``pin check: FAIL die 272.060 x
194.323 um, plan made for 272.033 x 194.303``), and rel-7's own checks would have failed the same
way. Commit ac23f96 gives the floorplan the plan's outline and the 4,962 sites and 704 rows inside
it, so the closing run's placement will differ from pre-1's, and pre-1's timing is a guide only.

What was not done
-----------------

Detailed routing, the ECO stage, the final database, sign-off, the own checks, the hand-off views
and the release run were not run on this netlist.
