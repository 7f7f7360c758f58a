# Layout settings of aln_engine from the clock tree on

# Clock tree
# The tree's skew is bounded to CLOCK_TREE_MAX_SKEW (ps), which leaves 15 ps
# of the 60 ps target for routing; the tools' make include turns the bound
# into the tree builder's option. Timing repair after the tree runs in our
# own hook, once the constraints have been read again against the tree's
# mean arrival.
export CLOCK_TREE_MAX_SKEW = 45
export PRE_CTS_TCL = $(FLOW_DIR)/cts_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Designed tree only (CLOCK_TREE in config.mk): the trunk from the clk pin
# to the root switch (see the clocking plan of the specification), the
# buffer beside the pin and the size of the root switch's OR, which drives
# the gates.
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export CLOCK_ROOT_OR = OR2x6_ASAP7_75t_R
export FLOW_TIMING_SDC = $(FLOW_SDC)

# SRAM clocks about 50 ps ahead of the registers, each through a buffer fed
# from a tree net within reach (um) of its clock pin, and up to four more in
# series while it is still early by more than the tolerance (ps)
export SRAM_CLOCK_EARLY = 50
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
export SRAM_CLOCK_REACH = 80
export SRAM_CLOCK_TOLERANCE = 10
export SRAM_CLOCK_MAX_EXTRA = 4

# Synthesized gates further than this (um) from the middle of their flops move there before the tree
export GATE_MOVE_DISTANCE = 5

# Gates whose flops come later than this (ps) after the register mean move up their tree
export GATE_LATE_LIMIT = 20

# Registers later than this (ps) after the register mean move up their tree
# too. Moving a register up takes time from the paths into it: at 25 ps, 41
# registers moved in a trial and the ECO stage was left 47 ps short.
export REGISTER_LATE_LIMIT = 50

# Flops that drive the root gates' enables, clocked from the root
export ROOT_CLOCK_FLOPS = u_clocks.u_root_mux.*_sync_* u_clocks.u_capture.*
export ROOT_CLOCK_BUFFER = BUFx4_ASAP7_75t_R

# Flops of the lane and shared gates' functional enables, hung this much (ps)
# before the register mean on their own tree
export ENABLE_CLOCK_FLOPS = u_clocks.lane_func_enable* u_clocks.awake*
export ENABLE_CLOCK_EARLY = 100

# Repair margins in ps, at both corners
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
