rel-8r: rebuild of release 1.5 (commit 0eecd10) on a replaced machine
=======================================================================

Rel-8's build folder and logs were lost with its machine (runs/rel-8.rst). Rel-8r runs ``make
signoff SIGNOFF_ARGS=--record`` again on a clean clone of commit 0eecd10 into an empty build
folder, at the same 8 threads, with nothing else writing into its folder and no other flow run
beside it. It started at 15:09 UTC on 28 December. The machine's processor reads ``AMD EPYC``
with 15 cores and 47 GB; OpenROAD 26Q2, Yosys 0.69 and signoff 1.6d, as on rel-8. It serves two
aims: to show that the release rebuilds from its commit alone, and to give again the figures of
rel-8 that were never copied.

Repeat of rel-8
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-8
     - rel-8r
   * - synthesis
     - 6 min 27 s, 124,364 cells, 26,295 um2
     - 3 min 16 s, 26,294.7 um2
   * - floorplan
     - 4 min 54 s
     - 2 min 43 s
   * - placement (global, pins, resize, detailed)
     - 33 min 21 s (global placement 18 min 24 s); -138.56 ps, TNS -17,621 ps
     - 22 min 32 s (global placement 12 min 51 s); -138.56 ps, TNS -17,621.36 ps; weighted
       congestion 1.0099 at the end of the routability loop, as on rel-8
   * - clock tree and repair
     - 49 min 29 s; -35.17 ps, TNS -37.30 ps, hold +9.41 ps; 1,951 hold buffers
     - 28 min 44 s; TNS -37.30 ps, hold +9.41 ps; 1,951 hold buffers
   * - global routing and repair
     - 1 h 4 min 51 s; -52.49 ps, TNS -74.75 ps; 298 hold buffers
     - 37 min 38 s; -52.49 ps, TNS -74.75 ps; 298 hold buffers; ``[WARNING RSZ-0062] Unable to
       repair all setup violations``
   * - detailed routing (jemalloc)
     - 4 h 27 min 30 s, 40,850,492 kB peak; 43,869 and 7,294 violations after the first two passes,
       0 at the end
     - 2 h 5 min 25 s, 40,851,680 kB peak; 43,869, 7,294, 5,424, 160, 7, 3 and 0 violations, rel-8's
       counts pass by pass
   * - ECO stage
     - -43.26 ps and +2.41 ps before; 38 setup passes, 77 cells to SLVT, 6 one threshold slower;
       +5.31 ps and +3.89 ps after; clock-pin slew 46.96 ps at TT
     - the same lines: ``before: setup -43.26 ps, hold 2.41 ps``, ``after: setup 5.31 ps, hold
       3.89 ps, cells by threshold R 97104 L 26839 SL 77``, ``[INFO FLW-0977] PASS 0 of 17606
       register clock pins over 55.0 ps at TT, worst 46.96 ps``

Every figure that rel-8's record gives comes out the same, so the flow repeats at a fixed thread
count on this machine as on rel-8's. Each stage took 0.47 to 0.68 times rel-8's time (detailed
routing 0.47, synthesis 0.51, placement 0.68), close to rel-6's pace (runs/rel-6.rst), so the
slower stages of rel-8 were its machine's pace.

The final database was written at 18:55 UTC and the GDS at 19:02 UTC, 3 h 53 min after the start
(rel-8: about 11 h of run time over two sessions).

Sign-off
--------

Sign-off (``signoff run`` inside ``make signoff``) ran from 19:02 to about 19:33 UTC (1,829 s to its
last check, mutants; drc 1,712 s) and ended with::

    SIGNOFF PASS strsort: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable here because the clone lies outside the project's workspace,
where the locked bench is not found; ``signoff lock`` on a clone of 0eecd10 inside it printed
``LOCK PASS`` (0 of 1 locked files missing or changed). ``--record`` wrote the clone's
runs/signoff.csv, and it equals the committed one, which rel-8 wrote, in all 23 figures.

