# clock tree
# The stock repair after the tree would time ports against ideal clocks, so the tree stage skips
# it and cts_post.tcl repairs after the SDC has been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder's dummy loads balance the estimate only, and cts_post.tcl trims the delay chains
# against the built tree anyway. CTS_ARGS replaces the flow's whole argument list, so it is
# repeated here with -dont_use_dummy_load added.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
# Repair after the tree and after global routing removes buffers that it finds slow (full-1:
# 17 and 12), and no later repair_design follows: one removal left the BIST write-data select of
# 91 loads behind one BUFx3, 576 ps of slew and -57 ps of setup at sign-off. Removal stays off.
export SKIP_BUFFER_REMOVAL = 1

# global route
# Extraction put one data net's far pins 15% above the estimate's slew in full-2 (359 ps against
# 312 ps and the limit of 320), so repair keeps 20% below the limit.
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# detailed route
export DETAILED_ROUTE_END_ITERATION = 40

# final report
# M8 and M9 have no resistance in the platform, which stops the drop analysis, and the drop is
# judged by sign-off from the bumps, so the flow's own analysis is left out.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
