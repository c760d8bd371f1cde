#!/usr/bin/env python3
"""Writes the design description of a patched copy, with its paths moved into the copy."""

import argparse
import json


def moved(path, old, new):
    return new + path[len(old):] if path.startswith(old + "/") else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the copy before the change")
    parser.add_argument("old", help="folder that its source paths name")
    parser.add_argument("new", help="folder of the changed copy")
    parser.add_argument("out")
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.old, args.new) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.old, args.new) for path in bench["files"]]
    bench["data"] = [moved(path, args.old, args.new) for path in bench["data"]]
    design["model"] = moved(design["model"], args.old, args.new)

    unmoved = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if path.startswith("build/") and not path.startswith(args.new + "/")]
    if unmoved:
        raise SystemExit(f"design.py: paths outside {args.new}: {unmoved}")
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)


if __name__ == "__main__":
    main()
