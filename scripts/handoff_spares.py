#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

USED_HEADER = "# name\tcell\tpin\tnet"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--groups", type=int, required=True, help="planned number of groups")
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco-spares", help="spare cells that an edit used, which the list marks as used")
    return parser.parse_args()


def used_cells(path):
    """{cell: master} of the list of spare cells that an edit used."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != USED_HEADER:
        sys.exit(f"handoff_spares: the first line of {path} is not '{USED_HEADER}'")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            sys.exit(f"handoff_spares: {path}:{number}: cannot read '{line}'")
        name = fields[0].replace("\\", "").strip()
        if used.setdefault(name, fields[1]) != fields[1]:
            sys.exit(f"handoff_spares: {path}:{number}: {name} is listed as {used[name]} and as {fields[1]}")
    if not used:
        sys.exit(f"handoff_spares: {path} lists no cell")
    return used


def main():
    arguments = parse_arguments()
    if not arguments.prefix:
        sys.exit("handoff_spares: the spare prefix is empty")
    units = None
    rows = []
    inside = False
    with open(arguments.def_path) as source:
        for line in source:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := COMPONENT.match(line)):
                name, master, status, x, y, orient = match.groups()
                if name.startswith(arguments.prefix):
                    group = re.match(re.escape(arguments.prefix) + r"(\d+)_", name)
                    if group is None:
                        sys.exit(f"handoff_spares: {name} carries no group number")
                    rows.append((int(group.group(1)), name, master, int(x), int(y), orient, status))
    if units is None or not inside:
        sys.exit(f"handoff_spares: {arguments.def_path} has no units or no COMPONENTS section")
    groups = {row[0] for row in rows}
    if len(groups) != arguments.groups:
        sys.exit(f"handoff_spares: {len(groups)} groups in the DEF, {arguments.groups} planned")
    unfixed = [row[1] for row in rows if row[6] != "FIXED"]
    if unfixed:
        sys.exit(f"handoff_spares: {len(unfixed)} spare cells are not fixed, such as {unfixed[0]}")

    # Cells an edit used
    used = used_cells(arguments.eco_spares) if arguments.eco_spares else None
    if used is not None:
        masters = {row[1]: row[2] for row in rows}
        strangers = sorted(name for name in used if masters.get(name) != used[name])
        if strangers:
            sys.exit(f"handoff_spares: {len(strangers)} used cells are no spare cell of that master in the DEF, "
                     f"such as {strangers[0]}")

    lines = ["# group\tname\tcell\tx_um\ty_um\torientation" + ("\tuse" if used is not None else "")]
    for group, name, master, x, y, orient, _ in sorted(rows):
        line = f"{group}\t{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orient}"
        if used is not None:
            line += "\tused" if name in used else "\tfree"
        lines.append(line)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    marked = f", {len(used)} of them marked used" if used is not None else ""
    print(f"{len(rows)} spare cells in {len(groups)} groups written to {arguments.out}{marked}")


if __name__ == "__main__":
    main()
