#!/usr/bin/env python3
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/prc_1500/handoff/prc.lef"

# the first rectangle of ant_tvalid's pin one M4 track (48 nm) higher
text = open(LEF).read()
pin = re.search(r"^  PIN ant_tvalid\n.*?^  END ant_tvalid\n", text, re.M | re.S)
if pin is None:
    sys.exit(f"lef_pin: no pin ant_tvalid in {LEF}")
rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ;", pin.group(0))
if rect is None:
    sys.exit(f"lef_pin: ant_tvalid has no rectangle in {LEF}")
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = f"RECT {x0:.3f} {y0 + 0.048:.3f} {x1:.3f} {y1 + 0.048:.3f} ;"
start = pin.start() + rect.start()
text = text[:start] + moved + text[pin.start() + rect.end():]
open(LEF, "w").write(text)
print(f"lef_pin: ant_tvalid moved up by 0.048 um in {LEF}")
