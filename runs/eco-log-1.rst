eco-log-1: the ECO stage's closing setup line on rel-3's data
==============================================================

In rel-3 the ECO stage (flow/eco_vt.tcl, ORFS step 5_4_eco_vt) closed its log with ``after: setup
-1174.52 ps``. The timing report that the same session wrote next (5_eco_vt_setup.rpt) gave +5.14
ps, and sign-off gave +5.1 ps.

Cause
-----

Every line of the stage took its figure from ``worst_slack``. The setup passes swap no flops, and
their lines match the report. The first hold pass took one launching flop, ``r_data[145]$_DFF_P_``,
from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R. After that swap ``worst_slack -max`` returned
-1174.52 ps, and ``sta::worst_slack_vertex max`` named the new cell's data pin. The max arrival at
that pin is 1174.52 ps, so the timer's incremental worst-slack tracking had kept the pin with a
required time of zero. The path search, which report_checks also uses, timed the same pin at
+212.61 ps and the worst path at +5.14 ps::

    pass 1: r_data\[145\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, through 369.972046, setup now -1174.5191532988151
    worst vertex: r_data[145]$_DFF_P_/D
    D arrival max fall 1174.519165
    D slack_max: 212.605270
    worst_slack after reading D: -1174.5191532988151
    path search: 5.136780

These lines come from a probe session on a copy of the stage's result, with the flop set back to
LVT and the hold pass's own steps repeated (a min path search, the swap, the slack at the flop's
output). The same swap made in another session after loading, with the flop's pin slacks read
before it but no min path search, left ``worst_slack -max`` at +5.14 ps. A fresh session on the
written database also read +5.14 ps, so the database was right and only the closing figure was
wrong.

Fix
---

flow/eco_vt.tcl now takes every setup and hold figure of its log from the worst path of
``find_timing_paths`` (one path per group, sorted by slack), which is the search that writes the
stage's reports. The stage stops with an error when that search finds no constrained path. With an
empty SDC in place of 5_1_grt.sdc it stopped at its first figure::

    Error: eco_vt.tcl, 111 no constrained max path found

Results
-------

The step ran twice in a scratch folder on copies of rel-3's 5_3_fillcell.odb, 5_1_grt.sdc and
5_4_eco.spef, through the Makefile's ORFS ``run`` call with ``ASAP7_USE_VT=LVT RVT SLVT`` and the
targets of flow/eco.mk, at 4 threads instead of the Makefile's 8. The first run used the script of
commit b32357f, the second the fixed one. Each took about 2 minutes.

.. list-table::
   :header-rows: 1

   * - 5_4_eco_vt.log
     - Line
   * - rel-3
     - ``after: setup -1174.52 ps, hold 1.98 ps, cells by threshold R 104449 L 25782 SL 82``
   * - Script of b32357f, scratch copy
     - ``after: setup -1174.52 ps, hold 1.98 ps, cells by threshold R 104449 L 25782 SL 82``
   * - Fixed script, scratch copy
     - ``after: setup 5.14 ps, hold 1.98 ps, cells by threshold R 104449 L 25782 SL 82``

Apart from this line, the stage's report (5_eco_vt.txt with its 83 swaps), the log's figures and
both timing reports of the fixed run are the same as rel-3's, and the setup report's worst path is ``equal_base[0]$_SDFFE_PP0P_`` to
``compactor_write_data[168]$_DFFE_PP_`` at +5.14 ps in both.

Not rerun
---------

The extraction (flow/eco_extract.tcl) was not rerun, and 5_4_eco.spef was taken from rel-3. The
final stage and sign-off did not run on the result, which has the same swaps as rel-3's. The cause
inside the timer was not traced further than the probe above. flow/eco_hold.tcl and
flow/eco_hold_finish.tcl (``ECO=vt-hold``) still read ``worst_slack`` and were neither changed nor
run.
