#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
import tomllib

from ratios import MIN_COVERAGE, cell_power_mw, coverage, judge, read_report

WORKLOADS = ("idle", "partial", "sustained")
CELL_GROUPS = (("clock tree", "Clock"), ("registers", "Sequential"), ("combinational", "Combinational"))
CELL_LIBRARY = re.compile(r"^read (\S+/asap7sc7p5t_\w+?_(?:L|SL|R)VT_(\w+?)_nldm\S*)")
MACRO = re.compile(r"^\s*(fakeram_\w+)\s+\\?(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\(INSTANCE (\S+)\n\(NET\n(.*?)^\)", re.M | re.S)
ENABLE = re.compile(r"^\(ce_in \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)", re.M)


class Missing(Exception):
    pass


def figure(name, path):
    for line in open(path):
        if line.startswith(f"FIGURE {name} "):
            return float(line.split()[2])
    raise Missing(f"no {name} in {path}")


def window(work, workload):
    log = os.path.join(work, f"{workload}_netlist.log")
    if not os.path.isfile(log):
        raise Missing(f"no netlist run of {workload} ({log})")
    start_ns = figure("window_start_ns", log)
    end_ns = figure("window_end_ns", log)
    match = re.search(r"clk (\d+) ps", open(log).read())
    if not match or end_ns <= start_ns:
        raise Missing(f"no clock period or an empty window in {log}")
    return start_ns, end_ns, int(match.group(1))


def saif_header(path):
    header = {}
    with open(path) as saif:
        for line in saif:
            match = re.match(r"\((TIMESCALE|DURATION) (.*)\)$", line.strip())
            if match:
                header[match.group(1)] = match.group(2)
            if line.startswith("(INSTANCE"):
                break
    return header


def enable_duty(path, macros):
    """Share of the window in which each macro's chip enable is high, by instance."""
    duty = {}
    for match in INSTANCE.finditer(open(path).read()):
        enable = ENABLE.search(match.group(2))
        if enable:
            low, high, unknown = (int(value) for value in enable.groups())
            duty[match.group(1).replace("\\", "")] = high / max(1, low + high + unknown)
    absent = [name for name, _ in macros if name not in duty]
    if absent:
        raise Missing(f"no chip enable activity of {', '.join(absent)} in {path}")
    return duty


def corner(power_log):
    libraries = {}
    for line in open(power_log):
        match = CELL_LIBRARY.match(line)
        if match:
            libraries[match.group(2)] = match.group(1)
    if len(libraries) != 1:
        raise Missing(f"cell libraries of {len(libraries)} corners in {power_log}, not one")
    name, path = libraries.popitem()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        header = liberty.read(20000)
    volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    celsius = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", header)
    if not volts or not celsius:
        raise Missing(f"no nominal voltage or temperature in {path}")
    return f"{name} ({float(volts.group(1)):.2f} V, {float(celsius.group(1)):g} C)"


def layout_reads(power_log, build):
    text = open(power_log).read()
    for kind in ("odb", "spef"):
        path = os.path.join(build, f"final.{kind}")
        if not re.search(rf"^read {re.escape(path)}\b", text, re.M):
            raise Missing(f"the power session did not read {path}")


def table(rows):
    lines = [f"  {'':26s}{'internal':>10s}{'switching':>11s}{'leakage':>10s}{'total':>10s}"]
    for label, values in rows:
        internal, switching, leakage, total = values
        lines.append(f"  {label:26s}{internal:10.3f}{switching:11.3f}{leakage:10.3f}{total:10.3f}")
    return lines