Sign-off's report.json on rel-8r gives the figures that rel-8's record could not copy. Since every
recorded figure of the two runs agrees, from placement to the ECO stage and sign-off's record, they
are taken as the figures of release 1.5's layout:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, rel-8r)
     - rel-6 (release 1.4)
     - rel-8r
   * - ``clk`` insertion, mean over the register clock pins, SS / TT / FF
     - 334.1 / 251.8 / 206.3 ps
     - 296.0 / 220.4 / 178.1 ps
   * - ``hclk`` insertion, mean, SS / TT / FF
     - 95.7 / 70.3 / 55.7 ps
     - 98.0 / 71.9 / 57.0 ps
   * - clock skew (report.json ``clock_skew_ns``)
     - not compared
     - 76.4 ps
   * - port registers against the mean, functional mode, ``clk`` at SS
     - within 39.8 ps
     - within 19.2 ps (``r_data[148]``), 0 of 776 over 50 ps
   * - clock-pin slew at TT
     - 48.30 ps
     - 46.955 ps, ``u_refetch_unit.complete_prefix[54]``
   * - placed cells, utilization
     - 125,585, 55.9%
     - 124,150, 55.7%
   * - power in the distribute-sweep window at TT
     - 50.04 mW
     - 50.06 mW: memories 31.62, internal 34.61, switching 8.77, leakage 1.24, clock 3.58 mW
   * - static IR drop
     - 1.60% on VSS, 1.57% on VDD
     - 1.59% (11.2 mV) on VSS, 1.57% on VDD, at the stack
   * - drc deck windows
     - 112 of 560 in sign-off's draw
     - 112 of 560 in sign-off's draw, 0 violations; 92,562 markers in the 17 rules that stock
       blocks break too, not judged
   * - slew and capacitance at SS
     - pass
     - worst slew 302.8 ps against 320, worst load 16.5 fF against 23.04

From sign-off's SS sink rows (timing/func/SS/sta.tsv, midway between early and late), ``clk`` spans
268.8 to 345.2 ps at SS (76.4 ps; TT 62.6 ps, FF 56.8 ps), 40 registers come later than the
earliest plus 65 ps (rel-6: 2,776), and the latest are the memory BIST's registers (``bist_fail``,
``bist_row``, ``u_mbist.*``, up to 345.2 ps) and the write compactor's class counts and bases
(``count_less``, ``count_equal``, ``greater_base``, ``u_write_compactor.class_pointer``). ``hclk``
spans 93.9 to 99.1 ps at SS.

The memory clock branch
-----------------------

scripts/clock_trace.tcl on the final database with sign-off's SPEF of each corner (the SDC's
derates, late rising arrival), run after sign-off::

    registers: slow 17300 clock pins, mean 319.2 ps
    registers: fast 17300 clock pins, mean 191.5 ps
    registers: earliest 290.9 ps at slow (u_refetch_unit.window[6]$_SDFFE_PP0P_/CLK), 86 later than 355.9 ps
    path: u_record_buffer.bank_a0.u_macro/clk after the registers' mean (slow fast): +31.0 +22.2
    path: u_record_buffer.bank_a3.u_macro/clk after the registers' mean (slow fast): +32.5 +23.9
    path: u_record_buffer.bank_b2.u_macro/clk after the registers' mean (slow fast): +24.2 +16.8
    path: u_sequencer.stack.u_macro/clk after the registers' mean (slow fast): +3.8 +8.4

.. list-table::
   :header-rows: 1

   * - Memory clock pins after the registers' mean
     - rel-6
     - rel-8r
   * - eight banks, SS
     - +32.4 to +39.9 ps
     - +24.2 to +32.5 ps
   * - eight banks, FF
     - +20.1 to +27.3 ps
     - +16.8 to +23.9 ps
   * - stack, SS and FF
     - +15.1 and +15.7 ps
     - +3.8 and +8.4 ps

Against the 15 ps planned within 10 ps, banks b1 and b2 (+24.5 and +24.2 ps) meet the aim at SS
and the other six miss it by up to 7.5 ps; all eight meet it at FF; the stack misses it at SS by
1.2 ps and meets it at FF. The clock tree stage's estimate for these pins and the branches' routed
means were not compared on this run.

The own checks
--------------

