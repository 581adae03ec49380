import argparse
import bisect
import json
import os
import re
import sys

import odb

# TARGETS
UTILIZATION = 0.52
# The outline is sized with room for the hold buffers and the clock tree (about 2.5 points),
# which come after placement, and repair moves the figure by about a point either way.
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.6
# Whole rows and sites move the aspect ratio by well under half a percent.
ASPECT_TOLERANCE = 0.01
HALO_RANGE = (1.5, 3.0)
BANK_GAP = (12.0, 0.5)
BANK_PAIR_SPACING = (2.0, 0.5)
BANK_SOUTH = (8.0, 1.2)
BANK_SPAN = (121.0, 2.0)
BUFFER_CHANNEL = (20.0, 0.5)
BUFFER_SOUTH = (28.0, 1.2)
TOP_LAYER = 7
SLVT_SHARE = 0.25
TAP_REACH = 30.0
CORE_CHAINS = 7
SCAN_ENABLE_FANOUT = 64

SOUTH_PINS = (
    ["sample_valid", "sample_first"]
    + [f"sample_data[{bit}]" for bit in range(128)]
    + ["result_valid", "result_last"]
    + [f"result_data[{bit}]" for bit in range(64)]
    + ["result_ready", "readout_valid", "readout_last"]
    + [f"readout_data[{bit}]" for bit in range(64)]
    + ["readout_ready"]
)
NORTH_PINS = (
    ["clk_ring", "rst_ring_n", "ring_in_valid"]
    + [f"ring_in_data[{bit}]" for bit in range(48)]
    + ["ring_out_valid"]
    + [f"ring_out_data[{bit}]" for bit in range(48)]
    + ["clk_core", "rst_core_n", "scan_en", "test_mode"]
    + [f"scan_in[{bit}]" for bit in range(8)]
    + [f"scan_out[{bit}]" for bit in range(8)]
)

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
USED_HEADER = "# name\tcell\tpin\tnet"
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class Report:
    def __init__(self):
        self.failed = 0
        self.items = 0

    def item(self, ok, name, text):
        self.items += 1
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def read_settings(path):
    settings = {}
    line_pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(;#.*)?$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = line_pattern.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: cannot read '{line}'")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    return name.replace("\\", "")


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def within(value, target):
    centre, tolerance = target
    return abs(value - centre) <= tolerance


class Layout:
    def __init__(self, def_path, settings, used=()):
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        self.db = odb.dbDatabase.create()
        lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [settings["bank_master"] + ".lef", settings["buffer_master"] + ".lef"]
        for lef in lefs:
            odb.read_lef(self.db, os.path.join(lef_dir, lef))
        chip = odb.read_def(self.db.getTech(), def_path)
        if chip is None:
            raise SystemExit(f"cannot read {def_path}")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]
        self.taps = [inst for inst in self.cells if inst.getMaster().getType() == "CORE_WELLTAP"]
        prefix = self.prefix = settings["spare_prefix"]
        self.spares = [inst for inst in self.cells if plain(inst.getName()).startswith(prefix)]
        self.flops = [inst for inst in self.cells if FLOP.match(inst.getMaster().getName())
                      and (not plain(inst.getName()).startswith(prefix) or plain(inst.getName()) in used)]
        self.sources = {}

    def um(self, value):
        return value / self.dbu

    def macros_of(self, master):
        found = [inst for inst in self.macros if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: natural_key(plain(inst.getName())))

    def pin_box(self, name):
        term = self.block.findBTerm(name)
        if term is None:
            return None
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        return boxes[0] if boxes else None

    def reach(self, net, seen=None):
        """Input pins and ports that a net reaches, looking through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net is None or net.getName() in seen:
            return [], []
        seen.add(net.getName())
        loads = []
        ports = [term.getName() for term in net.getBTerms()]
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        more_loads, more_ports = self.reach(out.getNet(), seen)
                        loads += more_loads
                        ports += more_ports
            else:
                loads.append(pin)
        return loads, ports

    def loads_through(self, net):
        return self.reach(net)[0]

    def source_of(self, net):
        """Port that drives a net, looking back through buffers, inverters and clock gates."""
        if net is None:
            return None
        name = net.getName()
        if name not in self.sources:
            self.sources[name] = None
            driver = net.getFirstOutput()
            if driver is None:
                terms = list(net.getBTerms())
                self.sources[name] = terms[0].getName() if terms else None
            else:
                inst = driver.getInst()
                master = inst.getMaster().getName()
                if master.startswith("ICG"):
                    self.sources[name] = self.source_of(inst.findITerm("CLK").getNet())
                elif PASS_THROUGH.match(master):
                    self.sources[name] = self.source_of(next(pin for pin in inst.getITerms() if pin.isInputSignal()).getNet())
        return self.sources[name]


def check_settings(report, settings):
    report.item(float(settings["core_utilization"]) == UTILIZATION, "settings utilization",
                f"{settings['core_utilization']} against {UTILIZATION}")
    report.item(float(settings["core_aspect"]) == ASPECT, "settings aspect", f"{settings['core_aspect']} against {ASPECT}")
    halo = float(settings["macro_halo"])
    report.item(HALO_RANGE[0] <= halo <= HALO_RANGE[1], "settings halo", f"{halo} um, within {HALO_RANGE[0]} to {HALO_RANGE[1]}")
    report.item(float(settings["tap_reach"]) <= TAP_REACH, "settings tap reach", f"{settings['tap_reach']} um, at most {TAP_REACH}")
    layers = {key: settings[key] for key in ("min_routing_layer", "max_routing_layer", "min_clock_layer")}
    levels = [int(value[1:]) for value in layers.values() if re.fullmatch(r"M\d", value)]
    ok = len(levels) == len(layers) and max(levels) <= TOP_LAYER and settings["max_routing_layer"] == f"M{TOP_LAYER}"
    report.item(ok, "settings routing layers", ", ".join(f"{key} {value}" for key, value in layers.items()))
    report.item(int(settings["scan_core_chains"]) == CORE_CHAINS, "settings core chains", settings["scan_core_chains"])
    report.item(float(settings["slvt_share_max"]) <= SLVT_SHARE, "settings SLVT cap", settings["slvt_share_max"])


def check_outline(report, layout):
    core = layout.block.getCoreArea()
    width = layout.um(core.dx())
    height = layout.um(core.dy())
    area = width * height
    # Fill and decap cells only close the rows, so a routed layout counts as a placed one.
    used = sum(layout.um(inst.getMaster().getWidth()) * layout.um(inst.getMaster().getHeight())
               for inst in layout.insts if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
    share = used / area
    report.item(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                f"{100 * share:.1f}% of a {width:.2f} x {height:.2f} um core (target {100 * UTILIZATION:.0f}% "
                f"+/- {100 * UTILIZATION_TOLERANCE:.0f} points)")
    aspect = width / height
    report.item(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "aspect", f"{aspect:.4f} (target {ASPECT} +/- 1%)")
    unplaced = [inst.getName() for inst in layout.insts if not inst.isPlaced()]
    report.item(not unplaced, "placed", f"{len(unplaced)} instances unplaced {unplaced[:3]}")


def check_macros(report, layout, settings):
    halo = float(settings["macro_halo"]) * layout.dbu
    core = layout.block.getCoreArea()
    boxes = [(inst, inst.getBBox()) for inst in layout.macros]

    inside = all(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                 and box.yMax() <= core.yMax() for inst, box in boxes)
    report.item(inside, "macros inside the core", f"{len(boxes)} macros")

    overlaps = [(plain(a.getName()), plain(b.getName())) for index, (a, box_a) in enumerate(boxes)
                for b, box_b in boxes[index + 1:] if overlap(box_a, box_b)]
    report.item(not overlaps, "macros apart", f"{len(overlaps)} overlapping pairs {overlaps[:2]}")

    intruders = []
    for inst in layout.cells:
        cell = inst.getBBox()
        for macro, box in boxes:
            if (cell.xMax() > box.xMin() - halo + 1 and cell.xMin() < box.xMax() + halo - 1
                    and cell.yMax() > box.yMin() - halo + 1 and cell.yMin() < box.yMax() + halo - 1):
                intruders.append(f"{plain(inst.getName())} in {plain(macro.getName())}")
                break
    report.item(not intruders, "macro keep-outs", f"{len(intruders)} cells within {settings['macro_halo']} um of a macro "
                f"{intruders[:3]}")

    track_faults = []
    tech = layout.db.getTech()
    for inst in layout.macros:
        tracks = {}
        for pin in inst.getITerms():
            if pin.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in pin.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    grid = layout.block.findTrackGrid(layer) if layer is not None else None
                    if grid is None or layer.getDirection() != "HORIZONTAL":
                        continue
                    local = (geometry.yMin() + geometry.yMax()) // 2
                    placed = inst.getBBox()
                    flipped = inst.getOrient() in ("MX", "R180")
                    centre = placed.yMax() - local if flipped else placed.yMin() + local
                    if centre not in tracks.setdefault(layer.getName(), set(grid.getGridY())):
                        track_faults.append(f"{plain(inst.getName())}/{pin.getMTerm().getName()}")
    report.item(not track_faults, "macro pins on tracks", f"{len(track_faults)} pins off their layer's tracks "
                f"{track_faults[:3]}")

    grid = layout.db.getTech().getManufacturingGrid()
    off_grid = [plain(inst.getName()) for inst, box in boxes if box.xMin() % grid or box.yMin() % grid]
    report.item(not off_grid, "macros on the manufacturing grid", f"{len(off_grid)} off {off_grid[:3]}")

    banks = layout.macros_of(settings["bank_master"])
    buffers = layout.macros_of(settings["buffer_master"])
    print(f"     banks by lane: {', '.join(plain(inst.getName()) for inst in banks)}")
    print(f"     segment buffers A, B: {', '.join(plain(inst.getName()) for inst in buffers)}")
    report.item(len(banks) == 8 and len(buffers) == 2, "macro count", f"{len(banks)} banks, {len(buffers)} segment buffers")
    if len(banks) != 8 or len(buffers) != 2:
        return banks, buffers

    def pins_east(inst):
        box = inst.getBBox()
        xs = [pin.getBBox().xMin() for pin in inst.getITerms() if pin.isInputSignal() or pin.isOutputSignal()]
        return sum(xs) / len(xs) > (box.xMin() + box.xMax()) / 2

    faults = []
    for lane, inst in enumerate(banks):
        wanted = ("MY", True) if lane % 2 == 0 else ("R0", False)
        if (inst.getOrient(), pins_east(inst)) != wanted:
            faults.append(f"lane {lane} {inst.getOrient()}")
    for inst, wanted in zip(buffers, (("MY", True), ("R0", False))):
        if (inst.getOrient(), pins_east(inst)) != wanted:
            faults.append(f"{plain(inst.getName())} {inst.getOrient()}")
    report.item(not faults, "macro orientation", "even banks and buffer A mirrored with pins east, odd banks and "
                f"buffer B as drawn with pins west; {len(faults)} wrong {faults}")

    xs = [layout.um(inst.getBBox().xMin()) for inst in banks]
    order = all(a < b for a, b in zip(xs, xs[1:]))
    gaps = [layout.um(banks[lane + 1].getBBox().xMin() - banks[lane].getBBox().xMax()) for lane in range(7)]
    facing = gaps[0::2]
    between = gaps[1::2]
    south = [layout.um(inst.getBBox().yMin() - core.yMin()) for inst in banks]
    span = layout.um(banks[-1].getBBox().xMax() - core.xMin())
    ok = (order and all(within(gap, BANK_GAP) for gap in facing) and all(within(gap, BANK_PAIR_SPACING) for gap in between)
          and all(within(y, BANK_SOUTH) for y in south) and within(span, BANK_SPAN))
    report.item(ok, "bank row", f"lane order {'west to east' if order else 'broken'}, facing gaps "
                f"{', '.join(f'{gap:.2f}' for gap in facing)} um, pair spacing {', '.join(f'{gap:.2f}' for gap in between)} um, "
                f"{min(south):.2f} um above the core edge, span {span:.1f} um")

    channel = layout.um(buffers[1].getBBox().xMin() - buffers[0].getBBox().xMax())
    raised = [layout.um(inst.getBBox().yMin() - core.yMin()) for inst in buffers]
    ok = within(channel, BUFFER_CHANNEL) and all(within(y, BUFFER_SOUTH) for y in raised) and xs[-1] < layout.um(
        buffers[0].getBBox().xMin())
    report.item(ok, "segment buffers", f"channel {channel:.2f} um, raised {raised[0]:.2f} um, east of the banks")
    return banks, buffers


def check_pins(report, layout, banks):
    die = layout.block.getDieArea()
    names = {term.getName() for term in layout.block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    expected = set(SOUTH_PINS) | set(NORTH_PINS)
    report.item(names == expected, "pin set", f"{len(SOUTH_PINS)} south and {len(NORTH_PINS)} north expected, "
                f"{len(names)} ports, missing {sorted(expected - names)[:3]}, unexpected {sorted(names - expected)[:3]}")
    for side, pins, edge in (("south", SOUTH_PINS, die.yMin()), ("north", NORTH_PINS, die.yMax())):
        boxes = [layout.pin_box(name) for name in pins]
        missing = [name for name, box in zip(pins, boxes) if box is None]
        if missing:
            report.item(False, f"{side} pins", f"{len(missing)} unplaced {missing[:3]}")
            continue
        off_edge = [name for name, box in zip(pins, boxes) if (box.yMin() if side == "south" else box.yMax()) != edge]
        xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
        disorder = [pins[index + 1] for index in range(len(pins) - 1) if xs[index + 1] <= xs[index]]
        high = [name for name, box in zip(pins, boxes) if box.getTechLayer().getRoutingLevel() > TOP_LAYER]
        report.item(not off_edge and not disorder and not high, f"{side} pins",
                    f"{len(pins)} in order west to east; {len(off_edge)} off the edge {off_edge[:3]}, "
                    f"{len(disorder)} out of order {disorder[:3]}, {len(high)} above M{TOP_LAYER}")

    if len(banks) != 8:
        return
    strays = []
    for lane, bank in enumerate(banks):
        partner = banks[lane ^ 1]
        middle = (max(bank.getBBox().xMin(), partner.getBBox().xMin()) + min(bank.getBBox().xMax(), partner.getBBox().xMax())) / 2
        low, high = (bank.getBBox().xMin(), middle) if lane % 2 == 0 else (middle, bank.getBBox().xMax())
        for bit in range(16 * lane, 16 * lane + 16):
            box = layout.pin_box(f"sample_data[{bit}]")
            if box is None or not low <= (box.xMin() + box.xMax()) / 2 <= high:
                strays.append(f"sample_data[{bit}]")
    report.item(not strays, "sample pins under their banks", f"{len(strays)} outside their lane's span {strays[:3]}")


def check_chains(report, layout, chains_path, settings):
    with open(chains_path) as handle:
        chains = json.load(handle)["chains"]
    report.item(len(chains) == CORE_CHAINS + 1, "chain count", f"{len(chains)} chains")

    flops_by_name = {plain(inst.getName()): inst for inst in layout.flops}
    non_scan = [name for name, inst in flops_by_name.items() if not inst.getMaster().getName().startswith("SDFH")]
    report.item(not non_scan, "scan flops", f"{len(flops_by_name)} flops, {len(non_scan)} without scan {non_scan[:3]}")

    listed = [name for chain in chains for name in chain["flops"]]
    duplicates = len(listed) - len(set(listed))
    missing = sorted(set(flops_by_name) - set(listed))
    unknown = sorted(set(listed) - set(flops_by_name))
    spares = [name for name in unknown if name.startswith(layout.prefix)]
    report.item(not duplicates and not missing and not unknown, "every flop on one chain",
                f"{len(listed)} listed, {duplicates} twice, {len(missing)} on no chain {missing[:3]}, "
                f"{len(unknown)} not in the layout {unknown[:3]}"
                + (f", {len(spares)} of them spare flops that no used list names" if spares else ""))

    traced_ok = True
    for chain in chains:
        traced = []
        net = layout.block.findBTerm(chain["scan_in"]).getNet()
        ends = False
        for step in range(len(flops_by_name) + 1):
            loads, ports = layout.reach(net)
            scan_inputs = [pin for pin in loads if pin.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1:
                ends = not scan_inputs and chain["scan_out"] in ports
                break
            inst = scan_inputs[0].getInst()
            traced.append(plain(inst.getName()))
            net = inst.findITerm("QN").getNet()
        ok = ends and traced == chain["flops"]
        traced_ok = traced_ok and ok
        if not ok:
            print(f"     chain {chain['index']}: traced {len(traced)} flops, listed {len(chain['flops'])}, "
                  f"reaches {chain['scan_out']}: {ends}")
    report.item(traced_ok, "chains traced", "each chain runs from its scan input through the listed flops to its scan output")

    domains_ok = True
    lengths = []
    for chain in chains:
        wanted = settings["scan_core_clock"] if chain["index"] < CORE_CHAINS else settings["scan_ring_clock"]
        clocks = {layout.source_of(flops_by_name[name].findITerm("CLK").getNet()) for name in chain["flops"]
                  if name in flops_by_name}
        if clocks != {wanted} or chain["clock"] != wanted:
            domains_ok = False
            print(f"     chain {chain['index']}: clocks {sorted(map(str, clocks))}, wanted {wanted}")
        if chain["index"] < CORE_CHAINS:
            lengths.append(len(chain["flops"]))
    report.item(domains_ok, "chain domains", f"chains 0 to {CORE_CHAINS - 1} on {settings['scan_core_clock']}, "
                f"chain {CORE_CHAINS} on {settings['scan_ring_clock']}")
    report.item(bool(lengths) and max(lengths) - min(lengths) <= 2, "chain balance",
                f"{settings['scan_core_clock']} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    enables = {layout.source_of(inst.findITerm("SE").getNet()) for inst in layout.flops if inst.findITerm("SE")}
    fanouts = []
    pending = [layout.block.findBTerm(settings["scan_enable_port"]).getNet()]
    while pending:
        net = pending.pop()
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
        fanouts.append(len(loads))
        for pin in loads:
            if PASS_THROUGH.match(pin.getInst().getMaster().getName()):
                pending += [out.getNet() for out in pin.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
    report.item(enables == {settings["scan_enable_port"]} and max(fanouts) <= SCAN_ENABLE_FANOUT, "scan enable",
                f"scan enables come from {sorted(map(str, enables))}, through {len(fanouts)} nets of at most "
                f"{max(fanouts)} loads (at most {SCAN_ENABLE_FANOUT})")

    pattern = re.compile(r"\." + settings["sync_first_stage"] + r"(\[\d+\])?(\$.*)?$")
    first_stages = [name for name in flops_by_name if pattern.search(name)]
    position = {name: (chain["index"], index) for chain in chains for index, name in enumerate(chain["flops"])}
    faults = []
    for name in first_stages:
        seconds = [pin.getInst() for pin in layout.loads_through(flops_by_name[name].findITerm("QN").getNet())
                   if pin.getMTerm().getName() == "D"]
        if name not in position:
            continue
        chain_index, index = position[name]
        flops = chains[chain_index]["flops"]
        if index == len(flops) - 1:
            faults.append(f"{name} ends chain {chain_index}")
        elif len(seconds) != 1 or flops[index + 1] != plain(seconds[0].getName()):
            faults.append(f"{name} is followed by {flops[index + 1]}")
    structural = set(name for chain in chains for name in chain.get("first_stages", []))
    unfound = sorted(set(first_stages) - structural)
    report.item(bool(first_stages) and not faults and not unfound, "synchronizer first stages",
                f"{len(first_stages)} found by name, each directly ahead of its second stage and none at a chain's end; "
                f"{len(faults)} faults {faults[:3]}, {len(unfound)} not found by the stitch {unfound[:3]}")


def group_of(inst, prefix):
    match = re.match(re.escape(prefix) + r"(\d+)_", plain(inst.getName()))
    return int(match.group(1)) if match else None


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def release_faults(inst, tie_net, is_tie, members):
    """Input pins off the group's tie-low net and output pins with a load, of one spare cell."""
    inputs = []
    outputs = []
    for pin in inst.getITerms():
        if pin.getSigType() in ("POWER", "GROUND"):
            continue
        name = f"{plain(inst.getName())}/{pin.getMTerm().getName()}"
        net = pin.getNet()
        if pin.isInputSignal():
            if tie_net is None or net is None or net.getName() != tie_net.getName():
                inputs.append(name)
        elif pin.isOutputSignal() and net is not None:
            outside = [load for load in net.getITerms() if load.isInputSignal()
                       and not (is_tie and load.getInst().getName() in members)]
            if outside or net.getBTerms():
                outputs.append(name)
    return inputs, outputs


