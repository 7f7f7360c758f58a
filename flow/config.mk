# Layout settings of aln_engine, read by OpenROAD-flow-scripts

export DESIGN_NAME = aln_engine
export DESIGN_NICKNAME = aln_engine
export PLATFORM = asap7

# Netlist and constraints from the synthesis stage
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/aln_engine.v
export SDC_FILE = $(FLOW_SDC)

# Threshold voltages and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The fakeram views are typical only, so both corners read the same file
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan and hooks
export FLOORPLAN_UTILIZATION = 0.60
export FLOORPLAN_ASPECT = 1.4
export FLOORPLAN_MARGIN = 2.16
# Outline of the RTL freeze (commit 9e57947), in um
export FLOORPLAN_DIE = 325.836 232.740
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pin_place.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree: builder (release 1.1: the tree builder works from the clk pin)
# or designed (the clocking plan of the specification: root switch, gates and
# trunk fixed before the tree, the builder below the gates only). Changed by
# editing this line, so that the content stamps rebuild from the floorplan.
export CLOCK_TREE = builder
ifeq ($(CLOCK_TREE),designed)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/clock_root.tcl
endif
# Where the designed tree's root stands: channel (the middle of the crossbar
# channel, as the plan has it) or south (the strip between the core's south
# edge and the lower data macros, beside the clk pin; trial H of run 013)
export CLOCK_ROOT_PLACE = channel

# Scan
# Flops left off the chains, as instance name patterns: synchronizers,
# the clock divider, the shift sequencer and the capture controller
export SCAN_EXCLUDE = *u_clocks.u_sequencer.* *u_clocks.u_capture.* *u_clocks.u_divider.* *sync*
export SCAN_KEEP_GATES = *u_clocks.*
# Kit cells of the mode selects in front of the clock gates and the reset bypasses
export MODE_SELECT_CELLS = u_clocks.g_select* *_reset_sync.u_bypass* *_reset_sync.u_reset_raw *_reset_sync.u_test_mode_n
export SCAN_GATE_REGEXP = u_clocks\.g_(?:lane|shared|control)\[(\d)\]\.u_gate
export SCAN_CHAINS = 16
export SCAN_GROUPS = 4
export SCAN_REPORT = $(FLOW_BUILD)/scan

# Pins on the edges
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Signals up to M7, power up to M9
# M1 carries only the cells' own pins, so routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Fixed seeds for repeatable runs
export OR_SEED = 7

export NUM_CORES = 8

# Clock tree, routing and the final stages
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/eco.mk
