# release 2.2: the grade's ID register, as patches on release 1.2's sources. Its change in metal
# of release 2.1's routed database (eco/identity/id_*.tcl, id_patch.py, splice_def.py) is no longer
# built, since release 2.3 lays these sources out anew; the README names the commit at which it runs

METAL_BUILD = build/prc_1500_metal
METAL_SRC = $(METAL_BUILD)/src
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_PATCHES = $(wildcard eco/identity/rtl.patch eco/identity/design.patch eco/identity/model.patch \
                  eco/identity/bench.patch eco/identity/cases.patch)

ifneq ($(BUILD),$(METAL_BUILD))

.PHONY: metal-src

# release 1.2's patched copy, patched again
$(METAL_STAMPS)/src.sha: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ $(METAL_PATCHES) $(ECO_PATCHES) $(ECO_ORIGINALS)

$(METAL_SRC)/design.json: $(METAL_STAMPS)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_DESIGN) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done

metal-src: $(METAL_SRC)/design.json

endif
