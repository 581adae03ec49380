#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.setrecursionlimit(200000)


class Refused(Exception):
    pass


# LIBERTY
# Only what the comparison needs: each cell's pins, their direction and function, and whether the
# cell holds state or is a clock pin's destination.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                own = strip_groups(pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "",
                    "function": function.group(1) if function else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*true", own)),
                }
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def truth_table(function, inputs):
    # Liberty's ! * + ^ as Python's bitwise operators on truth-table masks.
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for position, name in enumerate(inputs):
        mask = 0
        for row in range(rows):
            if row >> position & 1:
                mask |= 1 << row
        masks[name] = mask
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"unread function {function!r}")
    return eval(expression, {"__builtins__": {}}, masks) & full


# NETLISTS
def tcl_list(text):
    items = []
    depth = 0
    current = ""
    started = False
    for char in text.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current or started:
                items.append(current)
            current = ""
            started = False
        else:
            current += char
    if current or started:
        items.append(current)
    return items


class Netlist:
    def __init__(self, dump, library):
        self.cells = {}
        self.ports = {}
        for line in open(dump):
            items = tcl_list(line)
            if items[0] == "port":
                self.ports[items[1]] = items[2]
                continue
            _, name, master, pins = items
            flat = tcl_list(pins)
            self.cells[name] = (master, [(flat[i], flat[i + 1], flat[i + 2]) for i in range(0, len(flat), 3)])
        self.library = library
        self.kinds = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, direction, net in pins:
                if not net:
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise Refused(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("", port))

    def master(self, name):
        return self.cells[name][0]

    def kind(self, name):
        master, pins = self.cells[name]
        if master not in self.kinds:
            cell = self.library.get(master)
            logic = cell is not None and not cell["sequential"] and all(
                pin in cell["pins"] and cell["pins"][pin]["function"] for pin, direction, _ in pins
                if direction == "output")
            self.kinds[master] = "logic" if logic else "state"
        return self.kinds[master]

    def pin_net(self, name, pin):
        for pin_name, _, net in self.cells[name][1]:
            if pin_name == pin:
                return net
        return ""


def register_name(name):
    # Synthesis appends the kind of the inferred register, which names its reset value.
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def cell_function(master):
    return re.sub(r"x(p)?\d+(p\d+)?$", "", master.split("_ASAP7")[0])


def is_buffer(master):
    return cell_function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


