#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

MANIFEST = "manifest.txt"
PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}

# (pattern, what the file holds, make step and tool, database it is written from)
ENTRIES = [
    (r"pme\.gds", "Final layout with metal fill, merged with the kit's cell layouts. The SRAMs "
     "are empty cells of their LEF outline, since the kit has no layout of them.",
     "make final (router, then the KLayout merge), copied by make handoff", "pme.def"),
    (r"pme\.lef", "LEF abstract: signal pins on M5, supply pins on M7, each used layer blocked "
     "over the die up to M7.", "make views (router, flow/handoff.tcl)", "pme.odb"),
    (r"pme\.v", "Final netlist with scan, without fill and tap cells.",
     "make final (router, flow/final.tcl), copied by make handoff", "pme.odb"),
    (r"pme\.spef", "Parasitics extracted by the platform's rules. These hold one RC corner, so "
     "the slow, fast and typical corners all take this file.", "make views (router, flow/handoff.tcl)",
     "pme.odb"),
    (r"pme_(slow|fast|typical)\.lib", "Liberty timing model at {process}, written alone in its "
     "session from the func constraints without their driving cell, with propagated clocks.",
     "make views (router, flow/views.tcl)", "pme.odb and pme.spef"),
    (r"pme_(func|shift)_(slow|fast|typical)\.sdc", "Constraints of the {mode} mode at {process} "
     "with propagated clocks. Port delays are numbers against the clock pin, and every exception "
     "keeps its written reason.", "make handoff (OpenROAD, scripts/handoff_sdc.tcl and .py)",
     "pme.def and pme.spef"),
    (r"loop\.rpt", "Merge loop report: worst setup slack of each lane at SS with 5% OCV, "
     "propagated clocks and extracted parasitics, and the SLVT share.",
     "make handoff (OpenROAD, scripts/loop_report --clock-tree)", "pme.def and pme.spef"),
    (r"spares\.txt", "Spare cells for metal-only changes: group, name, cell, lower-left corner (um) and "
     "orientation of each. Every input is tied to its group's tie-low cell and no output is connected.",
     "make handoff (scripts/handoff_spares.py)", "pme.def"),
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--database", nargs="+", required=True, help="final database files")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name):
    for pattern, holds, step, database in ENTRIES:
        match = re.fullmatch(pattern, name)
        if match:
            groups = match.groups()
            fields = {"mode": groups[0] if len(groups) == 2 else "",
                      "process": PROCESS[groups[-1]] if groups else ""}
            return holds.format(**fields), step, database
    return None


def main():
    arguments = parse_arguments()
    folder = Path(arguments.dir)
    files = sorted(path for path in folder.iterdir() if path.name != MANIFEST)
    failures = []
    rows = []
    for path in files:
        entry = describe(path.name)
        if entry is None:
            failures.append(f"{path.name} is no hand-off file")
            continue
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{path.name} is empty")
            continue
        rows.append((path.name, path.stat().st_size, sha256(path), *entry))
    for pattern, *_ in ENTRIES:
        if not any(re.fullmatch(pattern, path.name) for path in files):
            failures.append(f"no file matches {pattern}")
    if failures:
        for failure in failures:
            print(f"handoff_manifest: {failure}", file=sys.stderr)
        sys.exit(1)

    lines = ["Hand-off of the pme hard macro", "", "Final database:"]
    for path in arguments.database:
        lines.append(f"  {path}  sha256 {sha256(path)}")
    lines.append("")
    for name, size, digest, holds, step, database in rows:
        lines += [f"{name}  {size:,} bytes  sha256 {digest}", f"  {holds}",
                  f"  Written by {step}, from the final {database}.", ""]
    spares = [line.split("\t") for line in (folder / "spares.txt").read_text().splitlines()
              if line and not line.startswith("#")]
    masters = {}
    for fields in spares:
        masters[fields[2]] = masters.get(fields[2], 0) + 1
    lines += [f"Spare cells: {len(spares)} in {len({fields[0] for fields in spares})} groups (spares.txt)"]
    lines += [f"  {master}  {count}" for master, count in sorted(masters.items())]
    lines.append("")
    (folder / MANIFEST).write_text("\n".join(lines))

    width = max(len(row[0]) for row in rows)
    for name, size, *_ in rows:
        print(f"{name:<{width}}  {size:>13,} bytes")
    print(f"{MANIFEST:<{width}}  {(folder / MANIFEST).stat().st_size:>13,} bytes")


if __name__ == "__main__":
    main()
