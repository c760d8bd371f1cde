# release 1.3: the 1.41 GHz part, release 1.2's sources with the codebook's combination index,
# laid out anew on release 1.1's core and pins

WIDE_BUILD = build/prc_wide
WIDE_SRC = $(WIDE_BUILD)/src
WIDE_STAMPS = $(WIDE_BUILD)/stamps
WIDE_DESIGN = $(WIDE_SRC)/design.json
WIDE_SETTINGS = settings/prc_wide.tcl
WIDE = BUILD=$(WIDE_BUILD) DESIGN_JSON=$(WIDE_DESIGN) DESIGN_SETTINGS=$(WIDE_SETTINGS) \
       FLOORPLAN_INPUTS=$(BUILD)/1_floorplan.def

ifneq ($(BUILD),$(WIDE_BUILD))

.PHONY: wide wide-src wide-handoff wide-equiv wide-check wide-checks wide-resets wide-figures wide-lef \
        wide-power wide-before wide-ci wide-ci-function wide-picture

# release 1.2's patched copy, patched again
$(WIDE_STAMPS)/src.sha: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ $(DECODER_FILES) $(ECO_PATCHES) $(ECO_ORIGINALS)

$(WIDE_DESIGN): $(WIDE_STAMPS)/src.sha
	$(call decoder_copy,$(ECO_SRC),$(WIDE_SRC))

wide-src: $(WIDE_DESIGN)

# the whole flow in the part's build folder, or up to WIDE_STAGE; the pins come from release
# 1.1's floorplan
WIDE_STAGE ?= final
wide: $(WIDE_DESIGN) $(BUILD)/1_floorplan.odb
	$(MAKE) --no-print-directory $(WIDE_STAGE) $(WIDE)

wide-handoff: wide
	$(MAKE) --no-print-directory handoff $(WIDE) -o $(WIDE_BUILD)/final.def

# the routed netlist against the part's patched RTL
wide-equiv: wide
	$(MAKE) --no-print-directory equiv $(WIDE) EQUIV_NETLIST=$(WIDE_BUILD)/final.v -o $(WIDE_BUILD)/final.v

# the floorplan check on the placed design
wide-check:
	$(MAKE) --no-print-directory check $(WIDE) -o $(WIDE_BUILD)/2_place.odb

# the project's own checks on the part's final layout
wide-checks:
	$(MAKE) --no-print-directory check-final $(WIDE) -o $(WIDE_BUILD)/final.def
	$(MAKE) --no-print-directory wide-resets
	tests/scan_shift.sh $(WIDE_BUILD)
	$(WIDE) tests/four_state.sh -d $(WIDE_DESIGN) $(WIDE_BUILD)
	$(WIDE) tests/four_state.sh -d $(WIDE_DESIGN) -n $(WIDE_BUILD)/final.v \
	  -o $(WIDE_BUILD)/checks/four_state_final $(WIDE_BUILD)
	$(WIDE) tests/lane_gates.sh $(WIDE_BUILD)
	$(MAKE) --no-print-directory wide-figures
	$(WIDE) tests/abstract/check.sh $(WIDE_BUILD)
	$(MAKE) --no-print-directory wide-lef

wide-resets:
	$(MAKE) --no-print-directory check-resets $(WIDE) CHECK_STAGE=final

wide-figures:
	$(WIDE) tests/layout_figures.sh $(WIDE_BUILD)

wide-power:
	$(WIDE) tests/power_ratio.sh $(WIDE_BUILD)

# the abstract without obstructions must equal release 1.1's: size, pins and supply pins
wide-lef:
	mkdir -p $(WIDE_BUILD)/checks
	sed '/^  OBS/,/^  END$$/d' $(BUILD)/handoff/prc.lef > $(WIDE_BUILD)/checks/lef_release_1.1.txt
	sed '/^  OBS/,/^  END$$/d' $(WIDE_BUILD)/handoff/prc.lef > $(WIDE_BUILD)/checks/lef_wide.txt
	cmp $(WIDE_BUILD)/checks/lef_release_1.1.txt $(WIDE_BUILD)/checks/lef_wide.txt
	@echo "abstract: size, pins and supply pins equal to release 1.1's"

# the csi run, which begins with a report of index 0, must fail on release 1.2's RTL
WIDE_BEFORE = $(WIDE_BUILD)/before

wide-before: $(WIDE_DESIGN)
	mkdir -p $(WIDE_BEFORE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open(sys.argv[2]))["files"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(WIDE_DESIGN) $(ECO_DESIGN) $(WIDE_BEFORE)/design.json
	! DESIGN_JSON=$(WIDE_BEFORE)/design.json tests/run_bench.sh -o $(WIDE_BEFORE)/bench csi \
	  > $(WIDE_BEFORE)/bench.log 2>&1
	grep -h 'BENCH FAIL' $(WIDE_BEFORE)/bench/*.log | sort -u | head -n 5

# the sign-off groups of the part that need only its sources, beside the others in make ci
wide-ci-function: $(WIDE_DESIGN)
	signoff run signoff/prc_wide.toml --only lock,design,bench --out $(SIGNOFF_CI)/ci_wide_function

# the part through its routing in make ci
wide-ci: wide
	signoff run signoff/prc_wide.toml --early $(WIDE_BUILD)/2_place.def --out $(SIGNOFF_CI)/ci_wide_early
	$(MAKE) --no-print-directory wide-check
	$(MAKE) --no-print-directory check-final $(WIDE) -o $(WIDE_BUILD)/final.def
	tests/check_route.sh $(WIDE_BUILD)
	$(WIDE) tests/four_state.sh -d $(WIDE_DESIGN) $(WIDE_BUILD)
	$(MAKE) --no-print-directory wide-equiv

endif

# a picture of a stage of the part, PICTURE_STAGE as for the flow's own picture target
wide-picture:
	$(MAKE) --no-print-directory picture $(WIDE) -o $(WIDE_BUILD)/$(PICTURE_STAGE).def

# the README's picture of the part's final layout
doc/prc_layout.png: $(WIDE_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
