# Reports of the targets that sign-off does not measure, each with a failing case

REPORTS_DIR ?= $(BUILD)/reports
REPORT_LAYOUT ?= $(FINAL_DIR)/$(DESIGN).odb
REPORT_FLOORPLAN ?= $(BUILD)/floorplan/$(DESIGN).def
REPORT_THREADS ?= 4
REPORT_COMMIT := $(shell git log -1 --format=%h 2>/dev/null)
REPORT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Every flavour is read, so that a layout with SLVT cells links too
REPORT_VTS ?= RVT LVT SLVT
REPORT_LEFS ?= $(filter-out %_SL_1x_220121a.lef,$(LAYOUT_LEFS)) $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
report_libs = $(foreach vt,$(REPORT_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)

.PHONY: reports skew utilization vt_mix hold_buffers ir ir_func ir_shift \
  reports_fail skew_fails utilization_fails vt_mix_fails hold_buffers_fails ir_fails

reports: skew utilization vt_mix hold_buffers ir

# One run of a report script: $(1) report, $(2) script, $(3) settings.
# A run that ends without its own verdict line gets a FAIL line.
define run_report
	mkdir -p $(REPORTS_DIR)/logs; \
	REPORT_NAME=$(1) REPORT_FILE=$(abspath $(REPORTS_DIR))/$(1).txt REPORT_APPEND=1 REPORT_COMMIT=$(REPORT_COMMIT) \
	REPORT_LAYOUT=$(abspath $(REPORT_LAYOUT)) REPORT_LEFS="$(REPORT_LEFS)" $(3) \
	  $(call layout_batch,$(REPORT_THREADS)) $(PROJECT_DIR)/scripts/$(2).tcl >> $(REPORTS_DIR)/logs/$(1).log 2>&1; \
	run_status=$$?; last=$$(tail -n 1 $(REPORTS_DIR)/$(1).txt 2>/dev/null); \
	case "$$run_status:$$last" in \
	  0:PASS*) ;; \
	  *:FAIL*) status=1 ;; \
	  *) echo "FAIL $(1): the script stopped with status $$run_status, see $(REPORTS_DIR)/logs/$(1).log" >> $(REPORTS_DIR)/$(1).txt; status=1 ;; \
	esac; \
	tail -n 1 $(REPORTS_DIR)/$(1).txt
endef

define start_report
	mkdir -p $(REPORTS_DIR)/logs; rm -f $(REPORTS_DIR)/$(1).txt $(REPORTS_DIR)/logs/$(1).log
endef

# Passes only when the report fails on the bad case: $(1) report, $(2) settings
define expect_failure
	if $(REPORT_MAKE) $(1) REPORTS_DIR=$(REPORTS_DIR)/bad $(2); then \
	  echo "FAIL $(1)_fails: the report passed a bad input"; exit 1; \
	else \
	  echo "PASS $(1)_fails: the report refused the bad input, see $(REPORTS_DIR)/bad/$(1).txt"; \
	fi
endef

# Clock skew
# Every mode and corner runs in a session of its own. The configuration
# clock is divided from the core clock by a gate on its tree, so both form
# one tree. Macro clock pins are hung early by the flow's SRAM_CLOCK_EARLY.
# The flops on the raw clock (ROOT_CLOCK_FLOPS of the flow) are listed
# apart. The flops that drive the root gates' enables, which the flow hangs
# early on their tree (ENABLE_CLOCK_FLOPS), count in the verdict, and the
# report gives each one's offset and the spread without them.
SKEW_MODES ?= func capture
SKEW_CORNERS ?= slow fast
SKEW_SDC_DIR ?= $(PROJECT_DIR)/constraints
SKEW_CLOCKS ?= clk cfg_clk
SKEW_LIMIT ?= 60
SKEW_MACRO_OFFSET ?= -50
SKEW_OFFENDERS ?= 10
SKEW_ROOT_FLOPS ?= u_clocks.u_root_mux.*_sync_* u_clocks.u_capture.*
SKEW_ENABLE_FLOPS ?= u_clocks.lane_func_enable* u_clocks.awake*
SKEW_SPEF ?=
SKEW_RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
SKEW_LIBS_slow = $(call report_libs,SS)
SKEW_LIBS_fast = $(call report_libs,FF)

