import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

import odb

# PATTERNS
HOLD_NAME = re.compile(r"^hold[0-9]+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^(fakeregfile|fakeram)")
MACRO_CLOCK_BUFFER = re.compile(r"^macro_clkbuf_")

KINDS = ["scan input", "scan enable", "data pin", "clock gate", "SRAM pin", "output port", "logic"]
GROUPS = ["SRAM macros", "clock tree", "registers", "hold-repair cells", "combinational logic", "physical cells"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# The power tool's total for an instance can differ from the sum of its parts by about 1e-7 of itself.
ROW_TOLERANCE = 1e-6
REPORT_TOLERANCE = 0.001


def fail(message):
    raise SystemExit(f"hold census: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def first(names, count=10):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_settings(path):
    settings = {}
    if not os.path.isfile(path):
        fail(f"settings file {path} not found")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("bank_master", "buffer_master"):
        if key not in settings:
            fail(f"{path} sets no {key}")
    return settings


# LAYOUT READING
class Layout:
    def __init__(self, def_path, settings):
        if not os.path.isfile(def_path):
            fail(f"DEF {def_path} not found")
        # The DEF reader aborts the whole process on a syntax error, so a file that was cut short
        # or is not a DEF is turned away here with a readable message.
        with open(def_path, "rb") as handle:
            head = handle.read(4096)
            handle.seek(max(0, os.path.getsize(def_path) - 4096))
            tail = handle.read()
        if not re.search(rb"^\s*DESIGN\s", head, re.MULTILINE) or not re.search(rb"END\s+DESIGN\s*$", tail):
            fail(f"cannot read DEF {def_path}: no DESIGN statement or no END DESIGN at its end")
        platform_dir = os.environ.get("PLATFORM_DIR")
        if not platform_dir:
            platform_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        lef_dir = os.path.join(platform_dir, "lef")
        lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [settings["bank_master"] + ".lef", settings["buffer_master"] + ".lef"]
        self.db = odb.dbDatabase.create()
        for lef in lefs:
            path = os.path.join(lef_dir, lef)
            if not os.path.isfile(path):
                fail(f"LEF {path} not found (is FLOW_HOME set?)")
            odb.read_lef(self.db, path)
        chip = odb.read_def(self.db.getTech(), def_path)
        if chip is None or chip.getBlock() is None:
            fail(f"cannot read DEF {def_path}")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.insts = list(self.block.getInsts())
        if not self.insts:
            fail(f"DEF {def_path} holds no instances")

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    def names(self):
        return {plain(inst.getName()) for inst in self.insts}

    def close(self):
        odb.dbDatabase.destroy(self.db)


def output_pins(inst):
    return [pin for pin in inst.getITerms() if pin.isOutputSignal()]


def input_pins(inst):
    return [pin for pin in inst.getITerms() if pin.isInputSignal()]


# HOLD CELLS
def pin_kind(pin):
    master = pin.getInst().getMaster()
    name = master.getName()
    term = pin.getMTerm().getName()
    if master.isBlock():
        return "SRAM pin" if SRAM.match(name) else "logic"
    if FLOP.match(name):
        if term == "SI" and SCAN_FLOP.match(name):
            return "scan input"
        if term == "SE":
            return "scan enable"
        if term == "D":
            return "data pin"
        return "logic"
    if CLOCK_GATE.match(name):
        return "clock gate"
    return "logic"


def pin_label(pin):
    return f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}"


def sram_prefix(pin):
    return re.sub(r"(\[\d+\]|_?\d+)$", "", pin.getMTerm().getName())


class HoldCensus:
    def __init__(self, layout):
        self.layout = layout
        self.cells = {}
        for inst in layout.insts:
            name = plain(inst.getName())
            if not HOLD_NAME.match(name):
                continue
            master = inst.getMaster().getName()
            if not HOLD_MASTER.match(master):
                fail(f"hold cell {name} is a {master}, not a buffer")
            if len(input_pins(inst)) != 1 or len(output_pins(inst)) != 1:
                fail(f"hold cell {name} ({master}) has not exactly one input and one output")
            self.cells[name] = inst
        self.ends = {}
        self.depth = {}
        self.chain = {}
        for name in self.cells:
            self.ends[name] = self.trace(name)
            if not self.ends[name]:
                fail(f"hold cell {name} drives no input pin and no port")

    def driver_hold(self, inst):
        net = input_pins(inst)[0].getNet()
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            return None
        name = plain(driver.getInst().getName())
        return name if name in self.cells else None

    def hold_depth(self, name):
        # Walk up the chain without recursion, because chains of any length are legal.
        path = []
        while name is not None and name not in self.depth:
            if name in path:
                fail(f"hold cells form a loop through {name}")
            path.append(name)
            name = self.driver_hold(self.cells[name])
        base = self.depth.get(name, 0)
        for step, cell in enumerate(reversed(path), 1):
            self.depth[cell] = base + step
        return self.depth[path[0]] if path else base

    def trace(self, name):
        ends = []
        pending = [name]
        seen = set()
        while pending:
            cell = pending.pop()
            if cell in seen:
                continue
            seen.add(cell)
            net = output_pins(self.cells[cell])[0].getNet()
            if net is None:
                continue
            for term in net.getBTerms():
                if term.getIoType() in ("OUTPUT", "INOUT"):
                    ends.append(("output port", term.getName(), None))
                    self.chain[term.getName()] = self.hold_depth(cell)
            for pin in net.getITerms():
                if not pin.isInputSignal():
                    continue
                load = plain(pin.getInst().getName())
                if load in self.cells:
                    pending.append(load)
                    continue
                label = pin_label(pin)
                ends.append((pin_kind(pin), label, pin))
                self.chain[label] = self.hold_depth(cell)
        return ends

    def kind(self, name):
        kinds = sorted({end[0] for end in self.ends[name]}, key=KINDS.index)
        return kinds[0] if len(kinds) == 1 else "mixed"

    def mixed_detail(self, name):
        return " + ".join(sorted({end[0] for end in self.ends[name]}, key=KINDS.index))


def read_stages(census, stages, settings):
    owner = {}
    for stage, path in stages:
        layout = Layout(path, settings)
        names = layout.names()
        layout.close()
        found = [name for name in census.cells if name not in owner and name in names]
        for name in found:
            owner[name] = stage
    missing = [name for name in census.cells if name not in owner]
    if missing:
        fail(f"{len(missing)} hold cells are in no stage DEF: {first(missing)}")
    return owner


# POWER
def read_power(path):
    if not os.path.isfile(path):
        fail(f"power table {path} not found")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path}:1: header is {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: value out of range '{line.strip()[:120]}'")
            if abs(sum(values[:3]) - values[3]) > ROW_TOLERANCE * abs(values[3]) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"power table {path} has no rows")
    return rows


