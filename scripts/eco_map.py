#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import Netlist, read_liberty, read_locations, register_name, dump  # noqa: E402

WORDS = 4096
FULL = (1 << WORDS) - 1


class Stop(Exception):
    pass


# STIMULUS
# Random words on every start point, with the ring frame drawn from values that decode: an address
# of 0 to 7 most of the time, hop 0 half the time, and command words of 1 and 2 often, so that
# decoded terms take both values in many vectors.
class Stimulus:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.words = {}
        self.frame = self.draw_frame()

    def draw_frame(self):
        generator = self.generator
        bits = [0] * 48
        valid = 0
        test_mode = 0
        for vector in range(WORDS):
            op = generator.randrange(4)
            hop = 0 if generator.random() < 0.5 else generator.randrange(64)
            address = generator.randrange(8) if generator.random() < 0.85 else generator.randrange(256)
            choice = generator.random()
            if choice < 0.25:
                data = 1
            elif choice < 0.5:
                data = 2
            elif choice < 0.75:
                data = generator.randrange(16)
            else:
                data = generator.getrandbits(32)
            frame = op << 46 | hop << 40 | address << 32 | data
            for bit in range(48):
                if frame >> bit & 1:
                    bits[bit] |= 1 << vector
            if generator.random() < 0.8:
                valid |= 1 << vector
            if generator.random() < 0.1:
                test_mode |= 1 << vector
        words = {f"port:ring_in_data[{bit}]": bits[bit] for bit in range(48)}
        words["port:ring_in_valid"] = valid
        words["port:test_mode"] = test_mode
        words["port:scan_en"] = 0
        return words

    def word(self, leaf):
        if leaf not in self.words:
            self.words[leaf] = self.frame.get(leaf, self.generator.getrandbits(WORDS))
        return self.words[leaf]


