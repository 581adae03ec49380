#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
SCAN_PORTS = 8


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="testbench to write")
    parser.add_argument("--margin", type=int, default=100, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    return parser.parse_args()


def fail(message):
    sys.exit(f"scan_bench: {message}")


def netlist_instances(path):
    """Cell and the net on each connected pin of every instance, all by their names without the
    escape."""
    instances = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                name = match.group(2).lstrip("\\")
                instances[name] = (match.group(1), {})
            if name is not None:
                instances[name][1].update((pin, net.lstrip("\\")) for pin, net in PIN.findall(line) if net)
                if ");" in line:
                    name = None
    if not instances:
        fail(f"no instances found in {path}")
    return instances


def tied_clock(pins, ties):
    return pins.get("CLK") in ties or pins.get("CLK", "").startswith(("1'b", "1'h"))


def flop_output(name, instances):
    """Output pin of a chained flop and whether it inverts the stored bit."""
    if name not in instances:
        fail(f"chained flop {name} is not in the netlist")
    cell, pins = instances[name]
    if "SI" not in pins or "SE" not in pins:
        fail(f"chained flop {name} ({cell}) has no connected scan input or enable")
    if "Q" in pins:
        return "Q", False
    if "QN" in pins:
        return "QN", True
    fail(f"chained flop {name} ({cell}) has no connected output")


def driver_inverts(chain):
    driver = chain.get("scan_out_driver")
    if driver is None:
        fail(f"chain {chain['index']} records no scan_out_driver")
    if driver.startswith("INV"):
        return True
    if driver.startswith(("BUF", "SDF")):
        return False
    fail(f"chain {chain['index']} has a scan output driver of unknown polarity ({driver})")


def load_chains(path, instances, spare_prefix):
    chains = json.loads(Path(path).read_text()).get("chains")
    if not chains:
        fail(f"{path} lists no chains")
    if sorted(chain["index"] for chain in chains) != list(range(SCAN_PORTS)):
        fail(f"{path} does not list chains 0 to {SCAN_PORTS - 1} once each")
    chains.sort(key=lambda chain: chain["index"])
    seen = {}
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} is not on scan_in[{index}] and scan_out[{index}]")
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            fail(f"chain {index} gives length {chain['length']} for {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{flop} is in chain {seen[flop]} and chain {index}")
            seen[flop] = index

    # Every flop with a scan input must sit in exactly one chain, but for spare flops whose clock
    # pin is tied to a tie cell. A spare flop that an edit clocked is shifted like any other.
    ties = {net for cell, pins in instances.values() if cell.startswith("TIE") for net in pins.values()}
    spares = sorted(name for name, (cell, pins) in instances.items() if name.startswith(spare_prefix)
                    and cell.startswith("SDF") and tied_clock(pins, ties))
    loose = sorted(name for name, (cell, pins) in instances.items()
                   if ("SI" in pins or cell.startswith("SDF")) and name not in seen and name not in spares)
    if loose:
        fail(f"{len(loose)} scan flops are in no chain, the first: {loose[:5]}")
    unclocked = sorted(name for name in seen if name in instances
                       and ("CLK" not in instances[name][1] or tied_clock(instances[name][1], ties)))
    if unclocked:
        fail(f"{len(unclocked)} chained flops have their clock pin open or tied, the first: {unclocked[:5]}")
    used = sorted(name for name in seen if name.startswith(spare_prefix))
    print(f"scan_bench: {len(spares)} spare flops with their clock tied are left out of the chains, "
          f"{len(used)} clocked ones are shifted {used[:5]}")
    return chains


def stages(chain, instances):
    """Output pin and inversion parity from the scan input up to each flop's output."""
    parity = False
    result = []
    for flop in chain["flops"]:
        pin, inverts = flop_output(flop, instances)
        parity ^= inverts
        result.append((flop, pin, parity))
    return result


def escaped(name):
    return f"\\{name} "


