#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "rtl", "tb", "tests", "model", "constraints"]


def prefixed(value, root):
    if isinstance(value, list):
        return [prefixed(item, root) for item in value]
    if isinstance(value, str) and value and (Path(root) / value).exists():
        return f"{root}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder of the copy, relative to the project root")
    parser.add_argument("--files", metavar="DESIGN.json", help="print the RTL files of a copy and stop")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in this order")
    args = parser.parse_args()
    if args.files:
        print(" ".join(json.loads(Path(args.files).read_text())["files"]))
        return
    if not args.out:
        parser.error("--out is required")

    out = Path(args.out)
    if out.is_absolute():
        sys.exit("eco_source: --out must be relative to the project root, as design.json paths are")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in SOURCES:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # PATCHES
    # No fuzz is allowed, so a patch that no longer fits the frozen sources fails here.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "-F0", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {patch} does not apply")
    rejects = sorted(out.rglob("*.rej")) + sorted(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_source: leftovers of a patch: {', '.join(map(str, rejects))}")

    # DESIGN DESCRIPTION
    # Sign-off reads design.json paths from the project root, and the bench runs there, so every
    # path into the copy gains its folder and the bench learns it as +root. The plan and the flow
    # are not copied and keep their paths.
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    root = out.as_posix()
    for key in ("files", "inc", "spec", "model"):
        design[key] = prefixed(design.get(key), root)
    for key in ("files", "inc", "data"):
        design["bench"][key] = prefixed(design["bench"].get(key), root)
    design["bench"]["plusargs"] = [f"{plusargs} +root={root}/" for plusargs in design["bench"]["plusargs"]]
    if design.get("flow"):
        design["flow"] = {key: prefixed(value, root) for key, value in design["flow"].items()}
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {root} holds the frozen sources with {len(args.patches)} patches")


if __name__ == "__main__":
    main()
