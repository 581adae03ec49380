#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

import scan_bench
from netlist_files import FLAVOR, kit_models

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")
MACRO_OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

CLOCKS = ("clk_core", "clk_ring")
HELD_PORTS = ("rst_core_n", "rst_ring_n", "test_mode", "scan_en")
INPUTS = (("sample_valid", 1), ("sample_first", 1), ("sample_data", 128), ("result_ready", 1),
          ("readout_ready", 1), ("ring_in_valid", 1), ("ring_in_data", 48))
OUTPUTS = (("result_valid", 1), ("result_last", 1), ("result_data", 64), ("readout_valid", 1),
           ("readout_last", 1), ("readout_data", 64), ("ring_out_valid", 1), ("ring_out_data", 48))

# Cone sources
MACRO = 1
CORE = 2
RING = 4
PORT = 8
HELD = 16
OPEN = 32
DOMAIN = {"clk_core": CORE, "clk_ring": RING}
WEIGHTS = (1, 2, 4, 8, 12, 14, 15)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist under test, with its scan chains")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the project's SRAM models")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--out", required=True, help="folder for the bench and the renamed reference")
    parser.add_argument("--patterns", type=int, default=320)
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def fail(message):
    sys.exit(f"capture_bench: {message}")


def bare(net):
    return net.strip().lstrip("\\")


class Netlist:
    """Instances with the nets on their pins, and the cell that drives each net."""

    def __init__(self, path, ports, macros):
        self.path = path
        self.cells = {}
        self.pins = {}
        name = None
        text = []
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    name = bare(match.group(2))
                    self.cells[name] = match.group(1)
                    text = []
                if name is not None:
                    text.append(line)
                    if ");" in line:
                        self.pins[name] = {pin: [bare(net) for net in NET.findall(value)]
                                           for pin, value in PIN.findall("".join(text))}
                        name = None
        if not self.cells:
            fail(f"no instances found in {path}")

        self.driver = {}
        self.inputs = {}
        self.macros = macros
        for name, cell in self.cells.items():
            outputs = outputs_of(cell, ports, macros)
            self.inputs[name] = [pin for pin in self.pins[name] if pin not in outputs]
            for pin in outputs:
                for net in self.pins[name].get(pin, []):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith(("DFF", "SDF")):
            return "flop"
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith(("DHL", "DLL")):
            return "latch"
        if cell.startswith("TIE"):
            return "tie"
        return "cell"

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        if len(nets) != 1:
            fail(f"{self.path}: {name} ({self.cells[name]}) has no single net on pin {pin}")
        return nets[0]


def twin(cell, ports):
    if cell in ports:
        return cell, False
    match = FLAVOR.match(cell)
    if match and match.group(1) + "R" in ports:
        return match.group(1) + "R", True
    fail(f"no cell model for {cell}")


def outputs_of(cell, ports, macros):
    if cell in macros:
        return macros[cell]
    model, _ = twin(cell, ports)
    return [port for port, direction in ports[model] if direction == "output"]


def macro_outputs(folder):
    outputs = {}
    for path in sorted(Path(folder).glob("*.v")):
        outputs[path.stem] = MACRO_OUTPUT.findall(path.read_text())
        if not outputs[path.stem]:
            fail(f"{path} declares no output")
    return outputs


def clock_domain(netlist, name):
    """Clock port behind a flop's clock pin, through buffers and clock gates."""
    net = netlist.net(name, "CLK")
    for _ in range(100):
        if net in CLOCKS:
            return net
        if net not in netlist.driver:
            fail(f"{netlist.path}: the clock of {name} is driven by no cell and no clock port ({net})")
        driver, _ = netlist.driver[net]
        kind = netlist.kind(driver)
        inputs = netlist.inputs[driver]
        if kind == "gate":
            net = netlist.net(driver, "CLK")
        elif kind == "cell" and len(inputs) == 1:
            net = netlist.net(driver, inputs[0])
        else:
            fail(f"{netlist.path}: the clock of {name} passes {driver} ({netlist.cells[driver]})")
    fail(f"{netlist.path}: the clock of {name} is more than 100 cells deep")


