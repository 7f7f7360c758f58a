# Views of the final layout for chip integration, each with its check and failing case

HANDOFF_DIR ?= build/handoff

# The release's ECO layout, its patched constraints, and the reports and
# sign-off run of that layout
HANDOFF_FINAL ?= $(ECO_FINAL)
HANDOFF_SDC_DIR ?= $(ECO_SOURCES)/constraints
HANDOFF_REPORTS_DIR ?= $(ECO_CHECKS)
HANDOFF_NETSIM_WORK ?= $(ECO_BUILD)/netsim
HANDOFF_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
HANDOFF_LAYOUT ?= $(HANDOFF_FINAL)/$(DESIGN).odb
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift capture mbist
HANDOFF_LIBS_slow = $(call report_libs,SS)
HANDOFF_LIBS_fast = $(call report_libs,FF)
HANDOFF_RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_POWER_FILE = signoff/$(DESIGN).power.toml
HANDOFF_OBSTRUCTION_LAYERS = M1 M2 M3 M4 M5 M6 M7
HANDOFF_STRAP_LAYERS = M8 M9
HANDOFF_COMMIT := $(shell git log -1 --format=%h 2>/dev/null)

# Port load and derates of the constraints, which the model's check needs
HANDOFF_LOAD_FF = 5
HANDOFF_DERATES = 1.05 0.95
HANDOFF_TOLERANCE_PS = 3

# The kit ships no layout for its memories, and the flow's merge leaves them empty as well
HANDOFF_EMPTY_CELLS = fakeram*

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).def $(HANDOFF_DIR)/$(DESIGN).odb \
  $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)

.PHONY: handoff handoff_views handoff_check handoff_fails handoff_gds handoff_lef handoff_liberty handoff_bench \
  handoff_gds_fails handoff_lef_fails handoff_liberty_fails handoff_bench_fails

handoff: handoff_views
	$(MAKE) --no-print-directory handoff_check

handoff_views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/index.txt

# Layout, GDS and netlist as the flow wrote them
$(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).def $(HANDOFF_DIR)/$(DESIGN).odb: \
  $(HANDOFF_DIR)/$(DESIGN).%: $(HANDOFF_FINAL)/$(DESIGN).gds
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FINAL)/$(DESIGN).$* $@

# Abstract, netlists with and without fill and taps, and the parasitics
$(HANDOFF_WORK)/layout.done: $(HANDOFF_FINAL)/$(DESIGN).gds scripts/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) HANDOFF_DESIGN=$(DESIGN) \
	HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(call layout_batch,$(HANDOFF_THREADS)) scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	touch $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_WORK)/layout.done scripts/handoff_lef.py $(HANDOFF_POWER_FILE) flow/bumps.tcl
	python3 scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/$(DESIGN).abstract.lef \
	  --def $(HANDOFF_FINAL)/$(DESIGN).def --power $(HANDOFF_POWER_FILE) --bumps flow/bumps.tcl \
	  --obstruction-layers "$(HANDOFF_OBSTRUCTION_LAYERS)" --strap-layers "$(HANDOFF_STRAP_LAYERS)" --out $@

# Constraints of the timing models
# write_timing_model counts an input's driving cell into every arc, which
# the chip's own driver would then add again, so the models read a copy of
# the constraints without set_driving_cell.
$(HANDOFF_WORK)/constraints/done: $(patsubst constraints/%,$(HANDOFF_SDC_DIR)/%,$(MODE_CONSTRAINT_FILES)) \
  $(HANDOFF_SDC_DIR)/aln_engine.sdc
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $^ $(dir $@)
	sed -i '/^[[:space:]]*set_driving_cell/d' $(dir $@)*.sdc
	! grep -n set_driving_cell $(dir $@)*.sdc
	touch $@

# One session for each corner and mode, named CORNER_MODE
define handoff_timing
	HANDOFF_TASK=$(1) HANDOFF_OUT=$(abspath $(2)) HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" \
	HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(DESIGN).v) HANDOFF_DESIGN=$(DESIGN) \
	HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(DESIGN)_$(3).spef) HANDOFF_SDC=$(abspath $(4)) \
	HANDOFF_LIBRARY=$(DESIGN)_$(3) HANDOFF_PORT_CLOCKS=$(abspath $(basename $(2)).clocks) \
	  $(call layout_batch,$(HANDOFF_THREADS)) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)_$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(notdir $(basename $(2))).log; exit 1; }