def write_report(path, workload, figures, shared):
    groups = figures["groups"]
    start_ns, end_ns, period_ps = figures["window"]
    cells = cell_power_mw(groups)
    macros = [1000 * value for value in groups["Macro"]]
    pads = [1000 * value for value in groups["Pad"]]
    rows = [(label, [1000 * value for value in groups[group]]) for label, group in CELL_GROUPS]
    if any(pads):
        rows.append(("pads", pads))
    rows.append(("standard cells", cells))

    lines = [
        f"prc power, workload {workload}",
        "",
        f"netlist      {shared['build']}/final.v",
        f"parasitics   {shared['build']}/final.spef",
        f"corner       {shared['corner']}, standard cells and the SRAMs' typical view",
        f"activity     {figures['saif']}",
        f"window       {start_ns:.3f} to {end_ns:.3f} ns, {round((end_ns - start_ns) * 1000 / period_ps)} "
        f"cycles of clk at {period_ps} ps",
        f"annotated    {groups['saif']} of {groups['saif'] + groups['unannotated']} pins "
        f"({100 * coverage(groups):.1f} %)",
        "",
        "Standard cells (mW)",
    ]
    lines += table(rows)
    lines += ["", "SRAM macros, the kit's Liberty view (mW)"]
    lines += table([(f"{len(shared['macros'])} macros", macros)])
    lines += ["", "SRAM read power, the specification's estimate with every macro reading each cycle (mW)",
              f"  {'instance':56s}{'estimate':>9s}{'enabled':>10s}"]
    for name, master in shared["macros"]:
        lines.append(f"  {name:56s}{shared['read_mw'][master]:9.3f}{100 * figures['duty'][name]:9.1f}%")
    read_mw = sum(shared["read_mw"][master] for _, master in shared["macros"])
    lines.append(f"  {'total':56s}{read_mw:9.3f}")
    lines.append("  The estimate is not scaled by activity. The last column is the share of the window")
    lines.append("  in which the chip enable is high, for reads and writes together.")
    lines += [
        "",
        "Totals (mW)",
        f"  standard cells             {cells[3]:10.3f}",
        f"  SRAM macros, Liberty view  {macros[3]:10.3f}",
        f"  SRAM read estimate         {read_mw:10.3f}",
        f"  block                      {cells[3] + macros[3] + read_mw:10.3f}",
        "",
        "Standard-cell power against sustained",
        f"FIGURE cell_power_{workload}_mw {cells[3]:.3f}",
    ]
    lines += shared["verdicts"]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True, help="work folder of tests/power_ratio.sh")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", default="signoff/prc.limits.toml")
    arguments = parser.parse_args()
    build = os.path.realpath(arguments.build)
    power_log = os.path.join(arguments.work, "power.log")

    try:
        if not os.path.isfile(power_log):
            raise Missing(f"no power session ({power_log})")
        layout_reads(power_log, build)
        with open(arguments.limits, "rb") as limits:
            read_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        macros = sorted((name.replace("\\", ""), master)
                        for master, name in MACRO.findall(open(os.path.join(build, "final.v")).read()))
        if not macros or any(master not in read_mw for _, master in macros):
            raise Missing(f"SRAM instances without a read estimate in {arguments.limits}")
        shared = {"build": build, "corner": corner(power_log), "macros": macros, "read_mw": read_mw}

        sessions = read_report(power_log)
        figures = {}
        for workload in WORKLOADS:
            groups = sessions.get(workload, {})
            absent = [name for name in ("saif", "unannotated", "Sequential", "Combinational", "Clock",
                                        "Macro", "Pad", "Total") if name not in groups]
            if absent:
                raise Missing(f"the power report of {workload} lacks {', '.join(absent)}")
            annotated = coverage(groups)
            if annotated < MIN_COVERAGE:
                raise Missing(f"only {100 * annotated:.1f} % of the pins of {workload} are annotated")

            # the activity must span the window it claims, 1 ps over
            start_ns, end_ns, period_ps = window(arguments.work, workload)
            saif = os.path.join(arguments.work, f"{workload}_pins.saif")
            if not os.path.isfile(saif):
                raise Missing(f"no activity of {workload} ({saif})")
            header = saif_header(saif)
            span_ps = int(header.get("DURATION", 0))
            if header.get("TIMESCALE") != "1 ps" or abs(span_ps - (end_ns - start_ns) * 1000) > 2:
                raise Missing(f"{saif} spans {header.get('DURATION')} {header.get('TIMESCALE')}, "
                              f"not the window of {end_ns - start_ns:.3f} ns")
            figures[workload] = {"groups": groups, "window": (start_ns, end_ns, period_ps),
                                 "saif": saif, "duty": enable_duty(saif, macros)}
    except (Missing, OSError, ValueError) as error:
        print(f"power_reports: {error}")
        return 1

    cells_mw = {workload: cell_power_mw(figures[workload]["groups"])[3] for workload in WORKLOADS}
    verdicts, failed = judge(cells_mw)
    shared["verdicts"] = verdicts
    os.makedirs(arguments.out, exist_ok=True)
    for workload in WORKLOADS:
        path = os.path.join(arguments.out, f"power_{workload}.rpt")
        write_report(path, workload, figures[workload], shared)
        print(f"{workload}: {path}")
    print("\n".join(verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
