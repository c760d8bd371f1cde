#!/usr/bin/env python3
"""Compare two abstracts without their obstructions: the macro's size, class and site, and each
pin's shapes, in any order of the pins."""
import re
import sys


def read(path):
    text = re.sub(r"^  OBS\n.*?^  END\n", "", open(path).read(), flags=re.M | re.S)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        sys.exit(f"lef_pins: no macro in {path}")
    body = macro.group(2)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        pins[pin.group(1)] = pin.group(2)
    header = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", body, flags=re.M | re.S)
    return macro.group(1), header, pins


first, second = (read(path) for path in sys.argv[1:3])
problems = []
if first[0] != second[0]:
    problems.append(f"macro {first[0]} against {second[0]}")
if first[1] != second[1]:
    problems.append("size, class, site or foreign differ")
for name in sorted(set(first[2]) | set(second[2])):
    if first[2].get(name) != second[2].get(name):
        problems.append(f"pin {name}")
if problems:
    print(f"lef_pins: {sys.argv[1]} and {sys.argv[2]} differ: {', '.join(problems[:5])}"
          f"{f' and {len(problems) - 5} more' if len(problems) > 5 else ''}")
    sys.exit(1)
print(f"lef_pins: {len(first[2])} pins, size and site equal in {sys.argv[1]} and {sys.argv[2]}")
