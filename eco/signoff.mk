# Sign-off of an ECO release, and the project's checks on its layout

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
	$(MAKE) test_mode_crossing || status=1; \
	$(MAKE) eco_equivalence || status=1; \
	exit $$status

# Reports on the ECO's layout, which read its sign-off parasitics and power
eco_reports:
	$(MAKE) -k reports macro_pin_slack scan_en_timing register_slack $(ECO_NETSIM_SETTINGS) $(ECO_REPORT_SETTINGS)

# The checks of the ECO releases, each on its bad input
eco_fails: scan_shift_access_fails memory_retention_fails scan_en_timing_fails macro_pin_slack_fails \
  memory_hold_tests_fails enable_drain_tests_fails test_mode_crossing_fails eco_start_fails eco_router_check_fails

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

# Release 1.3's drain bench
# Each case must refuse release 1.2's RTL with a failing trial of its own,
# where a header taken as the enable falls is never served.
ENABLE_DRAIN_TESTS = disable sweep cfg_reset
UNMENDED_SOURCES = build/eco/src
UNMENDED_RTL_FILES = $(shell python3 -c "import json, sys; \
  print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" \
  $(UNMENDED_SOURCES) 2>/dev/null)

.PHONY: enable_drain_tests enable_drain_tests_fails enable_drain_run enable_drain_unmended_run unmended_sources

enable_drain_tests: eco_sources
	@status=0; \
	for test in $(ENABLE_DRAIN_TESTS); do \
	  $(MAKE) --no-print-directory enable_drain_run DRAIN_TEST=$$test || status=1; \
	done; exit $$status

enable_drain_run:
	@$(call memory_hold_run,$(ECO_RTL_FILES) $(ECO_SOURCES)/tb/axi_index_memory.sv,enable_drain_tb,$(DRAIN_TEST),$(ECO_RTL_WORK)/enable_drain_$(DRAIN_TEST))

unmended_sources:
	$(MAKE) --no-print-directory ECO=1_2 eco_sources

enable_drain_tests_fails: eco_sources unmended_sources
	@status=0; \
	for test in $(ENABLE_DRAIN_TESTS); do \
	  log=$(ECO_RTL_WORK)/unmended_$$test/sim.log; \
	  if $(MAKE) --no-print-directory enable_drain_unmended_run DRAIN_TEST=$$test; then \
	    echo "FAIL $@: +test=$$test passed release 1.2's RTL"; status=1; \
	  elif grep -q '^BENCH FAIL' $$log && grep -q '^TRIAL .*: FAIL' $$log; then \
	    echo "PASS $@: +test=$$test refused release 1.2's RTL, as it should"; \
	  else \
	    echo "FAIL $@: +test=$$test failed without the bench's verdict, see $$log"; status=1; \
	  fi; \
	done; exit $$status

enable_drain_unmended_run:
	@test -n "$(UNMENDED_RTL_FILES)" || { echo "FAIL no design.json in $(UNMENDED_SOURCES)"; exit 1; }
	@$(call memory_hold_run,$(UNMENDED_RTL_FILES) $(ECO_SOURCES)/tb/axi_index_memory.sv,enable_drain_tb,$(DRAIN_TEST),$(ECO_RTL_WORK)/unmended_$(DRAIN_TEST))

# Readers of test_mode in the ECO's routed netlist
# Release 1.2's routed netlist reads the raw pin at the capture controller
# and the gate enables, so the check must refuse it, as it must refuse the
# hand-written bad netlist and pass its twin with a synchronizer.
TEST_MODE_NETLIST ?= $(ECO_FINAL)/$(DESIGN).v
TEST_MODE_UNMENDED_NETLIST = build/eco/final/$(DESIGN).v
TEST_MODE_WORK = $(ECO_BUILD)/test_mode_crossing
TEST_MODE_CASES = tests/cases/test_mode_crossing
TEST_MODE_CHECK = python3 scripts/test_mode_crossing.py --liberty $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

.PHONY: test_mode_crossing test_mode_crossing_fails

test_mode_crossing: $(TEST_MODE_NETLIST)
	@mkdir -p $(TEST_MODE_WORK) $(ECO_CHECKS)
	@$(TEST_MODE_CHECK) --netlist $(TEST_MODE_NETLIST) --report $(ECO_CHECKS)/test_mode_crossing.txt

test_mode_crossing_fails: $(TEST_MODE_UNMENDED_NETLIST)
	@mkdir -p $(TEST_MODE_WORK)
	@status=0; \
	if $(TEST_MODE_CHECK) --netlist $(TEST_MODE_CASES)/bad.v > $(TEST_MODE_WORK)/bad.txt; then \
	  echo "FAIL $@: the check passed the bad netlist"; status=1; \
	elif grep -q '^FAIL capture controller' $(TEST_MODE_WORK)/bad.txt && grep -q '^FAIL clock gate' $(TEST_MODE_WORK)/bad.txt \
	    && grep -q 'no rule allows it$$' $(TEST_MODE_WORK)/bad.txt; then \
	  echo "PASS $@: the check refused the bad netlist's three readers, as it should"; \
	else \
	  echo "FAIL $@: the check failed the bad netlist without its three findings, see $(TEST_MODE_WORK)/bad.txt"; status=1; \
	fi; \
	if $(TEST_MODE_CHECK) --netlist $(TEST_MODE_CASES)/good.v > $(TEST_MODE_WORK)/good.txt; then \
	  echo "PASS $@: the check passed the good netlist, whose readers sit behind a synchronizer"; \
	else \
	  echo "FAIL $@: the check refused the good netlist, see $(TEST_MODE_WORK)/good.txt"; status=1; \
	fi; \
	if $(TEST_MODE_CHECK) --netlist $(TEST_MODE_UNMENDED_NETLIST) > $(TEST_MODE_WORK)/unmended.txt; then \
	  echo "FAIL $@: the check passed release 1.2's routed netlist"; status=1; \
	elif grep -q -E '^FAIL (capture controller|clock gate)' $(TEST_MODE_WORK)/unmended.txt; then \
	  echo "PASS $@: the check refused release 1.2's routed netlist: $$(tail -1 $(TEST_MODE_WORK)/unmended.txt)"; \
	else \
	  echo "FAIL $@: the check failed release 1.2's routed netlist without a raw reader, see $(TEST_MODE_WORK)/unmended.txt"; status=1; \
	fi; exit $$status

eco_rtl_checks: memory_hold_tests enable_drain_tests
	status=0; \
	$(MAKE) -k capture_checks $(ECO_CAPTURE_SETTINGS) CAPTURE_CHECKS_WORK=$(ECO_RTL_WORK)/capture_checks \
	  CAPTURE_CHECKS_REPORT=$(ECO_CHECKS)/capture_checks.txt || status=1; \
	$(MAKE) -k sleep_cases $(ECO_CAPTURE_SETTINGS) SLEEP_CASES_WORK=$(ECO_RTL_WORK)/sleep_cases \
	  SLEEP_CASES_REPORT=$(ECO_CHECKS)/sleep_cases.txt || status=1; \
	$(MAKE) -k sleep_delay RTL_FILES="$(ECO_RTL_FILES)" BUILD=$(ECO_RTL_WORK) || status=1; \
	exit $$status
