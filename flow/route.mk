# Layout settings of aln_engine from the clock tree on

# Clock tree
# The tree is bounded to 45 ps of skew, which leaves 15 ps of the 60 ps
# target for routing. Timing repair after the tree runs in our own hook, once
# the constraints have been read again against the tree's mean arrival.
export CTS_ARGS = -max_skew 45
export PRE_CTS_TCL = $(FLOW_DIR)/cts_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_TIMING_SDC = $(FLOW_SDC)

# SRAM clocks about 50 ps ahead of the registers, each through one buffer
# fed from a tree net within reach (um) of its clock pin
export SRAM_CLOCK_EARLY = 50
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
export SRAM_CLOCK_REACH = 80

# Repair margins in ps, at both corners
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