# SIMULATION
# Every net of a netlist gets its word, start points from the stimulus. A register reads through
# its QN, as every flop in the block has only that output, and renamed registers (the spare flop
# that carries a new register) read by the name that the map gives.
class Simulation:
    def __init__(self, netlist, library, stimulus, renames=None):
        self.netlist = netlist
        self.library = library
        self.stimulus = stimulus
        self.renames = renames or {}
        self.values = {}
        self.compiled = {}

    def leaf(self, net):
        netlist = self.netlist
        if not net:
            return "open"
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if netlist.kind(name) == "state":
                name = self.renames.get(name, name)
                return f"state:{register_name(name)}/{pin}"
            return None
        if net in netlist.ports:
            return f"port:{net}"
        return f"undriven:{net}"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = 0 if leaf == "open" else self.stimulus.word(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [(pin_name, pin_net) for pin_name, direction, pin_net in pins if direction == "input"]
            missing = [pin_net for _, pin_net in inputs if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                function = self.library[master]["pins"][pin]["function"]
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[key] = compile(text, "function", "eval")
            operands = {pin_name: self.values[pin_net] for pin_name, pin_net in inputs}
            self.values[current] = eval(self.compiled[key], {"__builtins__": {}}, operands) & FULL
            stack.pop()
        return self.values[net]

    def run(self):
        for net in self.netlist.driver:
            self.value(net)
        return self.values


# FUNCTIONS
# The terms of the change, written from the RTL's names: ports, and registers by their output.
class Functions:
    def __init__(self, stimulus):
        self.stimulus = stimulus

    def port(self, name):
        return self.stimulus.word(f"port:{name}")

    def register(self, name):
        return ~self.stimulus.word(f"state:{name}/QN") & FULL

    def field(self, low, width):
        return [self.port(f"ring_in_data[{low + bit}]") for bit in range(width)]

    def equals(self, bits, value):
        result = FULL
        for bit, word in enumerate(bits):
            result &= word if value >> bit & 1 else ~word & FULL
        return result

    def ring_reset(self):
        test_mode = self.port("test_mode")
        bypass = test_mode & ~self.port("rst_ring_n")
        return (bypass | (~test_mode & self.register("u_ring_reset.rst_q"))) & FULL

    def terms(self):
        op = self.field(46, 2)
        hop = self.field(40, 6)
        address = self.field(32, 8)
        data = self.field(0, 32)
        access = self.port("ring_in_valid") & ~self.ring_reset() & (self.equals(op, 1) | self.equals(op, 2))
        addressed = access & self.equals(hop, 0)
        write = addressed & self.equals(op, 2)
        read = addressed & self.equals(op, 1)
        known = self.equals(data, 1) | self.equals(data, 2)
        command = [self.register("u_regs.command[0]"), self.register("u_regs.command[1]")]
        free = self.equals(command, 0) & self.register("u_regs.u_ready_sync.q")
        terms = {
            "ring reset": self.ring_reset(),
            "register write": write,
            "register read": read,
            "command write answered busy": write & self.equals(address, 2) & known & ~free & FULL,
            "command write known": write & self.equals(address, 2) & known,
            "command free": free,
            "status write": write & self.equals(address, 3),
            "status address": self.equals(address, 3),
            "command address": self.equals(address, 2),
            "write data bit 3": data[3],
            "status write clearing bit 3": write & self.equals(address, 3) & data[3],
            "ID read": read & self.equals(address, 0),
            "ID address": self.equals(address, 0),
            "STATUS read": read & self.equals(address, 3),
            "known command": known,
            "command idle": self.equals(command, 0),
            "ready": self.register("u_regs.u_ready_sync.q"),
            "command address known": self.equals(address, 2) & known,
            "command write": write & self.equals(address, 2),
            "command accepted": write & self.equals(address, 2) & known & free,
            "busy answer": self.equals(address, 2) & known & ~free & FULL,
            "busy answer to a write": write & self.equals(address, 2) & known & ~free & FULL,
            "address 2 known busy any": self.equals(address, 2) & known & ~free & FULL,
            "not free and known": known & ~free & FULL,
            "write known": write & known,
            "drop_valid": self.register("u_capture.drop_valid"),
            "NOT_READY flag": self.register("u_capture.drop_flags[2]"),
        }
        return terms


def find_nets(values, target):
    same = [net for net, word in values.items() if word == target]
    inverted_target = ~target & FULL
    inverted = [net for net, word in values.items() if word == inverted_target]
    return same, inverted


def explore(args, library, layout):
    stimulus = Stimulus(args.seed)
    values = Simulation(layout, library, stimulus).run()
    terms = Functions(stimulus).terms()
    locations = read_locations(args.def_path, None)
    for name, target in terms.items():
        same, inverted = find_nets(values, target)
        print(f"{name}: ones in {bin(target).count('1')} of {WORDS} vectors")
        for polarity, nets in (("true", same), ("inverted", inverted)):
            for net in nets[:12]:
                driver = layout.driver.get(net, ("", ""))
                print(f"  {polarity} {net} from {driver[0] or 'a port'} at {locations.get(driver[0], '-')}")


# SPARE CELLS
def read_spares(path):
    spares = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        group, name, cell, x, y, orientation = line.split("\t")[:6]
        spares.append({"group": int(group), "name": name, "cell": cell, "x": float(x), "y": float(y)})
    if not spares:
        raise Stop(f"{path} lists no spare cells")
    return spares


def function_of(cell):
    return re.sub(r"x\d+(f|p\d+)?$", "", cell.split("_ASAP7")[0])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CHANGE
# Each gate names the spare function that builds it, the source of each input, and where its
# output goes: to other gates of the change, or to the loads that it takes over. A source is a
# term of the change (found by its function), another gate, or a pin of a named register. Inputs
# that a gate does not name stay on its group's tie-low net.
def term(name, polarity=True):
    return ("term", name, polarity)


def gate(name):
    return ("gate", name)


def register_pin(register, pin):
    return ("register", register, pin)



CHANGE = [
    # DROPS leaves out NOT_READY drops. The counter's copy of drop_valid moves behind a NOR2 of
    # the inverted flag and NOT_READY, which a buffer carries from the capture unit.
    {"name": "not_ready_repeater", "cell": "BUF", "near": "source",
     "inputs": {"A": term("NOT_READY flag")}},
    {"name": "drops_increment", "cell": "NOR2", "near": "loads",
     "inputs": {"A": term("drop_valid", False), "B": gate("not_ready_repeater")},
     "takes": ("counter loads", "drop_valid", "u_result.drops")},

    # The rejected flag. A busy answer is a known command written to CMD while it is not free,
    # and the clear is a status write with data bit 3, whose port-fed bit passes a buffer for hold.
    # An AO22 or AOI22 whose B inputs stay on the tie-low net serves as an AND2 or a NAND2, which
    # leaves the two groups near the register file enough NAND2s.
    {"name": "rejected", "cell": "SDFH", "near": "loads",
     "inputs": {"D": gate("rejected_next")}, "clock_of": "u_regs.aborted",
     "takes": ("flop", None, None)},
    {"name": "command_write_known", "cell": "AO22", "near": "loads",
     "inputs": {"A1": term("register write"), "A2": term("command address known")}},
    {"name": "command_busy", "cell": "AOI22", "near": "loads",
     "inputs": {"A1": term("command idle"), "A2": term("ready")}},
    {"name": "rejected_set_n", "cell": "NAND2", "near": "loads",
     "inputs": {"A": gate("command_write_known"), "B": gate("command_busy")}},
    {"name": "status_write_n", "cell": "NAND2", "near": "loads",
     "inputs": {"A": term("register write"), "B": term("status address")}},
    {"name": "write_data_3_hold", "cell": "BUF", "near": "loads",
     "inputs": {"A": term("write data bit 3", False)}},
    {"name": "rejected_clear", "cell": "NOR2", "near": "loads",
     "inputs": {"A": gate("status_write_n"), "B": gate("write_data_3_hold")}},
    {"name": "rejected_hold", "cell": "OAI22", "near": "loads",
     "inputs": {"A1": gate("rejected"), "A2": gate("rejected_clear"),
                "B1": gate("rejected_set_n"), "B2": gate("rejected_set_n")}},
    {"name": "rejected_hold_n", "cell": "INV", "near": "loads",
     "inputs": {"A": gate("rejected_hold")}},
    {"name": "rejected_next", "cell": "NOR2", "near": "loads",
     "inputs": {"A": term("ring reset"), "B": gate("rejected_hold_n")}},

    # STATUS bit 3 and ID bit 0 join the node register's next frame.
    {"name": "status_read_n", "cell": "NAND2", "near": "loads",
     "inputs": {"A": term("register read"), "B": term("status address")}},
    {"name": "frame_bit_3_n", "cell": "INV", "near": "loads",
     "inputs": {"A": register_pin("u_ring.ring_out_data[3]", "D")}},
    {"name": "frame_bit_3", "cell": "OAI22", "near": "loads",
     "inputs": {"A1": gate("status_read_n"), "A2": gate("rejected"),
                "B1": gate("frame_bit_3_n"), "B2": gate("frame_bit_3_n")},
     "takes": ("register D", "u_ring.ring_out_data[3]", None)},
    {"name": "frame_bit_0_n", "cell": "INV", "near": "loads",
     "inputs": {"A": register_pin("u_ring.ring_out_data[0]", "D")}},
    {"name": "frame_bit_0", "cell": "NAND2", "near": "loads",
     "inputs": {"A": gate("frame_bit_0_n"), "B": term("ID read", False)},
     "takes": ("register D", "u_ring.ring_out_data[0]", None)},

    # The new sink slows the leaf of aborted by a few picoseconds. In the first layout of the edit
    # sign-off then read 7.2 ps of hold at FF on command[0]'s port-fed path, under the flow's floor
    # of 8 ps, so a spare buffer stands ahead of its D pin.
    {"name": "command_0_hold", "cell": "BUF", "near": "loads",
     "inputs": {"A": register_pin("u_regs.command[0]", "D")},
     "takes": ("register D", "u_regs.command[0]", None)},
]


# MAPPING
class Mapping:
    def __init__(self, layout, library, locations, spares, values, terms, reach, report):
        self.layout = layout
        self.reach_um = reach
        self.library = library
        self.locations = locations
        self.free = {spare["name"]: spare for spare in spares}
        self.values = values
        self.terms = terms
        self.report = report
        self.cells = {}
        self.nets = {}
        self.connections = []
        self.moves = []

    def where(self, instance):
        if instance in self.cells:
            spare = self.cells[instance]
            return spare["x"], spare["y"]
        if instance not in self.locations:
            raise Stop(f"{instance} has no place in the layout")
        return self.locations[instance]

    # Nets by function, the nearest driver to the gate first.
    def term_net(self, name, polarity, near):
        same, inverted = find_nets(self.values, self.terms[name])
        nets = [net for net in (same if polarity else inverted) if net in self.layout.driver]
        if not nets:
            raise Stop(f"no net carries {'' if polarity else 'the inverse of '}{name}")
        nets.sort(key=lambda net: (distance(self.where(self.layout.driver[net][0]), near), net))
        return nets[0]

    def pick(self, change, near):
        wanted = change["cell"]
        candidates = [spare for spare in self.free.values() if function_of(spare["cell"]) == wanted]
        candidates.sort(key=lambda spare: (distance((spare["x"], spare["y"]), near), spare["name"]))
        if not candidates or distance((candidates[0]["x"], candidates[0]["y"]), near) > self.reach_um:
            found = f", the nearest {distance((candidates[0]['x'], candidates[0]['y']), near):.1f} um away" \
                if candidates else ""
            raise Stop(f"no free {wanted} within {self.reach_um:g} um of ({near[0]:.1f}, {near[1]:.1f}) for "
                       f"{change['name']}{found}")
        spare = candidates[0]
        del self.free[spare["name"]]
        return spare

    def counter_loads(self, function, prefix):
        # Loads of the nets that carry the function, whose logic reaches only the named registers.
        same, _ = find_nets(self.values, self.terms[function])
        loads = []
        for net in same:
            for name, pin in self.layout.loads.get(net, []):
                reached = self.reach(name)
                if reached and all(register.startswith(prefix) for register in reached):
                    loads.append((name, pin, net))
        if not loads:
            raise Stop(f"no load of {function} feeds {prefix} alone")
        return loads

    def reach(self, name, depth=80):
        found = set()
        stack = [(name, 0)]
        seen = set()
        while stack:
            current, level = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.layout.kind(current) == "state":
                found.add(register_name(current))
                continue
            if level > depth:
                found.add("(deep)")
                continue
            for pin, direction, net in self.layout.cells[current][1]:
                if direction == "output" and net:
                    for load, _ in self.layout.loads.get(net, []):
                        if load:
                            stack.append((load, level + 1))
                        else:
                            found.add(f"port:{net}")
        return found

    def register_instance(self, register):
        names = [name for name in self.layout.cells if register_name(name) == register]
        if len(names) != 1:
            raise Stop(f"register {register} matches {len(names)} instances")
        return names[0]

    # Clock of the new flop: the leaf of a named register, with no clock gate up to the port.
    def ungated_leaf(self, register):
        instance = self.register_instance(register)
        net = self.layout.pin_net(instance, "CLK")
        leaf = net
        path = []
        while net in self.layout.driver:
            name, pin = self.layout.driver[net]
            function = function_of(self.layout.master(name))
            if function not in ("BUF", "INV", "CKINVDC", "CKBUF"):
                raise Stop(f"the clock of {register} passes {name} ({self.layout.master(name)}), "
                           f"so a new sink there would be gated")
            path.append(f"{name} ({self.layout.master(name)})")
            net = next(pin_net for pin_name, direction, pin_net in self.layout.cells[name][1] if direction == "input")
        if net not in self.layout.ports:
            raise Stop(f"the clock of {register} does not start at a port")
        self.report.append(f"clock of the new flop: leaf {leaf} of {register}, driven by {path[0]}, "
                           f"{len(path)} buffers from port {net}, no clock gate")
        return instance, leaf

    def build(self):
        gates = {change["name"]: change for change in CHANGE}
        consumers = {name: [] for name in gates}
        for change in CHANGE:
            for source in change["inputs"].values():
                if source[0] == "gate":
                    consumers[source[1]].append(change["name"])
        anchors = {}
        order = []
        loads = {}

        # LOADS AND ANCHORS
        for change in CHANGE:
            kind, subject, prefix = change.get("takes", (None, None, None))
            if kind == "counter loads":
                loads[change["name"]] = self.counter_loads(subject, prefix)
            elif kind == "register D":
                instance = self.register_instance(subject)
                loads[change["name"]] = [(instance, "D", self.layout.pin_net(instance, "D"))]
            elif kind == "flop":
                clock_register = change["clock_of"]
                instance, leaf = self.ungated_leaf(clock_register)
                self.flop_leaf = leaf
                self.flop_neighbour = instance
                anchors[change["name"]] = self.where(instance)
                loads[change["name"]] = []
                continue
            else:
                continue
            points = [self.where(name) for name, _, _ in loads[change["name"]]]
            anchors[change["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # PLACES
        # A gate is placed once all that it drives is placed. Its reach is counted from the loads
        # of the cone it belongs to, so that a chain of gates cannot wander off its register. A
        # repeater is placed at its source.
        placed = {}
        pending = [change["name"] for change in CHANGE]
        while pending:
            progress = False
            for name in list(pending):
                change = gates[name]
                if change["near"] == "source":
                    source = next(iter(change["inputs"].values()))
                    net = self.term_net(source[1], source[2], anchors.get(name, (0.0, 0.0)))
                    anchors[name] = self.where(self.layout.driver[net][0])
                elif name not in anchors:
                    if not all(consumer in placed for consumer in consumers[name]):
                        continue
                    points = [anchors[consumer] for consumer in consumers[name]]
                    anchors[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                spare = self.pick(change, anchors[name])
                self.cells[spare["name"]] = spare
                placed[name] = (spare["x"], spare["y"])
                change["spare"] = spare
                order.append(name)
                pending.remove(name)
                progress = True
            if not progress:
                raise Stop(f"the gates {pending} wait on each other")

        # CONNECTIONS
        for name in order:
            change = gates[name]
            spare = change["spare"]
            output = "QN" if change["cell"] == "SDFH" else "Y"
            self.nets[name] = f"eco2_{name}"
            self.connect(spare["name"], output, self.nets[name])
        for name in order:
            change = gates[name]
            spare = change["spare"]
            for pin, source in change["inputs"].items():
                self.connect(spare["name"], pin, self.source_net(source, placed[name]))
            for instance, pin, old_net in loads.get(name, []):
                self.moves.append((instance, pin, old_net, self.nets[name]))
        self.stitch(gates["rejected"]["spare"])

        self.report.append("gates of the change:")
        for name in order:
            change = gates[name]
            spare = change["spare"]
            self.report.append(f"  {name}: {spare['name']} ({spare['cell']}, group {spare['group']}) at "
                               f"({spare['x']:.2f}, {spare['y']:.2f}), {distance(placed[name], anchors[name]):.1f} um "
                               f"from its {'source' if change['near'] == 'source' else 'loads'}")
        return gates

    def source_net(self, source, near):
        if source[0] == "term":
            return self.term_net(source[1], source[2], near)
        if source[0] == "gate":
            return self.nets[source[1]]
        if source[0] == "register":
            return self.layout.pin_net(self.register_instance(source[1]), source[2])
        raise Stop(f"unknown source {source}")

    def connect(self, instance, pin, net):
        if instance in self.layout.cells:
            old = self.layout.pin_net(instance, pin)
        else:
            raise Stop(f"no instance {instance}")
        self.connections.append((instance, pin, old, net))

    # SCAN
    # The flop goes into its leaf's chain between two flops of that leaf that follow each other,
    # the pair nearest to it, with a spare buffer on each new hop for hold.
    def stitch(self, flop):
        leaf_sinks = [name for name, pin in self.layout.loads.get(self.flop_leaf, []) if pin == "CLK"]
        pairs = []
        for before in leaf_sinks:
            for after in leaf_sinks:
                if after != before and self.layout.pin_net(after, "SI") == self.layout.pin_net(before, "QN"):
                    pairs.append((distance(self.where(before), (flop["x"], flop["y"]))
                                  + distance((flop["x"], flop["y"]), self.where(after)), before, after))
        if not pairs:
            raise Stop(f"no two flops of leaf {self.flop_leaf} follow each other in a chain")
        _, before, after = min(pairs)
        hops = []
        for name, near in (("rejected_scan_in", self.where(before)), ("rejected_scan_out", self.where(after))):
            middle = ((near[0] + flop["x"]) / 2, (near[1] + flop["y"]) / 2)
            spare = self.pick({"name": name, "cell": "BUF"}, middle)
            self.cells[spare["name"]] = spare
            self.nets[name] = f"eco2_{name}"
            hops.append(spare)
        self.connect(hops[0]["name"], "A", self.layout.pin_net(before, "QN"))
        self.connect(hops[0]["name"], "Y", self.nets["rejected_scan_in"])
        self.connect(flop["name"], "SI", self.nets["rejected_scan_in"])
        self.connect(hops[1]["name"], "A", self.nets["rejected"])
        self.connect(hops[1]["name"], "Y", self.nets["rejected_scan_out"])
        self.moves.append((after, "SI", self.layout.pin_net(after, "SI"), self.nets["rejected_scan_out"]))
        self.connect(flop["name"], "SE", self.layout.pin_net(after, "SE"))
        self.connect(flop["name"], "CLK", self.flop_leaf)
        self.report.append(f"scan: {register_name(before)} -> {hops[0]['name']} -> {flop['name']} -> "
                           f"{hops[1]['name']} -> {register_name(after)}, scan enable {self.layout.pin_net(after, 'SE')}")
        self.scan = (before, after, hops)

    def unloaded(self):
        # Old nets whose every load moved: their drivers are left without a load.
        moved = defaultdict(set)
        for instance, pin, old_net, _ in self.moves:
            moved[old_net].add((instance, pin))
        result = []
        for net, pins in moved.items():
            remaining = [load for load in self.layout.loads.get(net, []) if load not in pins]
            gained = any(connection[3] == net for connection in self.connections)
            if not remaining and not gained and net in self.layout.driver:
                name, pin = self.layout.driver[net]
                result.append((name, pin, net))
        return result


# EDITED NETLIST
def edited(layout, connections, moves, unloaded):
    changes = {}
    for instance, pin, _, net in list(connections) + list(moves):
        changes[(instance, pin)] = net
    for instance, pin, _ in unloaded:
        changes[(instance, pin)] = ""
    copy = Netlist.__new__(Netlist)
    copy.library = layout.library
    copy.ports = dict(layout.ports)
    copy.kinds = {}
    copy.cells = {}
    for name, (master, pins) in layout.cells.items():
        copy.cells[name] = (master, [(pin, direction, changes.get((name, pin), net)) for pin, direction, net in pins])
    copy.driver = {}
    copy.loads = defaultdict(list)
    for name, (master, pins) in copy.cells.items():
        for pin, direction, net in pins:
            if not net:
                continue
            if direction == "output":
                if net in copy.driver:
                    raise Stop(f"the edit gives net {net} two drivers")
                copy.driver[net] = (name, pin)
            else:
                copy.loads[net].append((name, pin))
    for port, direction in copy.ports.items():
        if direction == "output":
            copy.loads[port].append(("", port))
    return copy


# PROOF
# End points of two netlists go into one miter, their start points joined by register name, the
# spare flop taking the name of the register that it carries.
class Pairing:
    def __init__(self, old, new, library, renames):
        self.old = old
        self.new = new
        self.library = library
        self.renames = renames

    def leaf(self, netlist, net):
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if netlist.kind(name) == "state":
                if netlist is self.new:
                    name = self.renames.get(name, name)
                return f"state:{register_name(name)}/{pin}"
            return None
        if net in netlist.ports:
            return f"port:{net}"
        return f"undriven:{net}"


def endpoints(netlist, renames):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.kind(name) != "state":
            continue
        key = register_name(renames.get(name, name))
        for pin, direction, net in pins:
            if direction == "input":
                points[f"{key}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port:{port}"] = port
    return points


def prove_pairs(pairing, pairs, work, label):
    import eco_diff
    miter = os.path.join(work, f"{label}.blif")
    outputs = eco_diff.write_miter(pairing, miter, pairs)
    literals = eco_diff.prove(miter, work, 100000)
    open_outputs = {position: index for index, (position, literal) in literals.items() if literal != 0}
    if not open_outputs:
        return {}
    aiger = os.path.join(work, f"{label}.aig")
    os.replace(os.path.join(work, "reduced.aig"), aiger)
    verdicts = {}
    for position in sorted(open_outputs):
        command = ["yosys-abc", "-c", f"read_aiger {aiger}; cone -O {position}; strash; sat -C 100000"]
        import subprocess
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        if "UNSATISFIABLE" in result.stdout:
            continue
        verdict = "changed" if "SATISFIABLE" in result.stdout else "undecided"
        verdicts[outputs[open_outputs[position]]] = verdict
    return verdicts


def read_difference(path):
    changed = []
    added = []
    section = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("end points whose next state changed"):
            section = changed
        elif line.startswith("registers added"):
            section = added
        elif line.startswith("  ") and section is not None:
            section.append(line.split()[0])
        else:
            section = None
    if not changed and not added:
        raise Stop(f"{path} names no change")
    return changed, added


def verify(layout, edit, new, library, renames, difference, work, report):
    changed, added = read_difference(difference)
    new_points = endpoints(new, {})
    edit_points = endpoints(edit, renames)

    # AGAINST THE PATCHED NETLIST
    wanted = changed + [f"{register}/D" for register in added]
    missing = [point for point in wanted if point not in new_points or point not in edit_points]
    if missing:
        raise Stop(f"end points missing from a netlist: {missing}")
    pairing = Pairing(new, edit, library, renames)
    verdicts = prove_pairs(pairing, [(point, new_points[point], edit_points[point]) for point in wanted], work, "patched")
    report.append(f"changed end points against the patched netlist: {len(wanted)}, "
                  f"{len(wanted) - len(verdicts)} proved equal")
    report.extend(f"  {point}: {verdict}" for point, verdict in sorted(verdicts.items()))
    if verdicts:
        raise Stop(f"{len(verdicts)} edited end points differ from the patched netlist")

    # AGAINST THE FROZEN LAYOUT
    frozen_points = endpoints(layout, {})
    common = sorted(point for point in frozen_points if point in edit_points)
    pairing = Pairing(layout, edit, library, renames)
    verdicts = prove_pairs(pairing, [(point, frozen_points[point], edit_points[point]) for point in common],
                           work, "frozen")
    differ = sorted(verdicts)
    report.append(f"end points of the frozen layout: {len(frozen_points)}, {len(common)} kept their name, "
                  f"{len(differ)} differ in the edit")
    report.extend(f"  {point}: {verdicts[point]}" for point in differ)
    unexpected = [point for point in differ if point not in changed and not point.endswith("/SI")]
    scan_hops = [point for point in differ if point.endswith("/SI")]
    if unexpected or sorted(set(changed) - set(differ)) or len(scan_hops) > 1:
        raise Stop(f"the edit changes {unexpected + scan_hops} beyond the difference, or misses "
                   f"{sorted(set(changed) - set(differ))}")


def load_netlist(path, name, work, library):
    cells = os.path.join(work, f"{name}.cells")
    dump(path, cells, os.path.join(work, f"{name}.log"))
    return Netlist(cells, library)


def tcl_word(value):
    return "{" + value + "}" if value and re.search(r"[\[\]$\\ ]", value) else (value or "{}")


def read_names(path):
    renames = {}
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            register, spare = line.split()
            renames[spare] = register
    if not renames:
        raise Stop(f"{path} maps no register")
    return renames


# NAME MAP FOR EQUIVALENCE
# The patched netlist's new register takes the name of its spare flop, so that sign-off pairs the
# two by name.
def rename(source, target, names):
    text = Path(source).read_text()
    for spare, register in read_names(names).items():
        pattern = re.compile(r"\\" + re.escape(register) + r"\$_\w+_ ")
        text, count = pattern.subn(spare + " ", text)
        if count != 1:
            raise Stop(f"{register} is named {count} times in {source}")
    Path(target).write_text(text)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--rename":
        parser = argparse.ArgumentParser()
        parser.add_argument("--rename", nargs=2, metavar=("NETLIST", "OUT"), required=True)
        parser.add_argument("--names", required=True)
        args = parser.parse_args()
        try:
            rename(args.rename[0], args.rename[1], args.names)
        except Stop as stop:
            sys.exit(f"eco_map: stopped: {stop}")
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the frozen final database")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--reach", type=float, default=20.0, help="um from a spare cell to what it drives")
    parser.add_argument("--explore", action="store_true", help="list the nets of every term and stop")
    parser.add_argument("--spares", help="spare list of the frozen release")
    parser.add_argument("--new", help="synthesized netlist of the patched copy")
    parser.add_argument("--difference", help="logic difference of the two synthesized netlists")
    parser.add_argument("--plan", help="Tcl file of the edits for the layout stage")
    parser.add_argument("--names", help="name map of the new registers")
    parser.add_argument("--edited", help="netlist written by the layout stage, proved again")
    parser.add_argument("--endpoints", help="pins whose timing the stage reports, before and after")
    parser.add_argument("--report", required=False)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    library = read_liberty(args.liberty)
    layout = load_netlist(args.layout, "layout", args.work, library)
    report = []
    try:
        if args.explore:
            explore(args, library, layout)
            return
        new = load_netlist(args.new, "patched", args.work, library)
        if args.edited:
            renames = read_names(args.names)
            edit = load_netlist(args.edited, "edited", args.work, library)
            verify(layout, edit, new, library, renames, args.difference, args.work, report)
        else:
            stimulus = Stimulus(args.seed)
            values = Simulation(layout, library, stimulus).run()
            terms = Functions(stimulus).terms()
            mapping = Mapping(layout, library, read_locations(args.def_path, None), read_spares(args.spares),
                              values, terms, args.reach, report)
            gates = mapping.build()
            unloaded = mapping.unloaded()
            flop = gates["rejected"]["spare"]["name"]
            renames = {flop: "u_regs.rejected"}
            edit = edited(layout, mapping.connections, mapping.moves, unloaded)
            verify(layout, edit, new, library, renames, args.difference, args.work, report)
            report.append("left without a load (kept in place, input connected):")
            report.extend(f"  {name} ({layout.master(name)}), output {pin} was {net}" for name, pin, net in unloaded)
            report.append("moved loads:")
            report.extend(f"  {instance}/{pin}: {old} -> {new_net}" for instance, pin, old, new_net in mapping.moves)
            with open(args.plan, "w") as handle:
                handle.write("# Generated by scripts/eco_map.py from the frozen layout, the spare list and the "
                             "logic difference.\n")
                handle.write("set eco_connections {\n")
                for instance, pin, old, net in mapping.connections + mapping.moves:
                    handle.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(old)} {tcl_word(net)}}}\n")
                handle.write("}\nset eco_unloaded {\n")
                for name, pin, net in unloaded:
                    handle.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
                handle.write("}\nset eco_spares {\n")
                for name in sorted(mapping.cells):
                    handle.write(f"  {name}\n")
                handle.write("}\n")
                before, after, hops = mapping.scan
                handle.write(f"set eco_scan_hops {{{tcl_word(before)} {tcl_word(after)}}}\n")
            changed, _ = read_difference(args.difference)
            pins = [f"{mapping.register_instance(point.rpartition('/')[0])} {point.rpartition('/')[2]}"
                    for point in changed]
            pins += [f"{flop} D", f"{flop} SI"]
            for sink, pin in layout.loads.get(mapping.flop_leaf, []):
                if pin == "CLK" and sink != flop:
                    pins += [f"{sink} D", f"{sink} SI"]
            Path(args.endpoints).write_text("\n".join(pins) + "\n")
            Path(args.names).write_text("# register in the patched RTL, spare flop that carries it\n"
                                        f"u_regs.rejected {flop}\n")
    except Stop as stop:
        report.append(f"STOPPED: {stop}")
        print(f"eco_map: stopped: {stop}", file=sys.stderr)
        if args.report:
            Path(args.report).write_text("\n".join(report) + "\n")
        sys.exit(1)
    if args.report:
        Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
