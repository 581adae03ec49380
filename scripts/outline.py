#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def master_size(lef, name):
    """Width and height in um of a LEF macro."""
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:2] == ["MACRO", name]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
        elif inside and words[:1] == ["END"] and words[1:2] == [name]:
            break
    sys.exit(f"outline: {name} has no SIZE in {lef}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    figures = json.load(open(arguments.report))["figures"]
    missing = [name for name in ("cell_area_um2", "macro_area_um2", "die_area_um2") if name not in figures]
    if missing:
        sys.exit(f"outline: {arguments.report} lacks {', '.join(missing)}")
    settings = read_settings(arguments.settings)
    utilization = float(settings["core_utilization"])
    aspect = float(settings["core_aspect"])
    margin = float(settings["die_margin"])
    grid_x = float(settings["macro_grid_x"])

    # TAPS
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef")
    tap_width, row_height = master_size(lef, settings["tap_master"])
    tap_share = tap_width * row_height / (float(settings["tap_distance"]) * row_height)

    # OUTLINE
    cells = figures["cell_area_um2"]
    macros = figures["macro_area_um2"]
    core_area = (cells + macros) / (utilization - tap_share)
    rows = round(math.sqrt(core_area / aspect) / row_height)
    core_height = rows * row_height
    core_width = round(core_height * aspect / grid_x) * grid_x
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    die_area = die_width * die_height
    print(f"cells {cells:.1f} um2, macros {macros:.1f} um2, taps {100 * tap_share:.2f}% of the core, "
          f"utilization {100 * utilization:.0f}%, aspect {aspect}")
    print(f"core area {core_area:.1f} um2 planned, {rows} rows of {row_height} um")
    print(f"core {core_width:.3f} x {core_height:.3f} um, aspect {core_width / core_height:.4f}")
    print(f"die {die_width:.3f} x {die_height:.3f} um, {die_area:.1f} um2 "
          f"(the layout measured has {figures['die_area_um2']:.1f} um2)")
    print(f"die area bounds {math.ceil(die_area) - 64} to {math.ceil(die_area)} um2")


if __name__ == "__main__":
    main()
