# Simulations of the final netlist: scan shift, memory retention, BIST, reset from unknown and idle power

NETSIM_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
NETSIM_SDC ?= $(FINAL_DIR)/$(DESIGN).sdc
NETSIM_SPEF ?= $(ORFS_RESULTS)/6_final.spef
NETSIM_CHAINS ?= $(BUILD)/scan/chains.txt
NETSIM_WORK ?= $(BUILD)/netsim
NETSIM_REPORTS ?= $(BUILD)/reports
NETSIM_SEED ?= 1
NETSIM_THREADS ?= 4
NETSIM_POWER ?= $(call layout_batch,$(NETSIM_THREADS))

# Bench files that reach the project as patches, from the patched copy
NETSIM_SHIFT_MONITOR ?= $(ECO_SOURCES)/tb/macro_shift_monitor.sv
NETSIM_RETENTION_BENCH ?= $(ECO_SOURCES)/tb/memory_retention_tb.sv
NETSIM_RELEASE_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v

# Release 1.1 counts macro accesses in shift without a bar, release 1.2 has none
NETSIM_MAX_MACRO_ACCESSES ?=

# Typical corner for power, RVT first as in synthesis
NETSIM_TT_LIBS = $(foreach vt,RVT LVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(SYNTH_MACRO_LIBS)

# The tool include gives the simulator's commands
NETSIM_ENV = NETSIM_COMMAND='$(NETSIM_COMMAND)' NETSIM_RANDOM_START='$(NETSIM_RANDOM_START)' \
  NETSIM_ACTIVITY='$(NETSIM_ACTIVITY)' NETSIM_STOP='$(NETSIM_STOP)' NETSIM_POWER='$(NETSIM_POWER)'

define netsim_inputs
	@for file in $(1); do test -s $$file || { echo "FAIL $@: $$file missing"; exit 1; }; done
endef

# A failing case passes only when its script fails on it
define netsim_must_fail
	@if $(1); then \
	  echo "FAIL $@: the check passed a bad input"; exit 1; \
	else \
	  echo "PASS $@: the check refused the bad input, as it should"; \
	fi
endef

.PHONY: netsim scan_shift scan_shift_fails scan_shift_access_fails memory_retention memory_retention_fails bist_netlist \
  bist_netlist_fails reset_x reset_x_fails reset_x_traffic_fails idle_power idle_power_fails

netsim: scan_shift bist_netlist reset_x idle_power

# Scan shift through every chain, with the shift activity for the IR analysis
scan_shift: eco_sources
	$(call netsim_inputs,$(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_SHIFT_MONITOR))
	$(NETSIM_ENV) python3 scripts/scan_shift.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) \
	  --platform $(ASAP7_DIR) --work $(NETSIM_WORK)/scan_shift --seed $(NETSIM_SEED) \
	  --monitor $(NETSIM_SHIFT_MONITOR) $(if $(NETSIM_MAX_MACRO_ACCESSES),--max-macro-accesses $(NETSIM_MAX_MACRO_ACCESSES)) \
	  --report $(NETSIM_REPORTS)/scan_shift.txt --saif $(NETSIM_REPORTS)/scan_shift.saif

scan_shift_fails: eco_sources
	$(call netsim_inputs,$(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_SHIFT_MONITOR))
	python3 tests/cases/scan_shift/cut_chain.py $(NETSIM_NETLIST) $(NETSIM_CHAINS) \
	  $(NETSIM_WORK)/scan_shift_bad/cut_chain.v
	$(call netsim_must_fail,$(NETSIM_ENV) python3 scripts/scan_shift.py \
	  --netlist $(NETSIM_WORK)/scan_shift_bad/cut_chain.v --chains $(NETSIM_CHAINS) \
	  --platform $(ASAP7_DIR) --work $(NETSIM_WORK)/scan_shift_bad --seed $(NETSIM_SEED) \
	  --monitor $(NETSIM_SHIFT_MONITOR) --report $(NETSIM_WORK)/scan_shift_bad/report.txt \
	  --saif $(NETSIM_WORK)/scan_shift_bad/shift.saif)

# Release 1.1's netlist reads and writes the macros in shift, so a bar of
# none must refuse it
scan_shift_access_fails: eco_sources
	$(call netsim_inputs,$(NETSIM_RELEASE_NETLIST) $(NETSIM_CHAINS) $(NETSIM_SHIFT_MONITOR))
	$(call netsim_must_fail,$(NETSIM_ENV) python3 scripts/scan_shift.py \
	  --netlist $(NETSIM_RELEASE_NETLIST) --chains $(NETSIM_CHAINS) \
	  --platform $(ASAP7_DIR) --work $(NETSIM_WORK)/scan_shift_access_bad --seed $(NETSIM_SEED) \
	  --monitor $(NETSIM_SHIFT_MONITOR) --max-macro-accesses 0 \
	  --report $(NETSIM_WORK)/scan_shift_access_bad/report.txt \
	  --saif $(NETSIM_WORK)/scan_shift_access_bad/shift.saif)
	@grep -q 'macro accesses while shifting, 0 allowed' $(NETSIM_WORK)/scan_shift_access_bad/report.txt \
	  || { echo "FAIL $@: the check failed for another reason, see $(NETSIM_WORK)/scan_shift_access_bad/report.txt"; exit 1; }

# Every word of every macro across a full scan load and unload
RETENTION_INPUTS = $(NETSIM_CHAINS) $(NETSIM_RETENTION_BENCH) $(NETSIM_SHIFT_MONITOR)
RETENTION_ARGS = --chains $(NETSIM_CHAINS) --platform $(ASAP7_DIR) --seed $(NETSIM_SEED) \
  --bench $(NETSIM_RETENTION_BENCH) --monitor $(NETSIM_SHIFT_MONITOR)

