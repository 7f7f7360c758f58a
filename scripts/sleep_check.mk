# Failing case of the check on port transfers into stopped registers, in the RTL bench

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

.PHONY: sleep_check_fails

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
