#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast", "typical")
PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}
FLOW_SCENES = {("func", "slow"): "slow", ("func", "fast"): "fast",
               ("shift", "slow"): "shift_slow", ("shift", "fast"): "shift_fast"}
# The hand-off constraints are the committed ones with the reference arrivals written as numbers,
# so on the same netlist and parasitics both must give the same slack, to rounding.
SLACK_TOLERANCE_PS = 0.01
FILL_AND_TAPS = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*)\s", re.M)
PIN_NET = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
USED_HEADER = "# name\tcell\tpin\tnet"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="facts of the sessions that wrote the constraints")
    parser.add_argument("--check", required=True, help="results of the read-back")
    parser.add_argument("--flow-report", required=True, help="the ECO stage's report of the same database")
    parser.add_argument("--signoff-record", required=True, help="runs/signoff.csv")
    parser.add_argument("--signoff-name", default="pme_1200", help="the configuration's rows in the record")
    parser.add_argument("--signoff-report", help="report.json of a sign-off run on the same database, if any")
    parser.add_argument("--eco-spares", help="spare cells that an edit used, with the net on each signal pin")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def used_list(path):
    """{cell: (master, {pin: net or None})} of the list of spare cells that an edit used."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != USED_HEADER:
        raise ValueError(f"{path}: the first line is not '{USED_HEADER}'")
    used = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = [field.replace("\\", "").strip() for field in line.split("\t")]
        if len(fields) != 4 or not all(fields):
            raise ValueError(f"{path}: cannot read '{line}'")
        name, master, pin, net = fields
        cell = used.setdefault(name, (master, {}))
        if cell[0] != master or pin in cell[1]:
            raise ValueError(f"{path}: {name} is listed twice as {master} or on {pin}")
        cell[1][pin] = None if net == "-" else net
    if not used:
        raise ValueError(f"{path} lists no cell")
    return used


def instance_pins(netlist, name, cell):
    """{pin: net} of the connected pins of one instance of the netlist, or None if it is absent."""
    match = re.search(rf"^\s*{re.escape(cell)}\s+\\?{re.escape(name)}\s*\(", netlist, re.MULTILINE)
    if match is None:
        return None
    body = netlist[match.end():netlist.index(";", match.end())]
    return {pin: net.lstrip("\\") for pin, net in PIN_NET.findall(body) if net}


def used_faults(netlist, spares, columns, used):
    """Faults of the used spare cells: the hand-off list marks exactly those of the used list,
    and each is connected in the netlist as that list gives, pin by pin."""
    marked = {fields[1] for fields in spares if len(fields) == 7 and fields[6] == "used"}
    if used is None:
        return 0, [f"the spare list marks {len(marked)} cells used, and no used list is given"] if marked else []
    if columns[-1:] != ["use"]:
        return 0, ["the spare list has no use column, while an edit's used list is given"]
    faults = []
    if marked != set(used):
        faults.append(f"the spare list marks {sorted(marked - set(used))[:3]} used beyond the used list, and leaves "
                      f"{sorted(set(used) - marked)[:3]} of it unmarked")
    matched = 0
    for name, (master, listed) in sorted(used.items()):
        pins = instance_pins(netlist, name, master)
        if pins is None:
            faults.append(f"used spare cell {name} ({master}) is not in the netlist")
            continue
        for pin in sorted(set(pins) | set(listed)):
            if pin not in listed:
                faults.append(f"{name}/{pin} on {pins[pin]} in the netlist is not in the used list")
            elif pins.get(pin) != listed[pin]:
                faults.append(f"{name}/{pin} on {pins.get(pin, 'no net')} in the netlist, "
                              f"{listed[pin] or 'open'} in the used list")
            else:
                matched += 1
    return matched, faults


def read_facts(path):
    """{(side, kind, clock): (slack, start, end)} from the slack lines of a facts file."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: cannot read '{line}'")
        side, kind, clock, slack, start, end = fields[1:]
        rows[(side, kind, clock)] = (float(slack), start, end)
    if not rows:
        raise ValueError(f"{path} holds no slack")
    return rows


def worst(rows, side, kinds):
    found = [value for (row_side, kind, _), value in rows.items() if row_side == side and kind in kinds]
    return min(found, key=lambda value: value[0]) if found else None


