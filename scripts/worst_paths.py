#!/usr/bin/env python3
"""Excerpt of sign-off's timing reports: the path of least slack in each setup and hold report.

Reads TIMING/MODE/CORNER/{setup,hold}.rpt as `signoff run` writes them and copies, for each report,
the one path whose slack line is lowest, with a heading. Nothing is edited but the selection. A report
that is missing, or a path without a slack line, stops the script with an error.
"""
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def paths(report):
    """Each path of an OpenSTA report as (slack, lines)."""
    found = []
    block = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if block:
                raise SystemExit(f"{report}: a path without a slack line before: {line}")
            block = [line]
            continue
        if not block:
            continue
        block.append(line)
        match = SLACK.match(line)
        if match:
            found.append((float(match.group(1)), block))
            block = []
    if block:
        raise SystemExit(f"{report}: the last path has no slack line")
    if not found:
        raise SystemExit(f"{report}: no path found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", type=Path, help="sign-off's timing folder (MODE/CORNER/*.rpt)")
    parser.add_argument("--title", required=True, help="first line: run, commit and database")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    out = [args.title,
           f"the path of least slack in each report in {args.timing}/MODE/CORNER, extracted parasitics, times in ns.",
           "Excerpt copied from the reports by scripts/worst_paths.py; nothing edited but the selection.", ""]
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            for kind in ("setup", "hold"):
                report = args.timing / mode / corner / f"{kind}.rpt"
                if not report.is_file():
                    raise SystemExit(f"{report} not found")
                found = paths(report)
                slack, lines = min(found, key=lambda item: item[0])
                out.append(f"== {mode} {corner} {kind}: worst slack {slack:.4f} ns ({len(found)} paths in the report)")
                out.append("")
                out.extend(lines)
                out.append("")
    args.out.write_text("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
