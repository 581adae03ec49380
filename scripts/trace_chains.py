import argparse
import json
import re
import sys
from pathlib import Path

from check_floorplan import PASS_THROUGH, Layout, plain, read_settings

INVERTING = re.compile(r"^(INV|CKINV)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="chain file to write")
    parser.add_argument("--compare", help="chain file that the traced one must equal")
    return parser.parse_args()


def fan_out(net):
    """Input pins and ports that a net reaches through buffers and inverters, each with the
    parity of the inverters passed on the way."""
    pins = []
    ports = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [(term.getName(), inverted) for term in net.getBTerms()]
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            master = inst.getMaster().getName()
            if PASS_THROUGH.match(master):
                flipped = inverted ^ bool(INVERTING.match(master))
                pending += [(out.getNet(), flipped) for out in inst.getITerms() if out.isOutputSignal()]
            else:
                pins.append((pin, inverted))
    return pins, ports


class Tracer:
    def __init__(self, layout, settings):
        self.layout = layout
        self.block = layout.block
        self.scan_in = settings["scan_in_port"]
        self.scan_out = settings["scan_out_port"]
        self.prefix = settings["spare_prefix"]
        self.first_stage = re.compile(r"\." + settings["sync_first_stage"] + r"(\[\d+\])?(\$.*)?$")
        self.owner = {}
        self.problems = []

    def clock_of(self, inst):
        pin = inst.findITerm("CLK")
        return self.layout.source_of(pin.getNet()) if pin is not None else None

    def flops(self, index):
        """Flops from scan_in[index] to scan_out[index], and whether the last hop inverts."""
        scan_in = f"{self.scan_in}[{index}]"
        scan_out = f"{self.scan_out}[{index}]"
        port = self.block.findBTerm(scan_in)
        if port is None or port.getNet() is None:
            self.problems.append(f"chain {index}: {scan_in} is missing or open")
            return None, None
        net = port.getNet()
        flops = []
        while True:
            pins, ports = fan_out(net)
            scan_inputs = [(pin, inverted) for pin, inverted in pins if pin.getMTerm().getName() == "SI"]
            outputs = [(name, inverted) for name, inverted in ports if name.startswith(f"{self.scan_out}[")]
            where = f"after {plain(flops[-1].getName())}" if flops else f"from {scan_in}"
            if len(scan_inputs) > 1:
                names = [plain(pin.getInst().getName()) for pin, _ in scan_inputs]
                self.problems.append(f"chain {index} forks {where} into {len(names)} scan inputs {names[:3]}")
                return None, None
            if scan_inputs and outputs:
                self.problems.append(f"chain {index} reaches {outputs[0][0]} {where}, before its last flop")
                return None, None
            if not scan_inputs:
                if [name for name, _ in outputs] != [scan_out]:
                    found = [name for name, _ in ports if name != scan_in]
                    self.problems.append(f"chain {index} ends {where} at {found or 'no port'}, not at {scan_out}")
                    return None, None
                return flops, outputs[0][1]

            pin, inverted = scan_inputs[0]
            inst = pin.getInst()
            name = plain(inst.getName())
            if name in self.owner:
                self.problems.append(f"the scan input of {name} is reached twice, by chain {self.owner[name]} "
                                     f"and by chain {index} {where}")
                return None, None
            if inverted:
                self.problems.append(f"chain {index} reaches the scan input of {name} inverted {where}")
            self.owner[name] = index
            flops.append(inst)
            output = inst.findITerm("QN")
            if output is None or output.getNet() is None:
                self.problems.append(f"{name} of chain {index} has no QN net")
                return None, None
            net = output.getNet()

    def first_stages(self, flops, clock):
        """Synchronizer first stages of a chain, by name, each driving the D pin of one flop of its
        own clock and nothing else but a scan input."""
        found = []
        for inst in flops:
            name = plain(inst.getName())
            if not self.first_stage.search(name):
                continue
            pins, ports = fan_out(inst.findITerm("QN").getNet())
            loads = [pin for pin, _ in pins if pin.getMTerm().getName() != "SI"]
            if (ports or len(loads) != 1 or loads[0].getMTerm().getName() != "D"
                    or self.clock_of(loads[0].getInst()) != clock):
                self.problems.append(f"synchronizer stage {name} drives more than the D pin of one flop of its "
                                     f"own clock")
                continue
            found.append(name)
        return found

    def chain(self, index):
        flops, last_inverted = self.flops(index)
        if flops is None:
            return None
        if not flops:
            self.problems.append(f"chain {index} holds no flop")
            return None
        clocks = {self.clock_of(inst) for inst in flops}
        clock = self.clock_of(flops[0])
        if clock is None or len(clocks) != 1:
            self.problems.append(f"chain {index} holds flops clocked from {sorted(map(str, clocks))}")
        port_net = self.block.findBTerm(f"{self.scan_out}[{index}]").getNet()
        driver = port_net.getFirstOutput()
        if driver is None:
            self.problems.append(f"{self.scan_out}[{index}] has no driver")
            return None
        master = driver.getInst().getMaster().getName()
        if last_inverted != bool(INVERTING.match(master)):
            self.problems.append(f"{self.scan_out}[{index}] is reached {'inverted' if last_inverted else 'as stored'} "
                                 f"through a driver {master}, which the shift bench reads otherwise")
        names = [plain(inst.getName()) for inst in flops]
        return {
            "index": index,
            "clock": clock,
            "scan_in": f"{self.scan_in}[{index}]",
            "scan_out": f"{self.scan_out}[{index}]",
            "scan_out_driver": master,
            "first_stages": self.first_stages(flops, clock),
            "length": len(names),
            "flops": names,
        }

    def unchained(self):
        """Scan flops on no chain, but for spare flops whose clock pin is tied."""
        loose = []
        tied = 0
        for inst in self.layout.cells:
            if inst.getMaster().findMTerm("SI") is None or plain(inst.getName()) in self.owner:
                continue
            if plain(inst.getName()).startswith(self.prefix) and self.clock_of(inst) is None:
                tied += 1
            else:
                loose.append(plain(inst.getName()))
        return loose, tied


def chain_text(chains):
    """The chain file as the stitcher writes it."""
    blocks = []
    for chain in chains:
        lines = [
            "    {",
            f'      "index": {chain["index"]},',
            f'      "clock": {json.dumps(chain["clock"])},',
            f'      "scan_in": {json.dumps(chain["scan_in"])},',
            f'      "scan_out": {json.dumps(chain["scan_out"])},',
            f'      "scan_out_driver": {json.dumps(chain["scan_out_driver"])},',
            f'      "first_stages": [{", ".join(json.dumps(name) for name in chain["first_stages"])}],',
            f'      "length": {chain["length"]},',
            '      "flops": [',
            ",\n".join(f"      {json.dumps(name)}" for name in chain["flops"]),
            "      ]",
            "    }",
        ]
        blocks.append("\n".join(lines))
    return '{\n  "chains": [\n' + ",\n".join(blocks) + "\n  ]\n}\n"


def differences(traced, reference):
    found = []
    by_index = {chain.get("index"): chain for chain in reference}
    if sorted(by_index) != [chain["index"] for chain in traced]:
        found.append(f"chains {sorted(map(str, by_index))} against {[chain['index'] for chain in traced]} traced")
    for chain in traced:
        other = by_index.get(chain["index"])
        if other is None:
            continue
        for key in sorted(set(chain) | set(other)):
            if key not in chain or key not in other:
                found.append(f"chain {chain['index']}: {key} in one file only")
            elif key == "flops" and chain[key] != other[key]:
                ours, theirs = chain[key], other[key]
                first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b),
                             min(len(ours), len(theirs)))
                found.append(f"chain {chain['index']}: flops differ from position {first}, {len(ours)} traced and "
                             f"{len(theirs)} listed, {len(set(ours) - set(theirs))} traced only, "
                             f"{len(set(theirs) - set(ours))} listed only")
            elif chain[key] != other[key]:
                found.append(f"chain {chain['index']}: {key} {chain[key]!r} traced, {other[key]!r} listed")
    return found


