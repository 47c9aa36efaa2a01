full-7: the fixed pin plan through sign-off
===========================================

Full-7 ran ``make signoff`` on a clean checkout of commit f393122 into an empty build folder, at 8
threads, from 14:56 UTC. It is the first run with every signal pin placed from the pin plan
(flow/pin_plan.toml, specification section Floorplan), and it decided whether the plan could go
into release 1.2. The commit also replaced the multicycle from ``hresetn`` into ``clk`` with a
maximum delay of 3.2 ns. The RTL is rel-2's (runs/rel-2.rst). Helpers' tests and views landed on
later commits and do not change the flow's inputs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3 min 6 s
     - 0.5 GB
   * - floorplan
     - 2 min 35 s
     - 1.2 GB
   * - placement (global, pins, resize, detailed)
     - 21 min 23 s
     - 2.3 GB
   * - clock tree and repair
     - 36 min 31 s
     - 2.9 GB
   * - global routing and repair
     - 39 min 55 s
     - 4.6 GB
   * - detailed routing (jemalloc)
     - 1 h 39 min
     - 41.1 GB (router's own line 40.1 GB)
   * - ECO (extraction, swaps) and final report
     - about 6 min
     - 4.3 GB
   * - sign-off, both modes
     - about 24 min
     - not read

The verdict came at 18:52, 3 h 56 min after the start, beside CI runs, helpers' simulations and,
from 17:36, a second flow run. Detailed routing took 29 minutes less than rel-2's.

Pins
----

``flow/pins.tcl`` placed all 815 signal pins from the plan before the pin placer, which then had
none to place (``Number of I/O 0``). On the final database the pin check printed::

    pin check: 815 of 815 pins as planned, 0 failures

The same check on rel-2's final database, whose pins the pin placer had set, printed ``pin check: 1
of 815 pins as planned, 814 failures`` and exited 1. The global placement, compared with rel-2's by
the timing report of the placed database (``make report``), came out close: -171.3 ps WNS and
-69,016 ps TNS at SS on placement wires, against -156.3 ps and -65,691 ps for rel-2's database under
the same script and constraints. The worst endpoints are the same in both (``equal_final``, the
lanes' ``pivot`` bits), none of them a port path.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's view, SS setup and FF hold)
     - rel-2
     - full-7
   * - clock tree repair, setup
     - -22.4 ps
     - -54.8 ps (``equal_final``)
   * - clock tree repair, hold buffers
     - 9,036
     - 8,366
   * - global routing repair, setup and TNS
     - -42.7 ps, -148.7 ps
     - -59.6 ps, -258.9 ps, no overflow
   * - routed wires, setup and hold
     - -25.8 ps, -2.3 ps
     - -78.8 ps, -8.2 ps
   * - after the ECO stage
     - +5.4 ps, +0.5 ps, 25 SLVT
     - +5.0 ps, -8.2 ps, 124 SLVT

The worst setup path is the one that bound rel-2: ``u_read_aligner.pivot_depth`` through the median
of three into ``equal_final``, whose capture clock on the datapath gate's branch arrives 57 ps
before the launch clock at the clock tree stage. The ECO stage closed it in 14 passes of
threshold-voltage swaps. Its hold figure includes the flow's 10 ps of extra input hold margin. The
worst hold endpoint is ``scan_in[3]`` into the SI pin of ``replay_index[6]``, a chain head clocked
late on the datapath gate's branch. Every cell on that path is already RVT, so the ECO stage cannot
slow it. Without the margin it is the +0.9 ps that sign-off reports below.

Sign-off
--------

::

    FAIL  sdc          22 of 23 items passed, 1016 s
            fail limits/func: set_max_delay: 3.2 (at most 1)
    FAIL  record       22 of 24 items passed, 0 s
            fail measured: 1 recorded figures were not measured: multicycles
            fail max_delays_ns: 4.2, recorded as 1 (within 0.02)
    SIGNOFF FAIL strsort (not signed off): 27 passed; failed: sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures come from the maximum delay of 3.2 ns on ``hresetn``. The specification bounds a
maximum delay at 1 ns, and a path that starts 2.2 ns late at the port cannot meet 1 ns. The
multicycle of 4 went back in (commit ff10be9), with the premise that it rests on checked on the
netlist by ``make reset-path-check``. CI's early sign-off on commit 1cad312 had shown the same
failure. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-2
     - full-7
     - Limit
   * - Setup at SS, functional mode
     - +5.4 ps
     - +5.0 ps (``pivot_depth[20]`` to ``equal_final``)
     - no negative slack
   * - Hold at FF, both modes
     - +3.3 ps
     - +0.9 ps (``scan_in[3]`` to ``replay_index[6]``/SI)
     - no negative slack
   * - Clock-pin slew at TT
     - 48.61 ps
     - 50.61 ps, 0 of 17,606 pins over
     - 60 ps
   * - Port registers from the mean, ``clk`` at SS (functional)
     - 27.9 ps
     - 35.1 ps
     - 50 ps
   * - Static IR drop at 1.25 times full load
     - 1.70% on VSS, 1.57% on VDD
     - 1.60% on VSS, 1.57% on VDD
     - 2.4%
   * - Power in sign-off's distribute window, TT
     - 49.88 mW
     - 49.86 mW (3.71 mW clock)
     - reported
   * - Placed cells, cell area, utilization
     - 131,034, 17,466 um2, 56.7%
     - 130,313, 17,417 um2, 56.6%
     - none
   * - DRC and router
     - 0 and 0
     - 0 and 0 (112 windows)
     - clean
   * - Mutants, default draw
     - 29 of 30
     - 29 of 30
     - 85%

Port timing with the plan
-------------------------

scripts/port_slack.tcl timed each interface's worst path from or to its ports on the final netlist
with sign-off's extracted parasitics, setup at SS and hold at FF, with each run's own constraints
(rel-2's at commit 1016965). Both columns are in the functional mode, except the test ports, which
are timed in the shift mode for setup.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, rel-2
     - Setup, full-7
     - Hold, rel-2
     - Hold, full-7
   * - AR outputs
     - +254.0 ps
     - +253.1 ps
     - +47.4 ps
     - +47.6 ps
   * - AR input (``m_axi_arready``)
     - +53.2 ps
     - +47.6 ps
     - +18.5 ps
     - +24.3 ps
   * - R inputs
     - +114.2 ps
     - +90.9 ps
     - +18.1 ps
     - +23.0 ps
   * - R output (``m_axi_rready``)
     - +290.4 ps
     - +228.8 ps
     - +102.0 ps
     - +119.1 ps
   * - AW outputs
     - +278.7 ps
     - +277.2 ps (from ``rst_n``)
     - +43.2 ps
     - +50.1 ps
   * - AW input (``m_axi_awready``)
     - +50.6 ps
     - +75.7 ps
     - +18.3 ps
     - +25.1 ps
   * - W outputs
     - +234.5 ps
     - +187.7 ps (from ``rst_n``)
     - +44.9 ps
     - +33.9 ps
   * - W input (``m_axi_wready``)
     - +55.4 ps
     - +20.9 ps (to ``m_axi_wdata[90]``)
     - +21.3 ps
     - +19.9 ps
   * - B inputs
     - +208.7 ps
     - +202.7 ps
     - +18.6 ps
     - +23.9 ps
   * - B output (``m_axi_bready``)
     - +289.8 ps
     - +208.9 ps
     - +102.5 ps
     - +134.8 ps
   * - AHB inputs and ``hresetn``
     - +956.6 ps
     - +676.8 ps (``hresetn``, 3.2 ns bound)
     - +19.3 ps
     - +18.2 ps
   * - AHB outputs
     - +1,479.2 ps
     - +1,468.5 ps
     - +58.1 ps
     - +59.3 ps
   * - ``irq``
     - +1,494.8 ps
     - +1,484.5 ps
     - +68.1 ps
     - +73.6 ps
   * - ``rst_n`` into the block
     - +391.1 ps
     - +187.7 ps
     -
     -
   * - test inputs
     - +5,690.3 ps (shift)
     - +5,705.5 ps (shift)
     - +5.8 ps
     - +0.9 ps (``scan_in[3]``)
   * - test outputs
     - +5,664.7 ps (shift)
     - +5,679.3 ps (shift)
     - +53.2 ps (shift)
     - +61.4 ps (shift)

Every interface closes against its budget with the plan's positions. ``m_axi_wready`` lost 34.5 ps
of setup slack against rel-2. It stands at the east end of the W run and reaches the W port
registers along 84 um of the edge, which is the likely cause; its path was not traced further.
``rst_n``, now at x 90 um, kept 187.7 ps to the valid gates. The thin figure is the hold of
``scan_in[3]``, discussed above.

Own checks
----------

The first pass of the own checks was cut short when the machine's disk filled during the BIST
build (``verilator exited with 28``), and the later steps then failed on writes. After space was
freed, ``make own-checks`` ran again on the same database from 19:03 to 19:22 UTC and printed
``own-checks: 8 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, every chain
     - ``17 passed, 0 failed``
   * - four-state after reset
     - ``24 passed, 0 failed``
   * - memory BIST on the final netlist
     - ``9 passed, 0 failed``: every macro passes March C- and fails with INVERT
   * - power ratio
     - ``PASS idle 6.9%`` and ``PASS partial 34.6%`` of full load (14.519 mW over the partition
       phase, 0.999 mW idle, 5.023 mW refetch-bound)
   * - clock report
     - ``clk`` at SS 475.4 ps mean, 111.0 ps skew over 17,309 sinks (rel-2: 478.6 ps, 96.9 ps);
       ``hclk`` 99.0 ps mean, 9.2 ps skew
   * - layout figures
     - 56.6% utilization, 124 SLVT cells (0.1%)
   * - pin check
     - ``pin check: 815 of 815 pins as planned, 0 failures``
   * - bump check
     - ``bump-check: signoff/bumps.toml equals the bump sources of the final database``

Hand-off views
--------------

``make -i handoff`` with the scripts of commit 994b3cb ran on full-7's final database from 19:26 to
19:54 UTC (a first attempt stopped when the disk filled). The abstract read back (``readback:
pass``), and the late and early models of every corner and both sets lay on the pessimistic side
of flat timing at every compared point::

    compare: 38412 rows, 0 more than 0.5 ps optimistic, 0 more than 10 ps pessimistic, 0 not computed

The least pessimism of any kind was 1.3 ps (output transition, min, ``m_axi_wdata[9]`` at SS), the
largest 2.7 ps. The SDC read-back found every mode's reference register equal to sign-off's and
still failed, as it must, because the checkout's functional constraints differ from those that
full-7 signed off::

    shift clk at SS: u_refetch_unit.entry_pointer[1018]$_DFFE_PP_/CLK (1444 port delays) in both
    sdc_references: changed since sign-off: constraints/func.sdc (sha256 c1b463c13633 in sign-off, 541610a6d2cf here)
    sdc_references: fail, 0 of 4 mode and clock pairs refer to other registers than sign-off's, 1 SDC sources changed since sign-off

What failed or was not checked
------------------------------

- Sign-off failed on the maximum delay of 3.2 ns, as above. The multicycle went back in at commit
  ff10be9, so full-7's database is not the one that release 1.2 will be built from.
- ``make handoff`` on full-7's database ran with the scripts of commit 994b3cb and ``make -i``,
  because its SDC read-back stops on full-7's constraints by design (below). It is not a hand-off
  of a signed-off database.
- Sign-off's drc ran on its default draw of 112 of 560 windows only.
- Hold at FF keeps 0.9 ps. The same path will set the margin of release 1.2's run.
