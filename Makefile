# Build of aln_engine from RTL to the placed layout, its views and checks

DESIGN = aln_engine
LANES ?= 2

PROJECT_DIR := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
BUILD = build/flow
FLOW_BUILD := $(PROJECT_DIR)/$(BUILD)
FLOW_DIR := $(PROJECT_DIR)/flow
TOOLS_DIR := $(PROJECT_DIR)/tools
SIGNOFF_SDC_DIR ?= /opt/signoff

MACROS = fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64

# RTL in the order of design.json
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SYNTH_SDC ?= constraints/flow.sdc
FLOW_SDC ?= $(PROJECT_DIR)/$(SYNTH_SDC)
# The flow's file sources the base constraints, and the ECO stage reads the modes'
CONSTRAINT_FILES = $(SYNTH_SDC) constraints/aln_engine.sdc
MODE_CONSTRAINT_FILES = constraints/func.sdc constraints/capture.sdc constraints/mbist.sdc constraints/shift.sdc

include tools/tools.mk

SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/asap7/$(DESIGN)/base
PLACED_DEF = $(BUILD)/place/$(DESIGN).def
VIEWS_DIR = $(BUILD)/views

.PHONY: all synth synth_counts floorplan place cts route eco final views equivalence check_floorplan \
  views_routed views_pictures views_units views_clock views_congestion check_floorplan_fails check_placed_slack \
  check_routed check_routed_fails power_sources equivalence_fails fails signoff signoff_early ci ci_layout ci_release \
  ci_equivalence clean FORCE
all: place views check_floorplan

# Stamps hold the hashes of a stage's inputs and settings, and change only
# when those change, so a stage reruns on new content and not on a new date.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$ \
	  && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@ changed"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json not readable"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES) VTS=$(SYNTH_VTS) GATING=$(SYNTH_CLOCK_GATING))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(SYNTH_DIR))

synth: $(NETLIST)

# Cell counts by unit, from a synthesis that keeps the units apart
synth_counts:
	$(call run_synthesis,$(BUILD)/synth_counts,synth_counts.tcl)

# Each stage calls the flow's do- targets, which run a step without looking
# at the dates of earlier results, so that the content stamps here alone
# decide what runs. The flow's own targets rebuild earlier stages by date:
# with a build folder older than its checkout they placed the design again
# and handed the clock tree the placement from before timing repair.

# Floorplan, macros, pins, power grid and scan swap
FLOORPLAN_INPUTS = $(NETLIST) $(SYNTH_SDC) flow/config.mk flow/floorplan.tcl flow/scan_insert.tcl \
  flow/pin_place.tcl flow/macro_place.tcl flow/pdn.tcl flow/bumps.tcl tools/tools.mk

$(BUILD)/floorplan/inputs.sha256: FORCE | $(NETLIST)
	$(call content_stamp,$(FLOORPLAN_INPUTS),)

$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs.sha256
	rm -rf $(BUILD)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SYNTH_SDC))" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call run_layout,floorplan,do-1_synth do-floorplan)
	$(call run_layout_script,$(FLOW_DIR)/floorplan_def.tcl,floorplan_def)
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/2_floorplan.def $(BUILD)/floorplan/$(DESIGN).def
	touch $@

floorplan: $(BUILD)/floorplan/done

# Global placement, scan stitching, detailed placement and timing repair
$(BUILD)/place/inputs.sha256: FORCE | $(BUILD)/floorplan/done
	$(call content_stamp,$(BUILD)/floorplan/inputs.sha256 flow/scan_stitch.tcl flow/clock_root.tcl flow/placed_report.tcl,)

$(PLACED_DEF): $(BUILD)/place/inputs.sha256
	rm -f $(ORFS_RESULTS)/3_*
	$(call run_layout,place,do-place)
	$(call run_layout,place_repair_timing,do-3_6_place_repair_timing)
	$(call run_layout_script,$(FLOW_DIR)/placed_report.tcl,placed_report)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/3_place.def $@

place: $(PLACED_DEF)