memory_retention: eco_sources
	$(call netsim_inputs,$(NETSIM_NETLIST) $(RETENTION_INPUTS))
	$(NETSIM_ENV) python3 scripts/memory_retention.py --netlist $(NETSIM_NETLIST) $(RETENTION_ARGS) \
	  --work $(NETSIM_WORK)/memory_retention --report $(NETSIM_REPORTS)/memory_retention.txt

# Release 1.1's netlist has no memory hold, so chain data writes the macros in
# shift. The case passes only on a failure for lost contents.
memory_retention_fails: eco_sources
	$(call netsim_inputs,$(NETSIM_RELEASE_NETLIST) $(RETENTION_INPUTS))
	$(call netsim_must_fail,$(NETSIM_ENV) python3 scripts/memory_retention.py \
	  --netlist $(NETSIM_RELEASE_NETLIST) $(RETENTION_ARGS) \
	  --work $(NETSIM_WORK)/memory_retention_bad --report $(NETSIM_WORK)/memory_retention_bad/report.txt)
	@grep -q '^contents lost in' $(NETSIM_WORK)/memory_retention_bad/report.txt \
	  || { echo "FAIL $@: the check failed for another reason, see $(NETSIM_WORK)/memory_retention_bad/report.txt"; exit 1; }

# Memory BIST on the final netlist
bist_netlist:
	$(call netsim_inputs,$(NETSIM_NETLIST))
	$(NETSIM_ENV) python3 scripts/bist_netlist.py --netlist $(NETSIM_NETLIST) --platform $(ASAP7_DIR) \
	  --work $(NETSIM_WORK)/bist_netlist --seed $(NETSIM_SEED) --lanes $(LANES) \
	  --report $(NETSIM_REPORTS)/bist_netlist.txt

bist_netlist_fails:
	$(call netsim_inputs,$(NETSIM_NETLIST))
	python3 tests/cases/bist_netlist/stuck_bit.py $(NETSIM_NETLIST) $(NETSIM_WORK)/bist_netlist_bad/stuck_bit.v
	$(call netsim_must_fail,$(NETSIM_ENV) python3 scripts/bist_netlist.py \
	  --netlist $(NETSIM_WORK)/bist_netlist_bad/stuck_bit.v --platform $(ASAP7_DIR) \
	  --work $(NETSIM_WORK)/bist_netlist_bad --seed $(NETSIM_SEED) --lanes $(LANES) \
	  --report $(NETSIM_WORK)/bist_netlist_bad/report.txt)

# Control outputs after reset and through the first index reads, from unknown,
# on the netlist and the RTL
reset_x:
	$(call netsim_inputs,$(NETSIM_NETLIST))
	$(NETSIM_ENV) python3 scripts/reset_x.py --netlist $(NETSIM_NETLIST) --platform $(ASAP7_DIR) \
	  --work $(NETSIM_WORK)/reset_x --seed $(NETSIM_SEED) --report $(NETSIM_REPORTS)/reset_x.txt

reset_x_fails:
	$(call netsim_inputs,$(NETSIM_NETLIST))
	python3 tests/cases/reset_x/cut_reset.py $(NETSIM_NETLIST) $(NETSIM_WORK)/reset_x_bad/cut_reset.v
	$(call netsim_must_fail,$(NETSIM_ENV) python3 scripts/reset_x.py --no-rtl \
	  --netlist $(NETSIM_WORK)/reset_x_bad/cut_reset.v --platform $(ASAP7_DIR) \
	  --work $(NETSIM_WORK)/reset_x_bad --seed $(NETSIM_SEED) --report $(NETSIM_WORK)/reset_x_bad/report.txt)

# The request bank flops of this case stay unknown, which only lookups show
reset_x_traffic_fails:
	$(call netsim_inputs,$(NETSIM_NETLIST))
	python3 tests/cases/reset_x/open_request_banks.py $(NETSIM_NETLIST) \
	  $(NETSIM_WORK)/reset_x_traffic_bad/open_request_banks.v
	$(call netsim_must_fail,$(NETSIM_ENV) python3 scripts/reset_x.py --no-rtl \
	  --netlist $(NETSIM_WORK)/reset_x_traffic_bad/open_request_banks.v --platform $(ASAP7_DIR) \
	  --work $(NETSIM_WORK)/reset_x_traffic_bad --seed $(NETSIM_SEED) \
	  --report $(NETSIM_WORK)/reset_x_traffic_bad/report.txt)

# Idle against full load standard-cell power at the typical corner
IDLE_POWER_ARGS = --netlist $(NETSIM_NETLIST) --sdc $(NETSIM_SDC) --spef $(NETSIM_SPEF) \
  --libs "$(NETSIM_TT_LIBS)" --platform $(ASAP7_DIR) --seed $(NETSIM_SEED) --lanes $(LANES)

idle_power:
	$(call netsim_inputs,$(NETSIM_NETLIST) $(NETSIM_SDC) $(NETSIM_SPEF))
	$(NETSIM_ENV) python3 scripts/idle_power.py $(IDLE_POWER_ARGS) --work $(NETSIM_WORK)/idle_power \
	  --report $(NETSIM_REPORTS)/idle_power.txt

idle_power_fails:
	$(call netsim_inputs,$(NETSIM_NETLIST) $(NETSIM_SDC) $(NETSIM_SPEF))
	$(call netsim_must_fail,$(NETSIM_ENV) python3 scripts/idle_power.py $(IDLE_POWER_ARGS) \
	  $(shell grep -v '^#' tests/cases/idle_power/busy_idle.args) \
	  --work $(NETSIM_WORK)/idle_power_bad --report $(NETSIM_WORK)/idle_power_bad/report.txt)
