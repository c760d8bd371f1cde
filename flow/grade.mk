# release 2.0: the 1.5 GHz grade, release 1.2's sources laid out anew at the grade's period on
# release 1.2's outline and pins

GRADE_BUILD = build/prc_1500
GRADE_DESIGN = $(GRADE_BUILD)/design.json
GRADE_SETTINGS = settings/prc_1500.tcl
GRADE = BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) DESIGN_SETTINGS=$(GRADE_SETTINGS) \
        SDC_FUNC=constraints/prc_1500_func.sdc SDC_SHIFT=constraints/prc_1500_shift.sdc \
        FLOORPLAN_INPUTS=$(BUILD)/1_floorplan.def POWER_LIMITS=signoff/prc_1500.limits.toml

ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade grade-handoff grade-checks grade-lef grade-resets grade-figures grade-spares grade-power grade-equiv grade-ci \
        grade-ci-function

# release 1.2's design description with the grade's period
$(GRADE_DESIGN): $(ECO_DESIGN) $(GRADE_SETTINGS)
	mkdir -p $(GRADE_BUILD)
	python3 -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	  period = int(re.search(r"^set period_ps (\d+)$$", open(sys.argv[2]).read(), re.M).group(1)) / 1000; \
	  design["clocks"][0].update(period_ns=period, target_ns=period); \
	  design["flow"]["sdc"] = ["constraints/prc_1500_func.sdc"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_DESIGN) $(GRADE_SETTINGS) $@

# the pins come from release 1.1's floorplan, which release 1.2 keeps
grade: $(GRADE_DESIGN) $(BUILD)/1_floorplan.odb
	$(MAKE) --no-print-directory final $(GRADE)

grade-handoff: grade
	$(MAKE) --no-print-directory handoff $(GRADE)

# the routed netlist against release 1.2's patched RTL
grade-equiv: grade
	$(MAKE) --no-print-directory equiv $(GRADE) EQUIV_NETLIST=$(GRADE_BUILD)/final.v -o $(GRADE_BUILD)/final.v

# the project's own checks on the grade's layout, and its abstract against release 1.2's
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

# the abstract without obstructions must equal release 1.2's: size, pins and supply pins
grade-lef:
	mkdir -p $(GRADE_BUILD)/checks
	sed '/^  OBS/,/^  END$$/d' $(ECO_BUILD)/handoff/prc.lef > $(GRADE_BUILD)/checks/lef_release_1.2.txt
	sed '/^  OBS/,/^  END$$/d' $(GRADE_BUILD)/handoff/prc.lef > $(GRADE_BUILD)/checks/lef_grade.txt
	cmp $(GRADE_BUILD)/checks/lef_release_1.2.txt $(GRADE_BUILD)/checks/lef_grade.txt
	@echo "abstract: size, pins and supply pins equal to release 1.2's"

# the sign-off groups of the grade that need only its sources, beside the others in make ci
grade-ci-function: $(GRADE_DESIGN)
	signoff run signoff/prc_1500.toml --only lock,design,bench --out $(SIGNOFF_CI)/ci_grade_function

# the grade through its routing and final stage in make ci, with its routing and spare checks and
# equivalence
grade-ci: grade
	tests/check_route.sh $(GRADE_BUILD) $(GRADE_BUILD)/5_eco_drc.rpt
	$(MAKE) --no-print-directory grade-spares
	$(MAKE) --no-print-directory equiv $(GRADE) EQUIV_NETLIST=$(GRADE_BUILD)/final.v -o $(GRADE_BUILD)/final.v

endif

# the README's picture of the grade's final layout
doc/prc_1500_layout.png: $(GRADE_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
