# Tools of the flow and the commands that name them

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
POPPY   ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7_DIR)/lib/NLDM

# Liberty at the slow corner, RVT first so that flops and clock cells are RVT
SYNTH_VTS ?= RVT LVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_VT_TAGS = $(patsubst %VT,%,$(SYNTH_VTS))
SYNTH_CELL_LEFS = $(foreach tag,$(SYNTH_VT_TAGS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SYNTH_MACRO_LIBS = $(foreach m,$(MACROS),$(ASAP7_LIB)/$(m).lib)

# DFFHQx4 and DFFLQx4 have no scan twin. DFFASRHQN serves only the root clock
# switch, whose flops stay off the chains.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* \
  ICGx1p* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHL* DLL*
SYNTH_CLOCK_GATING ?= 1
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS ?= 24
SYNTH_EFFORT ?= medium
SYNTH_THREADS ?= 8
SYNTH_SEPARATOR ?= .

# Synthesis
define run_synthesis
	mkdir -p $(1)
	rm -rf $(1)/stages $(1)/hints
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(abspath $(1)) SYNTH_RTL="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_LANES=$(LANES) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(SYNTH_CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SEPARATOR="$(SYNTH_SEPARATOR)" SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(abspath $(1))/run.json $(TOOLS_DIR)/$(or $(2),synth.tcl) > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
endef

# Place and route through OpenROAD-flow-scripts, with laypnr as its OpenROAD
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DFFHQN* DFFLQN* ICG* DHL*
# laypnr's tree builder takes the skew bound of flow/route.mk as its own
# -max_skew option, which the flow's make expands.
LAYOUT_CTS_ARGS = -max_skew $$(CLOCK_TREE_MAX_SKEW)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs FLOW_BUILD=$(FLOW_BUILD) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) \
  OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CTS_ARGS='$(LAYOUT_CTS_ARGS)'
ORFS_KEEP = -o $(FLOW_BUILD)/orfs/results/asap7/$(DESIGN)/base/1_2_yosys.v \
  -o $(FLOW_BUILD)/orfs/results/asap7/$(DESIGN)/base/1_2_yosys.sdc

# One layout stage: $(1) names its log, $(2) lists the flow's targets (default $(1))
define run_layout
	test -x "$(LAYPNR)" || { echo "laypnr not found"; exit 1; }
	mkdir -p $(BUILD)/logs
	$(ORFS_MAKE) $(ORFS_KEEP) $(if $(2),$(2),$(1)) > $(BUILD)/logs/$(1).log 2>&1 || { tail -60 $(BUILD)/logs/$(1).log; exit 1; }
endef

define run_layout_script
	test -x "$(LAYPNR)" || { echo "laypnr not found"; exit 1; }
	mkdir -p $(BUILD)/logs
	$(ORFS_MAKE) $(ORFS_KEEP) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -60 $(BUILD)/logs/$(2).log; exit 1; }
endef

# The layout tool in batch mode for the project's report scripts: $(1) threads
layout_batch = $(LAYPNR) -no_splash -threads $(1) -exit

# Simulator commands of scripts/netsim.mk, with fields in braces filled for each run
NETSIM_COMMAND = $(POPPY) sim -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
  --cache {work}/cache -f {files} --top {top} --seed {seed}
NETSIM_RANDOM_START = -initreg random:{seed}
NETSIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {from_ps}
NETSIM_STOP = -timeout {stop_ps}

# LEFs for the open tools that read the placed DEF
LAYOUT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_CELL_LEFS) \
  $(foreach m,$(MACROS),$(ASAP7_DIR)/lef/$(m).lef)
PICTURE_LEFS = $(LAYOUT_LEFS)

# Equivalence of the synthesized netlist with the RTL; only exit 0 passes
EQUIVALENCE_THREADS ?= 4

define run_equivalence
	sh $(TOOLS_DIR)/eqcheck_job.sh $(SYNTH_DIR) $(1) $(EQUIVALENCE_THREADS) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
endef

# Simulator command of the RTL bench with checkers: $(1) threads, $(2) file list, $(3) top, $(4) seed
rtl_sim = $(POPPY) sim -nospecify --threads $(1) --build-threads $(1) --cache $(dir $(2))cache \
  -f $(2) --top $(3) --seed $(4)
