place-3: placement of the committed RTL, as CI runs it
======================================================

Run of ``make check`` and ``make report`` at 4 threads for placement on the RTL and flow of commit
fc7aa82 (the RTL is unchanged up to 88823e9). It repeats place-2 with the final two-stage BIST
comparison.

::

    worst slack max -50.7
    tns max -6314.5
    gen_lane[3].u_partition_lane.character[7]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)  935.6  986.3  -50.7 (VIOLATED)
    worst slack min 2.0
    Design area 27494 um^2 54% utilization.
    cells LVT  23004   19.7%
    cells RVT  93975   80.3%

Synthesis gave 122,217 cells (signoff's size check passed with synth_cells 122,210).
scripts/check_floorplan.py passed all 50 checks. signoff --early passed lock, placement, sdc and
exceptions and found 16 unbounded scan-in paths between ``clk`` and ``hclk`` (listed in
signoff/pending).

The failing groups are the same SRAM read paths as in place-2, now 20 ps worse: the lanes'
character registers (9 endpoints, -50.7 ps), the compactor's write data (-40.2 ps), the writeback
indices (-37.2 ps) and a pivot character (-34.0 ps). Setup misses the placement bar of -50 ps by
0.7 ps. The same logic placed 20 ps better in place-2, so the spread between placements of one
netlist is of that order.

The next step is to take the character select off the SRAM read cycle: register the aligned record
and select the depth character in the classification stage, or place the lanes next to the bank pins
with a region. Neither was tried in this run.
