#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(SDFH|DFFH)")


# SETTINGS
# Single-line values of flow/settings.tcl, as the floorplan check reads them.
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(;#.*)?$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        value = match.group(2)
        settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


# PLACES
# Register origins and the core from a DEF, without the kit's LEFs: the cover is judged on
# origins, which lie within a cell's width of its centre.
def read_def(path):
    scale = 1000
    registers = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match and REGISTER.match(match.group(2)):
                registers[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not registers:
        sys.exit(f"spare_cover: no registers in {path}")
    return registers


def cover(points, reach, grid):
    # Greedy cover on the lattice: the place that brings the most points within reach, until
    # every point is.
    left = set(range(len(points)))
    chosen = []
    candidates = sorted({(round(x / grid[0]) * grid[0], round(y / grid[1]) * grid[1]) for x, y in points})
    while left:
        best = max(candidates, key=lambda place: sum(1 for index in left
                                                     if abs(points[index][0] - place[0]) + abs(points[index][1] - place[1]) <= reach))
        gained = {index for index in left
                  if abs(points[index][0] - best[0]) + abs(points[index][1] - best[1]) <= reach}
        if not gained:
            sys.exit("spare_cover: a point is out of reach of every lattice place")
        left -= gained
        chosen.append(best)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--more", nargs="*", default=[], help="patterns of registers added to the control set")
    parser.add_argument("--more-exclude", default="^$", help="pattern of data registers left out of those")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    exclude = settings["spare_control_exclude"]
    reach = float(settings["spare_place_reach"])
    grid = (float(settings["spare_grid_x"]), float(settings["spare_grid_y"]))
    registers = read_def(args.def_path)
    registers = {name: place for name, place in registers.items() if not name.startswith(settings["spare_prefix"])}
    control = [place for name, place in sorted(registers.items())
               if (any(re.search(pattern, name) for pattern in settings["spare_control_registers"].split())
                   and not re.search(exclude, name))
               or (re.search(settings["spare_stream_registers"], name)
                   and not re.search(settings["spare_stream_exclude"], name))
               or (any(re.search(pattern, name) for pattern in args.more)
                   and not re.search(args.more_exclude, name))]
    groups = cover(control, reach, grid)
    print(f"control registers: {len(control)}, {len(args.more)} patterns added")
    print(f"groups to cover them within {reach:g} um: {len(groups)}")


if __name__ == "__main__":
    main()
