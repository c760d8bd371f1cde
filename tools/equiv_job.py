#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys


def netlist_without_scan_out(text):
    # The chains drive scan_out only after scan insertion, and the reference has no such port,
    # so the netlist copy keeps scan_out as an inner wire.
    header = re.search(r"module\s+prc\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module prc in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    ports = [port for port in ports if port != "scan_out"]
    text = text[: header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("equiv_job: no scan_out declaration in the netlist")
    return text


def netlist_without_physical_cells(text):
    # Taps, fillers and decaps of a routed netlist have no logic and no signal pins.
    return re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--golden", help="a netlist in place of the RTL's reference")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        netlist = netlist_without_physical_cells(netlist_without_scan_out(source.read()))
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    golden = "in/ref.v"
    if args.golden:
        with open(args.golden) as source:
            reference = netlist_without_physical_cells(netlist_without_scan_out(source.read()))
        with open(os.path.join(inputs, "gold.v"), "w") as target:
            target.write(reference)
        golden = "in/gold.v"

    hint_folders = []
    for index, hints in enumerate(args.hints):
        name = "hints" if index == 0 else "hints%d" % index
        shutil.copytree(os.path.realpath(hints), os.path.join(inputs, name), dirs_exist_ok=True)
        hint_folders.append("'in/%s'" % name)

    # An x, an undriven net or a case pragma of the RTL leaves the value free, so the job must
    # let any value of the netlist pass there.
    loose = set()
    findings = os.path.join(inputs, "findings.txt")
    if os.path.exists(findings):
        with open(findings) as lines:
            for line in lines:
                kind = line.split()[0] if line.split() else ""
                if kind in ("x", "undriven", "full_case", "parallel_case", "z"):
                    loose.add(kind)
    golden_x = "dont_care" if loose and not args.golden else "free"

    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.libs)
    job = [
        "input_paths:",
        "  - ['%s', 'in/ref.v.boxes']" % golden,
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'prc'",
        "verilog_design2_top: 'prc'",
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
    ]
    if hint_folders:
        job.append("hints: [%s]" % ", ".join(hint_folders))
    job += [
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")
    if loose and not args.golden:
        print("equiv_job: golden_x dont_care for the RTL's %s" % ", ".join(sorted(loose)))


if __name__ == "__main__":
    main()
