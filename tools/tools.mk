BUILD ?= build/prc
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC ?= constraints/prc_func.sdc
SDC_SHIFT ?= constraints/prc_shift.sdc
DESIGN_SETTINGS ?= settings/prc.tcl

# libraries
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
CELL_LIBS = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,LVT,$(CELL_GROUPS)) $(subst %,SLVT,$(CELL_GROUPS)))
SRAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_FILES = $(BUILD)/rtl.f
SYNTH_NETLIST = $(BUILD)/synth.v
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(call with_sources,$(SDC_FUNC) $(DESIGN_SETTINGS)) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CELL_LIBS="$(CELL_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" \
            $(SYNTH) --run-record $(BUILD)/synth.run.json $(SYNTH_SCRIPT) \
            $(BUILD) $(SYNTH_FILES) $(SDC_FUNC) $(THREADS) > $(BUILD)/synth.log 2>&1

$(SYNTH_FILES): $(DESIGN_JSON)
	mkdir -p $(BUILD)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $@

$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(SYNTH_FILES)
	$(SYNTH_RUN) || (tail -20 $(BUILD)/synth.log; false)
	cat $(BUILD)/synth_units.txt

.PHONY: synth-netlist
synth-netlist: $(SYNTH_NETLIST)

# layout and timing sessions
LAYOUT = laypnr -no_init -no_splash -exit -threads $(THREADS)
TIMER = $(LAYOUT)

# simulation
SIM = poppy sim
SIM_VERILATE = poppy verilate

# equivalence of a netlist with the RTL
EQUIV = eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_HINTS ?= $(BUILD)/synth_hints

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top prc --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/equiv_job.py --netlist $(EQUIV_NETLIST) $(addprefix --hints ,$(EQUIV_HINTS)) \
	  --folder $(EQUIV_DIR) --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(CELL_LIBS) $(SRAM_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

# equivalence of a netlist with another netlist, such as a routed netlist with the synthesized
# one that it was changed to; the reference of the RTL gives the boxes of the macros
EQUIV_GOLDEN ?= $(SYNTH_NETLIST)

.PHONY: equiv-netlists
equiv-netlists: $(EQUIV_NETLIST) $(EQUIV_GOLDEN) $(SYNTH_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top prc --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/equiv_job.py --netlist $(EQUIV_NETLIST) --golden $(EQUIV_GOLDEN) \
	  --folder $(EQUIV_DIR) --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(CELL_LIBS) $(SRAM_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

