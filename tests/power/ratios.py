#!/usr/bin/env python3
import re
import sys

LIMITS = {"idle": 0.15, "partial": 0.45}
MIN_COVERAGE = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_report(path):
    workloads = {}
    name = None
    for line in open(path):
        match = re.match(r"WORKLOAD (\w+)", line)
        if match:
            name = match.group(1)
            workloads[name] = {}
            continue
        fields = line.split()
        if name and len(fields) == 2 and fields[0] in ("saif", "unannotated"):
            workloads[name][fields[0]] = int(fields[1])
        elif name and len(fields) >= 5 and fields[0] in GROUPS:
            try:
                workloads[name][fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                pass
    return workloads


def coverage(groups):
    annotated = groups.get("saif", 0)
    return annotated / max(1, annotated + groups.get("unannotated", 0))


def cell_power_mw(groups):
    """Internal, switching, leakage and total power of the standard cells alone, in mW."""
    return [1000 * (whole - macro) for whole, macro in zip(groups["Total"], groups["Macro"])]


def judge(power_mw):
    """FIGURE and verdict lines of each workload against sustained, and the count of misses."""
    lines = []
    failed = 0
    for name, limit in LIMITS.items():
        ratio = power_mw[name] / power_mw["sustained"]
        verdict = "pass" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"FIGURE power_ratio_{name} {100 * ratio:.1f}")
        lines.append(f"FIGURE power_ratio_{name}_limit {100 * limit:.0f}")
        lines.append(f"{verdict} {name}/sustained {100 * ratio:.1f} % (limit {100 * limit:.0f} %)")
    return lines, failed


def main():
    workloads = read_report(sys.argv[1])
    power_mw = {}
    for name in ("idle", "partial", "sustained"):
        groups = workloads.get(name, {})
        if "Total" not in groups or "Macro" not in groups:
            print(f"power_ratio: no power report for {name}")
            return 1
        annotated = coverage(groups)
        if annotated < MIN_COVERAGE:
            print(f"power_ratio: only {100 * annotated:.1f} % of the pins of {name} have simulated activity")
            return 1

        # standard cells alone: the SRAM macros' own power is left out
        internal, switching, leakage, total = cell_power_mw(groups)
        power_mw[name] = total
        print(f"FIGURE cell_power_{name}_mw {total:.3f}")
        print(f"  {name}: internal {internal:.3f} mW, switching {switching:.3f} mW, "
              f"leakage {leakage:.3f} mW, macros {1000 * groups['Macro'][3]:.3f} mW, "
              f"{100 * annotated:.1f} % of pins annotated")

    lines, failed = judge(power_mw)
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