skew:
	@$(call start_report,skew); status=0; \
	for mode in $(SKEW_MODES); do \
	  for corner in $(SKEW_CORNERS); do \
	    case $$corner in slow) libs="$(SKEW_LIBS_slow)" ;; fast) libs="$(SKEW_LIBS_fast)" ;; *) libs= ;; esac; \
	    $(call run_report,skew,clock_skew,SKEW_MODE=$$mode SKEW_CORNER=$$corner SKEW_LIBS="$$libs" \
	      SKEW_SDC=$(SKEW_SDC_DIR)/$$mode.sdc SKEW_CLOCKS="$(SKEW_CLOCKS)" SKEW_LIMIT=$(SKEW_LIMIT) \
	      SKEW_MACRO_OFFSET=$(SKEW_MACRO_OFFSET) SKEW_OFFENDERS=$(SKEW_OFFENDERS) SKEW_SPEF=$(SKEW_SPEF) \
	      SKEW_ROOT_FLOPS="$(SKEW_ROOT_FLOPS)" SKEW_ENABLE_FLOPS="$(SKEW_ENABLE_FLOPS)" \
	      SKEW_RCX_RULES=$(SKEW_RCX_RULES)); \
	  done; \
	done; exit $$status

# A second flop behind eight buffers of an unrouted clock, and release
# 1.1's layout, whose enable flops hang 72 ps early at SS. The extraction
# refuses the first, so the second shows the verdict itself failing.
SKEW_EARLY_LAYOUT ?= $(FINAL_DIR)/$(DESIGN).odb

skew_fails:
	@$(call expect_failure,skew,REPORT_LAYOUT=$(PROJECT_DIR)/tests/cases/skew/bad.def \
	  SKEW_SDC_DIR=$(PROJECT_DIR)/tests/cases/skew SKEW_MODES=func SKEW_CORNERS=slow SKEW_CLOCKS=clk \
	  SKEW_ENABLE_FLOPS=)
	@if $(REPORT_MAKE) skew REPORTS_DIR=$(REPORTS_DIR)/bad_early REPORT_LAYOUT=$(SKEW_EARLY_LAYOUT) \
	    SKEW_SDC_DIR=$(PROJECT_DIR)/constraints SKEW_MODES=func SKEW_CORNERS=slow; then \
	  echo "FAIL skew_fails: the report passed release 1.1's early enable flops"; exit 1; \
	elif grep -q '^FAIL skew: func slow: ' $(REPORTS_DIR)/bad_early/skew.txt; then \
	  echo "PASS skew_fails: the verdict refused release 1.1's early enable flops: $$(tail -1 $(REPORTS_DIR)/bad_early/skew.txt)"; \
	else \
	  echo "FAIL skew_fails: the report failed release 1.1's layout without its verdict, see $(REPORTS_DIR)/bad_early/skew.txt"; exit 1; \
	fi

# Worst setup slack inside the block at SS, port paths left out, in each
# mode on the given parasitics (sign-off's by default). A figure for the
# README, with no bar of its own, so it stays out of the reports target.
SLACK_MODES ?= func capture mbist
SLACK_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef

.PHONY: register_slack
register_slack:
	@$(call start_report,register_slack); status=0; \
	for mode in $(SLACK_MODES); do \
	  REPORT_NAME=register_slack REPORT_FILE=$(abspath $(REPORTS_DIR))/register_slack.txt REPORT_APPEND=1 \
	  REPORT_COMMIT=$(REPORT_COMMIT) REPORT_LAYOUT=$(abspath $(REPORT_LAYOUT)) REPORT_LEFS="$(REPORT_LEFS)" \
	  SLACK_MODE=$$mode SLACK_LIBS="$(call report_libs,SS)" SLACK_SDC=$(SKEW_SDC_DIR)/$$mode.sdc \
	  SLACK_SPEF=$(abspath $(SLACK_SPEF)) \
	    $(call layout_batch,$(REPORT_THREADS)) $(PROJECT_DIR)/scripts/register_slack.tcl \
	    >> $(REPORTS_DIR)/logs/register_slack.log 2>&1 || status=1; \
	done; cat $(REPORTS_DIR)/register_slack.txt; exit $$status