endef

$(HANDOFF_WORK)/%.lib: $(HANDOFF_WORK)/layout.done $(HANDOFF_WORK)/constraints/done scripts/handoff_timing.tcl
	$(call handoff_timing,model,$@,$(word 1,$(subst _, ,$*)),$(HANDOFF_WORK)/constraints/$(word 2,$(subst _, ,$*)).sdc)

.PRECIOUS: $(HANDOFF_WORK)/%.lib

# The functional model carries clk and cfg_clk, the shift model test_clk
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/%_func.lib $(HANDOFF_WORK)/%_shift.lib scripts/handoff_liberty.py
	python3 scripts/handoff_liberty.py --func $(HANDOFF_WORK)/$*_func.lib --shift $(HANDOFF_WORK)/$*_shift.lib \
	  --port-clocks $(HANDOFF_WORK)/$*_func.clocks --library $(DESIGN)_$* --out $@

# Each mode's constraints as read on the final netlist at the slow corner
$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_SDC_DIR)/aln_engine.sdc $(HANDOFF_WORK)/layout.done \
  scripts/handoff_timing.tcl
	mkdir -p $(dir $@)
	$(call handoff_timing,sdc,$@,slow,$(HANDOFF_SDC_DIR)/$*.sdc)

# Power and IR reports with the runs and activity that made them
# Each entry: copied name, source, target that makes it, workload.
HANDOFF_REPORTS = \
  "ir.txt|$(HANDOFF_REPORTS_DIR)/ir.txt|make ir|peak: sign-off's power of the bench run test=workload seed 1 on the final netlist, macros at full access and logic lifted to peak (scripts/reports.mk); shift: the staggered scan shift activity" \
  "signoff_instances.tsv|$(HANDOFF_SIGNOFF)/power/instances.tsv|signoff run (power)|bench run test=workload seed 1 on the final netlist, activity recorded by sign-off" \
  "signoff_report.json|$(HANDOFF_SIGNOFF)/report.json|signoff run|sign-off's power and IR figures at that power" \
  "idle_power.txt|$(HANDOFF_REPORTS_DIR)/idle_power.txt|make idle_power|bench runs test=idle and test=workload seed $(NETSIM_SEED) on the final netlist" \
  "idle.saif|$(HANDOFF_NETSIM_WORK)/idle_power/idle.saif|make idle_power|activity of the idle run's window" \
  "workload.saif|$(HANDOFF_NETSIM_WORK)/idle_power/workload.saif|make idle_power|activity of the workload run's window" \
  "scan_shift.txt|$(HANDOFF_REPORTS_DIR)/scan_shift.txt|make scan_shift|staggered shift through every chain, seed $(NETSIM_SEED)" \
  "scan_shift.saif|$(HANDOFF_REPORTS_DIR)/scan_shift.saif|make scan_shift|activity of the staggered shift, input of the IR shift condition"

$(HANDOFF_DIR)/index.txt: $(HANDOFF_VIEWS) scripts/handoff_index.py FORCE
	python3 scripts/handoff_index.py --dir $(HANDOFF_DIR) --layout $(HANDOFF_LAYOUT) --commit "$(HANDOFF_COMMIT)" \
	  --reports $(HANDOFF_REPORTS) --out $@

# Checks
handoff_check: handoff_gds handoff_lef handoff_liberty handoff_bench

handoff_gds:
	mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_PYTHON) scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/$(DESIGN).gds --def $(HANDOFF_DIR)/$(DESIGN).def \
	  --design $(DESIGN) --allow-empty "$(HANDOFF_EMPTY_CELLS)" --report $(HANDOFF_CHECK)/gds.txt

LEF_CHECK = python3 scripts/check_handoff_lef.py --def $(HANDOFF_DIR)/$(DESIGN).def --power $(HANDOFF_POWER_FILE) \
  --design $(DESIGN) --obstruction-layers "$(HANDOFF_OBSTRUCTION_LAYERS)" --strap-layers "$(HANDOFF_STRAP_LAYERS)"

