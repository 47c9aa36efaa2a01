handoff-4
=========

``make handoff`` ran on rel-2's final database (commit 1016965, runs/rel-2.rst) with the timing
models of ``flow/handoff/`` that carry late and early arcs, from 16:17:45 to 16:47:33 UTC
(29 min 48 s), while a sign-off run of the flow shared the machine. The release 1.2 database
comes later, and its record will repeat the comparison. Every figure below comes from this run
unless it names another.

The target's SDC reference check (``flow/handoff/sdc_references.py``) failed, because
``constraints/func.sdc`` has changed since rel-2's sign-off: ``hresetn`` into ``clk`` is now bounded
by a maximum delay instead of a multicycle path. The run used ``make -i`` so that the steps after
that check ran, and no other step failed. The models hold back every path exception of the SDC,
so the change does not enter them.

Models
------

Each corner's session writes a late (``_max``) and an early (``_min``) view for the functional set
and for the shift set, 12 libraries in all. Each figure is measured on the netlist and SPEF with
sign-off's derates, from the edge at the block's clock pin, at every point of a 4 by 4 table:
transitions of 5, 30, 70 and 150 ps at the clock pin and the inputs, and loads of 1, 5, 15 and
40 fF on the outputs. Liberty values are then moved 2 ps to the pessimistic side. The functional
views hold 1,014 timing arcs, the shift views 72. The timing model sessions took 7 min 26 s (SS),
9 min 36 s (TT) and 8 min 32 s (FF), against about 3 min each for the single views of handoff-3.

Loads and the reduced wires
---------------------------

OpenSTA keeps each net's reduced parasitics from the first delay calculation on it, and a later
``set_load`` does not reach them. A first characterization of the same database in a scratch
folder therefore gave the same clock to output at 1 and 5 fF, and tables that the comparison found
up to 12.7 ps off between points. The
fix reads the output ports' nets again after every change of load, from a SPEF file that holds
those 463 nets alone (``flow/handoff/output_spef.py``, 3,437 names). A fresh session that sets the
load before its first delay calculation gives the same figures. ``m_axi_awaddr[13]`` at SS,
without derates, clock transition 5 ps, from the scratch sessions on the same database:

.. list-table::
   :header-rows: 1

   * - Load (fF)
     - Earliest clock to output, load changed in session (ps)
     - Output transition (ps)
     - Earliest clock to output, nets read again (ps)
     - Output transition (ps)
   * - 1
     - 554.2
     - 74.3
     - 554.2
     - 74.3
   * - 5
     - 554.2
     - 74.3
     - 568.1
     - 106.2
   * - 10
     - 556.1
     - 76.0
     - 585.3
     - 146.9

After the last read, each session compares the parasitics annotation with the one after its first
read (``Found 5 unannotated drivers``, ``Found 0 partially unannotated drivers`` at each corner).

Comparison with flat timing
---------------------------

``flow/handoff/compare.py`` compares each set, read back into a top that instantiates the block
once with the late and the early view, with the flat block at three points: 5 ps and 1 fF, 50 ps
and 10 fF, and 150 ps and 40 fF. Every signal port is taken, rise and fall apart, each clock apart.
Pessimism is the model's figure less the flat one, negated for the earliest delays and smallest
transitions. The script ended with::

    compare: 135 of 815 signal ports without a timed figure in either view: m_axi_arburst[0] ...
    compare: 38412 rows, 0 more than 0.5 ps optimistic, 0 more than 10 ps pessimistic, 0 not computed

The most optimistic row of each kind in the functional set, against the 1.1 models of handoff-3
read as both views (same flat figures, same points):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 models, SS (ps)
     - handoff-4, SS (ps)
     - 1.1 models, FF (ps)
     - handoff-4, FF (ps)
   * - Setup
     - -61.9 (``hresetn``)
     - +1.6
     - -44.2 (``hresetn``)
     - +1.6
   * - Hold
     - -33.9 (``hresetn``)
     - +1.8
     - -18.6 (``scan_in[3]``)
     - +2.0
   * - Clock to output, max
     - -72.5 (``m_axi_wdata[93]``)
     - +1.5
     - -47.5 (``m_axi_wdata[93]``)
     - +1.8
   * - Clock to output, min
     - -62.3 (``m_axi_arvalid``)
     - +1.9
     - -33.3 (``m_axi_arvalid``)
     - +1.8
   * - Input to output, max
     - -57.5 (``m_axi_awvalid``)
     - +1.5
     - -37.9 (``m_axi_awvalid``)
     - +1.5
   * - Input to output, min
     - -21.1 (``m_axi_arvalid``)
     - +2.0
     - -8.7 (``m_axi_arvalid``)
     - +2.0
   * - Output transition, max
     - -88.2 (``m_axi_wdata[94]``)
     - +1.7
     - -94.4 (``m_axi_wdata[94]``)
     - +1.8
   * - Output transition, min
     - -1.3 (``m_axi_wstrb[1]``)
     - +1.3
     - -0.4 (``m_axi_wstrb[1]``)
     - +1.4