# Worst setup and hold slack at the macros' input pins in the modes that
# access them, at SS and FF on the given parasitics (sign-off's by default),
# so that a change in front of the macro enables can be held against the
# release. A figure with a verdict at the margin, out of the reports target.
MACRO_SLACK_MODES ?= func capture mbist
MACRO_SLACK_CORNERS ?= SS FF
MACRO_SLACK_SDC_DIR ?= $(SKEW_SDC_DIR)
MACRO_SLACK_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
MACRO_SLACK_MARGIN ?= 0

.PHONY: macro_pin_slack macro_pin_slack_fails
macro_pin_slack:
	@$(call start_report,macro_pin_slack); status=0; \
	$(foreach mode,$(MACRO_SLACK_MODES),$(foreach corner,$(MACRO_SLACK_CORNERS), \
	  $(call run_report,macro_pin_slack,macro_pin_slack,MACRO_SLACK_MODE=$(mode) MACRO_SLACK_CORNER=$(corner) \
	    MACRO_SLACK_LIBS="$(call report_libs,$(corner))" MACRO_SLACK_SDC=$(MACRO_SLACK_SDC_DIR)/$(mode).sdc \
	    MACRO_SLACK_SPEF=$(abspath $(MACRO_SLACK_SPEF_DIR))/$(corner).spef MACRO_SLACK_MARGIN=$(MACRO_SLACK_MARGIN)); )) \
	exit $$status

# A core clock whose setup uncertainty exceeds its period
macro_pin_slack_fails:
	@$(call expect_failure,macro_pin_slack,MACRO_SLACK_SDC_DIR=$(PROJECT_DIR)/tests/cases/macro_pin_slack \
	  MACRO_SLACK_MODES=func MACRO_SLACK_CORNERS=SS)

# Transitions of scan_en in shift
# Every sign-off mode holds scan_en by case analysis, so this run leaves it
# free and launches it on test_clk between SCAN_EN_MIN_PS and SCAN_EN_MAX_PS
# after a rising edge. The edge is counted from the test_clk registers like
# that of the other shift ports, or from the test_clk pin with
# SCAN_EN_REFERENCE=port. The root switch's flops take scan_en through the
# hand-over synchronizers, where a late change moves the hand-over by one
# test_clk cycle within the sequencer's wait, and the capture controller on
# clk holds its wait state until that hand-over, so their checks are listed
# but not judged.
# The interface description gives the window at the pins.
SCAN_EN_MIN_PS ?= 700
SCAN_EN_MAX_PS ?= 2000
SCAN_EN_REFERENCE ?= port
SCAN_EN_MARGIN_PS ?= 50
SCAN_EN_CORNERS ?= SS FF
SCAN_EN_SDC ?= $(PROJECT_DIR)/scripts/scan_en_transition.sdc
SCAN_EN_BASE_SDC ?= $(SKEW_SDC_DIR)/aln_engine.sdc
SCAN_EN_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
SCAN_EN_ASYNCHRONOUS ?= u_clocks.u_root_mux.* u_clocks.u_capture.*

.PHONY: scan_en_timing scan_en_timing_fails
scan_en_timing:
	@$(call start_report,scan_en_timing); status=0; \
	$(foreach corner,$(SCAN_EN_CORNERS), \
	  $(call run_report,scan_en_timing,scan_en_timing,SCAN_EN_CORNER=$(corner) \
	    SCAN_EN_LIBS="$(call report_libs,$(corner))" SCAN_EN_SPEF=$(abspath $(SCAN_EN_SPEF_DIR))/$(corner).spef \
	    SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_BASE_SDC=$(abspath $(SCAN_EN_BASE_SDC)) \
	    SCAN_EN_MIN=$(SCAN_EN_MIN_PS) SCAN_EN_MAX=$(SCAN_EN_MAX_PS) SCAN_EN_REFERENCE=$(SCAN_EN_REFERENCE) \
	    SCAN_EN_MARGIN=$(SCAN_EN_MARGIN_PS) SCAN_EN_ASYNCHRONOUS="$(SCAN_EN_ASYNCHRONOUS)"); ) \
	exit $$status

# scan_en changed 0.3 ns after the edge, as the top-level bench drives it,
# misses hold at the SE pins of the last shift pulse
scan_en_timing_fails:
	@$(call expect_failure,scan_en_timing,SCAN_EN_MIN_PS=300 SCAN_EN_MAX_PS=300 SCAN_EN_CORNERS=SS)

