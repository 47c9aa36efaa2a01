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
