# clock tree
# the memories' clock pins leave the tree builder's sinks and are hung on the tree after it, about
# 0.3 ns ahead of their pin registers (cts_pre.tcl, cts_post.tcl); the hook repairs timing itself
export LVD_SDC = $(LVD_ROOT)/constraints/lvd.sdc
export LVD_MEMORY_CLOCK_LEAD = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LVD_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LVD_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(LVD_FLOW)/route_pre.tcl

# ECO on the routed database
export LVD_ECO_HOLD_MARGIN = 0.1
