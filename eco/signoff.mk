# Sign-off of release 1.2, and the project's checks on the ECO's layout

ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_eco
ECO_CHECKS = $(ECO_BUILD)/reports

# Netlist simulations and reports read the ECO's layout, its patched
# constraints and its own sign-off parasitics and power
ECO_NETSIM_SETTINGS = NETSIM_DESIGN=$(ECO_BUILD)/design.json NETSIM_NETLIST=$(ECO_FINAL)/$(DESIGN).v NETSIM_SDC=$(ECO_FINAL)/$(DESIGN).sdc \
  NETSIM_SPEF=$(ECO_RESULTS)/6_final.spef NETSIM_WORK=$(ECO_BUILD)/netsim NETSIM_REPORTS=$(ECO_CHECKS) \
  NETSIM_MAX_MACRO_ACCESSES=0
ECO_REPORT_SETTINGS = REPORT_LAYOUT=$(ECO_FINAL)/$(DESIGN).odb REPORTS_DIR=$(ECO_CHECKS) \
  SKEW_SDC_DIR=$(ECO_SDC_DIR) IR_FUNC_POWER=$(ECO_SIGNOFF_OUT)/power/instances.tsv \
  IR_FUNC_SDC=$(ECO_SDC_DIR)/func.sdc IR_SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc \
  MACRO_SLACK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics SCAN_EN_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
  SCAN_EN_BASE_SDC=$(ECO_SDC_DIR)/aln_engine.sdc SLACK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef

.PHONY: eco_signoff eco_checks eco_prepare eco_function_checks eco_reports eco_fails

# Release 1.2's sign-off alone; make signoff runs it after release 1.1's
eco_signoff: eco_layout eco_synth power_sources
	status=0; $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco_checks || status=1; \
	exit $$status

eco_checks:
	status=0; \
	$(MAKE) -k eco_function_checks || status=1; \
	$(MAKE) -k eco_reports || status=1; \
	exit $$status

# The ECO's layout and synthesis, then the checks that read no output of
# release 1.2's sign-off run
eco_prepare:
	$(MAKE) eco_layout eco_synth
	$(MAKE) -k eco_function_checks

eco_function_checks:
	status=0; \
	$(MAKE) -k eco_rtl_checks || status=1; \
	$(MAKE) -k netsim memory_retention $(ECO_NETSIM_SETTINGS) || status=1; \
	$(MAKE) eco_equivalence || status=1; \
	exit $$status

# Reports on the ECO's layout, which read its sign-off parasitics and power
eco_reports:
	$(MAKE) -k reports macro_pin_slack scan_en_timing register_slack $(ECO_NETSIM_SETTINGS) $(ECO_REPORT_SETTINGS)

# The checks of release 1.2, each on its bad input
eco_fails: scan_shift_access_fails memory_retention_fails scan_en_timing_fails macro_pin_slack_fails \
  memory_hold_tests_fails eco_start_fails eco_router_check_fails

# RTL checks of release 1.2 on the patched copy
# The hold's own benches, then the capture and group pulse checkers and the
# sleep cases with the patched RTL in place of the frozen one.
ECO_RTL_WORK = $(ECO_BUILD)/rtl_checks
ECO_RTL_THREADS ?= 4
ECO_RTL_SECONDS ?= 600
ECO_HOLD_RUNS = memory_hold_tb:shift memory_hold_tb:in_flight shift_pulses_tb:pulses
ECO_CAPTURE_SETTINGS = RTL_FILES="$(ECO_RTL_FILES)" CAPTURE_CHECKS_CONTROLLER=$(ECO_SOURCES)/rtl/capture_control.sv \
  CAPTURE_CHECKS_SEQUENCER=$(ECO_SOURCES)/rtl/shift_sequencer.sv CAPTURE_CHECKS_CLOCKS=$(ECO_SOURCES)/rtl/clock_control.sv

.PHONY: eco_rtl_checks memory_hold_tests memory_hold_tests_fails

# One run of a hold bench: $(1) RTL files, $(2) top, $(3) test, $(4) work
# folder. It passes on the bench's own verdict line and exit status alone.
define memory_hold_run
	rm -rf $(4) && mkdir -p $(4)
	$(CAPTURE_CHECKS_FILE_LIST) $(4) $(ASAP7_DIR) $(4)/files.f $(1) $(ECO_SOURCES)/tb/$(2).sv
	timeout $(ECO_RTL_SECONDS) $(call rtl_sim,$(ECO_RTL_THREADS),$(4)/files.f,$(2),1) +test=$(3) +seed=1 \
	  > $(4)/sim.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(4)/sim.log; then \
	  echo "PASS $(2) +test=$(3)"; \
	else \
	  echo "FAIL $(2) +test=$(3): exit $$status, $$(grep -m1 '^BENCH' $(4)/sim.log), see $(4)/sim.log"; exit 1; \
	fi
endef

memory_hold_tests: eco_sources
	@status=0; \
	for run in $(ECO_HOLD_RUNS); do \
	  top=$${run%%:*}; test=$${run##*:}; \
	  $(MAKE) --no-print-directory memory_hold_run HOLD_TOP=$$top HOLD_TEST=$$test || status=1; \
	done; exit $$status

.PHONY: memory_hold_run
memory_hold_run:
	@$(call memory_hold_run,$(ECO_RTL_FILES),$(HOLD_TOP),$(HOLD_TEST),$(ECO_RTL_WORK)/$(HOLD_TOP)_$(HOLD_TEST))

# Release 1.1's RTL has no hold, so the shift run must fail on its words
memory_hold_tests_fails: eco_sources
	@if $(MAKE) --no-print-directory memory_hold_release_run; then \
	  echo "FAIL $@: the hold test passed release 1.1's RTL"; exit 1; \
	elif grep -q '^BENCH FAIL' $(ECO_RTL_WORK)/release_shift/sim.log; then \
	  echo "PASS $@: the hold test refused release 1.1's RTL, as it should"; \
	else \
	  echo "FAIL $@: the run failed without the bench's verdict, see $(ECO_RTL_WORK)/release_shift/sim.log"; exit 1; \
	fi

.PHONY: memory_hold_release_run
memory_hold_release_run:
	@$(call memory_hold_run,$(RTL_FILES),memory_hold_tb,shift,$(ECO_RTL_WORK)/release_shift)

eco_rtl_checks: memory_hold_tests
	status=0; \
	$(MAKE) -k capture_checks $(ECO_CAPTURE_SETTINGS) CAPTURE_CHECKS_WORK=$(ECO_RTL_WORK)/capture_checks \
	  CAPTURE_CHECKS_REPORT=$(ECO_CHECKS)/capture_checks.txt || status=1; \
	$(MAKE) -k sleep_cases $(ECO_CAPTURE_SETTINGS) SLEEP_CASES_WORK=$(ECO_RTL_WORK)/sleep_cases \
	  SLEEP_CASES_REPORT=$(ECO_CHECKS)/sleep_cases.txt || status=1; \
	exit $$status