def main():
    arguments = parse_arguments()
    settings = read_settings(arguments.settings)
    layout = Layout(arguments.def_path, settings)
    tracer = Tracer(layout, settings)
    count = int(settings["scan_core_chains"]) + 1
    chains = [tracer.chain(index) for index in range(count)]
    loose, tied = tracer.unchained()
    if loose:
        tracer.problems.append(f"{len(loose)} scan flops are on no chain {loose[:3]}")

    # A broken layout leaves no chain file behind, so that no stage reads an old one.
    out = Path(arguments.out)
    if tracer.problems:
        for problem in tracer.problems:
            print(f"trace_chains: {problem}")
        out.unlink(missing_ok=True)
        sys.exit(f"trace_chains: {len(tracer.problems)} faults, no chain file written")

    for chain in chains:
        print(f"chain {chain['index']}: {chain['clock']}, {chain['length']} flops, "
              f"{len(chain['first_stages'])} synchronizer first stages, {chain['scan_out']} from "
              f"{chain['scan_out_driver']}")
    print(f"trace_chains: {sum(chain['length'] for chain in chains)} flops on {count} chains, "
          f"{tied} spare flops with a tied clock left out")
    text = chain_text(chains)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"trace_chains: written to {out}")

    if arguments.compare:
        reference = Path(arguments.compare).read_text()
        if reference == text:
            print(f"trace_chains: the same bytes as {arguments.compare}")
            return
        found = differences(chains, json.loads(reference)["chains"])
        for difference in found:
            print(f"trace_chains: {difference}")
        if not found:
            print(f"trace_chains: the same chains as {arguments.compare}, written differently")
            return
        sys.exit(f"trace_chains: {len(found)} differences from {arguments.compare}")


if __name__ == "__main__":
    main()