# Register clock arrivals of a saved stage at SS in the functional mode, on
# the placement's or the global route's estimate or on an extraction: a
# figure for judging a tree before routing, e.g.
#   make clock_arrivals REPORT_LAYOUT=$(ORFS_RESULTS)/5_1_grt.odb ARRIVALS_PARASITICS=global_route
ARRIVALS_PARASITICS ?= placement
ARRIVALS_GUIDES ?= $(ORFS_RESULTS)/route.guide
ARRIVALS_SPEF ?=
ARRIVALS_LABEL ?= $(notdir $(REPORT_LAYOUT))

.PHONY: clock_arrivals
clock_arrivals:
	@$(call start_report,clock_arrivals); \
	REPORT_NAME=clock_arrivals REPORT_FILE=$(abspath $(REPORTS_DIR))/clock_arrivals.txt \
	REPORT_COMMIT=$(REPORT_COMMIT) REPORT_LAYOUT=$(abspath $(REPORT_LAYOUT)) REPORT_LEFS="$(REPORT_LEFS)" \
	ARRIVALS_LIBS="$(call report_libs,SS)" ARRIVALS_SDC=$(SKEW_SDC_DIR)/func.sdc \
	ARRIVALS_RC_TCL=$(ASAP7_DIR)/setRC.tcl ARRIVALS_PARASITICS=$(ARRIVALS_PARASITICS) \
	ARRIVALS_GUIDES=$(abspath $(ARRIVALS_GUIDES)) ARRIVALS_SPEF=$(ARRIVALS_SPEF) \
	ARRIVALS_ROOT_FLOPS="$(SKEW_ROOT_FLOPS) $(SKEW_ENABLE_FLOPS)" ARRIVALS_LABEL=$(ARRIVALS_LABEL) \
	  $(call layout_batch,$(REPORT_THREADS)) $(PROJECT_DIR)/scripts/clock_arrivals.tcl \
	  > $(REPORTS_DIR)/logs/clock_arrivals.log 2>&1 || { tail -5 $(REPORTS_DIR)/logs/clock_arrivals.log; exit 1; }; \
	cat $(REPORTS_DIR)/clock_arrivals.txt

# Routed length of the clock nets against their spans' Steiner estimates,
# on a routed database: a figure of how far the router sent the tree round
LENGTHS_RATIO ?= 1.3
LENGTHS_MIN_SPAN ?= 40

.PHONY: clock_net_lengths
clock_net_lengths:
	@$(call start_report,clock_net_lengths); \
	REPORT_NAME=clock_net_lengths REPORT_FILE=$(abspath $(REPORTS_DIR))/clock_net_lengths.txt \
	REPORT_COMMIT=$(REPORT_COMMIT) REPORT_LAYOUT=$(abspath $(REPORT_LAYOUT)) REPORT_LEFS="$(REPORT_LEFS)" \
	LENGTHS_RATIO=$(LENGTHS_RATIO) LENGTHS_MIN_SPAN=$(LENGTHS_MIN_SPAN) \
	  $(call layout_batch,$(REPORT_THREADS)) $(PROJECT_DIR)/scripts/clock_net_lengths.tcl \
	  > $(REPORTS_DIR)/logs/clock_net_lengths.log 2>&1 || { tail -5 $(REPORTS_DIR)/logs/clock_net_lengths.log; exit 1; }; \
	head -n 2 $(REPORTS_DIR)/clock_net_lengths.txt

# Utilization and outline
# The starting utilization is judged on the floorplan, the outline on both.
UTILIZATION_TARGET ?= 60
UTILIZATION_ASPECT ?= 1.4
UTILIZATION_SETTINGS = UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_ASPECT=$(UTILIZATION_ASPECT)

utilization:
	@$(call start_report,utilization); status=0; \
	$(call run_report,utilization,utilization,UTILIZATION_STAGE=floorplan $(UTILIZATION_SETTINGS) \
	  REPORT_LAYOUT=$(abspath $(REPORT_FLOORPLAN))); \
	$(call run_report,utilization,utilization,UTILIZATION_STAGE=final $(UTILIZATION_SETTINGS)); \
	exit $$status

