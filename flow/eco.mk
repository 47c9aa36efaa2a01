# The ECO stage's settings (see the Makefile). Changing them reruns the ECO and final stages.
ECO ?= vt
# the threshold voltages that the ECO and later stages read: the flow's two and SLVT
ECO_VT := LVT RVT SLVT
# Targets in ps, in the flow's SDC on the extracted wires. The ECO's extraction is sign-off's
# (same rules, same via resistances), so only the port budgets differ from sign-off's modes.
# Hold aims at 6 ps, since flat timing at a top reads hold inside a block 4 to 6 ps worse than
# the block's own timing.
ECO_SETUP_TARGET := 5
ECO_HOLD_TARGET := 6
# The fast corner is read first from this stage on. With the slow corner first, the fast view
# lacks the non-unate arcs that only the kit's FF RVT XOR2 and XNOR2 cells have (STA-1111), and
# 58 register paths read up to 5.82 ps more hold than sign-off gives them, which times each corner
# alone. With the fast corner first, both views agree on every register and memory endpoint of
# rel-5 at both corners (runs/eco-view-1.rst), so the targets above are sign-off's own figures.
ECO_CORNERS := fast slow
