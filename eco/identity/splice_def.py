#!/usr/bin/env python3
"""Put the wiring of the changed nets, routed in the scratch session, into the changed layout."""
import argparse
import re
import sys


def net_entries(text):
    """Name and span of every entry of the NETS section."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[start.end():end + 1], re.M | re.S):
        entries[match.group(1).replace("\\", "")] = (start.end() + match.start(), start.end() + match.end())
    return entries


def pins(entry):
    header = re.split(r"\s\+ ", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", header))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the changed netlist, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = open(arguments.layout).read()
    routed = open(arguments.routed).read()
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    layout_entries = net_entries(layout)
    routed_entries = net_entries(routed)

    replacements = []
    for name in names:
        if name not in layout_entries or name not in routed_entries:
            sys.exit(f"splice_def: net {name} is missing from {'the layout' if name not in layout_entries else 'the scratch routing'}")
        old_start, old_end = layout_entries[name]
        new_start, new_end = routed_entries[name]
        entry = routed[new_start:new_end]
        if "ROUTED" not in entry:
            sys.exit(f"splice_def: net {name} has no wiring in the scratch routing")
        # the pins must be the layout's, so only the wiring is taken
        if pins(layout[old_start:old_end]) != pins(entry):
            sys.exit(f"splice_def: net {name} connects other pins in the scratch session")
        replacements.append((old_start, old_end, entry))

    for old_start, old_end, entry in sorted(replacements, reverse=True):
        layout = layout[:old_start] + entry + layout[old_end:]
    open(arguments.out, "w").write(layout)
    print(f"splice_def: wiring of {len(replacements)} nets put into {arguments.out}")


if __name__ == "__main__":
    main()