# The stock flow's clock tree stage reads 3_place.odb, which is the placement
# before timing repair, so the place stage puts the repaired one there.

# Clock tree, with the SRAM clocks hung early and timing repaired after it
$(BUILD)/cts/inputs.sha256: FORCE | $(PLACED_DEF)
	$(call content_stamp,$(BUILD)/place/inputs.sha256 flow/route.mk flow/cts_detach.tcl flow/clock_trunk.tcl flow/cts_post.tcl,)

$(BUILD)/cts/done: $(BUILD)/cts/inputs.sha256
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(call run_layout,cts,do-cts)
	mkdir -p $(dir $@)
	cp $(ORFS_REPORTS)/cts_summary.txt $(BUILD)/cts/summary.txt
	touch $@

cts: $(BUILD)/cts/done

# Global and detailed routing
$(BUILD)/route/inputs.sha256: FORCE | $(BUILD)/cts/done
	$(call content_stamp,$(BUILD)/cts/inputs.sha256 flow/route_layers.tcl,)

$(BUILD)/route/done: $(BUILD)/route/inputs.sha256
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(call run_layout,5_1_grt,do-5_1_grt)
	$(call run_layout,5_2_route,do-5_2_route)
	mkdir -p $(dir $@)
	touch $@

route: $(BUILD)/route/done

# ECO on the routed design, then filler cells
$(BUILD)/eco/inputs.sha256: FORCE | $(BUILD)/route/done
	$(call content_stamp,$(BUILD)/route/inputs.sha256 flow/eco.mk flow/eco.tcl flow/eco_common.tcl flow/eco_skew.tcl flow/eco_shift.tcl $(MODE_CONSTRAINT_FILES),)

$(BUILD)/eco/done: $(BUILD)/eco/inputs.sha256
	rm -f $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(call run_layout,5_3_fillcell,do-5_3_fillcell)
	$(call run_layout_script,$(FLOW_DIR)/eco_shift.tcl,eco_shift)
	mkdir -p $(dir $@)
	cp $(ORFS_REPORTS)/eco.txt $(ORFS_REPORTS)/eco_shift.txt $(BUILD)/eco/
	touch $@

eco: $(BUILD)/eco/done

# Final database, DEF, netlist and GDS, where the sign-off configuration reads them
FINAL_DIR = $(BUILD)/final

$(BUILD)/final/inputs.sha256: FORCE | $(BUILD)/eco/done
	$(call content_stamp,$(BUILD)/eco/inputs.sha256 flow/final_rc.tcl,)

$(FINAL_DIR)/$(DESIGN).gds: $(BUILD)/final/inputs.sha256
	rm -f $(ORFS_RESULTS)/6_*
	$(call run_layout,finish,do-5_route do-5_route.sdc do-finish do-gds)
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/6_final.gds $@
	cd $(FINAL_DIR) && sha256sum $(DESIGN).def $(DESIGN).v > sha256.txt

final: $(FINAL_DIR)/$(DESIGN).gds

# Picture and worst paths of the placement
views: $(VIEWS_DIR)/placement.png

$(VIEWS_DIR)/placement.png: $(PLACED_DEF) flow/picture.tcl
	mkdir -p $(VIEWS_DIR)
	cp $(ORFS_REPORTS)/placed_paths.txt $(VIEWS_DIR)/placed_paths.txt
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_OUT=$(abspath $@) \
	PICTURE_LEFS="$(PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(FLOW_DIR)/picture.tcl > $(VIEWS_DIR)/picture.log 2>&1
	test -s $@

# Picture of the routed layout
views_routed: $(VIEWS_DIR)/routed.png

$(VIEWS_DIR)/routed.png: $(FINAL_DIR)/$(DESIGN).gds flow/routed_picture.tcl
	mkdir -p $(VIEWS_DIR)
	PICTURE_DEF=$(abspath $(FINAL_DIR)/$(DESIGN).def) PICTURE_OUT=$(abspath $@) PICTURE_RESOLUTION=0.6 \
	PICTURE_LEFS="$(PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(FLOW_DIR)/routed_picture.tcl > $(VIEWS_DIR)/routed_picture.log 2>&1
	test -s $@

