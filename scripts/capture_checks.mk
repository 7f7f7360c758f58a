# Capture count load and group clock pulses, in the RTL bench with its checkers

CAPTURE_CHECKS_WORK ?= $(BUILD)/capture_checks
CAPTURE_CHECKS_REPORT ?= $(BUILD)/reports/capture_checks.txt
CAPTURE_CHECKS_THREADS ?= 4
CAPTURE_CHECKS_SECONDS ?= 600
CAPTURE_CHECKS_SEED ?= 1
CAPTURE_CHECKS_CONTROLLER ?= rtl/capture_control.sv
CAPTURE_CHECKS_SEQUENCER ?= rtl/shift_sequencer.sv
CAPTURE_CHECKS_CLOCKS ?= rtl/clock_control.sv
CAPTURE_CHECKS_SELF_TEST_MIN ?= 0

# Bench files and the idle test's plusargs of design.json, then the checker
CAPTURE_CHECKS_TOP ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])" 2>/dev/null)
CAPTURE_CHECKS_BENCH ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))" 2>/dev/null) \
  tb/capture_checks.sv
CAPTURE_CHECKS_PLUSARGS ?= $(shell python3 -c "import json; \
  print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if '+test=idle' in p.split()))" 2>/dev/null)

# Cell models and the bench's macro models, as for the netlist runs
CAPTURE_CHECKS_FILE_LIST = python3 -c "import sys; sys.path.insert(0, 'scripts'); import netsim_common as common; \
  common.write_file_list(sys.argv[3], common.prepare_models(sys.argv[1], sys.argv[2]) + sys.argv[4:])"

# One run: $(1) capture controller source, $(2) work folder, $(3) report,
# $(4) shift sequencer source, $(5) clock control source. The verdict needs
# the checkers' count lines, so a run that stops early fails.
define capture_checks_run
	@test -n "$(CAPTURE_CHECKS_TOP)" -a -n "$(CAPTURE_CHECKS_PLUSARGS)" || { echo "FAIL $@: design.json not readable"; exit 1; }
	@test -s $(1) || { echo "FAIL $@: $(1) missing"; exit 1; }
	@test -s $(4) || { echo "FAIL $@: $(4) missing"; exit 1; }
	@test -s $(5) || { echo "FAIL $@: $(5) missing"; exit 1; }
	rm -rf $(2)/files.f $(2)/sim.log $(3)
	mkdir -p $(2) $(dir $(3))
	$(CAPTURE_CHECKS_FILE_LIST) $(2) $(ASAP7_DIR) $(2)/files.f \
	  $(patsubst rtl/clock_control.sv,$(5),$(patsubst rtl/shift_sequencer.sv,$(4),$(patsubst rtl/capture_control.sv,$(1),$(RTL_FILES)))) \
	  $(CAPTURE_CHECKS_BENCH)
	@grep -q '/$(notdir $(1))$$' $(2)/files.f || { echo "FAIL $@: $(1) not in the file list"; exit 1; }
	@grep -q '/$(notdir $(4))$$' $(2)/files.f || { echo "FAIL $@: $(4) not in the file list"; exit 1; }
	@grep -q '/$(notdir $(5))$$' $(2)/files.f || { echo "FAIL $@: $(5) not in the file list"; exit 1; }
	@start=$$(date +%s); \
	timeout $(CAPTURE_CHECKS_SECONDS) \
	  $(call rtl_sim,$(CAPTURE_CHECKS_THREADS),$(2)/files.f,$(CAPTURE_CHECKS_TOP),$(CAPTURE_CHECKS_SEED)) \
	  $(CAPTURE_CHECKS_PLUSARGS) > $(2)/sim.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	counts=$$(grep -m1 '^CAPTURE_CHECKS loads' $(2)/sim.log); \
	loads=$$(echo "$$counts" | awk '{print $$3}'); \
	launches=$$(echo "$$counts" | awk '{print $$5}'); \
	groups=$$(grep -m1 '^CAPTURE_CHECKS groups' $(2)/sim.log); \
	shifts=$$(echo "$$groups" | awk '{print $$4}'); \
	captures=$$(echo "$$groups" | awk '{print $$6}'); \
	wrong=$$(echo "$$groups" | awk '{print $$8}'); \
	selftest=$$(echo "$$groups" | awk '{print $$10}'); \
	resets=$$(echo "$$groups" | awk '{print $$12}'); \
	missed=$$(echo "$$groups" | awk '{print $$14}'); \
	bench=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $(2)/sim.log); \
	if [ $$status -eq 0 ] && [ -n "$$loads" ] && [ "$$loads" -gt 0 ] && [ "$$launches" = 0 ] \
	    && [ -n "$$shifts" ] && [ "$$shifts" -gt 0 ] && [ -n "$$captures" ] && [ "$$captures" -gt 0 ] \
	    && [ "$$wrong" = 0 ] && [ -n "$$selftest" ] && [ "$$selftest" -ge $(CAPTURE_CHECKS_SELF_TEST_MIN) ] \
	    && [ -n "$$resets" ] && [ "$$resets" -gt 0 ] && [ "$$missed" = 0 ]; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; \
	fi; \
	{ echo "Capture count load against cfg_clk edges and group clock pulses, RTL bench $(CAPTURE_CHECKS_PLUSARGS)"; \
	  echo ""; \
	  echo "Capture controller: $(1)"; \
	  echo "Shift sequencer: $(4)"; \
	  echo "Clock control: $(5)"; \
	  echo "Simulator exit status: $$status (124 is a timeout after $(CAPTURE_CHECKS_SECONDS) s)"; \
	  echo "Run time: $$seconds s"; \
	  echo "Bench verdict: $${bench:-none}"; \
	  echo "Loads checked: $${loads:-none}"; \
	  echo "Loads one cycle after a cfg_clk edge: $${launches:-none}"; \
	  echo "Windows with group pulses checked: shift $${shifts:-none}, capture $${captures:-none}"; \
	  echo "Self-test cycles with every gate checked: $${selftest:-none} (at least $(CAPTURE_CHECKS_SELF_TEST_MIN))"; \
	  echo "Group pulse counts off schedule: $${wrong:-none}"; \
	  echo "Reset cycles checked on the shared gates: $${resets:-none}"; \
	  echo "Reset cycles whose closing edge a shared gate held back: $${missed:-none}"; \
	  echo "Log: $(2)/sim.log"; \
	  echo ""; \
	  echo "$$verdict capture_checks"; } > $(3); \
	cat $(3); \
	test $$verdict = PASS