def bench_text(chains, staged, arguments):
    longest = max(chain["length"] for chain in chains)
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    seeds = []
    while len(seeds) < SCAN_PORTS:
        seed = generator.getrandbits(32)
        if seed and seed not in seeds:
            seeds.append(seed)
    inverted = [staged[index][-1][2] ^ driver_inverts(chain) for index, chain in enumerate(chains)]

    def array(values, width=None):
        items = [f"{width}'h{value:08x}" if width else str(int(value)) for value in values]
        return "'{" + ", ".join(items) + "}"

    lines = [
        f"// Scan shift test of every chain, generated by scripts/scan_bench.py from {arguments.chains}.",
        "`timescale 1ns/1ps",
        "",
        "module pme_scan_tb;",
        "",
        f"  localparam int CHAINS = {SCAN_PORTS};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"  localparam bit OUT_INVERTED [CHAINS] = {array(inverted)};",
        f"  localparam logic [31:0] SEED [CHAINS] = {array(seeds, 32)};",
        "",
        "  // CLOCKS",
        "  // Both clocks run at the 10 ns of the shift mode. clk_ring rises 2 ns after",
        "  // clk_core, so a chain that passes from one domain to the other skips or",
        "  // repeats a bit and fails.",
        "  logic clk_core = 1'b0;",
        "  logic clk_ring = 1'b0;",
        "",
        "  always #5 clk_core = !clk_core;",
        "",
        "  initial begin",
        "    #2;",
        "    forever #5 clk_ring = !clk_ring;",
        "  end",
        "",
        "  // DESIGN",
        "  logic [7:0]  scan_in = 8'd0;",
        "  wire  [7:0]  scan_out;",
        "  wire         result_valid;",
        "  wire         result_last;",
        "  wire  [63:0] result_data;",
        "  wire         readout_valid;",
        "  wire         readout_last;",
        "  wire  [63:0] readout_data;",
        "  wire         ring_out_valid;",
        "  wire  [47:0] ring_out_data;",
        "",
        "  pme dut (",
        "    .sample_valid   (1'b0),",
        "    .sample_first   (1'b0),",
        "    .sample_data    (128'd0),",
        "    .result_valid   (result_valid),",
        "    .result_last    (result_last),",
        "    .result_data    (result_data),",
        "    .result_ready   (1'b1),",
        "    .readout_valid  (readout_valid),",
        "    .readout_last   (readout_last),",
        "    .readout_data   (readout_data),",
        "    .readout_ready  (1'b1),",
        "    .clk_ring       (clk_ring),",
        "    .rst_ring_n     (1'b1),",
        "    .ring_in_valid  (1'b0),",
        "    .ring_in_data   (48'd0),",
        "    .ring_out_valid (ring_out_valid),",
        "    .ring_out_data  (ring_out_data),",
        "    .clk_core       (clk_core),",
        "    .rst_core_n     (1'b1),",
        "    .scan_en        (1'b1),",
        "    .test_mode      (1'b1),",
        "    .scan_in        (scan_in),",
        "    .scan_out       (scan_out)",
        "  );",
        "",
        "  // PATTERN",
        "  // Each chain gets its own xorshift sequence, and every bit shifted in is kept",
        "  // for the checks.",
        "  logic [31:0] state [CHAINS];",
        "  bit          history [CHAINS][CYCLES + 1];",
        "",
        "  function automatic logic next_bit(int chain);",
        "    logic [31:0] value;",
        "    value = state[chain];",
        "    value = value ^ (value << 13);",
        "    value = value ^ (value >> 17);",
        "    value = value ^ (value << 5);",
        "    state[chain] = value;",
        "    return value[0];",
        "  endfunction",
        "",
        "  // CHECKS",
        "  int output_checks [CHAINS];",
        "  int output_errors [CHAINS];",
        "  int flop_checks [CHAINS];",
        "  int flop_errors [CHAINS];",
        "  int reported;",
        "",
        "  function automatic void check_flop(int chain, int position, bit inverted, logic value, int cycle, string name);",
        "    logic expected;",
        "    if (cycle <= position)",
        "      return;",
        "    expected = history[chain][cycle - position] ^ inverted;",
        "    flop_checks[chain]++;",
        "    if (value !== expected) begin",
        "      flop_errors[chain]++;",
        "      if (reported < 20) begin",
        "        $display(\"MISMATCH chain %0d flop %0d (%s) at cycle %0d: %b, expected %b\",",
        "                 chain, position, name, cycle, value, expected);",
        "        reported++;",
        "      end",
        "    end",
        "  endfunction",
        "",
        "  function automatic void check_outputs(int cycle);",
        "    int first;",
        "    logic expected;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      first = cycle - LENGTH[chain] + 1;",
        "      if (first >= 1) begin",
        "        expected = history[chain][first] ^ OUT_INVERTED[chain];",
        "        output_checks[chain]++;",
        "        if (scan_out[chain] !== expected) begin",
        "          output_errors[chain]++;",
        "          if (reported < 20) begin",
        "            $display(\"MISMATCH scan_out[%0d] at cycle %0d: %b, expected %b\",",
        "                     chain, cycle, scan_out[chain], expected);",
        "            reported++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "  endfunction",
        "",
        "  // Every flop is compared on every cycle with the bit that the chain file puts",
        "  // there, so an order that differs from the netlist fails even where the",
        "  // length agrees.",
        "  function automatic void check_flops(int cycle);",
    ]
    for index, chain_stages in enumerate(staged):
        for position, (flop, pin, parity) in enumerate(chain_stages):
            reference = f"dut.{escaped(flop)}.{pin}"
            lines.append(f'    check_flop({index}, {position}, {int(parity)}, {reference}, cycle, "{flop}");')
    lines += [
        "  endfunction",
        "",
        "  // SHIFT",
        "  // The scan inputs change at the falling edge of clk_core, and the outputs",
        "  // and flops of both domains are read there.",
        "  int errors;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      state[chain] = SEED[chain];",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        history[chain][cycle] = next_bit(chain);",
        "        scan_in[chain] = history[chain][cycle];",
        "      end",
        "      @(posedge clk_core);",
        "      @(negedge clk_core);",
        "      check_outputs(cycle);",
        "      check_flops(cycle);",
        "    end",
        "",
        "    // REPORT",
        "    errors = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %0d output bits and %0d flop states checked, %0d and %0d wrong\",",
        "               chain, LENGTH[chain], output_checks[chain], flop_checks[chain],",
        "               output_errors[chain], flop_errors[chain]);",
        f"      if (output_checks[chain] < {arguments.margin + 1} || flop_checks[chain] < LENGTH[chain] * {arguments.margin + 1})",
        "        errors++;",
        "      errors += output_errors[chain] + flop_errors[chain];",
        "    end",
        "    if (errors == 0) begin",
        "      $display(\"SCAN PASS\");",
        "      $finish;",
        "    end",
        "    $display(\"SCAN FAIL\");",
        "    $fatal(1, \"%0d scan checks failed\", errors);",
        "  end",
        "",
        "  initial begin",
        "    #(10.0 * (CYCLES + 10));",
        "    $fatal(1, \"scan shift did not finish\");",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    if arguments.margin < 1:
        fail("the margin must be at least one cycle")
    if not arguments.spare_prefix:
        fail("the spare prefix is empty")
    instances = netlist_instances(arguments.netlist)
    chains = load_chains(arguments.chains, instances, arguments.spare_prefix)
    staged = [stages(chain, instances) for chain in chains]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(bench_text(chains, staged, arguments))
    flops = sum(chain["length"] for chain in chains)
    print(f"scan_bench: {len(chains)} chains, {flops} flops, written to {out}")


if __name__ == "__main__":
    main()