# COMPARISON
class Comparison:
    def __init__(self, old, new, library, added=()):
        self.old = old
        self.new = new
        self.library = library
        self.allowed = set(added)
        self.added = {}
        self.registers = self.match_registers()
        self.hashes = {id(old): {}, id(new): {}}
        self.leaf_words = {}

    def match_registers(self):
        pairs = {}
        for side, netlist in (("old", self.old), ("new", self.new)):
            for name in netlist.cells:
                if netlist.kind(name) == "state":
                    pairs.setdefault(register_name(name), {})[side] = name
        for key in sorted(self.allowed):
            if key in pairs and set(pairs[key]) == {"new"}:
                self.added[key] = pairs.pop(key)["new"]
        missing = sorted(self.allowed - set(self.added))
        if missing:
            raise Refused(f"the new registers {missing} are not in the patched netlist")
        added = sorted(key for key, pair in pairs.items() if "old" not in pair)
        removed = sorted(key for key, pair in pairs.items() if "new" not in pair)
        if added or removed:
            raise Refused(f"the change adds registers {added[:5]} and removes {removed[:5]}")
        for key, pair in pairs.items():
            if cell_function(self.old.master(pair["old"])) != cell_function(self.new.master(pair["new"])):
                raise Refused(f"register {key} changes its cell from {self.old.master(pair['old'])} "
                              f"to {self.new.master(pair['new'])}")
        if self.old.ports != self.new.ports:
            raise Refused("the ports differ")
        return pairs

    def leaf(self, netlist, net):
        # A start point, named alike in both netlists, or None for a logic gate's output.
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if netlist.kind(name) == "state":
                return f"state:{register_name(name)}/{pin}"
            return None
        if net in netlist.ports:
            return f"port:{net}"
        return f"undriven:{net}"

    def hash(self, netlist, net):
        # Structure up to the start points, with drive strength, threshold voltage and buffers left out.
        table = self.hashes[id(netlist)]
        if net in table:
            return table[net]
        leaf = self.leaf(netlist, net)
        if leaf is not None:
            result = leaf
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            inputs = tuple((pin_name, self.hash(netlist, pin_net)) for pin_name, direction, pin_net in pins
                           if direction == "input")
            if is_buffer(master):
                result = inputs[0][1]
            else:
                result = hash((cell_function(master), pin, inputs))
        table[net] = result
        return result

    def endpoints(self, netlist, side):
        points = {}
        for key, pair in self.registers.items():
            name = pair[side]
            master, pins = netlist.cells[name]
            for pin, direction, net in pins:
                if direction == "input":
                    points[f"{key}/{pin}"] = (name, pin, net)
        for port, direction in netlist.ports.items():
            if direction == "output":
                points[f"port:{port}"] = ("", port, port)
        return points

    def clock_pins(self, netlist, name):
        cell = self.library.get(netlist.master(name))
        if cell is None:
            return set()
        return {pin for pin, info in cell["pins"].items() if info["clock"]}

    def check_clocks(self, changed):
        # A clock pin is compared by the whole structure that drives it, clock gates included.
        for key, pair in self.registers.items():
            for pin in self.clock_pins(self.new, pair["new"]):
                old_net = self.old.pin_net(pair["old"], pin)
                new_net = self.new.pin_net(pair["new"], pin)
                if self.clock_source(self.old, old_net) != self.clock_source(self.new, new_net):
                    raise Refused(f"the change touches the clock of {key}/{pin}")
        for point in changed:
            key, _, pin = point.rpartition("/")
            if key in self.registers and pin in self.clock_pins(self.new, self.registers[key]["new"]):
                raise Refused(f"the change touches the clock pin {point}")

    def clock_source(self, netlist, net):
        path = []
        while net in netlist.driver:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if netlist.kind(name) == "state":
                path.append(register_name(name))
                clocks = self.clock_pins(netlist, name)
                net = next((pin_net for pin_name, _, pin_net in pins if pin_name in clocks), "")
                continue
            if not is_buffer(master) and cell_function(master) != "INV":
                return tuple(path) + (f"logic:{cell_function(master)}",)
            path.append(cell_function(master))
            net = next(pin_net for pin_name, direction, pin_net in pins if direction == "input")
        return tuple(path) + (net,)


# MITER
# Both netlists go into one combinational network whose start points are shared and whose outputs
# are the XOR of each end point in the two designs. A reduced output of constant 0 is proved equal.
def cone_cells(netlist, comparison, net, found):
    stack = [net]
    while stack:
        net = stack.pop()
        if not net or comparison.leaf(netlist, net) is not None:
            continue
        name, _ = netlist.driver[net]
        if name in found:
            continue
        found.add(name)
        stack.extend(pin_net for _, direction, pin_net in netlist.cells[name][1] if direction == "input")
    return found


