# release 1.2: the status-read fix, as patches on release 1.1's sources. Its change of release
# 1.1's routed database (eco/eco_*.tcl, eco/eco_cones.py) is no longer built, since release 1.3
# lays these sources out anew; the README names the commit at which it runs

ECO_BUILD = build/prc_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_PATCHES = $(wildcard eco/rtl.patch eco/design.patch eco/model.patch eco/bench.patch eco/cases.patch)
ECO_ORIGINALS = design.json $(sort $(shell find rtl tb model tests/cases -type f ! -name '*.pyc'))

ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco-src eco-before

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

