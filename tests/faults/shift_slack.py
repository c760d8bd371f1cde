#!/usr/bin/env python3
import re
import sys

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build/prc"
REPORT = f"{BUILD}/final_shift.rpt"

# the worst hold slack of scan shift made negative, as a missed hold repair would leave it
text = open(REPORT).read()
text, count = re.subn(r"^worst slack min \S+$", "worst slack min -4.20", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"shift_slack: no worst hold slack in {REPORT}")
open(REPORT, "w").write(text)
print(f"shift_slack: worst hold slack of {REPORT} set to -4.20 ps")
