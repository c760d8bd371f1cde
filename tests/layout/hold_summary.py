#!/usr/bin/env python3
"""Summary of the hold paths that tests/layout/hold_paths.tcl wrote, as reStructuredText tables.

usage: tests/layout/hold_summary.py [--margin PS] [--sample N] CSV [CSV ...]

For every file: the mean of each part of the worst hold path at FF by kind of end (scan input,
register D input, SRAM input) and kind of start (register or port), then the ends that carry
hold buffers split by what the path needs without them (the slack minus the hold buffers'
delay): below 0 (the delay is needed), from 0 to the margin (the flow's margin asked for it),
and above the margin (padding), and the scan links split by whether both flops hang on one
clock leaf. With --sample, the first N scan links of each kind in file order are listed one by
one. All times in ps.
"""
import argparse
import csv
import sys

PARTS = [
    ("launch_clk", "launch clock"),
    ("capture_clk", "capture clock"),
    ("crpr", "CRPR"),
    ("clk_to_q", "clock to Q/QN"),
    ("hold_time", "hold time"),
    ("uncertainty", "uncertainty"),
    ("wire", "wire"),
    ("logic", "logic"),
    ("hold_buffers", "hold buffers"),
    ("slack", "slack"),
    ("nobuf", "slack without buffers"),
]


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    out = [line, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    out.append(line)
    return "\n".join(out)


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def read(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            for key, _ in PARTS[:-1]:
                row[key] = float(row[key])
            row["hold_buffer_count"] = int(row["hold_buffer_count"])
            row["nobuf"] = row["slack"] - row["hold_buffers"]
            rows.append(row)
    if not rows:
        sys.exit(f"hold_summary: {path} holds no paths")
    return rows


def summarize(path, margin, sample):
    rows = read(path)
    print(f"{path}: {len(rows)} ends\n")
    groups = {}
    for row in rows:
        groups.setdefault((row["kind"], row["start_kind"]), []).append(row)
    header = ["end", "start", "ends"] + [label for _, label in PARTS]
    body = []
    for (kind, start), group in sorted(groups.items()):
        body.append([kind, start, len(group)] + [f"{mean([r[k] for r in group]):.1f}" for k, _ in PARTS])
    print(table(header, body) + "\n")

    header = ["end", "start", "ends with hold buffers", "hold buffers on them", "needed (<0)",
              f"margin (0 to {margin:g})", f"padding (>= {margin:g})"]
    body = []
    for (kind, start), group in sorted(groups.items()):
        held = [r for r in group if r["hold_buffer_count"]]
        body.append([kind, start, len(held), sum(r["hold_buffer_count"] for r in held),
                     sum(r["nobuf"] < 0 for r in held),
                     sum(0 <= r["nobuf"] < margin for r in held),
                     sum(r["nobuf"] >= margin for r in held)])
    print(table(header, body) + "\n")

    scan = [r for r in rows if r["kind"] == "scan" and r["start_kind"] == "register"]
    header = ["scan links", "links", "with hold buffers", "without buffers below 0",
              "mean CRPR", "mean slack without buffers"]
    body = []
    for label, value in (("on one leaf", "1"), ("between leaves", "0")):
        part = [r for r in scan if r["same_leaf"] == value]
        body.append([label, len(part), sum(r["hold_buffer_count"] > 0 for r in part),
                     sum(r["nobuf"] < 0 for r in part),
                     f"{mean([r['crpr'] for r in part]):.1f}",
                     f"{mean([r['nobuf'] for r in part]):.1f}"])
    print(table(header, body) + "\n")

    if sample:
        header = ["scan link end", "leaf"] + [label for _, label in PARTS]
        body = []
        for value in ("1", "0"):
            picked = [r for r in scan if r["same_leaf"] == value][:sample]
            for r in picked:
                body.append([r["end"], "same" if value == "1" else "other"]
                            + [f"{r[k]:.1f}" for k, _ in PARTS])
        print(table(header, body) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--sample", type=int, default=0)
    parser.add_argument("csv", nargs="+")
    args = parser.parse_args()
    for path in args.csv:
        summarize(path, args.margin, args.sample)


if __name__ == "__main__":
    main()
