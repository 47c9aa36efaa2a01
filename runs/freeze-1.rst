freeze-1: the frozen RTL through the clock tree
==============================================

Run of ``make grt THREADS=6`` on commit 927e77b (pivot records registered, write address carry
split) with the flow of that commit, except that the bank gates were not yet moved beside their
clock pins. It was stopped after the clock tree, during global routing, because full-1's detailed
routing needed 42 GB of the machine's 48 GB at the same time.

::

    synthesized cells                124,664 (26,318 um2 with the macros)
    scan flops                       17,556 in 16 chains, 50 of 50 floorplan and scan checks passed
    [INFO FLW-0922] chain 2: 5 flops fed from another clock moved off the chain end
    Design area 28146 um^2 55% utilization.      (after the tree and its repair)
    worst slack max 0.03
    tns max 0.00
    worst slack min -38.38
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tree stage's repair, which reads the SDC again with the tree built, closes setup at SS in the
flow's own view, against -57.0 ps and -147 ps of TNS for the same stage of full-1 on the previous
RTL. The pivot characters and the write address, the two worst groups of full-1 at global routing,
no longer appear among the violators. Hold repair at FF stopped at -39.3 ps with 526 buffers
(TNS -1,359 ps from -30,781 ps), on scan inputs whose flops lie on branches of different clock
gates. Global routing repairs hold again, but this run did not reach it.

The die came out 272.2 by 194.4 um (1.400 to 1). The timing-driven placer reported a worst slack
of -2.2 ns in the flow's SDC, where the test controls are free. That path was not read, and the
functional view of the same stage was not reported.

What this run did not check: routing, hold after global routing, and the placed timing in the
functional SDC.
