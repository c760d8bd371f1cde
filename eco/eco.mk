# release 1.2: the status-read fix as a functional change of release 1.1's routed database

ECO_BUILD = build/prc_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_PATCHES = $(wildcard eco/rtl.patch eco/design.patch eco/model.patch eco/bench.patch eco/cases.patch)
ECO_ORIGINALS = design.json $(sort $(shell find rtl tb model tests/cases -type f ! -name '*.pyc'))
ECO_LAYOUT = BUILD=$(ECO_BUILD) ECO_START=$(BUILD) ECO_PATCH=$(ECO_BUILD)/eco_patch.txt $(LAYOUT)

# the sub-makes below run the flow's own rules in the change's build folder
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: status-eco eco-src eco-synth eco-handoff eco-equiv eco-checks eco-ci-function eco-before eco-ci

status-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

# patched copies of the locked sources
$(ECO_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_ORIGINALS)

$(ECO_DESIGN): $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done

eco-src: $(ECO_DESIGN)

# the patched RTL, synthesized by the flow's own script
$(ECO_BUILD)/synth.v: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth-netlist BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

eco-synth: $(ECO_BUILD)/synth.v

# registers whose next state changed, and their cones in the new netlist
$(ECO_STAMPS)/cones.sha: $(ECO_BUILD)/synth.v $(BUILD)/synth.done FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(ECO_BUILD)/synth.v eco/eco_cones.py

$(ECO_BUILD)/eco_patch.txt: $(ECO_STAMPS)/cones.sha
	python3 eco/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_BUILD)/synth.v \
	  --out $@ --report $(ECO_BUILD)/eco_cones.txt $(CELL_LIBS)

# the layout stages, each from the one before, release 1.1's final database first
$(ECO_STAMPS)/netlist.sha: $(ECO_BUILD)/eco_patch.txt $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(BUILD)/scan_chains.txt $(ECO_BUILD)/eco_patch.txt $(SDC_FUNC) \
	  $(SETUP) flow/scan_lib.tcl eco/eco_lib.tcl eco/eco_netlist.tcl

$(ECO_BUILD)/e1_netlist.odb: $(ECO_STAMPS)/netlist.sha
	$(ECO_LAYOUT) -log $(ECO_BUILD)/netlist.log eco/eco_netlist.tcl

$(ECO_STAMPS)/repair.sha: $(ECO_BUILD)/e1_netlist.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/e1_netlist.odb $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) eco/eco_lib.tcl \
	  eco/eco_repair.tcl eco/eco_shift.tcl

$(ECO_BUILD)/e2_shift.odb: $(ECO_STAMPS)/repair.sha
	$(ECO_LAYOUT) -log $(ECO_BUILD)/repair.log eco/eco_repair.tcl
	$(ECO_LAYOUT) -log $(ECO_BUILD)/shift.log eco/eco_shift.tcl

$(ECO_STAMPS)/route.sha: $(ECO_BUILD)/e2_shift.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/e2_shift.odb $(SDC_FUNC) $(SETUP) eco/eco_lib.tcl eco/eco_route.tcl

$(ECO_BUILD)/e3_route.odb: $(ECO_STAMPS)/route.sha
	$(ECO_LAYOUT) -log $(ECO_BUILD)/route.log eco/eco_route.tcl

# the flow's final stage, which reads 5_eco: fill, extraction, reports and the shift timing
$(ECO_STAMPS)/final.sha: $(ECO_BUILD)/e3_route.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/e3_route.odb $(SDC_FUNC) $(FINAL_SCRIPTS)

$(ECO_BUILD)/final.def: $(ECO_STAMPS)/final.sha
	ln -sfn e3_route.odb $(ECO_BUILD)/5_eco.odb
	BUILD=$(ECO_BUILD) $(LAYOUT) -log $(ECO_BUILD)/final.log flow/final.tcl
	BUILD=$(ECO_BUILD) $(LAYOUT) -log $(ECO_BUILD)/final_shift.log flow/shift_report.tcl

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	  -rd def_file=$(ECO_BUILD)/final.def -rd platform=$(PLATFORM_DIR) -rd out_file=$@

