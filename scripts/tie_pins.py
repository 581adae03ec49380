#!/usr/bin/env python3
import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True, nargs=4, action="append", metavar=("INSTANCE", "PIN", "NET", "VALUE"),
                        help="connect PIN of INSTANCE, now on NET, to VALUE (such as 1'b1 or 1'bx)")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    lines = open(arguments.netlist).read().split("\n")
    starts = {}
    for number, line in enumerate(lines):
        match = re.match(r"^\s*\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
        if match:
            starts.setdefault(match.group(1), number)

    # PIN CHANGES
    # A pin is only changed where it still carries the named net, so that a copy made
    # from another layout stops here instead of tying some other gate.
    for instance, pin, net, value in arguments.pin:
        if instance not in starts:
            sys.exit(f"tie_pins: no instance {instance}")
        pattern = re.compile(rf"\.{re.escape(pin)}\(\s*{re.escape(net)}\s*\)")
        number = starts[instance]
        while True:
            if pattern.search(lines[number]):
                lines[number] = pattern.sub(f".{pin}({value})", lines[number], count=1)
                print(f"tie_pins: {instance} .{pin} {net} -> {value}")
                break
            if lines[number].rstrip().endswith(");"):
                sys.exit(f"tie_pins: {instance} has no pin {pin} on {net}")
            number += 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
