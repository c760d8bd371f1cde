# the 1.5 GHz grade from release 2.3: release 2.2's sources with the codebook's combination index,
# laid out anew at the grade's period on release 1.1's core and pins

GRADE_BUILD = build/prc_1500
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_STAMPS = $(GRADE_BUILD)/stamps
GRADE_DESIGN = $(GRADE_BUILD)/design.json
GRADE_SETTINGS = settings/prc_1500.tcl
GRADE = BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) DESIGN_SETTINGS=$(GRADE_SETTINGS) \
        SDC_FUNC=constraints/prc_1500_func.sdc SDC_SHIFT=constraints/prc_1500_shift.sdc \
        FLOORPLAN_INPUTS=$(BUILD)/1_floorplan.def POWER_LIMITS=signoff/prc_1500.limits.toml

ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade grade-handoff grade-checks grade-lef grade-resets grade-figures grade-spares grade-power grade-equiv grade-ci \
        grade-ci-function

# release 2.2's patched copy, patched again
$(GRADE_STAMPS)/src.sha: $(METAL_SRC)/design.json FORCE
	@$(STAMP) $@ $(DECODER_FILES) $(METAL_PATCHES) $(ECO_PATCHES) $(ECO_ORIGINALS)

$(GRADE_SRC)/design.json: $(GRADE_STAMPS)/src.sha
	$(call decoder_copy,$(METAL_SRC),$(GRADE_SRC))

# the copy's design description with the grade's period
$(GRADE_DESIGN): $(GRADE_SRC)/design.json $(GRADE_SETTINGS)
	python3 -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	  period = int(re.search(r"^set period_ps (\d+)$$", open(sys.argv[2]).read(), re.M).group(1)) / 1000; \
	  design["clocks"][0].update(period_ns=period, target_ns=period); \
	  design["flow"]["sdc"] = ["constraints/prc_1500_func.sdc"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(GRADE_SRC)/design.json $(GRADE_SETTINGS) $@

# the pins come from release 1.1's floorplan
grade: $(GRADE_DESIGN) $(BUILD)/1_floorplan.odb
	$(MAKE) --no-print-directory final $(GRADE)

grade-handoff: grade
	$(MAKE) --no-print-directory handoff $(GRADE)

# the routed netlist against the grade's patched RTL
grade-equiv: grade
	$(MAKE) --no-print-directory equiv $(GRADE) EQUIV_NETLIST=$(GRADE_BUILD)/final.v -o $(GRADE_BUILD)/final.v

# the project's own checks on the grade's layout, and its abstract against the 1.41 GHz part's
grade-checks:
	$(MAKE) --no-print-directory check-final $(GRADE) -o $(GRADE_BUILD)/final.def
	$(MAKE) --no-print-directory grade-resets
	tests/scan_shift.sh $(GRADE_BUILD)
	tests/four_state.sh -d $(GRADE_DESIGN) $(GRADE_BUILD)
	tests/four_state.sh -d $(GRADE_DESIGN) -n $(GRADE_BUILD)/final.v -o $(GRADE_BUILD)/checks/four_state_final $(GRADE_BUILD)
	$(GRADE) tests/lane_gates.sh $(GRADE_BUILD)
	$(MAKE) --no-print-directory grade-figures
	$(MAKE) --no-print-directory grade-spares
	tests/abstract/check.sh $(GRADE_BUILD)
	$(MAKE) --no-print-directory grade-lef

# the reset paths of functional mode on the grade's final layout, bounded at the grade's period
grade-resets:
	$(MAKE) --no-print-directory check-resets $(GRADE) CHECK_STAGE=final

# SLVT share, utilization, latency and the other layout figures
grade-figures:
	$(GRADE) tests/layout_figures.sh $(GRADE_BUILD)

# the spare groups of the final layout: completeness, reach, ties, clocks and outputs
grade-spares:
	$(GRADE) tests/spares.sh $(GRADE_BUILD)

# idle and partial power over sustained, from netlist runs at the grade's period
grade-power:
	$(GRADE) tests/power_ratio.sh $(GRADE_BUILD)

# the abstract without obstructions must equal the 1.41 GHz part's: size, pins and supply pins
grade-lef:
	mkdir -p $(GRADE_BUILD)/checks
	sed '/^  OBS/,/^  END$$/d' $(WIDE_BUILD)/handoff/prc.lef > $(GRADE_BUILD)/checks/lef_wide.txt
	sed '/^  OBS/,/^  END$$/d' $(GRADE_BUILD)/handoff/prc.lef > $(GRADE_BUILD)/checks/lef_grade.txt
	cmp $(GRADE_BUILD)/checks/lef_wide.txt $(GRADE_BUILD)/checks/lef_grade.txt
	@echo "abstract: size, pins and supply pins equal to the 1.41 GHz part's"

# the sign-off groups of the grade that need only its sources, beside the others in make ci
grade-ci-function: $(GRADE_DESIGN)
	signoff run signoff/prc_1500.toml --only lock,design,bench --out $(SIGNOFF_CI)/ci_grade_function

# the grade through its routing and final stage in make ci: sign-off's early check, its floorplan,
# routing and spare checks, and equivalence. The early check reads the clock tree stage's DEF,
# because the spare flops' clock pins stay open until the register tree is built
grade-ci: grade
	signoff run signoff/prc_1500.toml --early $(GRADE_BUILD)/3_cts.def --out $(SIGNOFF_CI)/ci_grade_early
	$(MAKE) --no-print-directory check $(GRADE) -o $(GRADE_BUILD)/2_place.odb
	tests/check_route.sh $(GRADE_BUILD)
	$(MAKE) --no-print-directory grade-spares
	$(MAKE) --no-print-directory equiv $(GRADE) EQUIV_NETLIST=$(GRADE_BUILD)/final.v -o $(GRADE_BUILD)/final.v

endif

# the README's picture of the grade's final layout
doc/prc_1500_layout.png: $(GRADE_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
