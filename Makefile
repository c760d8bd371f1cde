# a Tcl file with the files that it sources, two levels down: a grade's constraints source the
# base constraints, which source the base settings
sources_of = $(shell sed -n 's/^[[:space:]]*source \([^[:space:];]*\)$$/\1/p' $(1) 2>/dev/null)
with_sources = $(sort $(1) $(call sources_of,$(1)) $(call sources_of,$(call sources_of,$(1))))

include tools/tools.mk

# the floorplan targets of the part (tests/floorplan/targets.tcl): wide or tall
FLOORPLAN_PART ?= wide

export BUILD THREADS PLATFORM_DIR SDC_FUNC SDC_SHIFT SYNTH_NETLIST DESIGN_JSON DESIGN_SETTINGS POWER_LIMITS FLOORPLAN_PART

STAMP = flow/stamp.sh
STAMPS = $(BUILD)/stamps
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
KLAYOUT ?= klayout

SETUP = flow/setup.tcl flow/reports.tcl $(call with_sources,$(DESIGN_SETTINGS))
SDC_FUNC_FILES = $(call with_sources,$(SDC_FUNC))
SDC_FILES = $(call with_sources,$(SDC_FUNC) $(SDC_SHIFT))
FLOORPLAN_SCRIPTS = $(SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = $(SETUP) flow/place.tcl flow/port_registers.tcl flow/scan_lib.tcl flow/scan_stitch.tcl flow/spares.tcl flow/regions.tcl
CTS_SCRIPTS = $(SETUP) flow/cts.tcl flow/spares.tcl flow/scan_lib.tcl flow/scan_restitch.tcl flow/shift_hold.tcl
ROUTE_SCRIPTS = $(SETUP) flow/route.tcl
ECO_SCRIPTS = $(SETUP) flow/eco.tcl flow/vt_recover.tcl
FINAL_SCRIPTS = $(SETUP) flow/final.tcl flow/shift_report.tcl flow/merge_gds.py

PICTURE_STAGE ?= 2_place

.PHONY: all synth floorplan place cts route eco final picture check check-resets signoff ci views handoff clean FORCE

all: final

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/final.def $(BUILD)/final.gds
picture: $(BUILD)/$(PICTURE_STAGE).png

# synthesis
$(STAMPS)/synth.sha: $(SYNTH_FILES) FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(SYNTH_FILES)

$(BUILD)/synth.done: $(STAMPS)/synth.sha
	$(SYNTH_RUN) || (tail -20 $(BUILD)/synth.log; false)
	cat $(BUILD)/synth_units.txt
	touch $@

# layout stages
$(STAMPS)/floorplan.sha: $(BUILD)/synth.done FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_FUNC_FILES) $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_INPUTS)

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(STAMPS)/place.sha: $(BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/1_floorplan.odb $(SDC_FUNC_FILES) $(PLACE_SCRIPTS)

$(BUILD)/2_place.odb: $(STAMPS)/place.sha
	$(LAYOUT) -log $(BUILD)/place.log flow/place.tcl

$(STAMPS)/cts.sha: $(BUILD)/2_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_place.odb $(SDC_FILES) $(CTS_SCRIPTS)

$(BUILD)/3_cts.odb: $(STAMPS)/cts.sha
	$(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl
	STAGE=3_cts $(LAYOUT) -log $(BUILD)/cts_shift.log flow/shift_hold.tcl

$(STAMPS)/route.sha: $(BUILD)/3_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS)

$(BUILD)/4_route.odb: $(STAMPS)/route.sha
	$(LAYOUT) -log $(BUILD)/route.log flow/route.tcl

$(STAMPS)/eco.sha: $(BUILD)/4_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_route.odb $(SDC_FUNC_FILES) $(ECO_SCRIPTS)

$(BUILD)/5_eco.odb: $(STAMPS)/eco.sha
	$(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl

$(STAMPS)/final.sha: $(BUILD)/5_eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_eco.odb $(SDC_FUNC_FILES) $(FINAL_SCRIPTS)

$(BUILD)/final.def: $(STAMPS)/final.sha
	$(LAYOUT) -log $(BUILD)/final.log flow/final.tcl
	$(LAYOUT) -log $(BUILD)/final_shift.log flow/shift_report.tcl

$(BUILD)/final.gds: $(BUILD)/final.def
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	  -rd def_file=$(BUILD)/final.def -rd platform=$(PLATFORM_DIR) -rd out_file=$@

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# hand-off views: abstract, timing views at SS and FF (one corner a session), netlist,
# parasitics, constraints and GDS
HANDOFF = $(BUILD)/handoff
views: $(BUILD)/prc.lef $(BUILD)/prc_slow.lib $(BUILD)/prc_fast.lib

# the constraints as one file each, with the design's period filled in
$(BUILD)/constraints_%.sdc: $(SDC_FILES) $(call with_sources,$(DESIGN_SETTINGS)) flow/flat_sdc.py
	python3 flow/flat_sdc.py $(DESIGN_SETTINGS) $(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) $@

$(BUILD)/prc_%.lib: $(BUILD)/final.def $(BUILD)/constraints_func.sdc flow/views.tcl flow/setup.tcl
	VIEW_CORNER=$* $(LAYOUT) -log $(BUILD)/views_$*.log flow/views.tcl

$(BUILD)/prc.lef: $(BUILD)/prc_slow.lib

handoff: views $(BUILD)/final.gds $(BUILD)/constraints_func.sdc $(BUILD)/constraints_shift.sdc
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/prc.gds
	cp $(BUILD)/prc.lef $(BUILD)/prc_slow.lib $(BUILD)/prc_fast.lib $(HANDOFF)/
	cp $(BUILD)/final.v $(HANDOFF)/prc.v
	cp $(BUILD)/final.spef $(HANDOFF)/prc.spef
	cp $(BUILD)/constraints_func.sdc $(HANDOFF)/prc_func.sdc
	cp $(BUILD)/constraints_shift.sdc $(HANDOFF)/prc_shift.sdc
	tests/power/reports.sh $(BUILD) $(HANDOFF)

# floorplan and scan targets of the placed design
check: $(BUILD)/2_place.odb
	$(LAYOUT) -log $(BUILD)/check_floorplan.log tests/check_floorplan.tcl
	$(MAKE) check-resets

# the floorplan and scan targets again on the final database, since the clock tree stage
# stitches the chains anew
.PHONY: check-final
check-final: $(BUILD)/final.def
	CHECK_DB=$(BUILD)/final.odb $(LAYOUT) -log $(BUILD)/check_final.log tests/check_floorplan.tcl

# the reset paths of functional mode, on the placed design as it stands
check-resets:
	$(LAYOUT) -log $(BUILD)/check_resets.log tests/check_resets.tcl

# the whole sign-off of the four releases that make builds, each followed by the project's own
# checks of what it does not measure, in three parts: release 1.1 and the 1.41 GHz part, the
# 1.5 GHz grade, then the tall part. The hand-off comes first, because a fault of the sign-off
# damages its views, and its power reports run the power ratio check. WIDE_SIGNOFF_FLAGS,
# GRADE_SIGNOFF_FLAGS and TALL_SIGNOFF_FLAGS pass --record or --release to those sign-offs
.PHONY: signoff-1 signoff-2 signoff-3
signoff:
	$(MAKE) signoff-1
	$(MAKE) signoff-2
	$(MAKE) signoff-3

signoff-1: handoff wide-handoff release-sums-1
	signoff run signoff/prc.toml
	$(MAKE) check-final
	$(MAKE) check-resets CHECK_STAGE=final
	tests/scan_shift.sh $(BUILD)
	tests/four_state.sh $(BUILD)
	tests/lane_gates.sh $(BUILD)
	tests/layout_figures.sh $(BUILD)
	tests/run_lanes.sh
	tests/run_carrier.sh
	$(MAKE) abstract-check
	signoff run signoff/prc_wide.toml $(WIDE_SIGNOFF_FLAGS)
	$(MAKE) wide-checks

signoff-2:
	$(MAKE) release-sums
	$(MAKE) wide-handoff grade-handoff
	signoff run signoff/prc_1500.toml $(GRADE_SIGNOFF_FLAGS)
	$(MAKE) grade-checks

signoff-3:
	$(MAKE) release-sums
	$(MAKE) tall-handoff
	signoff run signoff/prc_tall.toml $(TALL_SIGNOFF_FLAGS)
	$(MAKE) tall-checks

clean:
	rm -rf $(BUILD)

# continuous integration: the README's test command
SIGNOFF_CI = build/signoff
ci:
	$(MAKE) -j 6 ci-function wide-ci-function grade-ci-function tall-ci-function final wide grade tall
	$(MAKE) -j 4 ci-checks wide-ci grade-ci tall-ci
	$(MAKE) release-sums

.PHONY: ci-checks
ci-checks:
	signoff run signoff/prc.toml --early $(BUILD)/2_place.def --out $(SIGNOFF_CI)/ci_early
	$(MAKE) check check-final
	tests/check_route.sh $(BUILD)
	tests/four_state.sh $(BUILD)
	tests/lane_gates.sh $(BUILD)
	tests/run_carrier.sh
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final.v

# the sign-off groups that need only the sources, beside the layout in make ci
.PHONY: ci-function
ci-function:
	signoff run signoff/prc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci_function

# the hand-off views placed twice in an empty top, after make handoff
.PHONY: abstract-check
abstract-check:
	tests/abstract/check.sh $(BUILD)

include eco/eco.mk
include eco/identity/identity.mk
include decoder/decoder.mk
include flow/wide.mk
include flow/grade.mk
include flow/tall.mk

# the final and routed DEFs of the releases that make builds: release 1.1 and releases 1.3, 2.3
# and 3.1 of the three parts
.PHONY: release-sums release-sums-1
release-sums-1: final wide
	grep -v '/prc_1500\|/prc_tall' tests/release_sums.sha256 | sha256sum --check

release-sums: release-sums-1 grade tall
	sha256sum --check tests/release_sums.sha256
