eco-view-1: the ECO stage's timing view against sign-off's, on rel-5
=====================================================================

The ECO stage swaps threshold voltages until setup at SS reaches ``ECO_SETUP_TARGET`` (5 ps) and
hold at FF reaches ``ECO_HOLD_TARGET`` (6 ps), timed in its own view: the flow's SDC (5_1_grt.sdc),
its own extraction (5_4_eco.spef), and the corners slow and fast loaded together in that order.
Sign-off times each mode and corner alone with its own SPEF per corner. On rel-5 the stage closed
with ``after: setup 5.58 ps, hold -0.07 ps``, and sign-off read +5.58 ps of setup at SS (into
``equal_final``) and +6.04 ps of hold at FF (into ``wd_in[11]`` of bank a3).

The stage's hold report lists the five worst paths of each path group, and on rel-5 all ten of
them start at input ports (``scan_in``, ``m_axi_rdata``, ``s_ahb_hwdata``). +8.98 ps is the fifth
``hclk`` path, not the lowest register path. The comparison below reads every endpoint instead.

Method
------

Scratch sessions on rel-5's 6_final.odb, each alone at 4 threads (2.3 GB at most), outside the
repository:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Setting
   * - ECO
     - the ECO stage's own load (ORFS ``run`` with ``ASAP7_USE_VT=LVT RVT SLVT``), 5_1_grt.sdc,
       5_4_eco.spef for both corners, slow read first. Its worst slacks (max 5.58 ps, min -0.07
       ps) are the stage log's.
   * - one corner
     - sign-off's libraries and SPEF, constraints/func.sdc with the tree built, one corner a
       session. Every endpoint equals sign-off's ``timing/func/<corner>/sta.tsv`` within 0.005 ps.
   * - FF alone
     - the ECO view's SDC and SPEF, the fast corner alone
   * - ECO, fast first
     - the ECO view with ``CORNERS=fast slow``

Differences
-----------

Sign-off minus the ECO view, per endpoint, in ps (endpoints in both views):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold at FF
     - Setup at SS
   * - register to register
     - 0.00, except 58 endpoints at -5.82 to -0.21 (their sign-off slack is at least 17.4 ps)
     - 0.00 (34,196 endpoints)
   * - into the banks
     - 0.00 (1,104 endpoints, worst +6.04 ps in both views)
     - 0.00 (worst +27.02 ps)
   * - into the stack
     - 0.00 (53 endpoints, worst +9.35 ps)
     - 0.00 (worst +223.33 ps)
   * - from input ports
     - +10.55 to +14.99 (467 endpoints)
     - -0.35 to 0.00
   * - to output ports
     - -4.99 to -0.55 (317 endpoints, sign-off slack at least 39.4 ps)
     - 0.00 to +0.35

Causes
------

The 58 register endpoints pass through RVT XOR2x2 and XNOR2x2 cells. The kit's FF RVT SIMPLE
library has a non-unate arc on XOR2, XNOR2 and HAxp5 that the SS library lacks, and with the slow
corner read first the fast corner never uses it (STA-1111 in 5_4_eco_vt.log). On ``_132015_``
(XNOR2x2, RVT) the arc takes 25.41 ps in the ECO view and 19.60 ps in sign-off, and
``u_sequencer.child_desc[52]`` reads 73.53 ps against 67.72 ps. The FF-alone view removes all 58
differences, and so does the ECO view with the fast corner first: its hold at the fast corner
equals the FF-alone view on all 54,439 endpoints, and its setup at the slow corner is unchanged on
all 36,737. 946 RVT XOR2x2 and XNOR2x2 cells are open to this.

Port paths differ by the port budgets. The flow's SDC keeps 10 ps of extra input hold margin, and
its reference pins were picked at the clock tree stage over both corners (``m_axi_wdata[161]`` and
``src_lo[9]``), where sign-off picks per corner on the routed tree (``entry_partial[1719]`` and
``held_data[33]`` at FF): 4.99 ps for ``clk`` and 0.55 ps for ``hclk`` at FF, 0.28 ps at SS. The
flow leaves ``test_mode`` and ``scan_en`` free where sign-off holds them at 0, which adds 17,689 hold
endpoints to the flow's view and changes none of the shared ones. Parasitics, uncertainty, derates,
clock propagation and reconvergence pessimism removal are the same in both views.

Targets
-------

The endpoints that set sign-off's figures read the same in both views, so the measured difference
on them is 0.00 ps and the targets stay at 5 ps and 6 ps. flow/eco.mk now reads the fast corner
first from the ECO stage on (``ECO_CORNERS``), so that the 58 XOR and XNOR paths cannot read up to
5.82 ps more hold in the stage than in sign-off. Without that change the hold target would have
to be about 12 ps, which would put 316 endpoints under it (243 of them internal) against 10 today.
Output ports would need 11 ps, and sit at 39 ps or more. The 10 endpoints still under 6 ps in the
ECO view are input-port paths, which the flow's margin makes 10.55 to 14.99 ps worse than sign-off.

Not run: the full ECO stage with the fast corner first (its swaps and its setup guard) ran first in
tree-14 (runs/tree-trace-1.rst); shift mode and TT were not compared; the -5.82 ps bound is rel-5's.
