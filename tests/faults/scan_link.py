#!/usr/bin/env python3
import re
import sys

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build/prc"
NETLIST = f"{BUILD}/final.v"
CHAINS = f"{BUILD}/scan_chains.txt"
CHAIN = 5
POSITION = 600

# the flop at POSITION of CHAIN in the stitch record
flops = []
chain = None
for line in open(CHAINS):
    fields = line.split()
    if fields and fields[0] == "chain":
        chain = int(fields[1])
    elif fields and chain == CHAIN:
        flops.append(fields[0].replace("\\", ""))
flop = flops[POSITION - 1]

# its scan input cut from the previous flop and tied low
text = open(NETLIST).read()
instance = re.compile(r"\\" + re.escape(flop) + r" \s*\((.*?)\);", re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"scan_link: {flop} is not in {NETLIST}")
body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(1))
open(NETLIST, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"scan_link: chain {CHAIN} cut before flop {POSITION} ({flop})")
