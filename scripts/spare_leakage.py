#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cover import read_settings  # noqa: E402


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


def library_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_leakage(text, name):
    match = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    body = group_body(text, match.end() - 1)
    inputs = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, pin.end() - 1)
        if re.search(r"\bdirection\s*:\s*\"?input", pin_body):
            inputs.append(pin.group(1))
    entries = []
    for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{", body):
        group_text = group_body(body, group.end() - 1)
        value = float(re.search(r"\bvalue\s*:\s*\"?([-\d.eE+]+)", group_text).group(1))
        when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group_text)
        entries.append((when.group(1) if when else "", value))
    return inputs, entries


# HELD LOW
# Every input of a spare cell is on its group's tie-low net. A state the inputs leave free (the
# flop's stored value) is averaged over its values.
def held_low(inputs, entries):
    totals = {}
    for when, value in entries:
        if not when:
            continue
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
        free = [name for name in names if name not in inputs]
        for values in itertools.product((0, 1), repeat=len(free)):
            scope = {name: 0 for name in inputs}
            scope.update(dict(zip(free, values)))
            expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            if eval(expression, {"__builtins__": {}}, scope):
                totals[values] = totals.get(values, 0.0) + value
    if not totals:
        return sum(value for when, value in entries if not when)
    return sum(totals.values()) / len(totals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of the corner")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    mix = settings["spare_mix"].split()
    groups = int(settings["spare_groups"])
    texts = [library_text(path) for path in args.liberty]
    group_pw = 0.0
    for name, count in zip(mix[0::2], mix[1::2]):
        found = next((cell_leakage(text, name) for text in texts if cell_leakage(text, name)), None)
        if found is None:
            sys.exit(f"spare_leakage: {name} is in no library given")
        inputs, entries = found
        leakage = held_low(inputs, entries)
        group_pw += int(count) * leakage
        print(f"{name}\t{count}\t{leakage / 1000:.2f} nW")
    print(f"group: {group_pw / 1000:.2f} nW; {groups} groups: {groups * group_pw / 1e6:.3f} uW, every input held low")


if __name__ == "__main__":
    main()