handoff_lef:
	mkdir -p $(HANDOFF_CHECK)
	$(LEF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --report $(HANDOFF_CHECK)/lef.txt

# The model against the flat timing of the final netlist at the slow
# corner, with the functional constraints as the model reads them
$(HANDOFF_CHECK)/ports_slow.txt: $(HANDOFF_WORK)/layout.done $(HANDOFF_WORK)/constraints/done scripts/handoff_timing.tcl
	mkdir -p $(dir $@)
	$(call handoff_timing,ports,$@,slow,$(HANDOFF_WORK)/constraints/func.sdc)

LIBERTY_CHECK = python3 scripts/check_handoff_liberty.py --ports $(HANDOFF_CHECK)/ports_slow.txt \
  --load $(HANDOFF_LOAD_FF) --derates $(HANDOFF_DERATES) --tolerance $(HANDOFF_TOLERANCE_PS)

handoff_liberty: $(HANDOFF_CHECK)/ports_slow.txt
	$(LIBERTY_CHECK) --liberty $(HANDOFF_DIR)/$(DESIGN)_slow.lib --report $(HANDOFF_CHECK)/liberty.txt

# BIST through every macro on the handed-off netlist
HANDOFF_NETSIM = NETSIM_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v NETSIM_WORK=$(HANDOFF_CHECK)/netsim NETSIM_REPORTS=$(HANDOFF_CHECK)

handoff_bench:
	$(MAKE) --no-print-directory bist_netlist $(HANDOFF_NETSIM)

# Each check once on a bad input, made from the views
handoff_fails: handoff_gds_fails handoff_lef_fails handoff_liberty_fails handoff_bench_fails

define handoff_must_fail
	@if $(1); then \
	  echo "FAIL $@: the check passed a bad input"; exit 1; \
	else \
	  echo "PASS $@: the check refused the bad input, as it should"; \
	fi
endef

# A placed standard cell without layout, as in a stream that missed the kit's GDS
handoff_gds_fails: $(HANDOFF_DIR)/$(DESIGN).def
	mkdir -p $(HANDOFF_CHECK)/bad
	$(HANDOFF_PYTHON) tests/cases/handoff/unmerged_gds.py --def $(HANDOFF_DIR)/$(DESIGN).def --design $(DESIGN) \
	  --out $(HANDOFF_CHECK)/bad/unmerged.gds
	$(call handoff_must_fail,$(HANDOFF_PYTHON) scripts/check_handoff_gds.py --gds $(HANDOFF_CHECK)/bad/unmerged.gds \
	  --def $(HANDOFF_DIR)/$(DESIGN).def --design $(DESIGN) --allow-empty "$(HANDOFF_EMPTY_CELLS)" \
	  --report $(HANDOFF_CHECK)/bad/gds.txt)

# A pin moved along its edge, a pin dropped and the width shrunk
handoff_lef_fails: $(HANDOFF_DIR)/$(DESIGN).lef
	mkdir -p $(HANDOFF_CHECK)/bad
	python3 tests/cases/handoff/bad_lef.py $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_CHECK)/bad/bad.lef
	$(call handoff_must_fail,$(LEF_CHECK) --lef $(HANDOFF_CHECK)/bad/bad.lef --report $(HANDOFF_CHECK)/bad/lef.txt)

# One input's setup arc 40 ps short
handoff_liberty_fails: $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_CHECK)/ports_slow.txt
	mkdir -p $(HANDOFF_CHECK)/bad
	python3 tests/cases/handoff/bad_liberty.py $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_CHECK)/bad/bad_slow.lib
	$(call handoff_must_fail,$(LIBERTY_CHECK) --liberty $(HANDOFF_CHECK)/bad/bad_slow.lib \
	  --report $(HANDOFF_CHECK)/bad/liberty.txt)

# A stuck data bit of one macro in the handed-off netlist
handoff_bench_fails:
	$(MAKE) --no-print-directory bist_netlist_fails $(HANDOFF_NETSIM)