# hand-off views of the changed layout, by the rules of release 1.1
eco-handoff: status-eco
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  -o $(ECO_BUILD)/stamps/final.sha

# the routed netlist of the change against the patched RTL, in two proofs: the synthesized
# netlist against the RTL, then the routed netlist against the synthesized one. one proof of
# the routed netlist against the RTL ended undecided after 15 minutes, since that netlist keeps
# release 1.1's structure, which the hints of the new synthesis do not describe
eco-equiv: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIV_NETLIST=$(ECO_BUILD)/synth.v EQUIV_DIR=$(ECO_BUILD)/equiv_synth -o $(ECO_BUILD)/synth.v
	$(MAKE) --no-print-directory equiv-netlists BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIV_GOLDEN=$(ECO_BUILD)/synth.v EQUIV_NETLIST=$(ECO_BUILD)/final.v \
	  EQUIV_DIR=$(ECO_BUILD)/equiv_final -o $(ECO_BUILD)/synth.v

# the project's own checks on the changed layout, with the patched sources
eco-checks:
	$(MAKE) --no-print-directory check-final BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory check-resets BUILD=$(ECO_BUILD) CHECK_STAGE=final
	tests/scan_shift.sh $(ECO_BUILD)
	tests/four_state.sh -d $(ECO_DESIGN) $(ECO_BUILD)
	tests/four_state.sh -d $(ECO_DESIGN) -n $(ECO_BUILD)/final.v -o $(ECO_BUILD)/checks/four_state_final $(ECO_BUILD)
	DESIGN_JSON=$(ECO_DESIGN) tests/lane_gates.sh $(ECO_BUILD)
	DESIGN_JSON=$(ECO_DESIGN) tests/layout_figures.sh $(ECO_BUILD)
	tests/abstract/check.sh $(ECO_BUILD)
	sed '/^  OBS/,/^  END$$/d' $(BUILD)/handoff/prc.lef > $(ECO_BUILD)/checks/lef_release_1.1.txt
	sed '/^  OBS/,/^  END$$/d' $(ECO_BUILD)/handoff/prc.lef > $(ECO_BUILD)/checks/lef_release_1.2.txt
	cmp $(ECO_BUILD)/checks/lef_release_1.1.txt $(ECO_BUILD)/checks/lef_release_1.2.txt
	@echo "abstract: size, pins and supply pins equal to release 1.1's; obstructions differ by $$(diff $(BUILD)/handoff/prc.lef $(ECO_BUILD)/handoff/prc.lef | grep -c '^[<>]') lines"

# the sign-off groups of the change that need only its sources, beside release 1.1's in make ci
eco-ci-function: $(ECO_DESIGN)
	signoff run signoff/prc_eco.toml --only lock,design,bench --out $(SIGNOFF_CI)/ci_eco_function

# the change through its detailed routing in make ci, beside release 1.1's checks
eco-ci: status-eco
	tests/check_route.sh $(ECO_BUILD) $(ECO_BUILD)/e3_route_drc.rpt
	tests/four_state.sh -d $(ECO_DESIGN) -n $(ECO_BUILD)/final.v -o $(ECO_BUILD)/checks/four_state_final $(ECO_BUILD)
	$(MAKE) eco-equiv

# the change's tests on release 1.1: the patched bench and four-state runs on the unpatched RTL
# and on release 1.1's routed netlist must fail
ECO_BEFORE = $(ECO_BUILD)/before
eco-before: $(ECO_DESIGN) $(BUILD)/final.def
	mkdir -p $(ECO_BEFORE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open("design.json"))["files"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DESIGN) $(ECO_BEFORE)/design.json
	! DESIGN_JSON=$(ECO_BEFORE)/design.json tests/run_bench.sh -o $(ECO_BEFORE)/bench \
	  > $(ECO_BEFORE)/bench.log 2>&1
	grep -h 'BENCH FAIL' $(ECO_BEFORE)/bench/*.log | sort -u | head -n 5
	! tests/four_state.sh -d $(ECO_BEFORE)/design.json -n $(BUILD)/final.v \
	  -o $(ECO_BEFORE)/four_state $(BUILD) > $(ECO_BEFORE)/four_state.log 2>&1
	grep '^FAIL' $(ECO_BEFORE)/four_state.log

endif

