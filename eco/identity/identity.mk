# release 2.2: the grade's ID register, changed in metal

METAL_BUILD = build/prc_1500_metal
METAL_SRC = $(METAL_BUILD)/src
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_DESIGN = $(METAL_BUILD)/design.json
METAL_PATCHES = $(wildcard eco/identity/rtl.patch eco/identity/design.patch eco/identity/model.patch \
                  eco/identity/bench.patch eco/identity/cases.patch)
METAL = BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) DESIGN_SETTINGS=$(GRADE_SETTINGS) \
        SDC_FUNC=constraints/prc_1500_func.sdc SDC_SHIFT=constraints/prc_1500_shift.sdc

ifneq ($(BUILD),$(METAL_BUILD))

.PHONY: metal-src metal-synth metal-ci-function metal-before

# release 1.2's patched copy, patched again
$(METAL_STAMPS)/src.sha: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ $(METAL_PATCHES) $(ECO_PATCHES) $(ECO_ORIGINALS)

$(METAL_SRC)/design.json: $(METAL_STAMPS)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_DESIGN) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done

# the copy's design description with the grade's period
$(METAL_DESIGN): $(METAL_SRC)/design.json $(GRADE_SETTINGS)
	python3 -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	  period = int(re.search(r"^set period_ps (\d+)$$", open(sys.argv[2]).read(), re.M).group(1)) / 1000; \
	  design["clocks"][0].update(period_ns=period, target_ns=period); \
	  design["flow"]["sdc"] = ["constraints/prc_1500_func.sdc"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(METAL_SRC)/design.json $(GRADE_SETTINGS) $@

metal-src: $(METAL_DESIGN)

# the patched RTL, synthesized by the flow's own script with the grade's settings
$(METAL_BUILD)/synth.v: $(METAL_DESIGN)
	$(MAKE) --no-print-directory synth-netlist $(METAL)

metal-synth: $(METAL_BUILD)/synth.v

# the sign-off groups of release 2.2 that need only its sources
metal-ci-function: $(METAL_DESIGN)
	signoff run signoff/prc_1500_metal.toml --only lock,design,bench --out $(SIGNOFF_CI)/ci_metal_function

# the change's tests on release 2.1: the patched bench on release 1.2's RTL at the grade's period,
# and the patched four-state runs on the grade's routed netlist, must fail
METAL_BEFORE = $(METAL_BUILD)/before
METAL_BEFORE_NETLIST ?= $(GRADE_BUILD)/final.v

metal-before: $(METAL_DESIGN) $(METAL_BEFORE_NETLIST)
	mkdir -p $(METAL_BEFORE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open(sys.argv[2]))["files"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(METAL_DESIGN) $(ECO_DESIGN) $(METAL_BEFORE)/design.json
	! DESIGN_JSON=$(METAL_BEFORE)/design.json tests/run_bench.sh -o $(METAL_BEFORE)/bench \
	  > $(METAL_BEFORE)/bench.log 2>&1
	grep -h 'BENCH FAIL' $(METAL_BEFORE)/bench/*.log | sort -u | head -n 5
	! tests/four_state.sh -d $(METAL_BEFORE)/design.json -n $(METAL_BEFORE_NETLIST) \
	  -o $(METAL_BEFORE)/four_state $(METAL_BUILD) > $(METAL_BEFORE)/four_state.log 2>&1
	grep '^FAIL' $(METAL_BEFORE)/four_state.log

# the change on release 2.1's routed database, its base layers held
METAL_START = $(GRADE_BUILD)
METAL_SETUP = flow/setup.tcl flow/reports.tcl $(GRADE_SETTINGS)
METAL_LAYOUT = $(METAL) METAL_START=$(METAL_START) $(LAYOUT)

.PHONY: identity-eco metal-handoff metal-equiv metal-equiv-single metal-layers metal-lef metal-checks metal-ci

identity-eco: $(METAL_BUILD)/final.def $(METAL_BUILD)/final.gds

# the changed bits from the two RTL copies, and release 2.1's decode of a taken read of 0x000
$(METAL_STAMPS)/plan.sha: $(METAL_DESIGN) grade FORCE
	@$(STAMP) $@ $(GRADE_BUILD)/final.v $(ECO_SRC)/rtl/prc_control.sv $(METAL_SRC)/rtl/prc_control.sv \
	  eco/identity/id_patch.py

$(METAL_BUILD)/id_plan.txt: $(METAL_STAMPS)/plan.sha
	python3 eco/identity/id_patch.py --netlist $(GRADE_BUILD)/final.v --old-rtl $(ECO_SRC)/rtl/prc_control.sv \
	  --new-rtl $(METAL_SRC)/rtl/prc_control.sv --out $@ $(CELL_LIBS)

# spares rewired on a copy of release 2.1's final database
$(METAL_STAMPS)/netlist.sha: $(METAL_BUILD)/id_plan.txt FORCE
	@$(STAMP) $@ $(GRADE_BUILD)/final.odb $(METAL_BUILD)/id_plan.txt constraints/prc_1500_func.sdc constraints/prc_1500_shift.sdc $(METAL_SETUP) \
	  eco/identity/id_netlist.tcl

$(METAL_BUILD)/m1_netlist.def: $(METAL_STAMPS)/netlist.sha
	$(METAL_LAYOUT) -log $(METAL_BUILD)/netlist.log eco/identity/id_netlist.tcl

# the changed netlist against the changed RTL's synthesis, before any routing
$(METAL_BUILD)/equiv_netlist.done: $(METAL_BUILD)/m1_netlist.def $(METAL_BUILD)/synth.v
	$(MAKE) --no-print-directory equiv-netlists $(METAL) EQUIV_GOLDEN=$(METAL_BUILD)/synth.v \
	  EQUIV_NETLIST=$(METAL_BUILD)/m1_netlist.v EQUIV_DIR=$(METAL_BUILD)/equiv_netlist \
	  -o $(METAL_BUILD)/synth.v -o $(METAL_BUILD)/m1_netlist.v
	touch $@

# the changed nets routed alone in a scratch session and spliced into the layout
$(METAL_STAMPS)/route.sha: $(METAL_BUILD)/equiv_netlist.done FORCE
	@$(STAMP) $@ $(METAL_BUILD)/m1_netlist.def $(METAL_BUILD)/id_nets.txt $(METAL_SETUP) \
	  eco/identity/id_route.tcl eco/identity/splice_def.py eco/identity/id_load.tcl

$(METAL_BUILD)/5_eco.odb: $(METAL_STAMPS)/route.sha
	$(METAL_LAYOUT) -log $(METAL_BUILD)/route.log eco/identity/id_route.tcl
	python3 eco/identity/splice_def.py --layout $(METAL_BUILD)/m1_netlist.def \
	  --routed $(METAL_BUILD)/m2_scratch.def --nets $(METAL_BUILD)/id_nets.txt --out $(METAL_BUILD)/m2_route.def
	$(METAL_LAYOUT) -log $(METAL_BUILD)/load.log eco/identity/id_load.tcl
	cp $(METAL_START)/scan_chains.txt $(METAL_START)/spares.txt $(METAL_BUILD)/

# the flow's final stage: its filler finds no free site, then extraction, reports and shift timing
$(METAL_STAMPS)/final.sha: $(METAL_BUILD)/5_eco.odb FORCE
	@$(STAMP) $@ $(METAL_BUILD)/5_eco.odb constraints/prc_1500_func.sdc constraints/prc_1500_shift.sdc $(METAL_SETUP) flow/final.tcl flow/shift_report.tcl

$(METAL_BUILD)/final.def: $(METAL_STAMPS)/final.sha
	$(METAL) $(LAYOUT) -log $(METAL_BUILD)/final.log flow/final.tcl
	$(METAL) $(LAYOUT) -log $(METAL_BUILD)/final_shift.log flow/shift_report.tcl

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	  -rd def_file=$(METAL_BUILD)/final.def -rd platform=$(PLATFORM_DIR) -rd out_file=$@

# hand-off views of release 2.2
metal-handoff: identity-eco
	$(MAKE) --no-print-directory handoff $(METAL) POWER_LIMITS=signoff/prc_1500.limits.toml \
	  -o $(METAL_BUILD)/final.def

# the routed netlist against the changed RTL in two proofs, as for release 1.2: the changed
# synthesis against the RTL, then the routed netlist against that synthesis
metal-equiv: identity-eco
	$(MAKE) --no-print-directory equiv $(METAL) EQUIV_NETLIST=$(METAL_BUILD)/synth.v \
	  EQUIV_DIR=$(METAL_BUILD)/equiv_synth -o $(METAL_BUILD)/synth.v
	$(MAKE) --no-print-directory equiv-netlists $(METAL) EQUIV_GOLDEN=$(METAL_BUILD)/synth.v \
	  EQUIV_NETLIST=$(METAL_BUILD)/final.v EQUIV_DIR=$(METAL_BUILD)/equiv_final \
	  -o $(METAL_BUILD)/synth.v -o $(METAL_BUILD)/final.v

# the routed netlist against the changed RTL in one proof, with the hints of release 2.1's
# synthesis, whose structure the change keeps
metal-equiv-single: identity-eco
	$(MAKE) --no-print-directory equiv $(METAL) EQUIV_NETLIST=$(METAL_BUILD)/final.v \
	  EQUIV_HINTS=$(GRADE_BUILD)/synth_hints EQUIV_DIR=$(METAL_BUILD)/equiv_single -o $(METAL_BUILD)/final.v

# every layer of release 2.2's GDS against release 2.1's: the base layers and M1 must be equal
METAL_HELD_LAYERS = 1,2,7,8,10,11,12,13,16,17,18,19
metal-layers:
	mkdir -p $(METAL_BUILD)/checks
	$(KLAYOUT) -zz -r tests/metal/layers.py -rd before=$(METAL_START)/final.gds \
	  -rd after=$(METAL_BUILD)/final.gds -rd held=$(METAL_HELD_LAYERS) > $(METAL_BUILD)/checks/layers.txt; \
	  status=$$?; cat $(METAL_BUILD)/checks/layers.txt; exit $$status

# the abstract without obstructions must equal release 2.1's and release 1.2's. Release 2.2's
# database is read from its DEF, which lists the supply pins first, so pins are compared by name
metal-lef:
	python3 tests/abstract/lef_pins.py $(GRADE_BUILD)/handoff/prc.lef $(METAL_BUILD)/handoff/prc.lef
	python3 tests/abstract/lef_pins.py $(ECO_BUILD)/handoff/prc.lef $(METAL_BUILD)/handoff/prc.lef

# the project's own checks on release 2.2, the spares held to the change's list
metal-checks:
	$(MAKE) --no-print-directory check-final $(METAL) -o $(METAL_BUILD)/final.def
	$(MAKE) --no-print-directory check-resets $(METAL) CHECK_STAGE=final
	tests/scan_shift.sh $(METAL_BUILD)
	$(METAL) tests/four_state.sh -d $(METAL_DESIGN) $(METAL_BUILD)
	$(METAL) tests/four_state.sh -d $(METAL_DESIGN) -n $(METAL_BUILD)/final.v \
	  -o $(METAL_BUILD)/checks/four_state_final $(METAL_BUILD)
	$(METAL) tests/lane_gates.sh $(METAL_BUILD)
	$(METAL) tests/layout_figures.sh $(METAL_BUILD)
	$(METAL) tests/spares.sh $(METAL_BUILD) $(METAL_BUILD)/spares_used.txt
	tests/abstract/check.sh $(METAL_BUILD)
	$(MAKE) --no-print-directory metal-lef
	$(MAKE) --no-print-directory metal-layers

# release 2.2 through its routing in make ci: the router's check, the spares and the proof
metal-ci: identity-eco
	tests/check_route.sh $(METAL_BUILD) $(METAL_BUILD)/m2_route_drc.rpt
	$(METAL) tests/spares.sh $(METAL_BUILD) $(METAL_BUILD)/spares_used.txt
	$(MAKE) --no-print-directory metal-equiv

endif
