#!/usr/bin/env python3
# The platform has models of the RVT cells only. Each LVT or SLVT cell of a netlist is written
# to a run-time file as a copy of its RVT twin under its own name, since the function is the same.

import argparse
import pathlib
import re
import sys

SUFFIX = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", re.S | re.M)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((QN?|GCLK)\s*,", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the platform's RVT cell models")
    parser.add_argument("--clock-to-q", default="0.01",
                        help="delay of flop and latch outputs in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    used = set()
    for netlist in arguments.netlists:
        for match in SUFFIX.finditer(pathlib.Path(netlist).read_text()):
            used.add((match.group(1), match.group(2)))

    models = {}
    primitives = {}
    for path in sorted(pathlib.Path(arguments.kit).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            base = match.group(1).removesuffix("_ASAP7_75t_R")
            models[base] = match.group(0)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives.values())
    missing = []
    for base, flavour in sorted(used):
        name = f"{base}_ASAP7_75t_{flavour}"
        if base.startswith(("FILLER", "TAPCELL", "DECAP")):
            lines.append(f"module {name};\nendmodule")
            continue
        if base not in models:
            missing.append(name)
            continue
        model = models[base].replace(f"{base}_ASAP7_75t_R", name, 1)

        # flop and latch outputs get a small delay, because with zero-delay models a flop
        # behind a deeper branch of the clock tree would take its neighbour's new value
        if re.search(r"\baltos_(dff|latch)", model) and "GCLK" not in model:
            model = OUTPUT_BUFFER.sub(rf"\1buf #({arguments.clock_to_q}) (\2,", model)
        lines.append(model)

    if missing:
        sys.exit("cell_models: no model for " + ", ".join(missing))
    pathlib.Path(arguments.out).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(used)} cells, {len(primitives)} primitives in {arguments.out}")


if __name__ == "__main__":
    main()
