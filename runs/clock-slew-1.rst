clock-slew-1: register clock-pin slew at TT, the flow's view against sign-off's
==================================================================================

The specification limits the slew at every register clock pin to 60 ps, and sign-off reads it at
TT. On rel-3 (commit b32357f) sign-off read a worst pin of 59.43 ps, ``u_sequencer.snoop_char[8]``.
The flow loads only SS and FF. This record measures rel-3's databases with a new script, compares
it pin by pin with sign-off's TT reading, and traces why that pin reached 59.43 ps.

The script
----------

scripts/clock_slew.tcl reads a database (``SLEW_DB``) with an extracted SPEF (``SLEW_SPEF``), or
with placement estimates as the clock tree stage makes them (``SLEW_ESTIMATE=1``: the platform's
wire values, clock wires on M5). It loads the ASAP7 NLDM libraries of one corner (``SLEW_CORNER``,
TT by default, SS or FF) for LVT, RVT and SLVT with the two fakeram views, and reads
``constraints/func.sdc`` as scripts/clock_report.tcl does. The pins are those of ``all_registers
-clock_pins`` without the nine macro clock pins, 17,606 on rel-3, which is sign-off's count. The
ASAP7 clock gates are not among them, for sign-off or for the script. Each pin's slew is the max
transition, the larger of rise and fall. The script lists the worst ``SLEW_LIST`` pins (10) with
their drivers, driver cells, driver slew, the net's loads, pin and wire capacitance and the
farthest load from the driver. It counts the pins over ``SLEW_LIMIT`` (55 ps) and ends with a
``clock_slew: FAIL`` line and exit status 1 if any pin is over, or if a library, the database,
the SPEF or the SDC cannot be read, a clock is not propagated, a register's clock net has no
driver or no wire capacitance, or a pin has no slew. ``SLEW_TABLE`` writes every pin to a file.
A session on the final database took 70 s and 2.3 GB at 2 threads.

::

    SLEW_DB=.../6_final.odb SLEW_SPEF=.../6_final.spef openroad -no_splash -exit scripts/clock_slew.tcl

Comparison with sign-off
------------------------