def read_used_spares(path):
    """{cell: (master, {pin: net or None})} from the list of spare cells that an edit used."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != USED_HEADER:
        raise SystemExit(f"{path}: the first line is not '{USED_HEADER}'")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = [plain(field.strip()) for field in line.split("\t")]
        if len(fields) != 4 or not all(fields):
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        name, master, pin, net = fields
        cell = used.setdefault(name, (master, {}))
        if cell[0] != master:
            raise SystemExit(f"{path}:{number}: {name} is listed as {cell[0]} and as {master}")
        if pin in cell[1]:
            raise SystemExit(f"{path}:{number}: {name}/{pin} is listed twice")
        cell[1][pin] = None if net == "-" else net
    if not used:
        raise SystemExit(f"{path} lists no cell")
    return used


def leaf_source(layout, net):
    """Clock port of a clock-tree leaf net and None, or None and the reason it is no such leaf.
    A leaf is driven by a buffer or inverter of the tree, reached from the port through buffers
    and inverters alone, and drives no further cell of the tree."""
    if net is None:
        return None, "clock pin open"
    name = plain(net.getName())
    inner = [pin for pin in net.getITerms() if pin.isInputSignal()
             and re.match(r"(BUF|INV|HB|CKINV|ICG)", pin.getInst().getMaster().getName())]
    if inner:
        return None, f"{name} drives {plain(inner[0].getInst().getName())}, so it is no leaf"
    driver = net.getFirstOutput()
    if driver is None or not PASS_THROUGH.match(driver.getInst().getMaster().getName()) \
            or plain(driver.getInst().getName()).startswith(layout.prefix):
        return None, f"{name} is not driven by a buffer of the clock tree"
    seen = set()
    while driver is not None:
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return None, f"{name} is behind the clock gate {plain(inst.getName())}"
        if not PASS_THROUGH.match(master) or inst.getName() in seen:
            return None, f"{name} comes from {master} {plain(inst.getName())}"
        seen.add(inst.getName())
        net = next(pin for pin in inst.getITerms() if pin.isInputSignal()).getNet()
        if net is None:
            return None, f"{name} comes from {plain(inst.getName())}, whose input is open"
        driver = net.getFirstOutput()
    ports = [term.getName() for term in net.getBTerms()]
    if len(ports) != 1:
        return None, f"{name} comes from no port"
    return ports[0], None


def check_used_spares(report, layout, used, chains, unchanged, settings):
    spares = {plain(inst.getName()): inst for inst in layout.spares}
    faults = [f"{name} is listed but keeps the spare rules" for name in unchanged]
    checked = 0
    for name, (master, listed) in sorted(used.items()):
        inst = spares.get(name)
        if inst is None:
            faults.append(f"{name} is no spare cell of the layout")
            continue
        if inst.getMaster().getName() != master:
            faults.append(f"{name} is a {inst.getMaster().getName()}, listed as {master}")
            continue
        pins = {pin.getMTerm().getName(): pin for pin in inst.getITerms()
                if pin.getSigType() not in ("POWER", "GROUND")}
        faults += [f"{name}/{pin} is listed but the cell has no such pin" for pin in sorted(set(listed) - set(pins))]
        for pin_name, pin in sorted(pins.items()):
            if pin_name not in listed:
                faults.append(f"{name}/{pin_name} is not listed")
                continue
            checked += 1
            net = plain(pin.getNet().getName()) if pin.getNet() is not None else None
            if net != listed[pin_name]:
                faults.append(f"{name}/{pin_name} on {net or 'no net'}, listed {listed[pin_name] or 'open'}")
            elif net is None and pin.isInputSignal():
                faults.append(f"{name}/{pin_name} is an open input")
    report.item(not faults, "used spares as listed", f"{len(used)} cells with {checked} signal pins checked against "
                f"the list; {len(faults)} faults {faults[:3]}")

    position = {name: chain["index"] for chain in chains for name in chain["flops"]}
    clocks = (settings["scan_core_clock"], settings["scan_ring_clock"])
    flops = [inst for inst in layout.spares if plain(inst.getName()) in used and FLOP.match(inst.getMaster().getName())]
    faults = []
    for inst in flops:
        name = plain(inst.getName())
        port, reason = leaf_source(layout, inst.findITerm("CLK").getNet())
        if reason:
            faults.append(f"{name}: {reason}")
        elif port not in clocks:
            faults.append(f"{name}: clocked from {port}")
        if name not in position:
            faults.append(f"{name} is on no chain")
        enable = inst.findITerm("SE")
        if enable is None or layout.source_of(enable.getNet()) != settings["scan_enable_port"]:
            faults.append(f"{name}: scan enable not from {settings['scan_enable_port']}")
    report.item(not faults, "used spare flops", f"{len(flops)} flops, each on a clock-tree leaf with no clock gate "
                f"ahead, on a chain and enabled from {settings['scan_enable_port']}; {len(faults)} faults {faults[:3]}")


def check_spares(report, layout, chains_path, settings, used=None):
    prefix = settings["spare_prefix"]
    planned = int(settings["spare_groups"])
    words = settings["spare_mix"].split()
    mix = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    tie_master = settings["spare_tie_master"]

    groups = {}
    for inst in layout.spares:
        groups.setdefault(group_of(inst, prefix), []).append(inst)
    unnamed = groups.pop(None, [])
    report.item(len(groups) == planned and not unnamed, "spare groups",
                f"{len(groups)} groups named {prefix}NN_* (planned {planned}), {len(layout.spares)} cells, "
                f"{len(unnamed)} not in a group")

    wrong_mix = []
    for number, cells in sorted(groups.items()):
        found = {}
        for inst in cells:
            found[inst.getMaster().getName()] = found.get(inst.getMaster().getName(), 0) + 1
        if found != mix:
            wrong_mix.append(number)
    report.item(not wrong_mix, "spare mix", f"each group holds {sum(mix.values())} cells of {len(mix)} masters as "
                f"planned; {len(wrong_mix)} groups differ {wrong_mix[:5]}")

    unfixed = [plain(inst.getName()) for inst in layout.spares if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED")]
    report.item(not unfixed, "spares fixed", f"{len(unfixed)} spare cells movable {unfixed[:3]}")

    # Ties and loads: every signal input on its group's tie-low net, which reaches nothing else,
    # and every other output unconnected or without a load. Cells of the used list answer to it
    # alone, and one that still keeps these rules is listed in error.
    used = used or {}
    open_inputs = []
    loaded = []
    unchanged = []
    for number, cells in sorted(groups.items()):
        ties = [inst for inst in cells if inst.getMaster().getName() == tie_master]
        tie_net = None
        if len(ties) == 1:
            outputs = [pin for pin in ties[0].getITerms() if pin.isOutputSignal()]
            tie_net = outputs[0].getNet() if outputs else None
        members = {inst.getName() for inst in cells}
        for inst in cells:
            inputs, outputs = release_faults(inst, tie_net, inst in ties, members)
            if plain(inst.getName()) in used:
                if not inputs and not outputs:
                    unchanged.append(plain(inst.getName()))
                continue
            open_inputs += inputs
            loaded += outputs
    report.item(not open_inputs, "spare inputs tied",
                f"every input on its group's {tie_master} net; {len(open_inputs)} not {open_inputs[:3]}")
    report.item(not loaded, "spare outputs unloaded",
                f"no spare output reaches a load outside its group's ties; {len(loaded)} do {loaded[:3]}")

    # Each unused tie-high cell drives a net of its own, so that it stands in the netlist that a
    # later metal edit starts from.
    high_master = settings["spare_tie_high_master"]
    highs = [inst for inst in layout.spares if inst.getMaster().getName() == high_master
             and plain(inst.getName()) not in used]
    no_net = []
    for inst in highs:
        outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
        net = outputs[0].getNet() if len(outputs) == 1 else None
        if net is None or len(net.getITerms()) != 1 or net.getBTerms():
            no_net.append(plain(inst.getName()))
    report.item(highs and not no_net, "spare tie-high nets",
                f"{len(highs)} {high_master} cells, each alone on a net of its own; {len(no_net)} not {no_net[:3]}")

    with open(chains_path) as handle:
        chains = json.load(handle)["chains"]
    chained = {name for chain in chains for name in chain["flops"]}
    spare_flops = [inst for inst in layout.spares if FLOP.match(inst.getMaster().getName())
                   and plain(inst.getName()) not in used]
    on_chain = [plain(inst.getName()) for inst in spare_flops if plain(inst.getName()) in chained]
    clocked = [plain(inst.getName()) for inst in spare_flops
               if inst.findITerm("CLK") is None or inst.findITerm("CLK").getNet() is None
               or not inst.findITerm("CLK").getNet().getName().startswith(prefix)]
    report.item(spare_flops and not on_chain and not clocked, "spare flops",
                f"{len(spare_flops)} {'unused ' if used else ''}flops, clock pins tied low and off the chains; "
                f"{len(clocked)} on a clock {clocked[:3]}, {len(on_chain)} on a chain {on_chain[:3]}")
    if used:
        check_used_spares(report, layout, used, chains, unchanged, settings)

    # Reach: each control register to the centre of the nearest group.
    reach = float(settings["spare_reach"]) * layout.dbu
    patterns = [re.compile(pattern) for pattern in settings["spare_control_registers"].split()]
    exclude = re.compile(settings["spare_control_exclude"])
    centres = []
    for cells in groups.values():
        points = [centre(inst.getBBox()) for inst in cells]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    stream = re.compile(settings["spare_stream_registers"])
    stream_exclude = re.compile(settings["spare_stream_exclude"])
    control = [inst for inst in layout.flops
               if (any(pattern.search(plain(inst.getName())) for pattern in patterns)
                   and not exclude.search(plain(inst.getName())))
               or (stream.search(plain(inst.getName())) and not stream_exclude.search(plain(inst.getName())))]
    worst = 0.0
    far = []
    for inst in control:
        x, y = centre(inst.getBBox())
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        worst = max(worst, distance)
        if distance > reach:
            far.append(plain(inst.getName()))
    report.item(control and not far, "spare reach",
                f"{len(control)} control registers, stream control among them, the farthest {layout.um(worst):.1f} um from a group centre "
                f"(at most {settings['spare_reach']} um); {len(far)} beyond {far[:3]}")

    # Keep-outs: the facing gaps of the bank pairs, where the merge loops lie.
    halo = float(settings["macro_halo"]) * layout.dbu
    margin = float(settings["spare_loop_margin"]) * layout.dbu
    banks = sorted((inst.getBBox() for inst in layout.macros if inst.getMaster().getName() == settings["bank_master"]),
                   key=lambda box: box.xMin())
    gaps = [(west.xMax(), west.yMin() - halo - margin, east.xMin(), west.yMax() + halo)
            for west, east in zip(banks[0::2], banks[1::2])]
    in_gaps = [plain(inst.getName()) for inst in layout.spares
               if any(inst.getBBox().xMin() < x2 and x1 < inst.getBBox().xMax() and inst.getBBox().yMin() < y2
                      and y1 < inst.getBBox().yMax() for x1, y1, x2, y2 in gaps)]
    report.item(len(gaps) == 4 and not in_gaps, "spares off the merge loops",
                f"{len(in_gaps)} spare cells in the {len(gaps)} bank gaps {in_gaps[:3]}")


def check_layers(report, layout):
    high = set()
    for term in layout.block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > TOP_LAYER:
                    high.add(f"pin {term.getName()} on {box.getTechLayer().getName()}")
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getRoutingLevel() > TOP_LAYER:
                    high.add(f"{net.getName()} on {layer.getName()}")
    report.item(not high, "layers", f"no supply shape or pin above M{TOP_LAYER}; {len(high)} found {sorted(high)[:3]}")


def check_slvt(report, layout):
    counted = [inst for inst in layout.cells if inst.getMaster().getType() == "CORE"]
    slvt = [inst for inst in counted if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / max(1, len(counted))
    report.item(share <= SLVT_SHARE, "SLVT share", f"{100 * share:.1f}% of {len(counted)} cells (at most {100 * SLVT_SHARE:.0f}%)")


def check_taps(report, layout):
    reach = TAP_REACH * layout.dbu
    pieces = {}
    for row in layout.block.getRows():
        box = row.getBBox()
        pieces.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), []])
    for row_pieces in pieces.values():
        row_pieces.sort()
    height = next(iter(layout.block.getRows())).getSite().getHeight()

    def piece_at(y, x):
        row_pieces = pieces.get(y, [])
        index = bisect.bisect_right([piece[0] for piece in row_pieces], x) - 1
        if index >= 0 and row_pieces[index][0] <= x <= row_pieces[index][1]:
            return row_pieces[index]
        return None

    for tap in layout.taps:
        box = tap.getBBox()
        piece = piece_at(box.yMin(), (box.xMin() + box.xMax()) // 2)
        if piece is not None:
            piece[2].append((box.xMin() + box.xMax()) // 2)
    for row_pieces in pieces.values():
        for piece in row_pieces:
            piece[2].sort()

    def tapped(piece, x):
        if piece is None or not piece[2]:
            return False
        index = bisect.bisect_left(piece[2], x)
        near = [piece[2][i] for i in (index - 1, index) if 0 <= i < len(piece[2])]
        return any(abs(tap - x) <= reach and piece[0] <= min(tap, x) and max(tap, x) <= piece[1] for tap in near)

    far = []
    for inst in layout.cells:
        if inst.getMaster().getType() == "CORE_WELLTAP":
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        own = piece_at(box.yMin(), x)
        below = piece_at(box.yMin() - height, x)
        above = piece_at(box.yMin() + height, x)
        if not ((tapped(own, x) or tapped(below, x)) and (tapped(own, x) or tapped(above, x))):
            far.append(plain(inst.getName()))
    report.item(not far, "taps", f"{len(layout.taps)} taps; {len(far)} cells beyond {TAP_REACH:.0f} um of a tap "
                f"along a well {far[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--eco-spares", help="spare cells that an edit used, with the net on each signal pin")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    used = read_used_spares(args.eco_spares) if args.eco_spares else None
    layout = Layout(args.def_path, settings, used or ())
    report = Report()
    check_settings(report, settings)
    check_outline(report, layout)
    banks, buffers = check_macros(report, layout, settings)
    check_pins(report, layout, banks)
    check_chains(report, layout, args.chains, settings)
    check_spares(report, layout, args.chains, settings, used)
    check_layers(report, layout)
    check_slvt(report, layout)
    check_taps(report, layout)
    print(f"floorplan check: {report.items} items, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