``make signoff`` ran the own checks after sign-off, from about 19:33 UTC:

- scan shift ``17 passed, 0 failed`` (16 chains and the chain report), four-state 24 of 24 outputs
  known, BIST ``9 passed, 0 failed`` (every macro passes March C- and fails with INVERT);
- the power ratio at TT on the final netlist and extracted parasitics (memory power an estimate)::

      window        from ns    to ns   cells mW   seq mW  comb mW  clock mW  macro lib mW  memory mW  total mW  annotated
      idle               47     2046      0.876    0.372    0.029     0.476         3.850      9.290    10.166     100.0%
      partition        7089    16206     14.490    6.448    4.509     3.533        12.709     18.149    32.639     100.0%
      distribute       7409     7569     18.381    7.506    7.309     3.566        25.286     30.726    49.107     100.0%
      partial         37319    38169      4.759    1.743    1.469     1.547         4.843     10.283    15.042     100.0%
      PASS idle 6.0% of full load, the partition phase (limit 15%)
      PASS partial 32.8% of full load, the partition phase (limit 45%)

  the same percentages as rel-8's own check (rel-6: 14.518 mW of standard cells over the partition
  phase, 0.917 mW idle, 4.863 mW refetch-bound);
- the clock report (no derates, the nine memory clock pins counted): ``clk`` 304.0 ps mean and
  75.2 ps spread at SS over 17,309 sinks, 182.4 ps and 56.8 ps at FF; ``hclk`` 100.6 and 58.2 ps;
- the layout figures: 124,150 standard cells (LVT 21.7%, RVT 78.2%, SLVT 77 cells), 16,966.7 um2,
  core utilization 55.7%, outline 1.400 to 1;
- the pin check (``815 of 815 pins as planned, 0 failures``), the bump check, the reset path check
  (``hresetn reaches 217 hclk register inputs and 1 clk register inputs``, the synchronizer) and
  the gating check.

They ended at about 20:03 UTC with ``own-checks: 10 passed, 0 failed``, and ``make signoff`` exited
0. The gating check ran its 12 lockstep and 12 hold runs (``24 passed, 0 failed``).

The release run
---------------

``signoff run signoff/strsort.toml -j 7 --release``, with its own ``--out`` outside the build folder,
ran beside the own checks from about 19:38 UTC and ended at 20:07 UTC with::

    SIGNOFF PASS strsort: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check passing 25 of 25 items against runs/signoff.csv and signoff/pending empty.
The lock check is not applicable for the reason given under Sign-off.

What was not run on rel-8r
--------------------------

``make handoff`` was not run on rel-8r; rel-8's hand-off views compared 38,412 rows with none out of
bounds (runs/rel-8.rst). No picture was drawn of rel-8r's final database, since every figure of
its layout that rel-8 recorded is the same; runs/rel-8-final.png is rel-8's.

DRC windows
-----------

Seeds 2 and 3 of the drc check (``signoff run signoff/strsort.toml --only drc --seed N -j 2``, each
with its own ``--out`` outside the build folder) ran beside the own checks and the release run, and
scripts/drc_windows.py counted the windows::

    drc windows: strsort: 112 windows, 112 not drawn before, 112 of 560 covered, drc pass, judged markers 0
    drc windows: rel8r-drc-2: 112 windows, 78 not drawn before, 190 of 560 covered, drc pass, judged markers 0
    drc windows: rel8r-drc-3: 109 windows, 48 not drawn before, 238 of 560 covered, drc pass, judged markers 0

238 of the 560 windows (42.5%) were checked on release 1.5's layout, all clean (rel-6: 345 over
sign-off's draw and ten seeds). Further seeds were not run.

Planted fault
-------------

``make bist-fault`` on rel-8r's final netlist, after the release run, plants a stuck bit in bank
b1 and runs BIST on the netlist::

    BIST_STATUS 00002006, DONE after 2916 clk cycles; with INVERT 0001ff06, DONE after 2916
    fault check passed: planted in bank_b1, March C- failed bank_b1
    8 passed, 1 failed

Only bank b1 fails March C-, as the fault asks; the eight other macros pass it, and all nine fail
with INVERT.
