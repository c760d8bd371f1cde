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

.PHONY: status-eco eco-src eco-synth eco-handoff eco-equiv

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
	  -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.gds

# the routed netlist of the change against the patched RTL
eco-equiv: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIV_NETLIST=$(ECO_BUILD)/final.v -o $(ECO_BUILD)/synth.v

endif
