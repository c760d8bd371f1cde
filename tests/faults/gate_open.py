#!/usr/bin/env python3
import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/prc/final.v"

# the lane, product and sum clock gates of every lane held open. their registers then load
# every cycle, which changes no output because the valid and use flags still steer the
# accumulators
GATE = re.compile(r"(\\u_precoder\.g_lane\[\d\]\.u_lane\.u_(?:lane|product|sum)_gate\.u_icg\s*\()(.*?)(\);)", re.S)

text = open(NETLIST).read()
opened = 0


def hold_open(match):
    global opened
    opened += 1
    body = re.sub(r"\.ENA\([^()]*\)", ".ENA(1'b1)", match.group(2))
    return match.group(1) + body + match.group(3)


text = GATE.sub(hold_open, text)
if opened != 24:
    sys.exit(f"gate_open: {opened} of the 24 lane clock gates found in {NETLIST}")
open(NETLIST, "w").write(text)
print(f"gate_open: {opened} lane clock gates held open")