endef

.PHONY: capture_checks capture_checks_fails capture_checks_groups_fails capture_checks_reset_fails sleep_cases

capture_checks:
	$(call capture_checks_run,$(CAPTURE_CHECKS_CONTROLLER),$(CAPTURE_CHECKS_WORK),$(CAPTURE_CHECKS_REPORT),$(CAPTURE_CHECKS_SEQUENCER),$(CAPTURE_CHECKS_CLOCKS))

# The controller of the failing case passes a pulse in the cycle before the
# load. The bench also fails on its extra pulses, so only the checker's own
# count of such loads makes this case pass.
CAPTURE_CHECKS_BAD_WORK ?= $(CAPTURE_CHECKS_WORK)/bad

capture_checks_fails:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) capture_checks \
	    CAPTURE_CHECKS_REPORT=$(CAPTURE_CHECKS_BAD_WORK)/report.txt CAPTURE_CHECKS_WORK=$(CAPTURE_CHECKS_BAD_WORK) \
	    CAPTURE_CHECKS_CONTROLLER=tests/cases/capture_control_early.sv; then \
	  echo "FAIL $@: the check passed a bad input"; exit 1; \
	elif grep -q -E '^Loads one cycle after a cfg_clk edge: [1-9]' $(CAPTURE_CHECKS_BAD_WORK)/report.txt; then \
	  echo "PASS $@: the checker refused the bad input, as it should"; \
	else \
	  echo "FAIL $@: the run failed without the checker's refusal, see $(CAPTURE_CHECKS_BAD_WORK)/report.txt"; exit 1; \
	fi

# The sequencer of this failing case never opens group 0, which the bench
# sees only where a reset in shift must drop s_axis_tready. Only the
# checker's count of pulses off schedule makes this case pass.
CAPTURE_CHECKS_GROUPS_BAD_WORK ?= $(CAPTURE_CHECKS_WORK)/groups_bad

capture_checks_groups_fails:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) capture_checks \
	    CAPTURE_CHECKS_REPORT=$(CAPTURE_CHECKS_GROUPS_BAD_WORK)/report.txt \
	    CAPTURE_CHECKS_WORK=$(CAPTURE_CHECKS_GROUPS_BAD_WORK) \
	    CAPTURE_CHECKS_SEQUENCER=tests/cases/shift_sequencer_no_group0.sv; then \
	  echo "FAIL $@: the check passed a bad input"; exit 1; \
	elif grep -q -E '^Group pulse counts off schedule: [1-9]' $(CAPTURE_CHECKS_GROUPS_BAD_WORK)/report.txt; then \
	  echo "PASS $@: the checker refused the bad input, as it should"; \
	else \
	  echo "FAIL $@: the run failed without the checker's refusal, see $(CAPTURE_CHECKS_GROUPS_BAD_WORK)/report.txt"; exit 1; \
	fi

# The idle cases of the shared gates, test=sleep, with the same checkers. The
# run waits for the engine to sleep before each case, so it fails on an RTL
# whose shared gates never close.
SLEEP_CASES_WORK ?= $(BUILD)/sleep_cases
SLEEP_CASES_REPORT ?= $(BUILD)/reports/sleep_cases.txt

sleep_cases:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) capture_checks \
	  CAPTURE_CHECKS_PLUSARGS="+test=sleep +seed=$(CAPTURE_CHECKS_SEED)" \
	  CAPTURE_CHECKS_WORK=$(SLEEP_CASES_WORK) CAPTURE_CHECKS_REPORT=$(SLEEP_CASES_REPORT) \
	  CAPTURE_CHECKS_SELF_TEST_MIN=1

# The wake logic of this failing case takes each reset only from the
# synchronizer stage that resets the registers, so from sleep the shared
# gates open a cycle too late and hold back the edge that ends the first
# reset cycle. Only the checker's count of such cycles makes this case pass.
CAPTURE_CHECKS_RESET_BAD_WORK ?= $(CAPTURE_CHECKS_WORK)/reset_bad

capture_checks_reset_fails:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sleep_cases \
	    SLEEP_CASES_REPORT=$(CAPTURE_CHECKS_RESET_BAD_WORK)/report.txt \
	    SLEEP_CASES_WORK=$(CAPTURE_CHECKS_RESET_BAD_WORK) \
	    CAPTURE_CHECKS_CLOCKS=tests/cases/clock_control_late_wake.sv; then \
	  echo "FAIL $@: the check passed a bad input"; exit 1; \
	elif grep -q -E '^Reset cycles whose closing edge a shared gate held back: [1-9]' \
	    $(CAPTURE_CHECKS_RESET_BAD_WORK)/report.txt; then \
	  echo "PASS $@: the checker refused the bad input, as it should"; \
	else \
	  echo "FAIL $@: the run failed without the checker's refusal, see $(CAPTURE_CHECKS_RESET_BAD_WORK)/report.txt"; exit 1; \
	fi