def write_miter(comparison, path, pairs=None):
    names = {}
    if pairs is None:
        old_points = comparison.endpoints(comparison.old, "old")
        new_points = comparison.endpoints(comparison.new, "new")
        pairs = [(point, old_points[point][2], new_points[point][2]) for point in sorted(new_points)]
        chosen = None
    else:
        chosen = {"o": set(), "n": set()}
        for _, old_net, new_net in pairs:
            cone_cells(comparison.old, comparison, old_net, chosen["o"])
            cone_cells(comparison.new, comparison, new_net, chosen["n"])

    def signal(key):
        if key not in names:
            names[key] = f"s{len(names)}"
        return names[key]

    lines = []
    covers = {}
    for tag, netlist in (("o", comparison.old), ("n", comparison.new)):
        for name, (master, pins) in netlist.cells.items():
            if netlist.kind(name) != "logic" or (chosen is not None and name not in chosen[tag]):
                continue
            cell = comparison.library[master]
            inputs = [pin for pin, direction, _ in pins if direction == "input"]
            nets = {pin: net for pin, _, net in pins}
            for pin, direction, net in pins:
                if direction != "output" or not net:
                    continue
                function = cell["pins"][pin]["function"]
                key = (master, pin)
                if key not in covers:
                    table = truth_table(function, inputs)
                    if inputs:
                        covers[key] = [format(row, f"0{len(inputs)}b")[::-1] + " 1" for row in range(1 << len(inputs))
                                       if table >> row & 1]
                    else:
                        covers[key] = ["1"] if table else []
                operands = [net_signal(comparison, netlist, tag, nets[pin_name], signal) for pin_name in inputs]
                lines.append(".names " + " ".join(operands + [signal((tag, net))]))
                lines.extend(covers[key])
    outputs = []
    for point, old_net, new_net in pairs:
        output = f"e{len(outputs)}"
        outputs.append(point)
        lines.append(f".names {net_signal(comparison, comparison.old, 'o', old_net, signal)} "
                     f"{net_signal(comparison, comparison.new, 'n', new_net, signal)} {output}")
        lines.extend(["10 1", "01 1"])
    inputs = sorted({value for key, value in names.items() if key[0] == "leaf"}, key=lambda name: int(name[1:]))
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(inputs) + "\n")
        handle.write(".outputs " + " ".join(f"e{index}" for index in range(len(outputs))) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return outputs


def net_signal(comparison, netlist, tag, net, signal):
    if not net:
        return signal(("leaf", "open"))
    leaf = comparison.leaf(netlist, net)
    if leaf is not None:
        return signal(("leaf", leaf))
    return signal((tag, net))


def prove(miter, work, conflicts):
    aiger = os.path.join(work, "reduced.aig")
    command = ["yosys-abc", "-c", f"read_blif {miter}; strash; dc2; fraig -C {conflicts}; write_aiger -s {aiger}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or not os.path.exists(aiger):
        raise RuntimeError(f"the equivalence run failed: {result.stdout[-500:]} {result.stderr[-500:]}")
    data = open(aiger, "rb").read()
    header, rest = data.split(b"\n", 1)
    fields = header.split()
    if fields[0] != b"aig":
        raise RuntimeError(f"unread reduced network header {header!r}")
    latches, outputs = int(fields[3]), int(fields[4])
    lines = rest.split(b"\n", latches + outputs)
    literals = [int(line) for line in lines[latches:latches + outputs]]
    symbols = {}
    for match in re.finditer(rb"\no(\d+) (e\d+)(?=\n)", b"\n" + data[-(outputs * 16 + 4096):]):
        symbols[int(match.group(1))] = int(match.group(2)[1:])
    if len(symbols) != outputs:
        raise RuntimeError(f"read {len(symbols)} output names of {outputs}")
    return {symbols[position]: (position, literal) for position, literal in enumerate(literals)}


def equal_nets(comparison, work, old_net, new_net, conflicts):
    miter = os.path.join(work, "pair.blif")
    write_miter(comparison, miter, [("pair", old_net, new_net)])
    command = ["yosys-abc", "-c", f"read_blif {miter}; strash; sat -C {conflicts}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return "UNSATISFIABLE" in result.stdout


def signatures(comparison, netlist, words, seed):
    # Random words on the start points, alike in both netlists, give each net a signature. Nets of
    # equal signature are only candidates, which a proof settles.
    import random
    generator = random.Random(seed)
    full = (1 << words) - 1
    values = {}
    compiled = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = comparison.leaf(netlist, current) if current else "open"
            if leaf is not None:
                values[current] = leaf_word(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = [(pin_name, pin_net) for pin_name, direction, pin_net in pins if direction == "input"]
            missing = [pin_net for _, pin_net in inputs if pin_net not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                function = comparison.library[master]["pins"][pin]["function"]
                compiled[key] = compile(function.replace("!", "~").replace("*", "&").replace("+", "|"),
                                        "function", "eval")
            operands = {pin_name: values[pin_net] for pin_name, pin_net in inputs}
            values[current] = eval(compiled[key], {"__builtins__": {}}, operands) & full
            stack.pop()
        return values[net]

    def leaf_word(leaf):
        if leaf not in comparison.leaf_words:
            comparison.leaf_words[leaf] = generator.getrandbits(words)
        return comparison.leaf_words[leaf]

    for net in netlist.driver:
        value(net)
    return values


def decide(work, open_outputs, conflicts):
    # Each output that the reduction left is solved alone: a solution is a real difference.
    verdicts = {}
    aiger = os.path.join(work, "reduced.aig")
    for index in open_outputs:
        command = ["yosys-abc", "-c", f"read_aiger {aiger}; cone -O {index}; strash; sat -C {conflicts}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        if "UNSATISFIABLE" in result.stdout:
            verdicts[index] = "equal"
        elif "SATISFIABLE" in result.stdout:
            verdicts[index] = "changed"
        else:
            verdicts[index] = "undecided"
    return verdicts


# PATCH
# The new cone of a changed end point is copied from the new netlist down to nets whose structure
# the old netlist has. Those are taken from the layout by the name of their driver.
class Patch:
    def __init__(self, comparison, layout, locations, prefix, work):
        self.comparison = comparison
        self.work = work
        self.layout = layout
        self.locations = locations
        self.prefix = prefix
        self.old_by_hash = {}
        for net, (name, pin) in comparison.old.driver.items():
            key = comparison.hash(comparison.old, net)
            if comparison.old.kind(name) == "logic" and not is_buffer(comparison.old.master(name)):
                self.old_by_hash.setdefault(key, net)
        self.cells = []
        self.nets = {}
        self.reused = {}
        self.proofs = 0
        self.copies = {}
        self.old_values = signatures(comparison, comparison.old, 256, 7)
        self.new_values = signatures(comparison, comparison.new, 256, 7)
        self.old_by_value = {}
        for net, (name, _) in comparison.old.driver.items():
            if comparison.old.kind(name) == "logic" and not is_buffer(comparison.old.master(name)):
                self.old_by_value.setdefault(self.old_values[net], []).append(net)

    def equal_old_net(self, net):
        candidates = self.old_by_value.get(self.new_values.get(net), [])
        for old_net in sorted(candidates, key=lambda candidate: self.comparison.old.driver[candidate][0])[:8]:
            self.proofs += 1
            if equal_nets(self.comparison, self.work, old_net, net, 100000):
                return old_net
        return None

    def layout_net(self, net, load_location):
        old = self.comparison.old
        if net in old.driver:
            name, pin = old.driver[net]
            if old.kind(name) == "state":
                name = self.comparison.registers[register_name(name)]["old"]
            if name not in self.layout.cells:
                return None
            root = self.layout.pin_net(name, pin)
        else:
            root = net
        return self.nearest_copy(root, load_location)

    def learn_copies(self, net):
        # The nets that the old cone of an end point read, by the net at the head of their buffer
        # chain. A new gate reading the same signal takes the same copy, with its hold padding.
        layout = self.layout
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net not in layout.driver:
                continue
            seen.add(net)
            root, depth = net, 0
            while root in layout.driver:
                driver = layout.driver[root][0]
                if layout.kind(driver) != "logic" or not is_buffer(layout.master(driver)):
                    break
                root = next(pin_net for _, direction, pin_net in layout.cells[driver][1] if direction == "input")
                depth += 1
            if depth:
                known = self.copies.get(root)
                if known is None or depth > known[1]:
                    self.copies[root] = (net, depth)
            name, _ = layout.driver[net]
            if layout.kind(name) == "logic":
                stack.extend(pin_net for _, direction, pin_net in layout.cells[name][1] if direction == "input")

    def nearest_copy(self, root, location):
        # A copy that the old cone read is taken first. Otherwise buffers that repair put on the net
        # are followed, and the copy nearest the load is taken.
        if root in self.copies:
            return self.copies[root][0]
        candidates = []
        stack = [root]
        while stack:
            net = stack.pop()
            candidates.append(net)
            for name, pin in self.layout.loads.get(net, []):
                if name and is_buffer(self.layout.master(name)) and not self.layout.master(name).startswith("HB"):
                    stack.extend(pin_net for pin_name, direction, pin_net in self.layout.cells[name][1]
                                 if direction == "output" and pin_net)
        if location is None:
            return root

        def distance(net):
            if net not in self.layout.driver:
                return math.inf
            driver = self.layout.driver[net][0]
            if driver not in self.locations:
                return math.inf
            x, y = self.locations[driver]
            return abs(x - location[0]) + abs(y - location[1])

        return min(candidates, key=lambda net: (distance(net), net != root))

    def build(self, net, location):
        comparison = self.comparison
        new = comparison.new
        if net in self.nets:
            return self.nets[net]
        leaf = comparison.leaf(new, net)
        if leaf is not None:
            if leaf.startswith("undriven"):
                raise Refused(f"the new netlist leaves {net} undriven")
            if leaf.startswith("port"):
                result = self.nearest_copy(net, location)
            else:
                name, pin = new.driver[net]
                old_name = comparison.registers[register_name(name)]["old"]
                result = self.nearest_copy(self.layout.pin_net(old_name, pin), location)
            self.nets[net] = result
            return result
        key = comparison.hash(new, net)
        old_net = self.old_by_hash.get(key) or self.equal_old_net(net)
        if old_net is not None:
            result = self.layout_net(old_net, location)
            if result is not None:
                self.reused[net] = result
                self.nets[net] = result
                return result
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if is_buffer(master):
            source = next(pin_net for pin_name, direction, pin_net in pins if direction == "input")
            result = self.build(source, location)
            self.nets[net] = result
            return result
        connections = {}
        for pin_name, direction, pin_net in pins:
            if direction == "input":
                connections[pin_name] = self.build(pin_net, location)
        number = len(self.cells)
        output = f"{self.prefix}_net{number}"
        self.nets[net] = output
        for pin_name, direction, pin_net in pins:
            if direction == "output":
                connections[pin_name] = output if pin_name == pin else ""
        self.cells.append({"name": f"{self.prefix}_cell{number}", "master": master, "from": name,
                           "pins": connections, "location": location})
        return output


def chain_head(layout, name, pin):
    # Hold and repair buffers in front of an end point stay, and the new cone drives the first one,
    # so that the padding that the path was given is kept.
    net = layout.pin_net(name, pin)
    while net in layout.driver and len(layout.loads[net]) == 1:
        driver, _ = layout.driver[net]
        if layout.kind(driver) != "logic" or not is_buffer(layout.master(driver)):
            break
        name, pin = driver, next(pin_name for pin_name, direction, _ in layout.cells[driver][1] if direction == "input")
        net = layout.pin_net(name, pin)
    return name, pin, net


def dead_cells(layout, rewired, new_cells):
    # Logic whose every load is gone once the end points are moved to their new cones.
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for name, pin, old_net in rewired:
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (name, pin)]
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if net:
                loads.setdefault(net, []).append((cell["name"], pin))
    dead = []
    queue = [old_net for _, _, old_net in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in layout.ports or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        if name in dead or layout.kind(name) != "logic":
            continue
        master, pins = layout.cells[name]
        if any(loads.get(pin_net) for pin_name, direction, pin_net in pins if direction == "output" and pin_net):
            continue
        dead.append(name)
        for pin_name, direction, pin_net in pins:
            if direction == "input" and pin_net:
                loads[pin_net] = [load for load in loads.get(pin_net, []) if load[0] != name]
                queue.append(pin_net)
    return dead


def read_locations(def_path, names):
    locations = {}
    scale = 1000
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if names is None or name in names:
                        locations[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return locations


def dump(netlist, out, log):
    environment = dict(os.environ, DUMP_NETLIST=netlist, DUMP_TOP="pme", DUMP_OUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_dump.tcl")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or re.search(r"^Error", text, re.M) or not os.path.exists(out):
        raise RuntimeError(f"reading {netlist} failed, see {log}")


def tcl_word(value):
    if value == "":
        return "{}"
    if re.fullmatch(r"[\w.\[\]$/:-]+", value) and "[" not in value and "$" not in value:
        return value
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--layout", help="netlist of the frozen final database, for the patch")
    parser.add_argument("--def", dest="def_path", help="DEF of the frozen final database, for the patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--conflicts", type=int, default=100000)
    parser.add_argument("--added", nargs="*", default=[], help="registers that the patch adds")
    parser.add_argument("--difference-only", action="store_true",
                        help="name the changed end points and stop, for a stage that builds its own cones")
    parser.add_argument("--plan", help="Tcl file of the edits for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = read_liberty(args.liberty)
    if not args.difference_only and not (args.plan and args.layout and args.def_path):
        parser.error("--plan, --layout and --def are required unless --difference-only is given")
    sources = [("old", args.old), ("new", args.new)] + ([] if args.difference_only else [("layout", args.layout)])
    dumps = {key: os.path.join(args.work, f"{key}.cells") for key, _ in sources}
    with ThreadPoolExecutor(3) as pool:
        jobs = [pool.submit(dump, path, dumps[key], os.path.join(args.work, f"{key}.log"))
                for key, path in sources]
        for job in jobs:
            job.result()
    old = Netlist(dumps["old"], library)
    new = Netlist(dumps["new"], library)
    layout = None if args.difference_only else Netlist(dumps["layout"], library)
    report = []

    try:
        comparison = Comparison(old, new, library, args.added)
        renamed = sorted((pair["old"], pair["new"]) for pair in comparison.registers.values()
                         if pair["old"] != pair["new"])

        # DIFFERENCE
        miter = os.path.join(args.work, "miter.blif")
        points = write_miter(comparison, miter)
        literals = prove(miter, args.work, args.conflicts)
        if sorted(literals) != list(range(len(points))):
            raise RuntimeError("the reduced network lost outputs")
        open_outputs = {position: index for index, (position, literal) in literals.items() if literal != 0}
        verdicts = decide(args.work, sorted(open_outputs), args.conflicts)
        changed = sorted(points[open_outputs[position]] for position, verdict in verdicts.items() if verdict == "changed")
        undecided = sorted(points[open_outputs[position]] for position, verdict in verdicts.items()
                           if verdict == "undecided")
        if undecided:
            raise RuntimeError(f"no verdict on {', '.join(undecided)}; raise --conflicts")
        comparison.check_clocks(changed)
        old_points = comparison.endpoints(old, "old")
        new_points = comparison.endpoints(new, "new")
    except Refused as refusal:
        Path(args.report).write_text(f"REFUSED: {refusal}\n")
        print(f"eco_diff: refused: {refusal}", file=sys.stderr)
        sys.exit(1)

    if args.difference_only:
        report.append(f"end points compared: {len(points)}")
        report.append(f"end points proved equal: {len(points) - len(changed)}")
        report.append(f"end points whose next state changed (shown by a solution): {len(changed)}")
        report.extend(f"  {point}" for point in changed)
        report.append(f"registers added: {len(comparison.added)}")
        for key, name in sorted(comparison.added.items()):
            cone = set()
            for pin, direction, net in new.cells[name][1]:
                if direction == "input" and pin not in comparison.clock_pins(new, name):
                    cone_cells(new, comparison, net, cone)
            clock = next((net for pin, _, net in new.cells[name][1] if pin in comparison.clock_pins(new, name)), "")
            report.append(f"  {key} ({new.master(name)}, clock {' '.join(comparison.clock_source(new, clock))}, "
                          f"next state from {len(cone)} cells)")
        Path(args.report).write_text("\n".join(report) + "\n")
        print("\n".join(report))
        return

    # CONES
    locations = read_locations(args.def_path, None)
    patch = Patch(comparison, layout, locations, args.prefix, args.work)
    rewired = []
    for point in changed:
        key, _, pin = point.rpartition("/")
        if point.startswith("port:"):
            raise SystemExit(f"eco_diff: output port {point} changes, which this stage does not patch")
        old_name = comparison.registers[key]["old"]
        new_net = new_points[point][2]
        location = locations.get(old_name)
        patch.learn_copies(layout.pin_net(old_name, pin))
        net = patch.build(new_net, location)
        rewired.append(chain_head(layout, old_name, pin) + (net,))
    removed = dead_cells(layout, [(name, pin, old_net) for name, pin, old_net, _ in rewired], patch.cells)

    # PLAN
    with open(args.plan, "w") as handle:
        handle.write("# Generated by scripts/eco_diff.py from the frozen and the patched synthesized netlists.\n")
        handle.write("set eco_remove {\n" + "".join(f"  {tcl_word(name)}\n" for name in removed) + "}\n")
        handle.write("set eco_add {\n")
        for cell in patch.cells:
            x, y = cell["location"] if cell["location"] else (0, 0)
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in cell["pins"].items())
            handle.write(f"  {{{cell['name']} {cell['master']} {x:.3f} {y:.3f} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewire {\n")
        for name, pin, old_net, net in rewired:
            handle.write(f"  {{{tcl_word(name)} {pin} {tcl_word(old_net)} {tcl_word(net)}}}\n")
        handle.write("}\n")

    # REPORT
    report.append(f"end points compared: {len(points)}")
    report.append(f"end points proved equal: {len(points) - len(changed)}")
    report.append(f"end points whose next state changed (shown by a solution): {len(changed)}")
    report.extend(f"  {point}" for point in changed)
    report.append(f"registers renamed by synthesis (their reset value is in the name; the layout keeps "
                  f"the frozen name): {len(renamed)}")
    report.extend(f"  {old_name} -> {new_name}" for old_name, new_name in renamed)
    report.append(f"cells to add: {len(patch.cells)}")
    for cell in patch.cells:
        pins = ", ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
        report.append(f"  {cell['name']} {cell['master']} (as {cell['from']}): {pins}")
    report.append(f"nets taken over from the layout: {len(set(patch.reused.values()))} "
                  f"(by structure, or by {patch.proofs} proofs of equal function)")
    report.append(f"cells to remove: {len(removed)}")
    report.extend(f"  {name} {layout.master(name)}" for name in removed)
    report.append(f"end points to rewire: {len(rewired)}")
    report.extend(f"  {name}/{pin}: {old_net} -> {net}" for name, pin, old_net, net in rewired)
    touched = set()
    for cell in patch.cells:
        touched.update(net for net in cell["pins"].values() if net)
    for name, pin, old_net, net in rewired:
        touched.update([old_net, net])
    for name in removed:
        touched.update(net for _, _, net in layout.cells[name][1] if net)
    report.append(f"nets touched: {len(touched)}")
    report.extend(f"  {net}" for net in sorted(touched))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
