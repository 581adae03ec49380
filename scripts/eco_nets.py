#!/usr/bin/env python3
import argparse
import sys


def routing(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                lines = []
            lines.append(line)
            if line.rstrip().endswith(";") and name is not None:
                nets[name] = "".join(lines)
                name = None
    if not nets:
        sys.exit(f"eco_nets: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--difference", help="report of the logic difference, with its touched nets")
    parser.add_argument("--touched", help="list of the nets that the edit touched, one a line")
    parser.add_argument("--which", choices=["touched", "moved"], required=True)
    args = parser.parse_args()

    if args.touched:
        touched = {line.strip() for line in open(args.touched) if line.strip()}
    elif args.difference:
        lines = open(args.difference).read().splitlines()
        start = lines.index(next(line for line in lines if line.startswith("nets touched:")))
        touched = {line.strip() for line in lines[start + 1:] if line.startswith("  ")}
    else:
        sys.exit("eco_nets: give --touched or --difference")
    if not touched:
        sys.exit("eco_nets: no touched net is listed")
    before = routing(args.start)
    after = routing(args.final)
    changed = {name for name in before.keys() | after.keys() if before.get(name) != after.get(name)}
    chosen = changed & touched if args.which == "touched" else changed - touched
    print(" ".join(sorted(name for name in chosen if name in after)))


if __name__ == "__main__":
    main()
