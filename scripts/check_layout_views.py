import re
import sys

import pya

# KLayout sets gds, lef, def_file, spares and out from its -rd options.
TOP = "pme"


def die_and_pins(path):
    """Die box (um), pin names and supply pin names of a DEF, read from its header and PINS section."""
    units = die = None
    pins = set()
    supplies = set()
    count = None
    inside = False
    name = None
    with open(path) as source:
        for line in source:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                die = numbers
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                inside = True
            elif inside and line.startswith("END PINS"):
                break
            elif inside and (match := re.match(r"\s*- (\S+) \+ NET", line)):
                name = match.group(1).replace("\\", "")
                pins.add(name)
            if inside and name and re.search(r"\+ USE (POWER|GROUND)", line):
                supplies.add(name)
    if units is None or die is None or count is None:
        raise ValueError(f"{path}: no units, DIEAREA or PINS section")
    if len(pins) != count:
        raise ValueError(f"{path}: PINS gives {count}, read {len(pins)}")
    x0, y0, x1, y1 = (value / units for value in die)
    return (x0, y0, x1, y1), pins, supplies


def layout_view(path):
    """Top cell, its size (um) and the pin names labelled in it. A LEF's size is its SIZE, which
    KLayout draws on the OUTLINE layer, since its obstructions may cover less."""
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    cell = tops[0]
    box = cell.dbbox()
    if path.endswith(".lef"):
        outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
        if len(outline) != 1:
            raise ValueError(f"{path}: no OUTLINE layer from the macro's SIZE")
        box = cell.dbbox_per_layer(outline[0])
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(pya.Shapes.STexts):
            labels.add(shape.text_string)
    return cell.name, (box.left, box.bottom, box.right, box.top), labels


def row_step(def_path):
    """Height of a row in DEF units, from the spacing of the DEF's rows."""
    heights = set()
    with open(def_path) as source:
        for line in source:
            if line.startswith("ROW "):
                heights.add(int(line.split()[4]))
    heights = sorted(heights)
    steps = {b - a for a, b in zip(heights, heights[1:])}
    if len(heights) < 2 or len(steps) != 1:
        raise ValueError(f"{def_path}: rows of no single height")
    return steps.pop()


def spare_places(path, gds_path, def_path):
    """Spare cells of the hand-off list against the top cell's instances in the GDS: each must
    be an instance of its cell with the listed lower-left corner and orientation. A cell flipped
    about the x axis (FS) has its origin a row height above that corner."""
    step = row_step(def_path)
    listed = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[5] not in ("N", "FS"):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            listed.append((fields[1], fields[2], round(float(fields[3]) * 1000), round(float(fields[4]) * 1000), fields[5]))
    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cells()[0]
    scale = 1000 * layout.dbu
    placed = set()
    for instance in top.each_inst():
        trans = instance.trans
        if trans.angle != 0:
            continue
        x = round(trans.disp.x * scale)
        y = round(trans.disp.y * scale)
        if trans.is_mirror():
            placed.add((instance.cell.name, x, y - step, "FS"))
        else:
            placed.add((instance.cell.name, x, y, "N"))
    missing = [name for name, cell, x, y, orient in listed if (cell, x, y, orient) not in placed]
    return len(listed), missing


def main():
    lines = []
    failures = []
    die, pins, supplies = die_and_pins(def_file)
    lines.append(f"def\t{TOP}\t{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um\t{len(pins)} pins")
    lines.append(f"signal_pins\t{len(pins - supplies)}")
    for kind, path in (("gds", gds), ("lef", lef)):
        name, box, labels = layout_view(path)
        lines.append(f"{kind}\t{name}\t{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um\t{len(labels)} pins")
        if name != TOP:
            failures.append(f"{kind}: top cell {name}, not {TOP}")
        if any(abs(a - b) > 0.0005 for a, b in zip(box, die)):
            failures.append(f"{kind}: box {box} differs from the DEF's die {die}")
        if labels != pins:
            missing = sorted(pins - labels)[:5]
            extra = sorted(labels - pins)[:5]
            failures.append(f"{kind}: pins differ from the DEF's, missing {missing}, extra {extra}")
    count, missing = spare_places(spares, gds, def_file)
    lines.append(f"spares\t{count} listed\t{count - len(missing)} found in the GDS at their place and orientation")
    if count == 0 or missing:
        failures.append(f"spares: {len(missing)} of {count} listed cells not found in the GDS as listed {missing[:3]}")
    lines.extend(f"FAIL\t{failure}" for failure in failures)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failures:
        sys.exit(1)
    with open(out, "w") as target:
        target.write(text)


try:
    main()
except (ValueError, OSError, RuntimeError) as error:
    print(f"check_layout_views: {error}")
    sys.exit(1)