# Pictures of the final layout: cells by unit, the clock tree, and the
# congestion left by the last pass of the global route stage. Any DEF and
# congestion report can be drawn by naming them on the command line.
PICTURES_DEF ?= $(FINAL_DIR)/$(DESIGN).def
CONGESTION_REPORT ?= $(ORFS_REPORTS)/congestion_post_recover_power.rpt
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES_WIDTH ?= 1800
PICTURES = $(VIEWS_DIR)/units.png $(VIEWS_DIR)/clock.png $(VIEWS_DIR)/congestion.png
draw_picture = $(PICTURES_PYTHON) scripts/layout_pictures.py --def $(PICTURES_DEF) --lef "$(PICTURE_LEFS)" \
  --width $(PICTURES_WIDTH) --view $(1) --out $(VIEWS_DIR)/$(1).png --report $(VIEWS_DIR)/$(1).txt

$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/$(DESIGN).gds ;

views_pictures: $(PICTURES)
views_units: $(VIEWS_DIR)/units.png
views_clock: $(VIEWS_DIR)/clock.png
views_congestion: $(VIEWS_DIR)/congestion.png

$(VIEWS_DIR)/units.png $(VIEWS_DIR)/clock.png: $(VIEWS_DIR)/%.png: $(PICTURES_DEF) scripts/layout_pictures.py
	mkdir -p $(VIEWS_DIR)
	$(call draw_picture,$*)

$(VIEWS_DIR)/congestion.png: $(PICTURES_DEF) $(CONGESTION_REPORT) scripts/layout_pictures.py
	mkdir -p $(VIEWS_DIR)
	$(call draw_picture,congestion) --congestion $(CONGESTION_REPORT)

ifeq ($(origin CONGESTION_REPORT),file)
$(CONGESTION_REPORT): | $(FINAL_DIR)/$(DESIGN).gds ;
endif

# Equivalence of the routed netlist with the RTL
# A synthesis with clock gating off bridges the proof, because its registers
# pair one to one with those of the gated netlist.
EQUIVALENCE_DIR = $(BUILD)/equivalence
UNGATED_DIR = $(EQUIVALENCE_DIR)/ungated

$(UNGATED_DIR)/$(DESIGN).v: private SYNTH_CLOCK_GATING = 0
$(UNGATED_DIR)/$(DESIGN).v: private SYNTH_THREADS = $(EQUIVALENCE_THREADS)
$(UNGATED_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(UNGATED_DIR))

equivalence: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/pass: $(FINAL_DIR)/$(DESIGN).gds $(UNGATED_DIR)/$(DESIGN).v
	rm -f $@
	EQUIVALENCE_UNGATED=$(UNGATED_DIR) EQUIVALENCE_NETLIST=$(FINAL_DIR)/$(DESIGN).v \
	  $(call run_equivalence,$(EQUIVALENCE_DIR)/proof)
	touch $@

# The proof of the routed netlist must refuse a copy with one gate changed.
# Only the step that pairs the routed registers with the gated ones runs,
# and the refusal counts only where the report names the flop behind the
# changed gate. The balance step must refuse a lane gate's enable in place
# of the second shared gate's.
equivalence_fails: $(FINAL_DIR)/$(DESIGN).gds $(UNGATED_DIR)/$(DESIGN).v
	mkdir -p $(EQUIVALENCE_DIR)/bad
	python3 tests/cases/equivalence/make_bad_netlist.py $(FINAL_DIR)/$(DESIGN).v \
	  $(EQUIVALENCE_DIR)/bad/$(DESIGN).v $(EQUIVALENCE_DIR)/bad/flop.txt
	if EQUIVALENCE_UNGATED=$(UNGATED_DIR) EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/bad/$(DESIGN).v \
	    EQUIVALENCE_STEPS=gated_unbalanced EQUIVALENCE_EXPECT_DIFFERENCE="$$(cat $(EQUIVALENCE_DIR)/bad/flop.txt)" \
	    $(call run_equivalence,$(EQUIVALENCE_DIR)/bad/proof); then \
	  echo "the equivalence proof refused the netlist with a changed gate, as it should"; \
	else \
	  echo "the equivalence proof did not refuse the netlist with a changed gate"; exit 1; \
	fi
	if EQUIVALENCE_UNGATED=$(UNGATED_DIR) EQUIVALENCE_NETLIST=$(FINAL_DIR)/$(DESIGN).v \
	    EQUIVALENCE_STEPS=balance EQUIVALENCE_WRONG_ENABLE='u_clocks.g_lane[1].u_gate.u_icg' \
	    EQUIVALENCE_EXPECT_DIFFERENCE=shared_enable_1 $(call run_equivalence,$(EQUIVALENCE_DIR)/bad/balance); then \
	  echo "the balance step refused a lane gate's enable in place of a shared gate's, as it should"; \
	else \
	  echo "the balance step did not refuse a lane gate's enable in place of a shared gate's"; exit 1; \
	fi