The script ran on rel-3's ``6_final.odb`` with ``6_final.spef`` at TT. Sign-off's TT reading is
the rise and fall slew of each register clock pin in the timing check's facts of the functional
mode (signoff/strsort/timing/func/TT/sta.tsv of rel-3's build folder), in ns to six places. The
two lists were joined on the pin name.

.. list-table:: Worst ten register clock pins at TT, rel-3, 6_final.odb with 6_final.spef (ps)
   :header-rows: 1

   * - Pin
     - Sign-off, rise / fall
     - clock_slew.tcl, rise / fall
     - Driver
   * - ``u_sequencer.snoop_char[8]$_DFFE_PP_/CLK``
     - 59.430 / 57.992
     - 59.430 / 57.992
     - ``clkbuf_4_5__f_clk_regs`` BUFx12_ASAP7_75t_SL
   * - ``u_refetch_unit.entry_got_first[14]$_SDFFE_PP0P_/CLK``
     - 57.732 / 57.069
     - 57.732 / 57.069
     - ``clkbuf_leaf_8_u_refetch_unit.g_entry[3].group_clk`` BUFx12_ASAP7_75t_SL
   * - ``u_refetch_unit.entry_got_first[13]$_SDFFE_PP0P_/CLK``
     - 57.458 / 56.793
     - 57.458 / 56.793
     - the same
   * - ``u_refetch_unit.entry_got_first[12]$_SDFFE_PP0P_/CLK``
     - 56.622 / 55.948
     - 56.622 / 55.948
     - the same
   * - ``u_refetch_unit.entry_partial[720]$_DFFE_PP_/CLK``
     - 54.095 / 53.412
     - 54.095 / 53.412
     - the same
   * - ``u_refetch_unit.entry_split[15]$_DFFE_PP_/CLK``
     - 49.877 / 49.177
     - 49.877 / 49.177
     - the same
   * - ``u_refetch_unit.entry_offset[78]$_DFFE_PP_/CLK``
     - 49.294 / 48.592
     - 49.294 / 48.592
     - the same
   * - ``u_refetch_unit.entry_split[14]$_DFFE_PP_/CLK``
     - 49.100 / 48.397
     - 49.100 / 48.397
     - the same
   * - ``u_refetch_unit.entry_partial[711]$_DFFE_PP_/CLK``
     - 48.482 / 47.775
     - 48.482 / 47.775
     - the same
   * - ``u_refetch_unit.entry_partial[882]$_DFFE_PP_/CLK``
     - 48.420 / 47.713
     - 48.420 / 47.713
     - the same

Both views list the same ten pins in the same order, and over all 17,606 pins the largest
difference in rise or fall is 0.000 ps at the file's resolution of 1 fs. The same join at SS and
FF against sign-off's SS and FF facts also gave 0.000 ps (worst 67.101 ps and 56.708 ps). The
script's run ended::

    clock_slew: FAIL 4 of 17606 register clock pins over 55.0 ps at TT, worst 59.43 ps at u_sequencer.snoop_char[8]$_DFFE_PP_/CLK

The conditions match sign-off's as follows. Sign-off read the kit's TT libraries of all three
threshold voltages, with its own copies of the sequential ones, in which the ICG cells' fall arc
loses its condition. The script reads the kit's files, and in the functional mode that makes no
difference at any register clock pin. Sign-off's TT SPEF is its own extraction, and apart from its
date line it is the same file as ``6_final.spef``. The SDC's 5% derates do not reach slews in
OpenSTA, and ``unset_timing_derate`` left the worst pin at 59.430 ps. Sign-off's 59.43 ps is the
rise transition, which is the larger at 17,604 of the 17,606 pins.

Why ``snoop_char[8]`` read 59.43 ps
-----------------------------------

The pin hangs on ``clknet_4_5__leaf_clk_regs``, driven by ``clkbuf_4_5__f_clk_regs``. Each stage's
view of it was measured with the script on the database that the stage wrote or read.

.. list-table:: ``u_sequencer.snoop_char[8]$_DFFE_PP_/CLK`` in each view, rel-3 (ps)
   :header-rows: 1

   * - View
     - Database and parasitics
     - Driver cell
     - SS
     - FF
     - TT
   * - clock tree stage
     - 4_cts.odb, placement estimate
     - BUFx12_ASAP7_75t_L
     - 73.34
     - 61.78
     - 65.29
   * - after the repairs at global routing
     - 5_1_grt.odb, placement estimate
     - BUFx12_ASAP7_75t_L
     - 73.34
     - not run
     - not run
   * - ECO stage, as it read the pin
     - 5_3_fillcell.odb, 5_4_eco.spef
     - BUFx12_ASAP7_75t_L
     - 71.48
     - 56.87
     - 61.46 (with 6_final.spef)
   * - ECO stage, after its swap
     - 5_route.odb, 5_4_eco.spef
     - BUFx12_ASAP7_75t_SL
     - 67.10
     - not run
     - not run
   * - sign-off
     - 6_final.odb, 6_final.spef
     - BUFx12_ASAP7_75t_SL
     - 67.10
     - 55.84
     - 59.43

On 5_route.odb the 17,606 pins read the same at SS with 5_4_eco.spef as with 6_final.spef, so the
two extractions agree on the clock nets.

The net was made by the clock tree stage's split of far clock pins (flow/cts_post.tcl). Its
farthest register lay 126.3 um from the driver, and the split moved that one pin onto
``clksplit_5``, a new buffer placed at the pin (``clknet_4_5__leaf_clk_regs: 1 of 6 pins up to
126.3 um away moved to clksplit_5`` in 4_1_cts.log). With one far pin the buffer stands where the
pin stood, so the wire to it stays on the parent net. After routing the net carries 31.0 fF of
wire to five registers and ``clksplit_5``, 126.6 um from its driver, and ``snoop_char[8]`` at
(95, 90) um lies on the way. At TT the driver's output reads 19.2 ps and the pin 59.4 ps, so the
wire makes most of the slew.

The leaf sizing that follows takes only BUFx12 drivers whose loads are all registers. This driver
also feeds ``clksplit_5``, so the step never measured the net, although its own estimate put the
pin at 73.3 ps at SS, against the step's 40 ps. No other step of the stage checks register clock
pins behind a driver that is not a leaf.

The repairs did not touch the net. Neither 4_1_cts.log nor 5_1_grt.log names the net or its
driver, and 5_1_grt.odb holds the same driver, loads and estimate as 4_cts.odb. The slew limit of
``repair_design`` is the Liberty's 320 ps with a 20% margin, far above a clock pin's 70 ps.

The ECO stage decided. It read the pin at 71.48 ps at SS, over its 60 ps, and took the driver to
SLVT::

    clock net clknet_4_5__leaf_clk_regs: register clock pins up to 71.5 ps, driver clkbuf_4_5__f_clk_regs to SLVT

The swap took the pin to 67.10 ps at SS and from 61.46 ps to 59.43 ps at TT. The stage does not
measure the pins again after a swap, and it has no remedy for the wire. The pin thus passed
sign-off by 0.57 ps only because of that swap, while the stage's own SS view still read it
7.1 ps over its limit. The run record of rel-3 says that this driver was not among the two that
the ECO stage swapped, but the line above is one of those two. The other,
``clkbuf_leaf_8_u_refetch_unit.g_entry[3].group_clk``, drives the second to fifth pins of the
first table.

At this pin TT reads 11.4% under SS, more than the 4 to 10% that flow/eco_vt.tcl assumes. The
wire's share of the slew does not change with the corner, and SS's weaker driver adds to it. FF
reads only 3.6 ps under TT, because the flop's clock pin presents more capacitance at FF.

What the leaves must keep
-------------------------

The table gives the leaf nets of the final database at TT by driver cell, with the largest load,
wire and reach among them and the worst pin they drive. Reach is the farthest load from the
driver, in Manhattan distance between instance origins.

.. list-table:: Leaf nets at TT, rel-3, 6_final.odb with 6_final.spef
   :header-rows: 1

   * - Driver cell
     - Nets
     - Largest load, pins and wire (fF)
     - Largest wire (fF)
     - Largest reach (um)
     - Worst pin (ps)
   * - BUFx4f_ASAP7_75t_L
     - 406
     - 12.5
     - 9.0
     - 31.6
     - 30.9
   * - BUFx6f_ASAP7_75t_L
     - 373
     - 18.0
     - 9.4
     - 38.3
     - 33.0
   * - BUFx12_ASAP7_75t_L
     - 328
     - 31.4
     - 21.5
     - 86.0
     - 45.0
   * - BUFx12_ASAP7_75t_SL
     - 2
     - 34.5
     - 31.0
     - 126.6
     - 59.4

Every leaf within the BUFx12 bounds, 31.4 fF of load of which at most 21.5 fF is wire and at most
86 um of reach, kept its pins at or under 45.0 ps at TT, 10 ps inside the new tree's 55 ps. A leaf
of the new tree should therefore keep its load under 30 fF and its wire under 20 fF, and it should
not pass its wire on to a further buffer. Where far pins are split off, the new buffer should stand
near the driver, not at the far pins, so that the long wire moves to the new net.

These bounds do not hold alone. The leaf of ``entry_got_first[14]`` carries only 14.3 fF of wire,
9.8 fF of pins and 30.8 um of reach, yet its worst pins read 57.7 ps as SLVT and 58.9 ps as LVT at
TT. Its routed wire was not traced. The new tree's leaves must therefore be read on their routed
wires with scripts/clock_slew.tcl at TT, and the estimate cannot stand in: it read 65.3 ps at TT
at ``snoop_char[8]``, but put the ``entry_got_first`` pins under 45 ps.

Proposed ECO lines
------------------

flow/eco_vt.tcl was not changed. To report pins over 55 ps at TT as a fault of the tree, without
swapping, the stage would drop its clock step, which is everything from the comment ``# clock-pin
slew`` to the line ``set setup_swaps 0``, exclusive. The line ``set setup_swaps 0`` itself stays,
and so does the initial ``set clock_swaps 0``, with the lines::

    set clock_swaps 0
    set setup_swaps 0

In the file's opening comment, the line that begins ``clock: a clock driver`` would read::

    #   clock: register clock pins over 55 ps at TT are reported after the swaps, never repaired.

The summary line would lose the clock count::

    say "swapped cells: [dict size $swapped] ($setup_swaps for setup, $hold_swaps for hold)"

After ``orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc`` at the end of the file, these lines would
be added::

    # clock-pin slew at TT, reported and not repaired
    # The stage loads no TT libraries, so scripts/clock_slew.tcl reads the written database with this
    # stage's parasitics in a session of its own. A pin over 55 ps is a fault of the clock tree and the
    # stage goes on, but a check that ends without its summary line stops the stage.
    set slew_report $::env(REPORTS_DIR)/5_eco_clock_slew.txt
    set slew_script [file normalize [file dirname [info script]]/../scripts/clock_slew.tcl]
    catch {exec env SLEW_DB=$::env(RESULTS_DIR)/5_route.odb SLEW_SPEF=$::env(RESULTS_DIR)/5_4_eco.spef \
      SLEW_CORNER=TT SLEW_LIMIT=55 openroad -no_splash -no_init -threads 1 -exit $slew_script >$slew_report 2>@1}
    set channel [open $slew_report]
    set summary [lsearch -inline -regexp [split [read $channel] \n] {^clock_slew: (PASS|FAIL) \d+ of \d+ register}]
    close $channel
    if {$summary eq ""} {
      utl::error FLW 975 "the clock-pin slew check at TT did not finish, see $slew_report"
    } elseif {[string match "clock_slew: FAIL*" $summary]} {
      utl::warn FLW 976 "clock tree fault, not repaired: [string range $summary 17 end]"
    } else {
      utl::info FLW 977 [string range $summary 12 end]
    }

In a Tcl session of their own, with ``utl`` replaced by stubs, the lines ended on rel-3's
5_route.odb and 5_4_eco.spef with the warning below and went on. With a results folder that held
no database they stopped with ``[ERROR FLW-0975] the clock-pin slew check at TT did not finish``::

    [WARNING FLW-0976] clock tree fault, not repaired: 4 of 17606 register clock pins over 55.0 ps at TT, worst 59.43 ps at u_sequencer.snoop_char[8]$_DFFE_PP_/CLK

The Makefile's ``eco`` rule would also need scripts/clock_slew.tcl among the stage's inputs, so
that a change of the script reruns the stage. The second session adds about 2.3 GB and a minute
to the stage.

Failing runs
------------

Each run below used rel-3's 6_final.odb at TT.

.. list-table::
   :header-rows: 1

   * - Input
     - Last line
     - Exit status
   * - 6_final.spef, limit 60 ps
     - ``clock_slew: PASS 0 of 17606 register clock pins over 60.0 ps at TT, worst 59.43 ps at ...``
     - 0
   * - 6_final.spef, limit 59 ps
     - ``clock_slew: FAIL 1 of 17606 register clock pins over 59.0 ps at TT, worst 59.43 ps at ...``
     - 1
   * - 6_final.spef, limit 55 ps (the default)
     - ``clock_slew: FAIL 4 of 17606 register clock pins over 55.0 ps at TT, worst 59.43 ps at ...``
     - 1
   * - a SPEF path that does not exist
     - ``clock_slew: FAIL .../6_final_missing.spef does not exist``
     - 1
   * - an empty SPEF
     - ``clock_slew: FAIL .../empty.spef: STA-1670``
     - 1

Not run or not checked
----------------------

The repairs at global routing time on global-route parasitics, which were not rebuilt. Their row
above uses placement estimates on 5_1_grt.odb. The proposed ECO lines were not run inside the
ECO stage. The shift mode was not measured, and sign-off read the same
59.43 ps there. The check on a register net's missing wire capacitance was not seen failing,
because the empty SPEF stops at the read. Why the ``entry_got_first`` leaf reads 57.7 ps on
14.3 fF of wire was not traced. The leaf bounds above come from one database and are not a model
of the cells.
