rel-7: closing run of commit 6a1c495, stopped in the clock tree stage
=====================================================================

Rel-7 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 6a1c495 into an empty
build folder, at 8 threads, from 13:38 UTC on 27 December. The commit carries the handshakes' held
data without reset (rtl/handshake.sv), the functional SDC's 0.5 ns bounds on the eight event toggles
and on ``rst_n`` into the ``hclk`` reset synchronizer and the setup multicycle of 3 from ``hresetn``
(constraints/func.sdc), and the resets run's end-crossing sweeps (tb/strsort_tb.sv). An earlier start
on commit 7a84220, at 13:32, was stopped by hand in synthesis once the gating check's lockstep was
seen failing on the sweeps (commit 4da2bdc gives the check the mended handshake).

Stages
------

Synthesis gave 124,364 cells and 26,295 um2 (rel-6: 123,915 cells). Floorplan and placement passed.
After detailed placement the flow's report read setup WNS -148.87 ps and TNS -37,704 ps at SS with
ideal clocks; the clock tree stage's report before its own repair read -182.89 ps, on
``u_read_aligner.pivot_depth[1]`` to ``equal_final``.

The clock tree stage stopped at 14:45 UTC, 1 h 7 min after the start, in flow/clock_balance.tcl::

    Error: cts.tcl, 90 can't use empty string as operand of "-"

The far-pin step of flow/cts_post.tcl had moved every pin of both leaves of the BIST tap behind
split buffers (``clknet_3_3__leaf_clk_tap_bist: 12 of 12 pins up to 63.5 um away moved to
clksplit_3``, ``clknet_3_2__leaf_clk_tap_bist: 9 of 9 pins up to 69.4 um away moved to
clksplit_4``). The balancing step sets each group's target to the mean arrival of the other
registers under its leaf's parent, and the parent of these two leaves reaches no other register,
so the mean was empty. Commit de5fea5 makes such a group its own target, so that it stays on its
leaf, and stops the stage with FLW-0917 where even the far pins have no arrival.

Nothing of this run was signed off. The development run pre-1 (runs/pre-1.rst) continues from its
placed database with the mend.