# Floorplan and scan targets on the floorplan and the placed design
define floorplan_check
	mkdir -p $(dir $(3)); CHECK_DEF=$(abspath $(1)) CHECK_STAGE=$(2) CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(3); exit $$status
endef

check_floorplan: $(PLACED_DEF)
	$(call floorplan_check,$(BUILD)/floorplan/$(DESIGN).def,floorplan,$(BUILD)/check/floorplan.txt)
	$(call floorplan_check,$(PLACED_DEF),placed,$(BUILD)/check/placed.txt)

# The check must refuse a placement with a rotated macro and a pin on the wrong side
check_floorplan_fails: $(PLACED_DEF)
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/floorplan/make_bad_def.py $(PLACED_DEF) $(BUILD)/check_bad/bad.def
	if ( $(call floorplan_check,$(BUILD)/check_bad/bad.def,placed,$(BUILD)/check_bad/placed.txt) ); then \
	  echo "the floorplan check passed a bad placement"; exit 1; \
	else \
	  echo "the floorplan check refused the bad placement, as it should"; \
	fi

# Routed layout: router violations, unrouted nets, slack against the pending list
ROUTED_CHECK = python3 scripts/check_routed.py --def $(FINAL_DIR)/$(DESIGN).def \
  --drc $(ORFS_REPORTS)/5_route_drc.rpt --drc $(ORFS_REPORTS)/eco_route_drc.rpt \
  --drc $(ORFS_REPORTS)/eco_root_route_drc.rpt --drc $(ORFS_REPORTS)/eco_setup_route_drc.rpt \
  --drc $(ORFS_REPORTS)/eco_gate_route_drc.rpt --drc $(ORFS_REPORTS)/eco_skew_route_drc.rpt \
  --drc $(ORFS_REPORTS)/eco_mode_hold_route_drc.rpt --drc $(ORFS_REPORTS)/eco_shift_route_drc.rpt \
  --timing $(ORFS_REPORTS)/eco.txt --pending signoff/pending

check_routed: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p $(BUILD)/check
	$(ROUTED_CHECK) --report $(BUILD)/check/routed.txt

check_routed_fails:
	mkdir -p $(BUILD)/check_bad
	if python3 scripts/check_routed.py --def tests/cases/routed/bad.def --drc tests/cases/routed/bad_drc.rpt \
	    --timing tests/cases/routed/bad_eco.txt --pending tests/cases/routed/bad_pending \
	    --report $(BUILD)/check_bad/routed.txt; then \
	  echo "the routed check passed a bad layout"; exit 1; \
	else \
	  echo "the routed check refused the bad layout, as it should"; \
	fi

# Sign-off feed points follow the floorplan's die and M9 straps
power_sources: $(BUILD)/floorplan/done
	tclsh scripts/power_sources.tcl $(BUILD)/floorplan/$(DESIGN).def > $(BUILD)/floorplan/power.toml
	cmp -s $(BUILD)/floorplan/power.toml signoff/$(DESIGN).power.toml \
	  || { echo "FAIL signoff/$(DESIGN).power.toml differs from the floorplan's, see $(BUILD)/floorplan/power.toml"; exit 1; }
	echo "PASS signoff/$(DESIGN).power.toml matches the floorplan"

