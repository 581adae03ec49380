import os
import re
import sys

import pya

# KLayout sets gds, lef, def_file, spares and out from its -rd options, and eco_spares and
# release_spares for an edit that used spare cells.
TOP = "pme"
SPARE_COLUMNS = ["group", "name", "cell", "x_um", "y_um", "orientation"]
USED_HEADER = "# name\tcell\tpin\tnet"
used_path = globals().get("eco_spares", "")
release_path = globals().get("release_spares", "")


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


def spare_list(path):
    """Columns and rows by cell name of a hand-off spare list, with or without its use column."""
    with open(path) as source:
        lines = source.read().splitlines()
    columns = lines[0][1:].strip().split("\t") if lines and lines[0].startswith("#") else []
    if columns not in (SPARE_COLUMNS, SPARE_COLUMNS + ["use"]):
        raise ValueError(f"{path}: no header of the spare list")
    rows = {}
    for line in lines[1:]:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if (len(fields) != len(columns) or fields[5] not in ("N", "FS") or fields[1] in rows
                or (len(fields) == 7 and fields[6] not in ("free", "used"))):
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        rows[fields[1]] = fields
    return columns, rows


def used_list(path):
    """{cell: master} of the list of spare cells that an edit used."""
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0] != USED_HEADER:
        raise ValueError(f"{path}: the first line is not the used list's header")
    used = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            raise ValueError(f"{path}: cannot read '{line}'")
        used[fields[0].replace("\\", "").strip()] = fields[1]
    if not used:
        raise ValueError(f"{path} lists no cell")
    return used


def spare_places(rows, gds_path, def_path):
    """Spare cells of the hand-off list against the top cell's instances in the GDS: each must
    be an instance of its cell with the listed lower-left corner and orientation. A cell flipped
    about the x axis (FS) has its origin a row height above that corner."""
    step = row_step(def_path)
    listed = [(fields[1], fields[2], round(float(fields[3]) * 1000), round(float(fields[4]) * 1000), fields[5])
              for fields in rows.values()]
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


def used_spares(columns, rows, missing):
    """Report lines and failures for the cells that an edit used: the list marks exactly those of
    its used list, and each stands in the GDS where the release list places it."""
    marked = {name for name, fields in rows.items() if len(fields) == 7 and fields[6] == "used"}
    if not used_path:
        failures = [f"spares: {len(marked)} cells are marked used, and no used list is given"] if marked else []
        return [], failures
    if "use" not in columns:
        return [], ["spares: the hand-off list has no use column, while an edit's used list is given"]
    used = used_list(used_path)
    failures = []
    unmarked = sorted(set(used) - marked)
    stray = sorted(marked - set(used))
    if unmarked or stray:
        failures.append(f"spares: {len(unmarked)} used cells not marked {unmarked[:3]}, {len(stray)} marked "
                        f"but not in the used list {stray[:3]}")
    masters = sorted(name for name in used if name in rows and rows[name][2] != used[name])
    if masters:
        failures.append(f"spares: {len(masters)} used cells of another master in the hand-off list {masters[:3]}")

    # Places are compared with the release's list, which the frozen hand-off keeps.
    if not release_path or os.path.realpath(release_path) == os.path.realpath(spares):
        return [], failures + ["spares: the release spare list is not given, or is the hand-off's own"]
    _, release = spare_list(release_path)
    moved = sorted(name for name in set(rows) | set(release)
                   if name not in rows or name not in release or rows[name][:6] != release[name][:6])
    if moved:
        failures.append(f"spares: {len(moved)} cells differ from the release list in place, orientation, "
                        f"master or presence {moved[:3]}")
    astray = sorted(name for name in used if name in moved or name in missing or name not in rows)
    lines = [f"used\t{len(used)} used cells\t{len(used) - len(astray)} in the GDS where the release list "
             f"{release_path} has them"]
    if astray:
        failures.append(f"spares: {len(astray)} used cells not where the release has them {astray[:3]}")
    return lines, failures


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
    columns, rows = spare_list(spares)
    count, missing = spare_places(rows, gds, def_file)
    lines.append(f"spares\t{count} listed\t{count - len(missing)} found in the GDS at their place and orientation")
    if count == 0 or missing:
        failures.append(f"spares: {len(missing)} of {count} listed cells not found in the GDS as listed {missing[:3]}")
    used_lines, used_failures = used_spares(columns, rows, missing)
    lines += used_lines
    failures += used_failures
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