def read_stated_power(path):
    if not os.path.isfile(path):
        fail(f"limits file {path} not found")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {path}: {error}")
    stated = limits.get("power", {}).get("macro_mw", {})
    if not stated:
        fail(f"{path} states no [power] macro_mw")
    return stated


def power_group(inst, census, clock_drivers):
    master = inst.getMaster().getName()
    name = plain(inst.getName())
    if PHYSICAL.match(master):
        return "physical cells"
    if inst.getMaster().isBlock():
        return "SRAM macros"
    if name in clock_drivers or CLOCK_GATE.match(master) or MACRO_CLOCK_BUFFER.match(name):
        return "clock tree"
    if FLOP.match(master):
        return "registers"
    if name in census.cells:
        return "hold-repair cells"
    return "combinational logic"


def power_by_group(layout, census, rows):
    instances = {plain(inst.getName()): inst for inst in layout.insts}
    unknown = [name for name in rows if name not in instances]
    if unknown:
        fail(f"{len(unknown)} instances of the power table are not in the layout: {first(unknown)}")
    absent = [name for name, inst in instances.items()
              if name not in rows and not PHYSICAL.match(inst.getMaster().getName())]
    if absent:
        fail(f"{len(absent)} cells and macros of the layout are not in the power table: {first(absent)}")
    wrong = [name for name, (cell, values) in rows.items() if cell != instances[name].getMaster().getName()]
    if wrong:
        fail(f"{len(wrong)} instances have another cell in the power table than in the layout: {first(wrong)}")

    clock_drivers = set()
    for net in layout.block.getNets():
        if net.getSigType() == "CLOCK":
            clock_drivers.update(plain(pin.getInst().getName()) for pin in net.getITerms() if pin.isOutputSignal())
    groups = {group: [0.0] * 4 for group in GROUPS}
    counts = collections.Counter()
    for name, (cell, values) in rows.items():
        group = power_group(instances[name], census, clock_drivers)
        counts[group] += 1
        groups[group] = [total + value * 1e3 for total, value in zip(groups[group], values)]
    clock_hold = sum(1 for name in census.cells if name in clock_drivers)
    return groups, counts, clock_hold


# TABLES
class Output:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text)
        self.lines.append(text)


