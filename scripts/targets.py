#!/usr/bin/env python3
"""SLVT share, hold-buffer area and utilisation of a database, against the specification's limits."""

import argparse
import os
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=pathlib.Path, nargs="?", default=pathlib.Path("build/flow/6_final.odb"))
    parser.add_argument("--placed", type=pathlib.Path,
                        help="database after detailed placement (default: 4_place.odb beside the database)")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/targets"))
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of standard cells, at most")
    parser.add_argument("--max-hold-area", type=float, default=10.0, help="percent of standard-cell area, under")
    parser.add_argument("--utilisation", type=float, default=52.0, help="percent of the core at placement")
    parser.add_argument("--utilisation-tolerance", type=float, default=1.0, help="points either side")
    args = parser.parse_args()
    args.placed = args.placed or args.database.parent / "4_place.odb"

    # an old report must not outlive a run that fails before writing its own
    report = args.out / "targets.txt"
    log = args.out / "targets.log"
    args.out.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    for path in (args.database, args.placed):
        if not path.is_file():
            sys.exit(f"targets: {path} not found")

    environment = dict(os.environ)
    environment.update(
        TARGETS_DB=str(args.database),
        TARGETS_PLACED=str(args.placed),
        TARGETS_REPORT=str(report),
        TARGETS_MAX_SLVT=f"{args.max_slvt:g}",
        TARGETS_MAX_HOLD_AREA=f"{args.max_hold_area:g}",
        TARGETS_UTILISATION=f"{args.utilisation:g}",
        TARGETS_UTILISATION_TOLERANCE=f"{args.utilisation_tolerance:g}",
    )
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/targets.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)

    if not report.is_file():
        print(log.read_text()[-2000:].rstrip(), file=sys.stderr)
        sys.exit(f"targets: openroad stopped without a report (exit {result.returncode}), see {log}")
    print(report.read_text(), end="")
    sys.exit(1 if result.returncode else 0)


if __name__ == "__main__":
    main()