The least pessimism of each kind by set and corner, and the largest of any row, in ps:

.. list-table::
   :header-rows: 1

   * - Set and corner
     - Setup
     - Hold
     - Clock to output, max
     - Clock to output, min
     - Input to output
     - Transitions
     - Largest
   * - Functional, SS
     - 1.6
     - 1.8
     - 1.5
     - 1.9
     - 1.5
     - 1.3
     - 2.7
   * - Functional, TT
     - 1.5
     - 1.9
     - 1.6
     - 1.8
     - 1.4
     - 1.4
     - 2.7
   * - Functional, FF
     - 1.6
     - 2.0
     - 1.8
     - 1.8
     - 1.5
     - 1.4
     - 2.6
   * - Shift, SS
     - 1.6
     - 2.0
     - 1.5
     - 2.0
     - 1.5
     - 1.5
     - 2.5
   * - Shift, TT
     - 1.5
     - 2.0
     - 1.8
     - 2.0
     - 1.4
     - 1.7
     - 2.6
   * - Shift, FF
     - 1.6
     - 2.0
     - 1.8
     - 2.0
     - 1.5
     - 1.8
     - 2.5

All the least pessimistic rows lie at the middle point, between table points, or at a table
point where the 2 ps come back whole. A scratch comparison of the same SS characterization without
the 2 ps read up to 0.7 ps optimistic at the middle point, on the earliest output transition of
``m_axi_araddr[28]``.

The 1.1 models fail the same comparison. Copies of ``strsort_SS.lib``, ``strsort_TT.lib`` and
``strsort_FF.lib`` from handoff-3 were read as both views by ``flow/handoff/readback_sta.tcl``
(``HANDOFF_MODELS`` naming the copies), and ``compare.py WORK --corners SS TT FF --sets func``
ended with exit status 1::

    compare: 35136 rows, 28606 more than 0.5 ps optimistic, 2971 more than 10 ps pessimistic, 324 not computed
    compare: not computed:
      func SS high hold rst_n clk fall min: no model figure

The 324 figures without a model counterpart are the arcs that the 1.1 models did not carry:
``rst_n`` hold and ``scan_in`` setup.

The setup row of ``m_axi_awready`` in handoff-3
-----------------------------------------------

handoff-3 lists ``m_axi_awready`` setup at SS as -1.3 ps flat, while sign-off passed the same
database with +50.6 ps at that port. The row is a setup time at the block's pins, not a slack: data
may reach ``m_axi_awready`` up to 1.3 ps after the capturing edge reaches ``clk``. Its path ends at
the enable of the AW clock gate, ``u_axi_master.u_aw_gate.u_icg/ENA``, 230.3 ps from the pin, with
75.2 ps of gating setup, and the gate's clock arrives 306.8 ps after the pin (early, derated), so
230.3 + 75.2 - 306.8 = -1.3 ps. Sign-off times the same path against the port budget, whose 450 ps
count from the clock at a reference register. In handoff-3's flat report the budget put the data at
the pin at 953.8 ps, the capturing edge reached the ``clk`` pin at 1,033.5 ps (33.5 ps of it in the
clock's driving cell), and the slack was 1,033.5 - 30 + 1.3 - 953.8 = 50.9 ps. Sign-off's
``sta.tsv`` gives 50.595 ps for ``u_axi_master.u_aw_gate.u_icg/ENA`` from ``m_axi_awready``. The
0.35 ps between the two is the reference register. handoff-3's session sourced the SDC with the
driving cells held back, so its budget counted from
``u_writeback.g_queue[5].slot[151]$_DFFE_PP_/CLK`` (clock late at 502.5 ps) instead of sign-off's
``u_refetch_unit.entry_partial[1932]$_DFFE_PP_/CLK``. With the driving cells kept, a scratch
session's SDC took ``u_refetch_unit.entry_pointer[1335]$_DFFE_PP_/CLK`` (at 502.8 ps) and gave
50.581 ps. The last 0.014 ps was not traced.

The new comparison takes both sides at the pins, with no port budget and no driving cell, so no
reference register enters it. The row reads -12.4 ps (rise) and -40.3 ps (fall) flat at SS with
5 ps at both pins.

Not covered
-----------

* The clock tree path arcs were not compared. A top with propagated clocks does not use them.
* The models carry none of the SDC's path exceptions (``rst_n``, ``hresetn`` into ``clk``, setup
  from ``scan_in`` in the functional mode).
* Only three points of each table were compared, and the 2 ps rest on the middle point's
  interpolation error. Figures outside the tables are extrapolated, which the views' limits
  (150 ps, 40 fF) report at a top.
* 135 signal ports have no timed figure in either view: the constant outputs and unread inputs
  that ``signoff/strsort.toml`` allows.
* The shift set was measured with ``test_mode`` and ``scan_en`` free, not at 1 as in sign-off's
  shift mode, so its arcs cover both values.
* The models were written with the kit's SEQ libraries. Sign-off reads its own copy of them, so
  the figures may differ slightly from sign-off's.
* No top beyond the one-instance read-back was built, and only OpenSTA read the views.