# Sign-off
# The flow's own configuration judges release 1.1's layout, which CI takes
# to the early sign-off, and the release's is that of its ECO (eco/eco.mk).
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
RELEASE_SIGNOFF_CONFIG = signoff/$(DESIGN)_1_3.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

signoff_early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

SIGNOFF_ARGS ?=

# Release 1.3's whole sign-off run on its ECO layout, with the project's
# checks of that layout. The first phase builds the ECO's layout (release
# 1.1's and release 1.2's on the way) and its synthesis. The sign-off run,
# the RTL checks, the netlist simulations and the equivalence chain then
# run side by side, and the reports, which read the run's parasitics and
# power, come last. Each part's log and status are printed at the end, and
# any failure fails the target. A part that passed at the same commit, with
# the same uncommitted changes, is not run again (scripts/signoff_parts.sh),
# so a make signoff cut short goes on from the first part that had not
# passed.
SIGNOFF_PARTS_DIR = $(BUILD)/signoff_parts
SIGNOFF_KEY = $(shell { git rev-parse HEAD && git diff HEAD; } 2>/dev/null | sha256sum | cut -c1-16)

signoff: final power_sources
	sh scripts/signoff_parts.sh $(SIGNOFF_PARTS_DIR) $(SIGNOFF_KEY) \
	  'layout=$(MAKE) --no-print-directory ECO=1_3 eco_layout eco_synth' -- \
	  'release=$(SIGNOFF) run $(RELEASE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)' \
	  'function_checks=$(MAKE) --no-print-directory -k ECO=1_3 eco_function_checks' -- \
	  'reports=$(MAKE) --no-print-directory -k ECO=1_3 eco_reports'

# Each project check once on its bad input
fails: check_floorplan_fails check_routed_fails reports_fail scan_shift_fails bist_netlist_fails \
  reset_x_fails reset_x_traffic_fails idle_power_fails capture_checks_fails capture_checks_groups_fails \
  capture_checks_reset_fails handoff_fails sleep_check_fails sleep_delay_fails equivalence_fails eco_fails signoff_parts_fails

# The part runner must fail when a part fails, and run a later phase again
# after an earlier part ran
signoff_parts_fails:
	@rm -rf $(BUILD)/signoff_parts_bad
	@if sh scripts/signoff_parts.sh $(BUILD)/signoff_parts_bad key1 'good=true' 'bad=false' -- 'late=true' > /dev/null; then \
	  echo "FAIL $@: the part runner passed a failing part"; exit 1; fi
	@sh scripts/signoff_parts.sh $(BUILD)/signoff_parts_bad key1 'good=true' 'bad=true' -- 'late=true' \
	  > $(BUILD)/signoff_parts_bad/resume.log || { echo "FAIL $@: the resumed run failed"; exit 1; }
	@grep -q '^part good passed before' $(BUILD)/signoff_parts_bad/resume.log \
	  && grep -q '^part bad started' $(BUILD)/signoff_parts_bad/resume.log \
	  && grep -q '^part late started' $(BUILD)/signoff_parts_bad/resume.log \
	  || { echo "FAIL $@: the resumed run did not run the failed part and the later phase again"; exit 1; }
	@echo "PASS $@: the part runner refused a failing part and ran it and the later phase again, as it should"

# Placed setup slack must be positive unless the pending list names the miss
check_placed_slack: $(PLACED_DEF)
	@wns=$$(awk '/^wns_slow_ps/ {print $$NF}' $(ORFS_REPORTS)/placed_paths.txt | head -1); \
	tns=$$(awk '/^tns_slow_ps/ {print $$NF}' $(ORFS_REPORTS)/placed_paths.txt | head -1); \
	test -n "$$wns" || { echo "FAIL placed slack: no figure in placed_paths.txt"; exit 1; }; \
	echo "placed setup at the slow corner: WNS $$wns ps, TNS $$tns ps"; \
	if awk -v w="$$wns" 'BEGIN { exit !(w < 0) }'; then \
	  grep -q '^$(DESIGN):slack' signoff/pending 2>/dev/null \
	    && echo "negative slack listed in signoff/pending" \
	    || { echo "FAIL placed slack is negative and signoff/pending does not list it"; exit 1; }; \
	fi

