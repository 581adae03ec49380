#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def read(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        instance, pin, corner, mode, setup, hold = line.split("\t")
        rows[f"{instance}/{pin}"] = (float(setup), float(hold))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--hold-floor", type=float, required=True, help="ps")
    parser.add_argument("--setup-floor", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage-report", required=True,
                        help="the whole block's worst slack in each scene after the edit, as a stage report")
    args = parser.parse_args()

    tables = {}
    for state in ("before", "after"):
        for corner in CORNERS:
            for mode in MODES:
                path = Path(args.dir) / f"{state}_{corner}_{mode}.tsv"
                if not path.exists():
                    sys.exit(f"eco_timing_table: {path} is missing")
                tables[(state, corner, mode)] = read(path)
    # WHOLE BLOCK
    report = ["after the metal-only ECO, extracted"]
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.dir) / f"after_{corner}_{mode}.tsv.design"
            if not path.exists():
                sys.exit(f"eco_timing_table: {path} is missing")
            scene = corner if mode == "func" else f"{mode}_{corner}"
            report.append(f"{scene}: {path.read_text().strip()}")
    Path(args.stage_report).write_text("\n".join(report) + "\n")

    pins = sorted(set().union(*(table.keys() for key, table in tables.items() if key[0] == "after")))
    if not pins:
        sys.exit("eco_timing_table: no end point was timed")

    # TABLE
    # Slack in ps, setup / hold, before the edit and after it. The new flop has no before.
    lines = ["Edited end points, setup / hold slack in ps, before -> after, extracted parasitics",
             "pin\t" + "\t".join(f"{corner} {mode}" for corner in CORNERS for mode in MODES)]
    misses = []
    for pin in pins:
        cells = []
        for corner in CORNERS:
            for mode in MODES:
                before = tables[("before", corner, mode)].get(pin)
                after = tables[("after", corner, mode)].get(pin)
                if after is None:
                    sys.exit(f"eco_timing_table: {pin} has no slack in {corner} {mode}")
                text = f"{after[0]:.1f} / {after[1]:.1f}"
                if before is not None:
                    text = f"{before[0]:.1f} / {before[1]:.1f} -> " + text
                cells.append(text)
                if after[0] < args.setup_floor:
                    misses.append(f"{pin} setup {after[0]:.1f} ps in {corner} {mode}")
                if after[1] < args.hold_floor:
                    misses.append(f"{pin} hold {after[1]:.1f} ps in {corner} {mode}")
        lines.append(pin.replace("\\", "") + "\t" + "\t".join(cells))
    worst_setup = min(tables[("after", c, m)][p][0] for c in CORNERS for m in MODES for p in pins)
    worst_hold = min(tables[("after", c, m)][p][1] for c in CORNERS for m in MODES for p in pins)
    lines.append(f"worst after the edit: setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps "
                 f"(floors {args.setup_floor:g} and {args.hold_floor:g} ps)")
    lines.extend(f"MISS {miss}" for miss in misses)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(misses):]))
    if misses:
        sys.exit(f"eco_timing_table: {len(misses)} misses, the edit is not committed")


if __name__ == "__main__":
    main()
