#!/usr/bin/env python3
import sys

REPORT = sys.argv[1] if len(sys.argv) > 1 else "build/prc/5_eco_drc.rpt"

# one short between two routed nets, as the router's checker reports it
with open(REPORT, "a") as report:
    report.write("violation type: Short\n"
                 "\tsrcs: net:_0001_ net:_0002_\n"
                 "\tbbox = ( 80.037, 68.625 ) - ( 80.055, 68.661 ) on Layer M2\n")
print(f"router_marker: one short added to {REPORT}")
