#!/usr/bin/env python3
# The simulator writes the activity of a flat netlist once for each net, at the level of the
# netlist module, while the power analysis reads it per pin under each cell. This writes every
# cell pin with the activity of its net.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
SPECIAL = re.compile(r"([^A-Za-z0-9_])")


def plain(name):
    return name.replace("\\", "")


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist, e.g. top/bench/dut")
    parser.add_argument("saif")
    parser.add_argument("out")
    arguments = parser.parse_args()
    scope = arguments.scope.split("/")

    # net activity at the level of the netlist module
    header = []
    activity = {}
    path = []
    for line in open(arguments.saif):
        line = line.strip()
        if line.startswith("(INSTANCE "):
            path.append(plain(line.split(None, 1)[1]))
            continue
        if not path:
            if line.startswith("(") and not line.startswith("(SAIFILE"):
                header.append(line)
            continue
        if line == ")" and path and path[-1] != "NET":
            path.pop()
            continue
        if line == "(NET":
            path.append("NET")
            continue
        match = ENTRY.match(line)
        if match and path[:-1] == scope:
            activity[plain(match.group(1))] = match.group(2)
        elif line == ")" and path and path[-1] == "NET":
            path.pop()
    if not activity:
        sys.exit(f"pin_activity: no nets under {arguments.scope} in {arguments.saif}")

    netlist = open(arguments.netlist).read()
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", netlist, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)

    pins = 0
    missing = 0
    with open(arguments.out, "w") as written:
        written.write("(SAIFILE\n")
        written.write("\n".join(header) + "\n")
        for name in scope:
            written.write(f"(INSTANCE {escape(name)}\n")
        written.write("(NET\n")
        for port in sorted(ports):
            if port in activity:
                written.write(f"({escape(port)} {activity[port]})\n")
        written.write(")\n")
        for match in INSTANCE.finditer(netlist):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            entries = []
            for pin, net in PIN.findall(body):
                net = plain(net)
                if net in activity:
                    entries.append(f"({pin} {activity[net]})")
                else:
                    missing += 1
            if entries:
                pins += len(entries)
                written.write(f"(INSTANCE {escape(plain(name))}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        written.write(")\n" * (len(scope) + 1))
    print(f"pin_activity: {pins} pins from {len(activity)} nets, {missing} pins on nets without activity")


if __name__ == "__main__":
    main()
