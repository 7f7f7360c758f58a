# Failing case of the check on port transfers into stopped registers, and
# the sleep delay, in the RTL bench

SLEEP_CHECK_WORK ?= $(BUILD)/sleep_check
SLEEP_CHECK_THREADS ?= 4
SLEEP_CHECK_SECONDS ?= 600
SLEEP_CHECK_SEED ?= 1
SLEEP_CHECK_LOADER ?= tests/cases/read_loader_awake.sv

# Bench files and the workload run of design.json, whose read stream pauses
# long enough for the engine to sleep
SLEEP_CHECK_TOP ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])" 2>/dev/null)
SLEEP_CHECK_BENCH ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))" 2>/dev/null)
SLEEP_CHECK_PLUSARGS ?= $(shell python3 -c "import json; \
  print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if '+test=workload' in p.split()))" 2>/dev/null)

.PHONY: sleep_check_fails sleep_delay sleep_delay_fails

# The loader of the failing case keeps its stream ready high through sleep.
# The case passes only when the simulator reports the assertion's own line.
sleep_check_fails:
	@test -n "$(SLEEP_CHECK_TOP)" -a -n "$(SLEEP_CHECK_PLUSARGS)" || { echo "FAIL $@: design.json not readable"; exit 1; }
	@test -s $(SLEEP_CHECK_LOADER) || { echo "FAIL $@: $(SLEEP_CHECK_LOADER) missing"; exit 1; }
	rm -rf $(SLEEP_CHECK_WORK)/files.f $(SLEEP_CHECK_WORK)/sim.log
	mkdir -p $(SLEEP_CHECK_WORK)
	$(CAPTURE_CHECKS_FILE_LIST) $(SLEEP_CHECK_WORK) $(ASAP7_DIR) $(SLEEP_CHECK_WORK)/files.f \
	  $(patsubst rtl/read_loader.sv,$(SLEEP_CHECK_LOADER),$(RTL_FILES)) $(SLEEP_CHECK_BENCH)
	@grep -q '/$(notdir $(SLEEP_CHECK_LOADER))$$' $(SLEEP_CHECK_WORK)/files.f || { echo "FAIL $@: $(SLEEP_CHECK_LOADER) not in the file list"; exit 1; }
	@line=$$(grep -n 'stopped_port_transfer:' rtl/aln_engine.sv | cut -d: -f1); \
	test -n "$$line" || { echo "FAIL $@: no assertion stopped_port_transfer in rtl/aln_engine.sv"; exit 1; }; \
	timeout $(SLEEP_CHECK_SECONDS) \
	  $(call rtl_sim,$(SLEEP_CHECK_THREADS),$(SLEEP_CHECK_WORK)/files.f,$(SLEEP_CHECK_TOP),$(SLEEP_CHECK_SEED)) \
	  $(SLEEP_CHECK_PLUSARGS) > $(SLEEP_CHECK_WORK)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $@: no end after $(SLEEP_CHECK_SECONDS) s, see $(SLEEP_CHECK_WORK)/sim.log"; exit 1; \
	elif [ $$status -ne 0 ] && grep -q "aln_engine.sv:$$line:" $(SLEEP_CHECK_WORK)/sim.log; then \
	  echo "PASS $@: the assertion refused the bad input, as it should"; \
	else \
	  echo "FAIL $@: exit $$status without the assertion at aln_engine.sv:$$line, see $(SLEEP_CHECK_WORK)/sim.log"; exit 1; \
	fi

# Sleep delay: tb/sleep_monitor.sv runs beside the bench's idle cases of the
# shared gates (test=sleep) and counts the quiet cycles from the last wake
# term to each fall of awake. The verdict needs a passing bench, at least
# one sleep and every count equal to SLEEP_DELAY_QUIET.
SLEEP_DELAY_QUIET ?= 16

# One run: $(1) work folder, $(2) quiet cycles that the monitor expects
define sleep_delay_run
	@test -n "$(SLEEP_CHECK_TOP)" -a -n "$(SLEEP_CHECK_BENCH)" || { echo "FAIL $@: design.json not readable"; exit 1; }
	rm -rf $(1)/files.f $(1)/sim.log
	mkdir -p $(1)
	$(CAPTURE_CHECKS_FILE_LIST) $(1) $(ASAP7_DIR) $(1)/files.f $(RTL_FILES) $(SLEEP_CHECK_BENCH) tb/sleep_monitor.sv
	@timeout $(SLEEP_CHECK_SECONDS) \
	  $(call rtl_sim,$(SLEEP_CHECK_THREADS),$(1)/files.f,$(SLEEP_CHECK_TOP) --top sleep_monitor,$(SLEEP_CHECK_SEED)) \
	  +test=sleep +seed=$(SLEEP_CHECK_SEED) +sleep_quiet=$(2) > $(1)/sim.log 2>&1; \
	status=$$?; \
	summary=$$(grep -m1 '^SLEEP_MONITOR sleeps' $(1)/sim.log); \
	sleeps=$$(echo "$$summary" | awk '{print $$3}'); \
	off=$$(echo "$$summary" | awk '{print $$5}'); \
	bench=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $(1)/sim.log); \
	if [ $$status -ne 0 ] || [ "$$bench" != "BENCH PASS" ] || [ -z "$$sleeps" ] || [ -z "$$off" ]; then \
	  echo "FAIL $@: the run did not end with a passing bench and the monitor's summary (exit $$status), see $(1)/sim.log"; exit 1; \
	elif [ "$$sleeps" -gt 0 ] && [ "$$off" = 0 ]; then \
	  echo "PASS $@: $$sleeps sleeps, each $(2) quiet cycles after the last wake term"; \
	else \
	  grep '^SLEEP_MONITOR sleep at' $(1)/sim.log | grep -v ": $(2) quiet" | head -5; \
	  echo "FAIL $@: $$off of $$sleeps sleeps not $(2) quiet cycles after the last wake term"; exit 1; \
	fi
endef

sleep_delay:
	$(call sleep_delay_run,$(BUILD)/sleep_delay,$(SLEEP_DELAY_QUIET))

# A monitor that expects one quiet cycle fewer must refuse every sleep
sleep_delay_fails:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sleep_delay \
	    SLEEP_DELAY_QUIET=$$(( $(SLEEP_DELAY_QUIET) - 1 )) BUILD=$(BUILD)/sleep_delay_bad; then \
	  echo "FAIL $@: the sleep delay passed a wrong quiet count"; exit 1; \
	else \
	  echo "PASS $@: the sleep delay refused a wrong quiet count, as it should"; \
	fi