def flow_figures(path):
    """{scene: (setup WNS, hold WNS)} from the ECO stage's report."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\w+): setup WNS (-?[\d.]+) ps, TNS [^;]*; hold WNS (-?[\d.]+) ps", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not figures:
        raise ValueError(f"{path} holds no slack")
    return figures


def signoff_figures(record, name, report):
    """Sign-off's worst setup and hold (ps), from the committed record and, if given, per mode and
    corner from the report of a run on this database."""
    with open(record) as source:
        recorded = {row["figure"]: float(row["value"]) for row in csv.DictReader(source) if row["name"] == name}
    if not recorded:
        raise ValueError(f"{record} holds no row of {name}")
    overall = (1000 * recorded["setup_slack_ns"], 1000 * recorded["hold_slack_ns"])
    per_corner = {}
    if report and Path(report).is_file():
        figures = json.loads(Path(report).read_text())["figures"]
        for mode in MODES:
            for corner in CORNERS:
                key = f"{mode}_{PROCESS[corner]}_ns"
                if f"setup_slack_{key}" in figures:
                    per_corner[(mode, corner)] = (1000 * figures[f"setup_slack_{key}"],
                                                  1000 * figures[f"hold_slack_{key}"])
    return overall, per_corner


def main():
    arguments = parse_arguments()
    check = Path(arguments.check)
    lines = []
    failures = []

    # LAYOUT VIEWS
    layout = (check / "layout.txt").read_text().splitlines()
    lines += ["GDS and LEF read into KLayout, against the final DEF", *[f"  {line}" for line in layout], ""]
    signal_pins = int(next(line.split("\t")[1] for line in layout if line.startswith("signal_pins")))

    # NETLIST
    netlist = (Path(arguments.handoff) / "pme.v").read_text()
    fill = len(FILL_AND_TAPS.findall(netlist))
    lines += [f"Netlist: {fill} fill or tap cells"]
    if fill:
        failures.append(f"the netlist holds {fill} fill or tap cells")
    spare_lines = (Path(arguments.handoff) / "spares.txt").read_text().splitlines()
    columns = spare_lines[0][1:].strip().split("\t") if spare_lines and spare_lines[0].startswith("#") else []
    spares = [line.split("\t") for line in spare_lines if line and not line.startswith("#")]
    absent = [fields[1] for fields in spares
              if not re.search(rf"^\s*{re.escape(fields[2])}\s+{re.escape(fields[1])}\s*\(", netlist, re.MULTILINE)]
    lines += [f"Netlist: {len(spares) - len(absent)} of {len(spares)} listed spare cells present with their cell"]
    if not spares or absent:
        failures.append(f"{len(absent)} of {len(spares)} listed spare cells are not in the netlist {absent[:3]}")
    used = used_list(arguments.eco_spares) if arguments.eco_spares else None
    matched, faults = used_faults(netlist, spares, columns, used)
    if used is not None:
        pins = sum(len(listed) for _, listed in used.values())
        lines += [f"Netlist: {len(used)} used spare cells, {matched} of their {pins} listed signal pins on the "
                  f"listed nets"]
    lines.append("")
    failures += faults

    # LIBERTY MODELS
    lines.append("Liberty models read into the timer, in a wrapper with propagated clocks, 4 fF loads")
    lines.append(f"  {'corner':<8} {'ports':>5} {'arcs':>5} {'groups':>6}  {'clk_core to output':<34} clk_ring to output")
    for corner in CORNERS:
        facts = {}
        clock_to_output = {}
        for line in (check / f"liberty_{corner}.txt").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "clock_to_output":
                clock_to_output[fields[1]] = (float(fields[2]), fields[3])
            else:
                facts[fields[0]] = fields[1:]
        ports = int(facts["ports"][0])
        arcs, groups = (int(value) for value in facts["arcs"])
        outputs = [f"{clock_to_output[clock][0]:7.1f} ps ({clock_to_output[clock][1]})"
                   for clock in ("clk_core", "clk_ring")]
        lines.append(f"  {PROCESS[corner]:<8} {ports:>5} {arcs:>5} {groups:>6}  {outputs[0]:<34} {outputs[1]}")
        if ports != signal_pins:
            failures.append(f"{corner} model: {ports} ports, the DEF has {signal_pins} signal pins")
        if arcs == 0 or arcs != groups:
            failures.append(f"{corner} model: the timer holds {arcs} arcs of {groups} timing groups")
    lines.append("")

    # CONSTRAINTS
    lines.append("Worst slack (ps) with the hand-off SDC (timer on the hand-off netlist, SPEF and kit Liberty),")
    lines.append("against the committed SDC on the same netlist and SPEF (OpenROAD on the final DEF)")
    lines.append(f"  {'mode':<6} {'corner':<6} {'setup':>9} {'committed':>9} {'output':>9} "
                 f"{'hold':>9} {'committed':>9} {'output':>9}")
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            handoff = read_facts(check / f"timing_{mode}_{corner}.facts")
            committed = read_facts(Path(arguments.work) / f"pme_{mode}_{corner}.facts")
            for key in sorted(set(handoff) | set(committed)):
                if key not in handoff or key not in committed:
                    failures.append(f"{mode} {corner}: {' '.join(key)} found with one SDC only")
                elif abs(handoff[key][0] - committed[key][0]) > SLACK_TOLERANCE_PS:
                    failures.append(f"{mode} {corner}: {' '.join(key)} {handoff[key][0]:.3f} ps with the "
                                    f"hand-off SDC, {committed[key][0]:.3f} ps with the committed one")
            row = []
            for side in ("max", "min"):
                inside = worst(handoff, side, ("inside",))
                row += [inside[0], worst(committed, side, ("inside",))[0], worst(handoff, side, ("output",))[0]]
            tables[(mode, corner)] = row
            lines.append(f"  {mode:<6} {PROCESS[corner]:<6} " + " ".join(f"{value:>+9.2f}" for value in row))
    unannotated = {int(line.split("\t")[1]) for mode in MODES for corner in CORNERS
                   for line in (check / f"timing_{mode}_{corner}.facts").read_text().splitlines()
                   if line.startswith("unannotated\t")}
    if len(unannotated) != 1:
        failures.append(f"the sessions disagree on the drivers that the SPEF leaves out: {sorted(unannotated)}")
    lines.append(f"  Drivers without parasitics, none of them with a load: {', '.join(map(str, sorted(unannotated)))}")
    lines.append("")

    # WORST PATHS
    lines.append("Worst paths with the hand-off SDC")
    for mode in MODES:
        for corner, side, label in (("slow", "max", "setup"), ("fast", "min", "hold")):
            handoff = read_facts(check / f"timing_{mode}_{corner}.facts")
            slack, start, end = worst(handoff, side, ("inside",))
            lines.append(f"  {mode} {PROCESS[corner]} {label}: {slack:+.2f} ps, {start} to {end}")
    lines.append("")

    # OTHER FIGURES OF THE SAME DATABASE
    flow = flow_figures(arguments.flow_report)
    overall, per_corner = signoff_figures(arguments.signoff_record, arguments.signoff_name,
                                         arguments.signoff_report)
    lines.append("Setup and hold (ps) of the same layout by the flow and by sign-off")
    lines.append(f"  {'mode':<6} {'corner':<6} {'hand-off':>17} {'flow (router)':>17} {'sign-off':>17}")
    for mode in MODES:
        for corner in CORNERS:
            row = tables[(mode, corner)]
            handoff = f"{row[0]:+.1f} / {row[3]:+.1f}"
            scene = FLOW_SCENES.get((mode, corner))
            flow_text = f"{flow[scene][0]:+.1f} / {flow[scene][1]:+.1f}" if scene in flow else "not timed"
            signoff = per_corner.get((mode, corner))
            signoff_text = f"{signoff[0]:+.1f} / {signoff[1]:+.1f}" if signoff else "not given"
            lines.append(f"  {mode:<6} {PROCESS[corner]:<6} {handoff:>17} {flow_text:>17} {signoff_text:>17}")
    lines.append(f"  Recorded sign-off run: setup {overall[0]:+.1f} ps, hold {overall[1]:+.1f} ps (worst of all).")
    lines.append("  The hand-off and sign-off figures leave out paths that end at outputs, and the flow's")
    lines.append("  takes them. Sign-off extracts the parasitics itself.")
    lines.append("")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"handoff check: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"handoff_check: cannot read the results: {error!r}", file=sys.stderr)
        sys.exit(1)