def census_tables(out, census, owner, stages, layout):
    names = list(census.cells)
    masters = collections.Counter(census.cells[name].getMaster().getName() for name in names)
    stage_names = [stage for stage, path in stages]
    kinds = {name: census.kind(name) for name in names}
    area = collections.defaultdict(float)
    for name in names:
        area[kinds[name]] += layout.area(census.cells[name])

    out(f"Hold-repair cells: {len(names)}")
    out("  " + ", ".join(f"{count} {master}" for master, count in masters.most_common()))
    out()

    end_pins = collections.defaultdict(set)
    sram_pins = collections.defaultdict(set)
    for name in names:
        for kind, label, pin in census.ends[name]:
            end_pins[kind].add(label)
            if kind == "SRAM pin":
                sram_pins[sram_prefix(pin)].add(label)
    sram_split = collections.Counter({prefix: len(pins) for prefix, pins in sram_pins.items()})

    width = max(8, *(len(stage) + 1 for stage in stage_names))
    out(f"{'kind':<13}" + "".join(f"{stage:>{width}}" for stage in stage_names)
        + f"{'cells':>8}{'area um2':>10}{'end pins':>10}")
    table = collections.Counter((kinds[name], owner[name]) for name in names)
    for kind in KINDS + ["mixed"]:
        row = [table[(kind, stage)] for stage in stage_names]
        if not sum(row) and not end_pins[kind]:
            continue
        pins = "-" if kind == "mixed" else str(len(end_pins[kind]))
        out(f"{kind:<13}" + "".join(f"{count:>{width}}" for count in row)
            + f"{sum(row):>8}{area[kind]:>10.2f}{pins:>10}")
    totals = [sum(table[(kind, stage)] for kind in KINDS + ["mixed"]) for stage in stage_names]
    all_pins = sum(len(pins) for pins in end_pins.values())
    out(f"{'total':<13}" + "".join(f"{count:>{width}}" for count in totals)
        + f"{sum(totals):>8}{sum(area.values()):>10.2f}{all_pins:>10}")
    out("  end pins: distinct pins of that kind at the end of a hold chain, mixed cells' pins included")
    if sram_split:
        out("  SRAM pins by name: " + ", ".join(f"{prefix} {count}" for prefix, count in sram_split.most_common()))
    mixed = collections.Counter(census.mixed_detail(name) for name in names if kinds[name] == "mixed")
    if mixed:
        out("  mixed: " + ", ".join(f"{count} drive {detail}" for detail, count in mixed.most_common()))
    out()

    lengths = collections.Counter(min(depth, 4) for depth in census.chain.values())
    out("Hold chain in front of an end pin (hold cells in series): "
        + ", ".join(f"{label} {lengths[length]}" for length, label in ((1, "1"), (2, "2"), (3, "3"), (4, "4+")))
        + f" pins; longest {max(census.chain.values())}")
    out()
    return kinds, area