def gate_enables(netlist, name):
    """Enable nets of the clock gates in front of a flop."""
    enables = []
    net = netlist.net(name, "CLK")
    while net in netlist.driver:
        driver, _ = netlist.driver[net]
        kind = netlist.kind(driver)
        if kind == "gate":
            enables.append(netlist.net(driver, "ENA"))
            net = netlist.net(driver, "CLK")
        elif kind == "cell" and len(netlist.inputs[driver]) == 1:
            net = netlist.net(driver, netlist.inputs[driver][0])
        else:
            break
    return enables


def cone_sources(netlist, domains):
    """Kinds of source that reach each net through combinational cells, memoized."""
    sources = {}

    def leaf(net):
        if net in netlist.driver:
            driver, _ = netlist.driver[net]
            kind = netlist.kind(driver)
            if kind == "flop":
                return DOMAIN[domains[driver]]
            if kind == "tie":
                return HELD
            if kind in ("gate", "latch"):
                fail(f"{netlist.path}: net {net} of a data cone is driven by {driver} ({netlist.cells[driver]})")
            if netlist.cells[driver] in netlist.macros:
                return MACRO
            return None
        base = net.split("[")[0]
        if base in HELD_PORTS:
            return HELD
        if base in CLOCKS or base in dict(INPUTS) or base == "scan_in":
            return PORT
        return OPEN

    def of(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in sources:
                continue
            kind = leaf(net)
            if kind is not None:
                sources[net] = kind
                continue
            driver, _ = netlist.driver[net]
            inputs = [input_net for pin in netlist.inputs[driver] for input_net in netlist.pins[driver][pin]]
            if expanded:
                value = 0
                for input_net in inputs:
                    if input_net not in sources:
                        fail(f"{netlist.path}: combinational loop through {driver}")
                    value |= sources[input_net]
                sources[net] = value
            else:
                stack.append((net, True))
                stack.extend((input_net, False) for input_net in inputs if input_net not in sources)
        return sources[start]

    return of


def flop_analysis(netlist, flops):
    domains = {name: clock_domain(netlist, name) for name in flops}
    sources = cone_sources(netlist, domains)
    result = {}
    for name in flops:
        value = sources(netlist.net(name, "D"))
        for enable in gate_enables(netlist, name):
            value |= sources(enable)
        result[name] = (domains[name], value)
    return result


def hex_vector(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= int(bit) << index
    return f"{len(bits)}'h{value:x}"


def escaped(name):
    return f"\\{name} "


def write_reference(source, path, names):
    """The synthesized netlist as pme_reference, with a load multiplexer in front of each flop's
    D. The bench loads a state through it in one clock edge, since the simulator slows down
    many times over when the flops' own nets are forced or deposited."""
    index = {name: number for number, name in enumerate(names)}
    lines = []
    header = False
    flop = None
    muxes = []
    with open(source) as handle:
        for line in handle:
            if header is False:
                line, count = re.subn(r"^module pme\s*\(", "module pme_reference (capture_load, capture_value, ", line)
                header = count == 1
                lines.append(line)
                if header and not line.rstrip().endswith(";"):
                    header = None
                elif header:
                    lines += declarations(len(names))
                continue
            if header is None:
                lines.append(line)
                if line.rstrip().endswith(";"):
                    header = True
                    lines += declarations(len(names))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                flop = index.get(bare(match.group(2)))
            if flop is not None:
                pin = re.search(r"\.D\(\s*(\\\S+\s|[^\s()]+)\s*\)", line)
                if pin:
                    muxes.append(f"  assign capture_d_{flop} = capture_load ? capture_value[{flop}] : {pin.group(1)};\n")
                    line = line[:pin.start()] + f".D(capture_d_{flop})" + line[pin.end():]
                    flop = None
            if line.startswith("endmodule"):
                lines += muxes
            lines.append(line)
    if header is not True or len(muxes) != len(names):
        fail(f"{source}: module pme not found, or {len(muxes)} of {len(names)} flops given a load multiplexer")
    path.write_text("".join(lines))


def declarations(count):
    lines = ["  input capture_load;\n", f"  input [{count - 1}:0] capture_value;\n"]
    return lines + [f"  wire capture_d_{number};\n" for number in range(count)]


def main():
    arguments = parse_arguments()
    if arguments.patterns < 2:
        fail("at least two patterns are needed")
    _, ports = kit_models(arguments.cells)
    macros = macro_outputs(arguments.macros)

    # CHAINS
    chained_cells = scan_bench.netlist_instances(arguments.netlist)
    chains = scan_bench.load_chains(arguments.chains, chained_cells, arguments.spare_prefix)
    staged = [scan_bench.stages(chain, chained_cells) for chain in chains]

    # MAPPING
    # The synthesized flops carry the names that the scan swap keeps, so each chained flop
    # must find its twin there and no synthesized flop may be left over.
    final = Netlist(arguments.netlist, ports, macros)
    reference = Netlist(arguments.reference, ports, macros)
    chained = [flop for chain in chains for flop in chain["flops"]]
    reference_flops = sorted(name for name in reference.cells if reference.kind(name) == "flop")
    unmapped = [flop for flop in chained if flop not in reference.cells or reference.kind(flop) != "flop"]
    leftover = sorted(set(reference_flops) - set(chained))
    latches = sorted(name for netlist in (final, reference) for name in netlist.cells if netlist.kind(name) == "latch")
    for flop in unmapped[:20]:
        print(f"capture_bench: UNMAPPED {flop} of the chains has no flop of that name in the reference")
    for flop in leftover[:20]:
        print(f"capture_bench: UNMAPPED {flop} of the reference is on no chain")
    if unmapped or leftover or latches:
        fail(f"{len(unmapped)} chained flops have no twin in the reference, {len(leftover)} reference "
             f"flops are on no chain, {len(latches)} latches")
    print(f"capture_bench: {len(chained)} chained flops mapped one to one onto {len(reference_flops)} "
          f"flops of {arguments.reference}")

    # MASKS
    # Masks come from the reference, whose cones are the intended ones, and the netlist under
    # test must give the same set and the same clock domains.
    analysis = flop_analysis(reference, chained)
    final_analysis = flop_analysis(final, chained)
    differing = [flop for flop in chained if analysis[flop][0] != final_analysis[flop][0]
                 or bool(analysis[flop][1] & MACRO) != bool(final_analysis[flop][1] & MACRO)]
    for flop in differing[:20]:
        print(f"capture_bench: {flop} is {analysis[flop]} in the reference and {final_analysis[flop]} "
              "in the netlist (domain, sources)")
    if differing:
        fail(f"{len(differing)} flops differ in clock domain or SRAM reach between the netlists")
    opened = [flop for flop in chained if analysis[flop][1] & OPEN]
    if opened:
        fail(f"{len(opened)} flops have an undriven net in their cone, the first: {opened[:5]}")
    masked = [analysis[flop][1] & MACRO != 0 for flop in chained]
    held = [analysis[flop][1] & ~HELD == 0 for flop in chained]
    crossing = {"core from ring": 0, "ring from core": 0}
    for flop in chained:
        domain, sources = analysis[flop]
        if sources & MACRO:
            continue
        if domain == "clk_core" and sources & RING:
            crossing["core from ring"] += 1
        if domain == "clk_ring" and sources & CORE:
            crossing["ring from core"] += 1
    print(f"capture_bench: {sum(masked)} flops masked for an SRAM output in their cone, "
          f"{len(chained) - sum(masked)} compared, of which {sum(h for h, m in zip(held, masked) if not m)} "
          f"take only tie cells and held pins")
    print(f"capture_bench: compared across the crossing: {crossing['core from ring']} clk_core flops that "
          f"read clk_ring flops, {crossing['ring from core']} clk_ring flops that read clk_core flops")

    # BENCH DATA
    names = []
    in_invert = []
    unload_invert = []
    dut_inverted = []
    first = []
    for index, chain in enumerate(chains):
        first.append(len(names))
        drive = scan_bench.driver_inverts(chain)
        total = staged[index][-1][2]
        before = False
        for flop, pin, parity in staged[index]:
            inverts = pin == "QN"
            in_invert.append(before)
            unload_invert.append(total ^ before ^ drive)
            dut_inverted.append(inverts)
            names.append(flop)
            before = parity
    for name in names:
        if "QN" not in reference.pins[name] or "Q" in reference.pins[name]:
            fail(f"reference flop {name} ({reference.cells[name]}) has no QN output alone")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_reference(arguments.reference, out / "pme_reference.v", names)
    (out / "masked.txt").write_text("".join(f"{name}\n" for name, mask in zip(names, masked) if mask))
    bench = out / "pme_capture_tb.sv"
    bench.write_text(bench_text(arguments, chains, names, first, in_invert, unload_invert, dut_inverted,
                                masked, held))
    print(f"capture_bench: {arguments.patterns} patterns, written to {bench}")


def bench_text(arguments, chains, names, first, in_invert, unload_invert, dut_inverted, masked, held):
    flops = len(names)
    longest = max(chain["length"] for chain in chains)
    generator = random.Random(arguments.seed)
    seed = generator.getrandbits(31) | 1
    compared = flops - sum(masked)

    def array(values):
        return "'{" + ", ".join(str(int(value)) for value in values) + "}"

    lines = [
        f"// Capture test of the scan chains, generated by scripts/capture_bench.py from {arguments.chains}.",
        "`timescale 1ns/1ps",
        "",
        "module pme_capture_tb;",
        "",
        f"  localparam int FLOPS = {flops};",
        f"  localparam int COMPARED = {compared};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int SHIFTS = {longest};",
        f"  localparam int PATTERNS = {arguments.patterns};",
        f"  localparam int LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"  localparam int FIRST [CHAINS] = {array(first)};",
        f"  localparam logic [FLOPS-1:0] IN_INVERT = {hex_vector(in_invert)};",
        f"  localparam logic [FLOPS-1:0] UNLOAD_INVERT = {hex_vector(unload_invert)};",
        f"  localparam logic [FLOPS-1:0] MASKED = {hex_vector(masked)};",
        f"  localparam logic [FLOPS-1:0] HELD = {hex_vector(held)};",
        "",
        "  // CLOCKS AND CONTROLS",
        "  // The reference has clocks and a scan enable of its own, because it is loaded",
        "  // by one edge through its load multiplexers while the netlist shifts.",
        "  logic clk_core = 1'b0;",
        "  logic clk_ring = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic reference_clk_core = 1'b0;",
        "  logic reference_clk_ring = 1'b0;",
        "  logic reference_scan_en = 1'b1;",
        "  logic capture_load = 1'b0;",
        "  logic [FLOPS-1:0] pattern;",
        "  logic [7:0] scan_in = 8'd0;",
        "  wire  [7:0] scan_out;",
        "",
        "  // PRIMARY INPUTS",
        "  // Both netlists see the same inputs, drawn anew for each pattern.",
    ]
    for name, width in INPUTS:
        lines.append(f"  logic [{width - 1}:0] {name} = '0;")
    for prefix in ("dut", "reference"):
        for name, width in OUTPUTS:
            lines.append(f"  wire [{width - 1}:0] {prefix}_{name};")
    lines.append("  wire [7:0] reference_scan_out;")
    for module, prefix, clock, enable, scan in (
            ("pme", "dut", "", "scan_en", "scan_in"),
            ("pme_reference", "reference", "reference_", "reference_scan_en", "8'd0")):
        lines += ["", f"  {module} {prefix} ("]
        connections = [f".{name} ({name})" for name, _ in INPUTS]
        connections += [f".{name} ({prefix}_{name})" for name, _ in OUTPUTS]
        connections += [f".clk_core ({clock}clk_core)", f".clk_ring ({clock}clk_ring)",
                        ".rst_core_n (1'b1)", ".rst_ring_n (1'b1)", f".scan_en ({enable})",
                        ".test_mode (1'b1)", f".scan_in ({scan})",
                        f".scan_out ({'scan_out' if prefix == 'dut' else 'reference_scan_out'})"]
        if prefix == "reference":
            connections += [".capture_load (capture_load)", ".capture_value (pattern)"]
        lines += [f"    {connection}," for connection in connections[:-1]] + [f"    {connections[-1]}", "  );"]

    lines += [
        "",
        "  // RANDOM SOURCE",
        f"  logic [31:0] state = 32'h{seed:08x};",
        "",
        "  function automatic logic [31:0] next_word();",
        "    state = state ^ (state << 13);",
        "    state = state ^ (state >> 17);",
        "    state = state ^ (state << 5);",
        "    return state;",
        "  endfunction",
        "",
        "  // Bits are 1 with a probability of one half in even patterns. In odd ones each",
        "  // group of 32 flops along the chains, and each input port, draws its own",
        "  // weight from WEIGHTS (in sixteenths), since enables that decode many bits and",
        "  // the carries of long sums are rarely met at one half.",
        f"  localparam int WEIGHTS [{len(WEIGHTS)}] = {array(WEIGHTS)};",
        "  int weight;",
        "  int nibbles;",
        "  logic [31:0] bits;",
        "",
        "  function automatic void draw_weight(int number);",
        "    weight = number % 2 ? WEIGHTS[next_word() % $size(WEIGHTS)] : 8;",
        "  endfunction",
        "",
        "  function automatic logic next_bit();",
        "    if (nibbles == 0) begin",
        "      bits = next_word();",
        "      nibbles = 8;",
        "    end",
        "    nibbles--;",
        "    return bits[4 * nibbles +: 4] < weight;",
        "  endfunction",
        "",
        "  // FLOP ACCESS",
        "  logic [FLOPS-1:0] drawn;",
        "  logic [FLOPS-1:0] loaded;",
        "  logic [FLOPS-1:0] captured;",
        "  logic [FLOPS-1:0] expected;",
        "  logic [FLOPS-1:0] data_before;",
        "  logic [FLOPS-1:0] clock_before;",
        "  logic [FLOPS-1:0] clock_after;",
        "  logic [FLOPS-1:0] seen_zero = '0;",
        "  logic [FLOPS-1:0] seen_one = '0;",
        "  logic [FLOPS-1:0] clocked = '0;",
        f"  string NAMES [FLOPS] = '{{{', '.join(chr(34) + name + chr(34) for name in names)}}};",
        "",
        "  task automatic read_netlist(output logic [FLOPS-1:0] value);",
    ]
    for index, name in enumerate(names):
        lines.append(f"    value[{index}] = {'!' if dut_inverted[index] else ''}dut.{escaped(name)}.{'QN' if dut_inverted[index] else 'Q'};")
    lines += ["  endtask", "", "  task automatic read_reference(output logic [FLOPS-1:0] value);"]
    for index, name in enumerate(names):
        lines.append(f"    value[{index}] = !reference.{escaped(name)}.QN;")
    lines += ["  endtask", "",
              "  task automatic sample_reference(output logic [FLOPS-1:0] data, output logic [FLOPS-1:0] clock);"]
    for index, name in enumerate(names):
        lines.append(f"    data[{index}] = reference.{escaped(name)}.D;")
        lines.append(f"    clock[{index}] = reference.{escaped(name)}.CLK;")
    lines += ["  endtask", ""]

    lines += [
        "  // CHECKS",
        "  longint unload_checks;",
        "  int unload_errors;",
        "  int capture_errors;",
        "  int load_errors;",
        "  int unknown_reference;",
        "  int reported;",
        "",
        "  function automatic void note(string text);",
        "    if (reported < 30)",
        "      $display(\"%s\", text);",
        "    reported++;",
        "  endfunction",
        "",
        "  // Bit k of an unload shows the flop k places before the chain's end, and the",
        "  // pattern's bit for position p goes in SHIFTS - p cycles before the capture.",
        "  task automatic shift(int unload);",
        "    int position;",
        "    logic bit_out;",
        "    for (int cycle = 1; cycle <= SHIFTS; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        position = SHIFTS - cycle;",
        "        scan_in[chain] = position < LENGTH[chain]",
        "            ? pattern[FIRST[chain] + position] ^ IN_INVERT[FIRST[chain] + position] : 1'b0;",
        "        position = LENGTH[chain] - cycle;",
        "        if (unload >= 0 && position >= 0 && !MASKED[FIRST[chain] + position]) begin",
        "          bit_out = expected[FIRST[chain] + position] ^ UNLOAD_INVERT[FIRST[chain] + position];",
        "          unload_checks++;",
        "          if (scan_out[chain] !== bit_out) begin",
        "            unload_errors++;",
        "            note($sformatf(\"MISMATCH pattern %0d chain %0d unload bit %0d (%s): %b, expected %b\",",
        "                           unload, chain, cycle - 1, NAMES[FIRST[chain] + position], scan_out[chain], bit_out));",
        "          end",
        "        end",
        "      end",
        "      #1 clk_core = 1'b1;",
        "      #2 clk_core = 1'b0;",
        "      #2 clk_ring = 1'b1;",
        "      #2 clk_ring = 1'b0;",
        "      #3;",
        "    end",
        "  endtask",
        "",
        "  // A flop's captured value is its D at a rising edge of its own clock pin, so a",
        "  // flop behind a closed clock gate captures nothing in that pattern.",
        "  task automatic capture_edge(bit ring);",
        "    sample_reference(data_before, clock_before);",
        "    if (ring) begin",
        "      clk_ring = 1'b1;",
        "      reference_clk_ring = 1'b1;",
        "    end else begin",
        "      clk_core = 1'b1;",
        "      reference_clk_core = 1'b1;",
        "    end",
        "    #1 sample_reference(captured, clock_after);",
        "    for (int index = 0; index < FLOPS; index++)",
        "      if (clock_before[index] === 1'b0 && clock_after[index] === 1'b1) begin",
        "        clocked[index] = 1'b1;",
        "        if (data_before[index] === 1'b0)",
        "          seen_zero[index] = 1'b1;",
        "        if (data_before[index] === 1'b1)",
        "          seen_one[index] = 1'b1;",
        "      end",
        "    #1 {clk_core, clk_ring, reference_clk_core, reference_clk_ring} = 4'b0000;",
        "    #2;",
        "  endtask",
        "",
        "  // PATTERNS",
        "  // Each pattern is shifted in while the last one's capture is shifted out.",
        "  // The reference is loaded with the same state by one edge, and then",
        "  // clk_core and clk_ring each give one capture edge in both netlists, clk_core",
        "  // first and clk_ring 4 ns later, as the capture rule of the integration notes",
        "  // (Scan) asks: a crossing is captured on one side from the other side's state",
        "  // and never at a common edge. At zero delay only the order of the edges counts.",
        "  int unload;",
        "  int untoggled;",
        "  int masked_count;",
        "",
        "  initial begin",
        "    unload = -1;",
        "    for (int index = 0; index < FLOPS; index++)",
        "      if (MASKED[index]) begin",
        "        masked_count++;",
        "        $display(\"MASKED %s: an SRAM output reaches its D or clock gate enable\", NAMES[index]);",
        "      end",
        "    $display(\"%0d flops, %0d masked, %0d compared\", FLOPS, masked_count, COMPARED);",
        "",
        "    for (int number = 0; number <= PATTERNS; number++) begin",
        "      for (int index = 0; index < FLOPS; index++) begin",
        "        if (index % 32 == 0)",
        "          draw_weight(number);",
        "        drawn[index] = next_bit();",
        "      end",
        "      pattern = drawn;",
    ]
    for name, width in INPUTS:
        lines.append(f"      draw_weight(number);")
        lines.append(f"      for (int index = 0; index < {width}; index++) {name}[index] = next_bit();")
    lines += [
        "      scan_en = 1'b1;",
        "      shift(unload);",
        "      if (number == PATTERNS)",
        "        break;",
        "",
        "      // LOAD",
        "      read_netlist(loaded);",
        "      for (int index = 0; index < FLOPS; index++)",
        "        if (loaded[index] !== pattern[index]) begin",
        "          load_errors++;",
        "          note($sformatf(\"LOAD pattern %0d %s holds %b, the chain file puts %b there\",",
        "                         number, NAMES[index], loaded[index], pattern[index]));",
        "        end",
        "      reference_scan_en = 1'b1;",
        "      capture_load = 1'b1;",
        "      #1 reference_clk_core = 1'b1;",
        "      reference_clk_ring = 1'b1;",
        "      #1 capture_load = 1'b0;",
        "      #1 reference_clk_core = 1'b0;",
        "      reference_clk_ring = 1'b0;",
        "      read_reference(loaded);",
        "      if (loaded !== pattern)",
        "        $fatal(1, \"the reference did not take pattern %0d\", number);",
        "",
        "      // CAPTURE",
        "      #1 scan_en = 1'b0;",
        "      reference_scan_en = 1'b0;",
        "      #2 capture_edge(1'b0);",
        "      capture_edge(1'b1);",
        "      read_reference(expected);",
        "      read_netlist(captured);",
        "      for (int index = 0; index < FLOPS; index++)",
        "        if (!MASKED[index]) begin",
        "          if (expected[index] !== 1'b0 && expected[index] !== 1'b1) begin",
        "            unknown_reference++;",
        "            note($sformatf(\"UNKNOWN pattern %0d %s is %b in the reference\", number, NAMES[index], expected[index]));",
        "          end else if (captured[index] !== expected[index]) begin",
        "            capture_errors++;",
        "            note($sformatf(\"MISMATCH pattern %0d %s captured %b, the reference %b\",",
        "                           number, NAMES[index], captured[index], expected[index]));",
        "          end",
        "        end",
        "      #1 scan_en = 1'b1;",
        "      reference_scan_en = 1'b1;",
        "      #2;",
        "      unload = number;",
        "      if ((number + 1) % 16 == 0)",
        "        $display(\"after %0d patterns %0d compared flops have not captured both values\",",
        "                 number + 1, COMPARED - $countones(seen_zero & seen_one & ~MASKED));",
        "    end",
        "",
        "    // TOGGLES",
        "    for (int index = 0; index < FLOPS; index++)",
        "      if (!MASKED[index] && !(seen_zero[index] && seen_one[index])) begin",
        "        untoggled++;",
        "        $display(\"UNTOGGLED %s: captured 0 %s, 1 %s, clocked in %s pattern%s\", NAMES[index],",
        "                 seen_zero[index] ? \"seen\" : \"never\", seen_one[index] ? \"seen\" : \"never\",",
        "                 clocked[index] ? \"some\" : \"no\",",
        "                 HELD[index] ? \", D from tie cells and held pins only\" : \"\");",
        "      end",
        "",
        "    // REPORT",
        "    $display(\"%0d patterns, %0d flops: %0d compared, %0d masked, %0d compared flops never captured both values\",",
        "             PATTERNS, FLOPS, COMPARED, masked_count, untoggled);",
        "    $display(\"%0d unloaded bits checked, %0d wrong; %0d captured states wrong, %0d unknown in the reference; %0d loaded states wrong\",",
        "             unload_checks, unload_errors, capture_errors, unknown_reference, load_errors);",
        "    if (unload_errors == 0 && capture_errors == 0 && unknown_reference == 0 && load_errors == 0",
        "        && masked_count + COMPARED == FLOPS && unload_checks == longint'(PATTERNS) * COMPARED) begin",
        "      $display(\"CAPTURE PASS\");",
        "      $finish;",
        "    end",
        "    $display(\"CAPTURE FAIL\");",
        "    $fatal(1, \"capture test failed\");",
        "  end",
        "",
        "  initial begin",
        "    #(10.0 * (SHIFTS + 10) * (PATTERNS + 2));",
        "    $fatal(1, \"capture test did not finish\");",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
