#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def read_pins(path):
    """Signal pins of a DEF with their layer and place in um, and the die's size."""
    pins = {}
    die = None
    units = None
    name = None
    layer = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
            elif die is None and (match := DIE.match(line)):
                die = [int(value) for value in match.groups()]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                if match := PIN.match(line):
                    name = match.group(1)
                    layer = None
                    if "USE POWER" in line or "USE GROUND" in line:
                        name = None
                elif name and (match := LAYER.search(line)) and layer is None:
                    layer = match.group(1)
                if name and (match := PLACED.search(line)):
                    pins[name] = (layer, int(match.group(1)) / units, int(match.group(2)) / units)
                    name = None
    if units is None or die is None or not pins:
        sys.exit(f"pin_moves: {path} gives no units, die or signal pins")
    return pins, ((die[2] - die[0]) / units, (die[3] - die[1]) / units)


def edge(place, size):
    x, y = place
    width, height = size
    if y <= 1.0:
        return "south"
    if y >= height - 1.0:
        return "north"
    if x <= 1.0:
        return "west"
    return "east"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the earlier layout")
    parser.add_argument("--after", required=True, help="DEF of the later layout")
    arguments = parser.parse_args()

    before, before_die = read_pins(arguments.before)
    after, after_die = read_pins(arguments.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        sys.exit(f"pin_moves: the layouts differ in {len(missing)} pins, the first: {missing[:5]}")

    print(f"die {before_die[0]:.3f} x {before_die[1]:.3f} um before, {after_die[0]:.3f} x {after_die[1]:.3f} um after")
    changed = [name for name in before if before[name][0] != after[name][0]]
    print(f"pins {len(before)}, layer changed on {len(changed)}")
    for side in ("south", "north", "west", "east"):
        names = [name for name in before if edge(before[name][1:], before_die) == side]
        if not names:
            continue
        moved_side = [name for name in names if edge(after[name][1:], after_die) != side]
        if moved_side:
            sys.exit(f"pin_moves: {len(moved_side)} pins leave the {side} edge, the first: {moved_side[:5]}")
        axis = 1 if side in ("south", "north") else 2
        order_before = sorted(names, key=lambda name: before[name][axis])
        order_after = sorted(names, key=lambda name: after[name][axis])
        moves = [after[name][axis] - before[name][axis] for name in names]
        first, last = order_after[0], order_after[-1]
        print(f"{side}: {len(names)} pins, order {'kept' if order_before == order_after else 'changed'}, "
              f"span {before[order_before[0]][axis]:.3f} to {before[order_before[-1]][axis]:.3f} um before, "
              f"{after[first][axis]:.3f} to {after[last][axis]:.3f} um after, "
              f"moves {min(moves):+.3f} to {max(moves):+.3f} um")


if __name__ == "__main__":
    main()