def layout_totals(out, census, layout, area_by_kind):
    cells = [inst for inst in layout.insts
             if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
    macros = [inst for inst in layout.insts if inst.getMaster().isBlock()]
    cell_area = sum(layout.area(inst) for inst in cells)
    macro_area = sum(layout.area(inst) for inst in macros)
    hold_area = sum(area_by_kind.values())
    out(f"Layout: {len(cells)} placed standard cells of {cell_area:.2f} um2 (no fill, taps, decaps or macros), "
        f"{len(macros)} macros of {macro_area:.2f} um2")
    out(f"  hold-repair cells are {100 * len(census.cells) / len(cells):.1f}% of the cells "
        f"and {100 * hold_area / cell_area:.1f}% of their area")
    out()
    return len(cells), cell_area


def power_table(out, groups, counts, stated_mw, clock_hold):
    total = sum(values[3] for values in groups.values()) + stated_mw
    out(f"{'power, mW':<22}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    for group in GROUPS:
        values = groups[group]
        out(f"{group:<22}{counts[group]:>7}" + "".join(f"{value:>10.3f}" for value in values)
            + f"{100 * values[3] / total:>7.1f}%")
        if group == "SRAM macros" and stated_mw:
            out(f"{'SRAM stated power':<22}{'':>7}{'-':>10}{'-':>10}{'-':>10}{stated_mw:>10.3f}"
                f"{100 * stated_mw / total:>7.1f}%")
    sums = [sum(groups[group][column] for group in GROUPS) for column in range(4)]
    out(f"{'total':<22}{sum(counts.values()):>7}" + "".join(f"{value:>10.3f}" for value in sums[:3])
        + f"{total:>10.3f}{100.0:>7.1f}%")
    non_macro = total - groups["SRAM macros"][3] - stated_mw
    out(f"{'non-macro':<22}{'':>37}{non_macro:>10.3f}{100 * non_macro / total:>7.1f}%")
    if clock_hold:
        out(f"  {clock_hold} hold-repair cells drive clock nets and are counted in the clock tree")
    out()
    return total


# MAIN
def main():
    script_dir = os.path.dirname(os.path.abspath(sys.argv[0]))
    parser = argparse.ArgumentParser(prog="hold_census.py")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE.def")
    parser.add_argument("--power", metavar="instances.tsv")
    parser.add_argument("--report", metavar="report.json")
    parser.add_argument("--stated-power", metavar="LIMITS.toml",
                        help="add each SRAM's stated power from [power] macro_mw of the sign-off limits")
    parser.add_argument("--max-hold-cells", type=int)
    parser.add_argument("--out")
    parser.add_argument("--cells", metavar="FILE.tsv")
    parser.add_argument("--inputs", help="how the first line of --out names the inputs")
    parser.add_argument("--settings", default=os.path.join(script_dir, "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        stage, separator, path = item.partition("=")
        if not separator or not stage or not path:
            fail(f"--stage {item}: expected NAME=FILE.def")
        stages.append((stage, path))
    if not stages:
        fail("at least one --stage NAME=FILE.def is needed")
    if args.report and not args.power:
        fail("--report needs --power")
    if args.stated_power and not args.power:
        fail("--stated-power needs --power")
    for path in [args.def_path] + [path for stage, path in stages] + [args.power, args.report, args.stated_power]:
        if path and not os.path.isfile(path):
            fail(f"{path} not found")

    settings = read_settings(args.settings)
    layout = Layout(args.def_path, settings)
    census = HoldCensus(layout)
    owner = read_stages(census, stages, settings)
    rows = read_power(args.power) if args.power else None
    report = None
    if args.report:
        with open(args.report) as handle:
            try:
                report = json.load(handle)["figures"]
            except (ValueError, KeyError) as error:
                fail(f"cannot read the figures of {args.report}: {error}")
        for key in ("power_mw", "macro_power_mw", "placed_cells", "cell_area_um2"):
            if not isinstance(report.get(key), (int, float)):
                fail(f"{args.report} has no figure {key}")

    out = Output()
    inputs = args.inputs or ", ".join(
        [f"final layout {os.path.basename(args.def_path)}"]
        + [f"{stage} {os.path.basename(path)}" for stage, path in stages]
        + ([f"power table {os.path.basename(args.power)}"] if args.power else [])
        + ([f"report {os.path.basename(args.report)}"] if args.report else []))
    out(f"Generated by scripts/hold_census.py from {inputs}.")
    out()
    kinds, area_by_kind = census_tables(out, census, owner, stages, layout)
    cell_count, cell_area = layout_totals(out, census, layout, area_by_kind)

    failures = []
    if rows is not None:
        stated_mw = 0.0
        if args.stated_power:
            stated = read_stated_power(args.stated_power)
            srams = [inst.getMaster().getName() for inst in layout.insts if inst.getMaster().isBlock()]
            unstated = sorted({master for master in srams if master not in stated})
            if unstated:
                fail(f"{args.stated_power} states no power for {', '.join(unstated)}")
            stated_mw = sum(float(stated[master]) for master in srams)
        groups, counts, clock_hold = power_by_group(layout, census, rows)
        total = power_table(out, groups, counts, stated_mw, clock_hold)
        if report is not None:
            sram_mw = groups["SRAM macros"][3] + stated_mw
            checks = [("power_mw", total, report["power_mw"], "mW"),
                      ("macro_power_mw", sram_mw, report["macro_power_mw"], "mW"),
                      ("cell_area_um2", cell_area, report["cell_area_um2"], "um2")]
            for key, ours, theirs, unit in checks:
                if abs(ours - theirs) > REPORT_TOLERANCE * abs(theirs):
                    failures.append(f"{key}: {ours:.4f} {unit} here, {theirs:.4f} {unit} in the report "
                                    f"({100 * (ours / theirs - 1):+.2f}%, limit 0.1%)")
            if cell_count != report["placed_cells"]:
                failures.append(f"placed_cells: {cell_count} here, {report['placed_cells']} in the report")
            if not failures:
                out("The sign-off report agrees within 0.1% on total and macro power, cell count and cell area.")
    if args.max_hold_cells is not None and len(census.cells) > args.max_hold_cells:
        failures.append(f"{len(census.cells)} hold-repair cells, target at most {args.max_hold_cells}")
    for failure in failures:
        out(f"FAIL {failure}")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out.lines).rstrip("\n") + "\n")
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("name\tmaster\tstage\tkind\tend_pins\n")
            for name in sorted(census.cells, key=lambda text: int(text[4:])):
                kind = kinds[name] if kinds[name] != "mixed" else f"mixed ({census.mixed_detail(name)})"
                pins = ",".join(sorted(label for end_kind, label, pin in census.ends[name]))
                handle.write(f"{name}\t{census.cells[name].getMaster().getName()}\t{owner[name]}\t{kind}\t{pins}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
