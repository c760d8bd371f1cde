# the tall part from release 3.0: release 1.2's function with an ID of its own, laid out anew on
# a 1:1.3 outline (doc/specification.rst, section "The tall part"), with the codebook's
# combination index from release 3.1

TALL_BUILD = build/prc_tall
TALL_SRC = $(TALL_BUILD)/src
TALL_STAMPS = $(TALL_BUILD)/stamps
TALL_DESIGN = $(TALL_SRC)/design.json
TALL_SETTINGS = settings/prc_tall.tcl
TALL_PATCHES = $(wildcard tall/rtl.patch tall/design.patch tall/model.patch tall/bench.patch tall/cases.patch)
TALL_PINS_BUILD = build/prc_tall_pins
TALL_PINS_SRC = $(TALL_PINS_BUILD)/src
TALL_PINS = BUILD=$(TALL_PINS_BUILD) DESIGN_JSON=$(TALL_PINS_SRC)/design.json \
            DESIGN_SETTINGS=settings/prc_tall_pins.tcl
TALL = BUILD=$(TALL_BUILD) DESIGN_JSON=$(TALL_DESIGN) DESIGN_SETTINGS=$(TALL_SETTINGS) \
       POWER_LIMITS=signoff/prc_tall.limits.toml FLOORPLAN_PART=tall \
       FLOORPLAN_INPUTS=$(TALL_PINS_BUILD)/1_floorplan.def

ifeq ($(filter $(BUILD),$(TALL_BUILD) $(TALL_PINS_BUILD)),)

.PHONY: tall-picture tall tall-src tall-synth tall-handoff tall-equiv tall-check tall-checks tall-resets tall-figures \
        tall-power tall-before tall-ci tall-ci-function tall-units

# release 1.2's patched copy, patched again with the part's ID, bench, cases, model and design,
# then with the codebook's combination index
$(TALL_STAMPS)/src.sha: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ $(DECODER_FILES) $(TALL_PATCHES) $(ECO_PATCHES) $(ECO_ORIGINALS)

