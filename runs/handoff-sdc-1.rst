handoff-sdc-1
=============

The shift-mode SDC that ``make handoff`` wrote for release 1.1 referred the port budgets of ``clk``
to ``cmd_dst_addr[28]$_SDFFE_PP0P_/CLK``. Sign-off's shift session at SS and the functional SDC
refer them to ``u_refetch_unit.entry_partial[1932]$_DFFE_PP_/CLK`` (runs/handoff-3.rst). This
record traces the difference on rel-2's final database (commit 1016965), fixes the SDC session of
the hand-off and adds a read-back of the reference registers against sign-off's report on the same
database.

Cause
-----

Both sessions source the shift constraints, which hold ``test_mode`` and ``scan_en`` at 1 and then
take each clock's reference register from ``at_mean_arrival``, the register whose rising clock
arrival lies nearest the mean arrival of the clock's registers. In shift, ``test_mode`` holds SE at
1 on all 67 ICG instances of the block. The kit's ICG cells have three CLK to GCLK arc sets, and one
falling arc carries the condition ``(ENA) + (!ENA * SE)``. OpenSTA takes that condition as true with
SE at 1 and disables the unconditional arc set, which holds the only rising arc. ``report_edges``
on one of the block's ICG instances, in a session with the kit's libraries and the shift SDC::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 29.48:30.88
      v -> v 30.93:32.27
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 31.35:32.69
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 30.93:32.27

No rising edge then reaches a register behind a clock gate. The mean and the choice were made over
the 176 ungated ``clk`` registers, and ``u_refetch_unit.entry_partial[1932]``, which is clocked
through an entry gate of the fetch unit, could not be chosen. Sign-off times the ICG cells without
that condition (``signoff help closing``), and its timing sessions read sequential libraries that
differ from the kit's in that line of each of the ten ICG cells. In the functional mode SE is at 0,
the condition depends on ENA and is not constant, so both SDCs agreed there.

Fix
---

``flow/handoff/mode_sdc.tcl`` now writes copies of the corner's three sequential libraries into the
hand-off's work folder with that condition removed from each ICG cell's falling arc, links the rest
of the kit beside them and reads the corner's libraries from there, in both modes. It stops when
the number of conditions removed in a library differs from its number of ICG cells (10 in each). It
also prints each clock's mean arrival. The counts of registers in the mean below come from a
separate session on rel-2's hand-off netlist and SPEF at SS, with each set of libraries.

.. list-table::
   :header-rows: 1

   * - Shift mode, SS
     - Release 1.1 hand-off (kit libraries)
     - This run
     - Sign-off (rel-2)
   * - ``clk`` registers with a rising arrival
     - 176
     - 17,300
     - 17,300 (``tree/shift``: 17,615 clock pins with ``hclk``'s 306 and the nine memories)
   * - ``clk`` mean arrival
     - 470.3 ps
     - 470.7 ps
     - 470.69 ps
   * - ``clk`` reference register
     - ``cmd_dst_addr[28]``
     - ``u_refetch_unit.entry_partial[1932]``
     - ``u_refetch_unit.entry_partial[1932]``
   * - ``hclk`` reference register
     - ``u_control_registers.done_pending``
     - ``u_control_registers.done_pending``
     - ``u_control_registers.done_pending``

The release 1.1 column was made by the previous ``mode_sdc.tcl``, with the mean printed as well, on
rel-2's hand-off netlist and SPEF. Its shift SDC is byte for byte the one in rel-2's hand-off. ``make handoff`` then ran on
rel-2's final database from an export of commit 1016965 with these changes, from 15:12 to 15:29 UTC
(16 min 57 s, two threads a session). It exited 0, with ``readback: pass`` and ``compare: 30 rows,
every figure read``. Its ``strsort_func.sdc`` is byte for byte the one of release 1.1, and its
``strsort_shift.sdc`` differs from release 1.1's in the 1,444 port delays of ``clk`` only. With the
numbers removed (sign-off writes ns, the hand-off ps), each hand-off SDC differs from the
constraints that sign-off read at SS only in the order of two derate lines of ``fakeram_256x128``.

Read-back
---------

``flow/handoff/sdc_references.py`` runs in ``make handoff`` after the mode SDCs are written. It
reads sign-off's report (``HANDOFF_SIGNOFF_REPORT``, by default ``signoff/strsort/report.json`` in
the build folder that holds ``HANDOFF_DB``) and fails unless the report's database has the digest of
``6_final.odb``, its modes are those of the hand-off SDCs and the project's SDC sources are those
that it read. It then compares, for each mode and clock, the reference register and the number of
port delays counting from it with the constraints that sign-off read at SS, and fails where they
differ or where a file or line can't be read. This run gave::

    func clk at SS: u_refetch_unit.entry_partial[1932]$_DFFE_PP_/CLK (1444 port delays) in both
    func hclk at SS: u_control_registers.done_pending$_SDFF_PN0_/CLK (184 port delays) in both
    shift clk at SS: u_refetch_unit.entry_partial[1932]$_DFFE_PP_/CLK (1444 port delays) in both
    shift hclk at SS: u_control_registers.done_pending$_SDFF_PN0_/CLK (184 port delays) in both
    sdc_references: pass, 4 of 4 mode and clock pairs refer to sign-off's registers, from the SDC sources that sign-off read

On release 1.1's views it fails (exit 1). The root is an export of commit 1016965's constraints::

    python3 flow/handoff/sdc_references.py /var/cache/strsort/rel2/signoff/strsort/report.json \
      /var/cache/strsort/rel2/strsort/orfs/results/asap7/strsort/base --corner SS \
      --root /var/cache/strsort/h_sdcref/root1016965 /var/cache/strsort/rel2/strsort/handoff/strsort_*.sdc
    shift clk at SS: hand-off cmd_dst_addr[28]$_SDFFE_PP0P_/CLK (1444 port delays); sign-off u_refetch_unit.entry_partial[1932]$_DFFE_PP_/CLK (1444 port delays)
    sdc_references: fail, 1 of 4 mode and clock pairs refer to other registers than sign-off's, 0 SDC sources changed since sign-off

It also failed on rel-1's report (``the report timed build/strsort/final.odb (sha256 b3e88a5de0da),
not ... (sha256 4381dad300b6)``), on a report folder without sign-off's constraints (``no such
file``), with the functional SDC alone (``sign-off timed the modes func shift, the hand-off SDCs are
for func``), on a port delay without ``-clock`` (``unread port delay``), on a shift SDC whose
``clk`` delays lost their reference (``1 of 4``) and on the current functional constraints, whose
``hresetn`` bound changed after rel-2 (``changed since sign-off: constraints/func.sdc``). The SDC
session stopped when it was given libraries whose ICG conditions were already removed
(``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: 0 ICG arc conditions cleared in 10 ICG cells``).

Not checked
-----------

Sign-off chooses the reference registers at each corner. At TT it took
``u_refetch_unit.entry_partial[1950]`` and ``u_control_registers.u_start.held_data[15]``, and at FF
``u_refetch_unit.entry_partial[1921]`` and ``u_control_registers.src_lo[11]``, in both modes. The
hand-off SDCs are written at SS, so the read-back compares SS only, and how far the SS registers lie
from the TT and FF means was not measured.

A top that times ``strsort_shift.sdc`` flat with the kit's own ICG views loses the rising edge at
every gated register. With rel-2's hand-off netlist and SPEF at SS and this run's shift SDC,
``report_checks`` found no path from ``m_axi_arready`` and none to ``m_axi_awvalid`` with the kit's
libraries, and slacks of 9,053.2 ps and 9,291.6 ps with the ICG condition removed.
