handoff-3
=========

``make handoff`` ran on rel-2's final database (commit 1016965 from a clean checkout into an empty
build folder; runs/rel-2.rst), from 07:59 to 08:10 UTC (11 min 6 s), while rel-2's sign-off shared
the machine. It wrote the views with the scripts in ``flow/handoff/`` and no hand edits, one tool
session a corner for the timing models: ``strsort.gds``, ``strsort.v``, ``strsort_pg.v``,
``strsort.lef``, ``strsort_SS.lib``, ``strsort_TT.lib``, ``strsort_FF.lib``, the SPEF of each corner,
``strsort_func.sdc`` and ``strsort_shift.sdc``. The target exited 0. The comparisons below are
between views of the same database and the flat block, not sign-off results.

Read-back
---------

The abstract, read into OpenROAD with the kit's technology LEF, the TT model and a top netlist that
instantiates strsort once::

    master strsort type BLOCK size 272.033 by 194.303 um
    pin VDD POWER INOUT shapes M8 23 M9 33
    pin VSS GROUND INOUT shapes M8 24 M9 33
    signal pins 815 of 815, by layer M5 692 M4 123
    obstructions by layer M1 1 M2 1 M3 1 M4 125 M5 1384 M6 1 M7 1
    u_strsort connected pins 815
    liberty cell strsort_TT/strsort of strsort_TT
    readback: pass

Comparison with flat timing
---------------------------

flow/handoff/compare.py printed ``compare: 30 rows, every figure read``. Its method and columns are
those of runs/handoff-2.rst. The rows that bound the models' use at the top, in ps:

.. list-table::
   :header-rows: 1

   * - Port and figure
     - Corner
     - Flat
     - Flat, model's terms
     - Model
     - Model less flat
   * - ``m_axi_wvalid`` clock to output, min
     - SS
     - 635.3
     - 676.9
     - 700.1
     - 64.8
   * - ``m_axi_wvalid`` clock to output, min
     - FF
     - 357.0
     - 389.9
     - 401.8
     - 44.8
   * - ``m_axi_awready`` setup
     - SS
     - -1.3
     - -40.6
     - -40.6
     - -39.3
   * - ``s_ahb_hwdata[0]`` hold
     - SS
     - -24.2
     - -35.0
     - -35.0
     - -10.8

As on rel-1, the models carry the late clock-to-output only, so an output's earliest arrival reads
45 to 65 ps late in the model and hold at the top reads that much optimistic. Input setup and hold
read pessimistic in the model, by the derates and driving cells that the model's terms leave out.
The flat figures count from the SDC's port budgets, not from a top.

Constraints
-----------

In ``strsort_func.sdc`` the port delays of ``clk`` refer to
``u_refetch_unit.entry_partial[1932]$_DFFE_PP_/CLK`` and those of ``hclk`` to
``u_control_registers.done_pending$_SDFF_PN0_/CLK``, the registers that rel-2's sign-off took at
SS in both modes. ``strsort_shift.sdc`` refers ``clk`` to ``cmd_dst_addr[28]$_SDFFE_PP0P_/CLK``
instead, as on rel-1; the cause was not traced.

Not checked
-----------

No top was built with the views. The GDS, netlist and SPEF were not compared byte for byte with
the final stage's outputs in this run.