# The test command of the README
# Four independent parts run side by side: sign-off's function checks of the
# release's RTL, the capture count checker on release 1.1's RTL, the layouts
# with their checks, and the release's own RTL tests. The patched copies of
# releases 1.2 and 1.3 are made first, since several parts read them. Each
# part's log is printed when all have ended, and any failure fails the run.
CI_DIR = $(BUILD)/ci
CI_SIGNOFF_CORES ?= 6

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); status=0; \
	$(MAKE) --no-print-directory eco_sources unmended_sources > $(CI_DIR)/sources.log 2>&1 \
	  || { cat $(CI_DIR)/sources.log; echo "FAIL ci: the patched copies could not be made"; exit 1; }; \
	{ $(SIGNOFF) run $(RELEASE_SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) \
	    --out $(BUILD)/signoff/function > $(CI_DIR)/function.log 2>&1; echo $$? > $(CI_DIR)/function.status; } & \
	{ $(MAKE) --no-print-directory capture_checks capture_checks_fails capture_checks_groups_fails \
	    capture_checks_reset_fails sleep_check_fails sleep_cases sleep_delay sleep_delay_fails > $(CI_DIR)/capture.log 2>&1; \
	    echo $$? > $(CI_DIR)/capture.status; } & \
	{ $(MAKE) --no-print-directory ci_layout > $(CI_DIR)/layout.log 2>&1; echo $$? > $(CI_DIR)/layout.status; } & \
	{ $(MAKE) --no-print-directory ci_release > $(CI_DIR)/release.log 2>&1; \
	    echo $$? > $(CI_DIR)/release.status; } & \
	wait; \
	for part in function capture layout release; do \
	  echo "==== $$part"; cat $(CI_DIR)/$$part.log; \
	  part_status=$$(cat $(CI_DIR)/$$part.status 2>/dev/null || echo missing); \
	  if [ "$$part_status" = 0 ]; then echo "PASS ci part $$part"; else echo "FAIL ci part $$part (status $$part_status)"; status=1; fi; \
	done; exit $$status

ci_layout:
	$(MAKE) place views
	$(MAKE) check_floorplan check_floorplan_fails check_placed_slack
	$(MAKE) signoff_early
	$(MAKE) final views_routed views_pictures power_sources
	$(MAKE) check_routed check_routed_fails
	$(MAKE) ci_equivalence equivalence_fails
	$(MAKE) eco_layout eco_equivalence test_mode_crossing test_mode_crossing_fails

# The release's RTL tests on the patched copy (the hold and drain benches,
# the capture and group pulse checkers and the sleep cases), with their
# failing cases
ci_release:
	$(MAKE) eco_sources
	$(MAKE) -k eco_rtl_checks memory_hold_tests_fails enable_drain_tests_fails eco_router_check_fails

# An equivalence proof that ends without a pass fails CI unless the pending
# list carries it under the key 'equivalence' with its figure.
ci_equivalence:
	@if $(MAKE) equivalence; then \
	  echo "PASS equivalence of the routed netlist with the RTL"; \
	elif grep -q '^equivalence ' signoff/pending; then \
	  echo "FAIL equivalence, listed in signoff/pending:"; grep '^equivalence ' signoff/pending; \
	else \
	  echo "FAIL equivalence, and signoff/pending does not list it"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:

# Simulations of the final netlist, and reports of the targets that
# sign-off does not measure
include scripts/netsim.mk
include scripts/reports.mk
include scripts/capture_checks.mk
include scripts/sleep_check.mk

# Releases 1.2 and 1.3 as ECOs on the routed layout
include eco/eco.mk
include eco/signoff.mk

# Views for chip integration from the release's layout, with their checks
include scripts/handoff.mk
