# the combination index of the Type II codebook (doc/interface.rst, section Report), patched last
# onto the sources of each part: releases 1.3, 2.3 and 3.1

DECODER_PATCHES = $(wildcard decoder/rtl.patch decoder/model.patch decoder/bench.patch decoder/cases.patch)
DECODER_FILES = $(DECODER_PATCHES) decoder/design.py

# $(call decoder_copy,FROM,TO) copies a part's patched sources and changes the copy
define decoder_copy
rm -rf $(2)
mkdir -p $(2)
cp -r $(1)/rtl $(1)/tb $(1)/model $(1)/tests $(2)/
for patch in $(DECODER_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(2) < $$patch || exit 1; done
sed -i 's|$(1)/tests/cases/|$(2)/tests/cases/|' $(2)/tb/prc_tb.sv $(2)/tb/README.rst $(2)/tests/cases/README.rst
python3 decoder/design.py $(1)/design.json $(1) $(2) $(2)/design.json
endef
