# ECOs on the routed layout
# Release 1.2 (the memory hold and scan enable timing) is an ECO on release
# 1.1's layout, and release 1.3 (the drain on a falling enable and the
# capture start on clk) an ECO on release 1.2's. ECO names the one that the
# targets below build, and release 1.3's layout first builds release 1.2's
# with ECO=1_2. Each release's patches apply on top of the earlier one's.
ECO ?= 1_3
ifeq ($(ECO),1_2)
ECO_BUILD = build/eco
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))
ECO_START_RELEASE = release 1.1
ECO_START_SHA256 = c59ad4dd778e00da6bf45cce114899c585433edb10f265948fcfe25a7339787d
ECO_START_DIR := $(FINAL_DIR)
ECO_START_SIGNOFF = build/signoff/$(DESIGN)
ECO_STAGE = memory_hold
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_eco
ECO_START_SDC_DIR = constraints
ECO_PICTURE_CELLS = eco_memory_hold_* u_clocks.u_sequencer.hold*
ECO_PICTURE_NETS = eco_memory_hold_n*
ECO_PICTURE_ZOOM = 90 160 135 220
ECO_PICTURE_ZOOM_FILE = eco_cells_banks_0_1.png
else ifeq ($(ECO),1_3)
ECO_BUILD = build/eco_1_3
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard eco/patches_1_3/*.patch))
ECO_START_RELEASE = release 1.2
ECO_START_SHA256 = 8a512441e6a1b283d9b38f10c9751ba8b772a899a97b59bd9cff90c05ea3b360
ECO_START_DIR := build/eco/final
ECO_START_SIGNOFF = build/signoff/$(DESIGN)_eco
ECO_STAGE = drain_capture
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_1_3.toml
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_1_3
ECO_START_SDC_DIR = build/eco/src/constraints
ECO_PICTURE_CELLS = eco_drain_capture_* u_clocks.u_root_mux.test_mode_sync_* u_clocks.u_gate_test_mode
ECO_PICTURE_NETS = eco_drain_capture_* u_clocks.test_mode_root u_clocks.gate_test_mode
ECO_PICTURE_ZOOM = 180 150 225 215
ECO_PICTURE_ZOOM_FILE = eco_cells_root_switch.png
else
$(error ECO must be 1_2 or 1_3, not $(ECO))
endif
ECO_SOURCES = $(ECO_BUILD)/src
ECO_COPIED = rtl tb constraints design.json

.PHONY: eco_sources

# Patched copy of the sources
# The frozen sources stay as they are, so that make rebuilds release 1.1's
# layout, and the patches apply to a copy in the build folder.
$(ECO_BUILD)/sources.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) eco/design_json.py $(RTL_FILES) $(wildcard tb/*) \
	  $(wildcard constraints/*) design.json,)

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) $(ECO_BUILD)/design.json
	touch $@

eco_sources: $(ECO_SOURCES)/design.json

# Synthesis of the patched RTL, the sign-off reference of the ECO's netlist
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))")
ECO_SYNTH_SDC = $(ECO_SOURCES)/constraints/flow.sdc

.PHONY: eco_synth

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO_SOURCES)/design.json
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_SOURCES)/constraints/flow.sdc $(ECO_SOURCES)/constraints/aln_engine.sdc \
	  tools/synth.tcl tools/tools.mk,LANES=$(LANES) VTS=$(SYNTH_VTS) GATING=$(SYNTH_CLOCK_GATING))

$(ECO_SYNTH_DIR)/$(DESIGN).v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/$(DESIGN).v: private SYNTH_SDC = $(ECO_SYNTH_SDC)
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(ECO_SYNTH_DIR))

eco_synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

# Equivalence of the ECO's routed netlist with the patched RTL, in
# functional and self-test modes, bridged by a synthesis without clock gates
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_EQUIVALENCE_DIR = $(ECO_BUILD)/equivalence
ECO_UNGATED_DIR = $(ECO_EQUIVALENCE_DIR)/ungated

.PHONY: eco_equivalence

$(ECO_UNGATED_DIR)/$(DESIGN).v: private SYNTH_CLOCK_GATING = 0
$(ECO_UNGATED_DIR)/$(DESIGN).v: private SYNTH_THREADS = $(EQUIVALENCE_THREADS)
$(ECO_UNGATED_DIR)/$(DESIGN).v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_UNGATED_DIR)/$(DESIGN).v: private SYNTH_SDC = $(ECO_SYNTH_SDC)
$(ECO_UNGATED_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(ECO_UNGATED_DIR))

eco_equivalence: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco_equivalence: $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_UNGATED_DIR)/$(DESIGN).v
	rm -f $(ECO_EQUIVALENCE_DIR)/pass
	EQUIVALENCE_UNGATED=$(ECO_UNGATED_DIR) EQUIVALENCE_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
	  $(call run_equivalence,$(ECO_EQUIVALENCE_DIR)/proof)
	touch $(ECO_EQUIVALENCE_DIR)/pass

# Layout ECO on the earlier release's routed design
# The stage starts from that release's final files as they stand and never
# asks make to rebuild release 1.1's: with the flow's stamps out of date,
# that would route the design anew over the release. ECO_START_SHA256 is
# the start's final DEF, and the stage stops on any other.
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_FINAL = $(ECO_BUILD)/final
ECO_RESULTS = $(ECO_LAYOUT)/orfs/results/asap7/$(DESIGN)/base
ECO_REPORTS = $(ECO_LAYOUT)/orfs/reports/asap7/$(DESIGN)/base
ECO_SDC_DIR = $(PROJECT_DIR)/$(ECO_SOURCES)/constraints
ECO_START_ODB = $(PROJECT_DIR)/$(ECO_LAYOUT)/start/$(DESIGN).odb
export ECO_SDC_DIR ECO_START_ODB

.PHONY: eco_layout eco_start eco_start_fails eco_slack

eco_start:
	@test -r $(ECO_START_DIR)/$(DESIGN).def || { echo "FAIL no start layout $(ECO_START_DIR)/$(DESIGN).def"; exit 1; }
	@echo "$(ECO_START_SHA256)  $(ECO_START_DIR)/$(DESIGN).def" | sha256sum --check --status \
	  || { echo "FAIL $(ECO_START_DIR)/$(DESIGN).def is not $(ECO_START_RELEASE)'s final DEF"; exit 1; }
	@echo "PASS $(ECO_START_DIR)/$(DESIGN).def is $(ECO_START_RELEASE)'s final DEF"

# The start check must refuse a DEF that is not the release's
eco_start_fails:
	mkdir -p $(ECO_LAYOUT)/bad_start
	printf 'VERSION 5.8 ;\nDESIGN $(DESIGN) ;\nEND DESIGN\n' > $(ECO_LAYOUT)/bad_start/$(DESIGN).def
	if $(MAKE) --no-print-directory eco_start ECO_START_DIR=$(ECO_LAYOUT)/bad_start; then \
	  echo "FAIL eco_start_fails: the start check passed a DEF that is not $(ECO_START_RELEASE)'s"; exit 1; \
	else \
	  echo "PASS eco_start_fails: the start check refused a DEF that is not $(ECO_START_RELEASE)'s"; \
	fi

# Release 1.3 starts from release 1.2's layout, which is built first
.PHONY: eco_start_layout
eco_start_layout:
ifeq ($(ECO),1_3)
	$(MAKE) --no-print-directory ECO=1_2 build/eco/final/$(DESIGN).gds
endif

$(ECO_LAYOUT)/inputs.sha256: FORCE | $(ECO_SOURCES)/design.json eco_start_layout
	$(call content_stamp,$(ECO_START_DIR)/$(DESIGN).def $(ECO_START_DIR)/$(DESIGN).odb eco/$(ECO_STAGE).tcl eco/eco_edit.tcl \
	  flow/eco_common.tcl flow/eco.mk flow/config.mk flow/route.mk flow/final_rc.tcl tools/tools.mk \
	  $(wildcard $(ECO_SOURCES)/constraints/*.sdc),)

# The flow runs in a work folder of its own, with the patched constraints,
# and writes its logs beside it
$(ECO_FINAL)/$(DESIGN).gds: private BUILD = $(ECO_LAYOUT)
$(ECO_FINAL)/$(DESIGN).gds: private FLOW_BUILD = $(PROJECT_DIR)/$(ECO_LAYOUT)
$(ECO_FINAL)/$(DESIGN).gds: private FLOW_SDC = $(ECO_SDC_DIR)/flow.sdc
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_LAYOUT)/inputs.sha256
	$(MAKE) --no-print-directory eco_start
	rm -rf $(ECO_LAYOUT)/orfs $(ECO_LAYOUT)/start $(ECO_FINAL)
	mkdir -p $(ECO_LAYOUT)/start $(ECO_RESULTS)
	cp $(ECO_START_DIR)/$(DESIGN).odb $(ECO_START_ODB)
	$(call run_layout_script,$(PROJECT_DIR)/eco/$(ECO_STAGE).tcl,eco_$(ECO_STAGE))
	$(call eco_router_check,$(ECO_REPORTS)/eco_$(ECO_STAGE)*_drc.rpt)
	$(call run_layout,eco_finish,do-6_report do-gds)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/$(DESIGN).odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_FINAL)/$(DESIGN).sdc
	cp $(ECO_REPORTS)/eco_$(ECO_STAGE).txt $(ECO_FINAL)/
	cp $(ECO_RESULTS)/6_final.gds $@
	cd $(ECO_FINAL) && sha256sum $(DESIGN).odb $(DESIGN).def $(DESIGN).v $(DESIGN).sdc $(DESIGN).gds > sha256.txt

# Picture of the new cells, whole and in a window around them
$(ECO_FINAL)/eco_cells.png: $(ECO_FINAL)/$(DESIGN).gds eco/eco_picture.tcl
	PICTURE_DEF=$(abspath $(ECO_FINAL)/$(DESIGN).def) PICTURE_LEFS="$(PICTURE_LEFS)" \
	PICTURE_OUT=$(abspath $@) PICTURE_RESOLUTION=0.15 \
	PICTURE_ZOOM_OUT=$(abspath $(ECO_FINAL)/$(ECO_PICTURE_ZOOM_FILE)) PICTURE_ZOOM="$(ECO_PICTURE_ZOOM)" \
	PICTURE_CELLS="$(ECO_PICTURE_CELLS)" PICTURE_NETS="$(ECO_PICTURE_NETS)" \
	PICTURE_ZOOM_RESOLUTION=0.03 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit eco/eco_picture.tcl > $(ECO_LAYOUT)/logs/eco_picture.log 2>&1
	test -s $@

# Cells and nets that differ from the release
$(ECO_FINAL)/layout_changes.txt: $(ECO_FINAL)/$(DESIGN).gds eco/layout_changes.py
	python3 eco/layout_changes.py $(ECO_START_DIR)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).def > $@.new
	mv $@.new $@
	grep -v '^  ' $@

# The ECO's routes must end with no router violation: $(1) a shell pattern
# of the router's reports. The shell expands it when the line runs, since
# make expands a whole recipe before its first line, when the stage has not
# yet written them.
define eco_router_check
	@reports=$$(ls $(1) 2>/dev/null); \
	test -n "$$reports" || { echo "FAIL no router report of the ECO stage matches $(1)"; exit 1; }; \
	violations=$$(cat $$reports | grep -c '^[[:space:]]*violation type'); \
	if [ "$$violations" -ne 0 ]; then echo "FAIL the ECO's routes have $$violations router violations"; exit 1; fi; \
	echo "PASS the ECO's routes have no router violation ($$(echo $$reports | wc -w) reports)"
endef

eco_layout: $(ECO_FINAL)/$(DESIGN).gds $(ECO_FINAL)/eco_cells.png $(ECO_FINAL)/layout_changes.txt

# The router check must refuse a report with violations, and a pattern
# that matches no report
.PHONY: eco_router_check_fails eco_router_check_run
eco_router_check_fails:
	@if $(MAKE) --no-print-directory eco_router_check_run ECO_ROUTER_REPORTS=tests/cases/routed/bad_drc.rpt; then \
	  echo "FAIL $@: the router check passed a report with violations"; exit 1; \
	else \
	  echo "PASS $@: the router check refused the report with violations, as it should"; \
	fi
	@if $(MAKE) --no-print-directory eco_router_check_run ECO_ROUTER_REPORTS='tests/cases/routed/no_such_report*_drc.rpt'; then \
	  echo "FAIL $@: the router check passed without a report"; exit 1; \
	else \
	  echo "PASS $@: the router check refused a pattern that matches no report, as it should"; \
	fi

eco_router_check_run:
	$(call eco_router_check,$(ECO_ROUTER_REPORTS))

# Slack of every mode and corner, one session each: the start on its
# sign-off parasitics and on our own extraction with its constraints, and
# the ECO on its extraction with the patched ones
ECO_SLACK = $(ECO_BUILD)/slack
ECO_MODES = func capture mbist shift
ECO_CORNERS = SS FF
ECO_SIGNOFF_SPEF = $(ECO_START_SIGNOFF)/parasitics
ECO_SLACK_THREADS = 4

ECO_SLACK_LIBS_SS = $(call report_libs,SS)
ECO_SLACK_LIBS_FF = $(call report_libs,FF)
export ECO_SLACK_LIBS_SS ECO_SLACK_LIBS_FF

# One session: $(1) set, $(2) layout, $(3) constraints folder, $(4) parasitics (a file per corner as CORNER)
define eco_slack_run
	mkdir -p $(ECO_SLACK)/$(1)
	for corner in $(ECO_CORNERS); do \
	  for mode in $(ECO_MODES); do \
	    SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_OUT=$(ECO_SLACK)/$(1)/$${mode}_$$corner.txt \
	    SLACK_LIBS="$$(eval echo \$$ECO_SLACK_LIBS_$$corner)" \
	    SLACK_LAYOUT=$(2) SLACK_SDC=$(3)/$$mode.sdc SLACK_SPEF=$$(echo $(4) | sed "s/CORNER/$$corner/") \
	    SLACK_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	      $(call layout_batch,1) eco/memory_hold_slack.tcl > $(ECO_SLACK)/$(1)/$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done
endef

eco_slack: $(ECO_FINAL)/$(DESIGN).gds
	rm -rf $(ECO_SLACK)
	$(call eco_slack_run,release_signoff,$(ECO_START_DIR)/$(DESIGN).odb,$(ECO_START_SDC_DIR),$(ECO_SIGNOFF_SPEF)/CORNER.spef)
	mkdir -p $(ECO_SLACK)/release_extracted
	SLACK_MODE=func SLACK_CORNER=SS SLACK_OUT=$(ECO_SLACK)/release_extracted/extraction.txt \
	SLACK_LIBS="$(call report_libs,SS)" SLACK_LAYOUT=$(ECO_START_DIR)/$(DESIGN).odb SLACK_SDC=$(ECO_START_SDC_DIR)/func.sdc \
	SLACK_SPEF=$(ECO_SLACK)/release_extracted/$(DESIGN).spef SLACK_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(call layout_batch,$(ECO_SLACK_THREADS)) eco/memory_hold_slack.tcl > $(ECO_SLACK)/release_extracted/extraction.log 2>&1
	$(call eco_slack_run,release_extracted,$(ECO_START_DIR)/$(DESIGN).odb,$(ECO_START_SDC_DIR),$(ECO_SLACK)/release_extracted/$(DESIGN).spef)
	$(call eco_slack_run,eco,$(ECO_FINAL)/$(DESIGN).odb,$(ECO_SDC_DIR),$(ECO_RESULTS)/6_final.spef)
	python3 eco/slack_table.py $(ECO_SLACK) release_signoff release_extracted eco > $(ECO_SLACK)/slack.txt
	cp $(ECO_SLACK)/slack.txt $(ECO_FINAL)/slack.txt
	cat $(ECO_SLACK)/slack.txt

# The patched constraints come with the patched copy
$(ECO_SOURCES)/constraints/%.sdc: $(ECO_SOURCES)/design.json ;

# Where the port budgets start, on the start layout and on the ECO's, at
# the slow corner with sign-off's parasitics. A budget counts from the
# register nearest the mean clock arrival, so a small shift of the mean can
# hand it to a register with a later late arrival.
ECO_REFERENCE = $(ECO_BUILD)/port_reference
ECO_REFERENCE_PORT = s_axis_tvalid
ECO_REFERENCE_ENDPOINT = u_loader.beat_data[27]$$_DFFE_PP_/D

# One side: $(1) name, $(2) layout, $(3) constraints folder, $(4) sign-off
# configuration, $(5) that run's folder
define eco_reference_side
	mkdir -p $(ECO_REFERENCE)/$(1)
	spef=$(5)/parasitics/SS.spef; \
	if [ ! -r $$spef ]; then \
	  $(SIGNOFF) run $(4) --only parasitics --out $(ECO_REFERENCE)/$(1)/signoff > $(ECO_REFERENCE)/$(1)/signoff.log 2>&1; \
	  spef=$(ECO_REFERENCE)/$(1)/signoff/parasitics/SS.spef; \
	fi; \
	REFERENCE_OUT=$(ECO_REFERENCE)/$(1)/reference.txt REFERENCE_LIBS="$(call report_libs,SS)" \
	REFERENCE_LAYOUT=$(2) REFERENCE_SDC=$(3)/func.sdc REFERENCE_SPEF=$$spef \
	REFERENCE_PORT=$(ECO_REFERENCE_PORT) REFERENCE_ENDPOINT='$(ECO_REFERENCE_ENDPOINT)' \
	  $(call layout_batch,1) eco/port_reference.tcl > $(ECO_REFERENCE)/$(1)/reference.log 2>&1 \
	  || { cat $(ECO_REFERENCE)/$(1)/reference.txt; echo "FAIL eco_port_reference: $(1)"; exit 1; }
endef

.PHONY: eco_port_reference
eco_port_reference: $(ECO_FINAL)/$(DESIGN).gds
	$(call eco_reference_side,start,$(ECO_START_DIR)/$(DESIGN).odb,$(ECO_START_SDC_DIR),signoff/$(DESIGN)$(if $(filter 1_3,$(ECO)),_eco,).toml,$(ECO_START_SIGNOFF))
	$(call eco_reference_side,eco,$(ECO_FINAL)/$(DESIGN).odb,$(ECO_SDC_DIR),$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT))
	paste $(ECO_REFERENCE)/start/reference.txt $(ECO_REFERENCE)/eco/reference.txt > $(ECO_REFERENCE)/reference.txt
	cat $(ECO_REFERENCE)/reference.txt
