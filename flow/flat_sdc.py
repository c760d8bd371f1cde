"""Writes a design's constraints as one file, with the settings' period filled in, for the hand-off
and the timing views."""
import re
import sys
from pathlib import Path


def period_of(settings):
    """The last period that the settings or a file that they source set."""
    period = None
    for line in Path(settings).read_text().splitlines():
        source = re.fullmatch(r"source (\S+)", line.strip())
        if source:
            period = period_of(source.group(1)) or period
        match = re.fullmatch(r"set period_ps (\S+)", line.strip())
        if match:
            period = match.group(1)
    return period


def flatten(path, period, lines):
    skipping = False
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if skipping:
            skipping = stripped != "}"
            continue
        if stripped == "if {![info exists ::period_ps]} {":
            skipping = True
            continue
        match = re.fullmatch(r"source (\S+)", stripped)
        if match and match.group(1).startswith("settings/"):
            continue
        if match and match.group(1).startswith("constraints/"):
            flatten(match.group(1), period, lines)
            continue
        line = line.replace("$::period_ps", period)
        line = re.sub(r"\[expr \{(\d+) - (\d+)\}\]", lambda m: str(int(m.group(1)) - int(m.group(2))), line)
        if "period_ps" in line:
            sys.exit(f"flat_sdc: {path}: period left in: {stripped}")
        lines.append(line)
    return lines


settings, sdc, target = sys.argv[1:4]
period = period_of(settings)
if period is None:
    sys.exit(f"flat_sdc: no period_ps in {settings}")
Path(target).write_text("\n".join(flatten(sdc, period, [])) + "\n")
