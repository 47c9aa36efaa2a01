export DESIGN_NAME = strsort
export DESIGN_NICKNAME = strsort
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow
MACRO_DIR = $(PLATFORM_DIR)

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/strsort_pkg.sv \
                       $(filter-out %/strsort_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# memories
MACROS = fakeram_256x128 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT is named first so that flops and clock buffers are LVT. SLVT stays out until timing
# needs it, because the specification allows it on at most 28% of cells.
export ASAP7_USE_VT = LVT RVT
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# The die is the pin plan's outline (flow/pin_plan.toml), since the pin positions are kept from
# release to release. The core starts at the first site and row past 2 um (x = 2.052, y = 2.16)
# and holds the 4,962 sites of 0.054 um and 704 rows of 0.27 um that fit 2 um inside the outline,
# about 52% utilization. Sized by utilization instead, the die followed the synthesized area, and
# the netlist with the handshake mend gave 272.060 by 194.323 um against the plan's outline.
export DIE_AREA = 0 0 272.033 194.303
export CORE_AREA = 2.052 2.16 270 192.24
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/bank_gates.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 0

# scan
export SCAN_CHAINS = 16
export SCAN_CHAIN_CLOCKS = clk 15 hclk 1

# clock tree, routing and the final stages
include $(FLOW_DIR)/route.mk