$(TALL_DESIGN): $(TALL_STAMPS)/src.sha
	rm -rf $(TALL_SRC)
	mkdir -p $(TALL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_DESIGN) $(TALL_SRC)/
	for patch in $(TALL_PATCHES) $(DECODER_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(TALL_SRC) < $$patch || exit 1; done

tall-src: $(TALL_DESIGN)

# release 3.0's sources, synthesized and floorplanned as release 3.0 was, for the pins
$(TALL_STAMPS)/pins_src.sha: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ $(TALL_PATCHES) $(ECO_PATCHES) $(ECO_ORIGINALS) decoder/design.py

$(TALL_PINS_SRC)/design.json: $(TALL_STAMPS)/pins_src.sha
	rm -rf $(TALL_PINS_SRC)
	mkdir -p $(TALL_PINS_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_DESIGN) $(TALL_PINS_SRC)/
	for patch in $(TALL_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(TALL_PINS_SRC) < $$patch || exit 1; done
	python3 decoder/design.py $(TALL_PINS_SRC)/design.json $(TALL_SRC) $(TALL_PINS_SRC) $(TALL_PINS_SRC)/design.json

$(TALL_PINS_BUILD)/1_floorplan.odb: $(TALL_PINS_SRC)/design.json FORCE
	$(MAKE) --no-print-directory floorplan $(TALL_PINS)

tall-synth: $(TALL_DESIGN)
	$(MAKE) --no-print-directory synth $(TALL)

# the whole flow in the part's build folder, with the part's settings, or up to TALL_STAGE
TALL_STAGE ?= final
tall: $(TALL_DESIGN) $(TALL_PINS_BUILD)/1_floorplan.odb
	$(MAKE) --no-print-directory $(TALL_STAGE) $(TALL)

tall-handoff: tall
	$(MAKE) --no-print-directory handoff $(TALL) -o $(TALL_BUILD)/final.def

# the routed netlist against the part's patched RTL
tall-equiv: tall
	$(MAKE) --no-print-directory equiv $(TALL) EQUIV_NETLIST=$(TALL_BUILD)/final.v -o $(TALL_BUILD)/final.v

# the floorplan check on the placed design, with the part's settings
tall-check:
	$(MAKE) --no-print-directory check $(TALL) -o $(TALL_BUILD)/2_place.odb

# the project's own checks on the part's final layout
tall-checks:
	$(MAKE) --no-print-directory check-final $(TALL) -o $(TALL_BUILD)/final.def
	$(MAKE) --no-print-directory tall-resets
	tests/scan_shift.sh $(TALL_BUILD)
	$(TALL) tests/four_state.sh -d $(TALL_DESIGN) $(TALL_BUILD)
	$(TALL) tests/four_state.sh -d $(TALL_DESIGN) -n $(TALL_BUILD)/final.v \
	  -o $(TALL_BUILD)/checks/four_state_final $(TALL_BUILD)
	$(TALL) tests/lane_gates.sh $(TALL_BUILD)
	$(MAKE) --no-print-directory tall-figures
	$(TALL) tests/abstract/check.sh $(TALL_BUILD)

# the reset paths of functional mode on the final layout
tall-resets:
	$(MAKE) --no-print-directory check-resets $(TALL) CHECK_STAGE=final

# SLVT share, utilization, latency and the other layout figures
tall-figures:
	$(TALL) tests/layout_figures.sh $(TALL_BUILD)

# idle and partial power over sustained, from netlist runs
tall-power:
	$(TALL) tests/power_ratio.sh $(TALL_BUILD)

# placed area by unit of the 1.41 GHz part's final layout, as the plan's region table took it
# from release 1.2's
tall-units: wide
	mkdir -p $(TALL_BUILD)/checks
	UNIT_DB=$(WIDE_BUILD)/final.odb UNIT_REPORT=$(TALL_BUILD)/checks/units_wide.txt \
	  $(LAYOUT) flow/unit_areas.tcl

# the part's bench on release 1.2's RTL must fail: it reads the part's ID after every reset
TALL_BEFORE = $(TALL_BUILD)/before

tall-before: $(TALL_DESIGN)
	mkdir -p $(TALL_BEFORE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open(sys.argv[2]))["files"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(TALL_DESIGN) $(ECO_DESIGN) $(TALL_BEFORE)/design.json
	! DESIGN_JSON=$(TALL_BEFORE)/design.json tests/run_bench.sh -o $(TALL_BEFORE)/bench \
	  > $(TALL_BEFORE)/bench.log 2>&1
	grep -h 'BENCH FAIL' $(TALL_BEFORE)/bench/*.log | sort -u | head -n 5

# the sign-off groups of the part that need only its sources, beside the others in make ci
tall-ci-function: $(TALL_DESIGN)
	signoff run signoff/prc_tall.toml --only lock,design,bench --out $(SIGNOFF_CI)/ci_tall_function

# the part through its routing in make ci: sign-off's early check on its placed design, its
# floorplan, scan, routing and four-state checks, and its routed netlist against its RTL
tall-ci: tall
	signoff run signoff/prc_tall.toml --early $(TALL_BUILD)/2_place.def --out $(SIGNOFF_CI)/ci_tall_early
	$(MAKE) --no-print-directory tall-check
	$(MAKE) --no-print-directory check-final $(TALL) -o $(TALL_BUILD)/final.def
	tests/check_route.sh $(TALL_BUILD)
	$(TALL) tests/four_state.sh -d $(TALL_DESIGN) $(TALL_BUILD)
	$(MAKE) --no-print-directory tall-equiv

endif

# a picture of a stage of the part, PICTURE_STAGE as for the flow's own picture target
tall-picture:
	$(MAKE) --no-print-directory picture $(TALL) -o $(TALL_BUILD)/$(PICTURE_STAGE).def

# the tall part's picture of its final layout
doc/prc_tall_layout.png: $(TALL_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