# A 2:1 floorplan with a few cells
utilization_fails:
	@$(call expect_failure,utilization,REPORT_FLOORPLAN=$(PROJECT_DIR)/tests/cases/utilization/bad.def \
	  REPORT_LAYOUT=$(PROJECT_DIR)/tests/cases/utilization/bad.def)

# Threshold-voltage mix
VT_SLVT_LIMIT ?= 35

vt_mix:
	@$(call start_report,vt_mix); status=0; \
	$(call run_report,vt_mix,vt_mix,VT_SLVT_LIMIT=$(VT_SLVT_LIMIT)); \
	exit $$status

# Four SLVT cells in six
vt_mix_fails:
	@$(call expect_failure,vt_mix,REPORT_LAYOUT=$(PROJECT_DIR)/tests/cases/vt_mix/bad.def)

# Hold buffers
# The hold repair of the flow and of the ECO names its buffers hold<N>.
HOLD_AREA_LIMIT ?= 7
HOLD_PATTERNS ?= hold*

hold_buffers:
	@$(call start_report,hold_buffers); status=0; \
	$(call run_report,hold_buffers,hold_buffers,HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) HOLD_PATTERNS="$(HOLD_PATTERNS)"); \
	exit $$status

# Three hold buffers beside two flops
hold_buffers_fails:
	@$(call expect_failure,hold_buffers,REPORT_LAYOUT=$(PROJECT_DIR)/tests/cases/hold_buffers/bad.def)

# Static IR drop
# Both conditions are 1.25 times a power. The functional one holds every
# macro at its full-access figure from the specification (section Size) and
# lifts the logic that the workload leaves below the peak: the data macros
# are enabled 1.83 times in 8 bank slots a cycle over the workload run, so
# the bank logic and the crossbar take 8 / 1.83, and the lane gates are open
# in 90.6% of its cycles at 0.983 steps a cycle, so the lanes take
# 1 / (0.906 x 0.983). The cell power of that run comes as a table from
# sign-off until the workload's own activity file replaces it. Shift takes
# every cell from the staggered-shift activity, macros included.
IR_SCALE ?= 1.25
IR_SUPPLY ?= 0.7
IR_LIMIT ?= 3
IR_BUMPS ?= $(PROJECT_DIR)/flow/bumps.tcl
IR_RC ?= $(ASAP7_DIR)/setRC.tcl $(PROJECT_DIR)/flow/final_rc.tcl
IR_RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
IR_LIBS ?= $(call report_libs,TT)
IR_MACRO_MW ?= fakeram7_256x256 4.0 fakeram7_256x32 1.0 fakeram_256x128 2.5 fakeram_256x64 1.5
IR_PEAK ?= g_bank* 4.37 u_xbar* 4.37 g_lane* 1.12
IR_FUNC_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_FUNC_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
IR_SHIFT_ACTIVITY ?= $(NETSIM_REPORTS)/scan_shift.saif
IR_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/shift.sdc
IR_ACTIVITY_SCOPE ?= scan_shift_tb/dut
IR_SETTINGS = IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) IR_LIMIT=$(IR_LIMIT) IR_BUMPS=$(IR_BUMPS) \
  IR_RC="$(IR_RC)" IR_RCX_RULES=$(IR_RCX_RULES) IR_LIBS="$(IR_LIBS)" IR_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE)

ir:
	@$(call start_report,ir); status=0; \
	$(call run_report,ir,ir_drop,IR_CONDITION=func IR_POWER=$(abspath $(IR_FUNC_POWER)) IR_SDC=$(IR_FUNC_SDC) \
	  IR_MACRO_MW="$(IR_MACRO_MW)" IR_PEAK="$(IR_PEAK)" $(IR_SETTINGS)); \
	$(call run_report,ir,ir_drop,IR_CONDITION=shift IR_POWER=$(IR_SHIFT_ACTIVITY) IR_SDC=$(IR_SHIFT_SDC) \
	  IR_MACRO_MW= IR_PEAK= $(IR_SETTINGS)); \
	exit $$status

# A power table with a value that is no number
ir_fails:
	@$(call expect_failure,ir,IR_FUNC_POWER=$(PROJECT_DIR)/tests/cases/ir/bad_power.tsv)

reports_fail: skew_fails utilization_fails vt_mix_fails hold_buffers_fails ir_fails
