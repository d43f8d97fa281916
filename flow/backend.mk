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
# Setup margin of the ECO's repair against sign-off's extraction. The worst path of runs 15 and 17
# (u_crc.busy into the stack) crosses about 600 um between the CRC unit and the stack three times
# on X1 drivers (inv_1, buf_1 and nand2_1 into 157 to 198 fF, with slews of 1.0 to 1.9 ns), which a
# repair to zero slack leaves alone.
export LVD_ECO_SETUP_MARGIN = 0.3
