eco-hold-2: ``ECO=vt-hold`` on rel-5's routed database, timed by sign-off
===========================================================================

Run eco-hold-2 took release 1.3's routed database (rel-5, commit 326e661: 5_3_fillcell.odb and
5_1_grt.sdc, copied) through the ECO stage with ``ECO=vt-hold`` and a hold target of 8 ps, then
through the final stage (``do-finish do-gds``) and sign-off's timing. The flow scripts were those
of commit b27d6ac, which equal rel-5's. Each script ran with the ORFS call that ``make -n eco
ECO=vt-hold`` prints, pointed at a scratch results folder, with ``NUM_CORES=4`` instead of 8 and
``ECO_HOLD_TARGET=8``. A guard stopped any session that held more than 12.4 GB (12,373,196 kB).
It stopped three, one of them the stage's last script, so the stage did not finish as the flow
runs it.

Hold target
-----------

The ECO stage's hold report on rel-5 lists five paths for each clock group. Its +8.98 ps is the
fifth path of ``hclk`` and does not bound the register paths of ``clk``. A timing session on rel-5's
5_route.odb with its 5_4_eco.spef (the flow's SDC, both corners) counted these endpoints:

.. list-table::
   :header-rows: 1

   * - Under
     - Endpoints
     - From registers
     - From input ports
   * - 6 ps
     - 10
     - 0
     - 10
   * - 8 ps
     - 39
     - 24
     - 15
   * - 12 ps
     - 316
     - 243
     - 73
   * - 15 ps
     - 1,287
     - 1,143
     - 144

The worst register endpoint was ``u_record_buffer.bank_a3.u_macro/wd_in[11]`` at +6.04 ps, which is
also rel-5's sign-off hold at FF. Under 12 ps the load pins spread from x = 7 to 259 um and y = 7 to
192 um, so the crop would have covered nearly the whole die. The target of 8 ps gives a few dozen
endpoints and takes in the register paths under rel-5's sign-off hold.

ECO stage
---------

The swaps (flow/eco_vt.tcl) repeated rel-5's setup passes line for line, 75 cells to SLVT and setup
from -57.36 to +5.58 ps. At 8 ps the hold passes moved 39 cells one threshold slower, where rel-5
moved 15 at 6 ps::

    hold pass 1: 56 endpoints under 8 ps, 38 cells one threshold slower, hold now -0.07 ps
    hold pass 2: 16 endpoints under 8 ps, 1 cells one threshold slower, hold now -0.07 ps
    hold pass 3: 15 endpoints under 8 ps, 0 cells one threshold slower, hold now -0.07 ps
    after: setup 5.58 ps, hold -0.07 ps, cells by threshold R 99237 L 25443 SL 75

Every endpoint left under 8 ps starts at an input port (eight ``scan_in`` paths into SI pins, seven
``m_axi_rdata`` paths into ``r_data`` D pins), where the cells are RVT already and the flow's SDC
keeps 10 ps of extra input hold margin. flow/eco_hold.tcl put 16 BUFx2_ASAP7_75t_R at those 15 pins,
one each and two at ``r_data[30]``, and 31 nets lost their wires (the 15 that fed the pins and the
16 new ones)::

    before: setup 5.58 ps, hold -0.07 ps, 15 endpoints under 8 ps
    u_pointer_loader.buffer[2321]$_DFFE_PP_/SI: hold -0.07 ps, 1 x BUFx2_ASAP7_75t_R (10.54 ps a cell), hold 10.46 ps, setup inf ps
    r_data[30]$_DFF_P_/SI: hold 1.68 ps, 2 x BUFx2_ASAP7_75t_R (6.17 ps a cell), hold 19.19 ps, setup inf ps
    unrouted: 31 nets (net29077, net30252, ..., eco_hold_net_32634)

flow/eco_hold_route.py routed them in the crop with 0 violations at the third pass::

    crop: 115.2 x 125.0 um at (-7.7, 77.2)
    crop: 31 nets, 42625 cells kept, 86183 removed, 1717337 obstructions
    [INFO DRT-0199]   Number of violations = 164.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:11:48, elapsed time = 00:11:49, memory = 11490.66 (MB), peak = 11641.43 (MB)
    router: 0 violations at the end

The crop was 2.3 times eco-hold-1's in area and the router held 3.8 times the memory. It ran on one
core although the session was started with ``-threads 4``, as in eco-hold-1.

flow/eco_hold_finish.tcl found 0 net and 0 pin antenna violations, placed 160,154 fillers and
started the router's checker over the whole block. The checker reads every net and guide of the
block before it looks at its box, and the guard stopped it at 12.5 GB, 1 min 36 s into the script,
while it still grew by about 1.3 GB every 5 s. Its log ends::

    [INFO DRT-0157] Number of guides:     1430223
    [INFO DRT-0176] GCELLGRID X 0 DO 477 STEP 570 ;
    [INFO DRT-0177] GCELLGRID Y 0 DO 340 STEP 570 ;

The same script held 17.0 GB in eco-hold-1. To time the result, a scratch copy of the script
without that check, identical otherwise, wrote 5_route.odb and timed it after extraction. The chain
ends read 11.61 to 51.76 ps of hold (``r_data[30]/SI`` the highest, its chain having been sized
from a first-cell gain of 6.17 ps), and the closing line was::

    after: setup 5.57 ps, hold 7.98 ps

The worst hold is ``u_pointer_loader.issue_lead[0]`` into ``cmd_dst_addr[6]/SI``, a register path
that had read +8.01 ps on rel-5.

.. list-table::
   :header-rows: 1

   * - Script (``/usr/bin/time -v``)
     - Wall time
     - Peak memory
   * - flow/eco_extract.tcl
     - 55 s
     - 1.2 GB
   * - flow/eco_vt.tcl
     - 3 min 22 s
     - 3.6 GB
   * - flow/eco_hold.tcl
     - 1 min 46 s
     - 4.5 GB
   * - flow/eco_hold_route.py
     - 13 min 13 s
     - 11.9 GB
   * - flow/eco_hold_finish.tcl
     - stopped after 1 min 36 s
     - 12.5 GB when stopped
   * - the same without its check (scratch copy)
     - 3 min 57 s
     - 4.0 GB
   * - final stage (``do-finish do-gds``)
     - 8 min 23 s
     - 4.2 GB

Sign-off
--------

``signoff run`` on a copy of signoff/strsort.toml whose files were this run's 6_final.odb and
6_final.gds and rel-5's synth.v, with ``--only corners,parasitics,slack -j 4``, took 9 min and
ended ``SIGNOFF PARTIAL strsort (not signed off): 3 passed``. All 126,317 loaded nets carried
parasitics (rel-5: 126,301).

.. list-table::
   :header-rows: 1

   * - Slack
     - rel-5, sign-off
     - eco-hold-2, sign-off
     - eco-hold-2, ECO stage's log
   * - Setup, SS, func
     - +5.577 ps
     - +5.574 ps
     - +5.57 ps
   * - Setup, SS, shift
     - +718.42 ps
     - +718.44 ps
     -
   * - Hold, FF, func and shift
     - +6.036 ps (``compactor_write_data[395]`` into bank a3's ``wd_in[11]``)
     - +7.982 ps (``issue_lead[0]`` into ``cmd_dst_addr[6]/SI``)
     - +7.98 ps, same path
   * - Hold, SS, both modes
     - +10.39 ps
     - +10.39 ps
     -
   * - Hold at the 15 chain ends, FF
     - +14.9 to +23.0 ps
     - +26.6 to +66.7 ps
     - +11.61 to +51.76 ps

Sign-off's five worst hold paths at FF are the stage's five in the same order (7.98 to 8.16 ps in
the stage's report, 8.0 to 8.2 ps in sign-off's). The gain over rel-5 comes from the hold swaps,
which took bank a3's ``wd_in[11]`` from +6.04 to +16.34 ps. The chains served input-port paths that sign-off already read at +14.9 ps or more. The final
stage's own report (6_finish.rpt, its own extraction) gives hold +4.70 ps on the same path and
setup +5.57 ps, against rel-5's +0.49 ps (``scan_in[4]``) and +5.58 ps.

Routing of the new wires
------------------------

Since the stage's check did not run, the wires were checked in two other ways:

- The router's checker (``drt::check_drc``) ran over the guide box of each of the 31 nets in turn,
  on a copy of the final database cut down to the cells and nets within 5 um of those boxes. It
  took 7 min and 9.1 GB. Over the union of the boxes (95 by 105 um) the guard had stopped it at
  12.4 GB. The same check on rel-5's 6_final.odb, over the 15 nets that exist there, gives the
  markers that were there before.
- Sign-off's routing check ran with ``--only routing -j 1`` into an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - rel-5
     - eco-hold-2
   * - Cut-down copy, distinct markers
     - 84
     - 88 (84 the same as rel-5's)
   * - Cut-down copy, markers on the hold step's nets and cells
     - 0
     - 4
   * - Sign-off, first tiling, strip below x = 73.8 um
     - 12 markers
     - 16 markers (the same 12 and the 4 above)
   * - Sign-off, strip from 73.8 to 117.2 um
     - 98 markers
     - 98 markers, the same
   * - Sign-off, strip from 117.2 to 153.1 um
     - run
     - stopped at 12.7 GB, no verdict

The four new markers lie at one place on M4::

    violation type: Lef58SpacingEndOfLine
        srcs: net:net29707 net:_086493_
        bbox = (48.6370, 177.2640) - (48.6610, 177.2880) on Layer M4

with three Lef58EolKeepOut markers at the same box. ``net29707`` runs from ``hold29737`` to the new
``eco_hold_32654`` before ``r_data[23]``. Its new M4 landing of a VIA34 begins at x = 48.661 um on
the track where the M4 landing of ``_086493_``'s via stack ends at 48.611 um, so two line ends face
each other 50 nm apart. In the crop ``_086493_`` was only obstructions, and the router ended at 0
violations. The stage's check counts any marker on its 31 nets, so it would have stopped the stage
with FLW-0989 on these four, had it fitted in memory. Whether sign-off's routing check passes them
was not seen.

Cause and possible fix
----------------------

Two faults stand between ``ECO=vt-hold`` and a clean finish:

- The whole-block check in flow/eco_hold_finish.tcl needs more than 12 GB (17.0 GB in eco-hold-1).
  The same checker on a copy cut down to the nets' boxes, one box a net, found the four markers
  that sign-off's first strip found, in 9.1 GB.
- In the crop the router did not flag the end-of-line spacing to a neighbour that was only
  obstructions. Keeping the neighbours' wires as routed nets that the router may not change, or
  sending a net with a marker back to the router, could close it. Neither was tried.

Nothing in the flow was changed by this run.

Not checked
-----------

Sign-off's drc, lvs, antenna, electrical, clocks, equivalence and gate simulation did not run on the
result, and its routing check stopped in its third strip of ten. The stage did not run inside ``make
eco``, and the final stage read the 5_route.odb of the scratch copy without the check. The scan
chains were not traced again, though each one only gained buffers before an SI pin. The cause of
the router's single core was not traced.
