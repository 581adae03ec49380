import argparse
import os
import sys

import odb

LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    ["fakeregfile_64x64.lef", "fakeram_256x128.lef"]


def lengths(def_path):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, os.path.join(lef_dir, lef))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        sys.exit(f"net_lengths: cannot read {def_path}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    result = {}
    for net in block.getNets():
        wire = net.getWire()
        result[net.getName().replace("\\", "")] = wire.getLength() / dbu if wire else 0.0
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF before the edit")
    parser.add_argument("--after", required=True, help="DEF after the edit")
    parser.add_argument("--nets", required=True, help="nets to report, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("net_lengths: no net is listed")
    before = lengths(args.before)
    after = lengths(args.after)
    missing = [name for name in names if name not in after]
    if missing:
        sys.exit(f"net_lengths: not in {args.after}: {missing}")
    lines = ["# net\tbefore_um\tafter_um"]
    for name in names:
        old = f"{before[name]:.1f}" if name in before else "-"
        lines.append(f"{name}\t{old}\t{after[name]:.1f}")
    total = sum(after[name] for name in names)
    lines.append(f"# {len(names)} nets, {total:.1f} um routed after the edit")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
