#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EXCEPTIONS = {
    "set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_sense",
}
OPTIONS_WITH_VALUE = {
    "-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
    "-fall_through", "-group", "-name", "-comment",
}
OBJECT_COMMANDS = {"get_clocks", "get_ports", "get_pins", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins"}
# Names that would tie the file to the sign-off command's procedures or to this layout's registers.
FORBIDDEN = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|-reference_pin|^source\b")
PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}


class SdcError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="constraints as the timer wrote them")
    parser.add_argument("--facts", required=True, help="reference arrivals from the same session")
    parser.add_argument("--sdc", required=True, help="committed SDC of the mode")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(PROCESS))
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# TCL WORDS
def split_words(text):
    """Splits one command into words, keeping bracketed and braced groups whole."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text[position] in "[{":
            opening = text[position]
            closing = "]" if opening == "[" else "}"
            depth = 0
            while position < len(text):
                if text[position] == opening:
                    depth += 1
                elif text[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise SdcError(f"unbalanced {opening} in: {text}")
            position += 1
        elif text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise SdcError(f"unbalanced quote in: {text}")
            position = end + 1
        else:
            while position < len(text) and not text[position].isspace():
                position += 1
        words.append(text[start:position])
    return words


def commands(lines):
    """Yields (comment lines above, command text, line number) for each command of an SDC."""
    comment = []
    pending = ""
    first = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not pending:
            if not stripped:
                comment = []
                continue
            if stripped.startswith("#"):
                comment.append(stripped.lstrip("#").strip())
                continue
            first = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield comment, pending + stripped, first
        pending = ""
        comment = []
    if pending:
        raise SdcError(f"command at line {first} never ends")


def objects(word):
    """Names in an object query such as [get_ports {a b}] or [list [get_ports {a}] ...]."""
    if not (word.startswith("[") and word.endswith("]")):
        return None
    inner = split_words(word[1:-1])
    if not inner:
        raise SdcError(f"empty query {word}")
    if inner[0] == "list":
        found = set()
        for item in inner[1:]:
            names = objects(item)
            if names is None:
                raise SdcError(f"cannot read {item} in {word}")
            found |= names
        return frozenset(found)
    if inner[0] not in OBJECT_COMMANDS:
        raise SdcError(f"cannot read the query {word}")
    kind = inner[0][4:]
    names = set()
    for item in inner[1:]:
        if item.startswith("-"):
            raise SdcError(f"query options are not read: {word}")
        if item.startswith("$"):
            raise SdcError(f"variables are not read: {word}")
        names.update((kind, name) for name in item.strip("{}").split())
    return frozenset(names)


def value(word):
    try:
        return round(float(word), 3)
    except ValueError:
        names = objects(word)
        if names is not None:
            return names
        if word.startswith("$"):
            raise SdcError(f"variables are not read: {word}")
        return word.strip("{}")


def exception_key(text):
    """The meaning of an exception command, independent of how it is spelled."""
    words = split_words(text)
    options = []
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if re.fullmatch(r"-[a-z_]+", word):
            if word in OPTIONS_WITH_VALUE:
                if index + 1 >= len(words):
                    raise SdcError(f"{word} without a value: {text}")
                options.append((word, value(words[index + 1])))
                index += 2
                continue
            options.append((word, None))
        else:
            positional.append(value(word))
        index += 1
    flags = frozenset(option for option in options if option[1] is None)
    ordered = tuple(option for option in options if option[1] is not None)
    return (words[0], flags, ordered, tuple(positional))


# COMMITTED CONSTRAINTS
def committed_exceptions(path, found=None, variables=None):
    """Exceptions of a committed SDC and the SDC files it sources from its own folder, with
    their written reasons. A variable set to a number, such as the core period, is read in
    place."""
    if found is None:
        found = {}
    if variables is None:
        variables = {}
    lines = Path(path).read_text().splitlines()
    for comment, text, number in commands(lines):
        words = split_words(text)
        if words[0] == "source":
            nested = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", words[-1])
            if nested:
                committed_exceptions(Path(path).parent / nested.group(1), found, variables)
            continue
        if words[0] == "set" and len(words) == 3 and re.fullmatch(r"-?[0-9.]+", words[2]):
            variables[words[1]] = words[2]
            continue
        if words[0] not in EXCEPTIONS:
            continue
        unknown = [name for name in re.findall(r"\$(\w+)", text) if name not in variables]
        if unknown:
            raise SdcError(f"{path}:{number}: variables are not read: {', '.join(unknown)}")
        text = re.sub(r"\$(\w+)", lambda match: variables[match.group(1)], text)
        # Labels in capitals name a section and are no reason.
        reason = [line for line in comment if not re.fullmatch(r"[A-Z0-9 ,&/-]+", line)]
        if not reason:
            raise SdcError(f"{path}:{number}: {words[0]} has no written reason")
        key = exception_key(text)
        if key in found and found[key][0] != reason:
            raise SdcError(f"{path}:{number}: the same exception stands twice with different reasons")
        found[key] = (reason, f"{path}:{number}")
    return found


# REFERENCE ARRIVALS
def read_facts(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 5:
                raise SdcError(f"cannot read the line '{line}' of {path}")
            arrivals[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    if not arrivals:
        raise SdcError(f"{path} holds no reference arrival")
    return arrivals


PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]+)\}\] (.*)$")


def port_delay(text, arrivals, used):
    match = PORT_DELAY.match(text)
    if not match:
        raise SdcError(f"cannot read the port delay: {text}")
    command, delay, options, pin, ports = match.groups()
    if pin not in arrivals:
        raise SdcError(f"no arrival recorded at the reference pin {pin}")
    clock, early, late = arrivals[pin]
    if f"[get_clocks {{{clock}}}]" not in options:
        raise SdcError(f"{pin} was measured for {clock}, not for the clock of: {text}")
    words = options.split()
    if ("-min" in words) == ("-max" in words):
        raise SdcError(f"a port delay with a reference pin needs exactly one of -min and -max: {text}")
    arrival = early if "-min" in words else late
    used.add(pin)
    # An input's data leaves the reference register's clock arrival later, and an output's
    # required time moves by the same arrival.
    number = float(delay) + arrival if command == "set_input_delay" else float(delay) - arrival
    return f"{command} {number:.4f} {options} {ports}"


# HAND-OFF CONSTRAINTS
def convert(arguments):
    reasons = committed_exceptions(arguments.sdc)
    arrivals = read_facts(arguments.facts)
    matched = set()
    used = set()
    output = [
        f"# Constraints of pme in the {arguments.mode} mode at the {arguments.corner} corner "
        f"({PROCESS[arguments.corner]}), for a timer with propagated clocks.",
        f"# Written by the timer from the final database {arguments.database} and",
        f"# {arguments.sdc}, then by scripts/handoff_sdc.py. Generated, do not edit.",
        "# Times are in ps and loads in fF, the units of the kit's Liberty. Port delays count from",
        "# the clock's edge at the clock pin. Each holds the block's mean clock arrival at this",
        "# corner, so this file holds for this corner alone.",
    ]
    for clock, early, late in sorted(set(arrivals.values())):
        output.append(f"# {clock}: {early:.4f} ps early and {late:.4f} ps late at the reference register")
    lines = Path(arguments.raw).read_text().splitlines()
    for comment, text, _ in commands(lines):
        # The timer's banners become section labels.
        for line in comment:
            if line and line != "Created by write_sdc":
                output.extend(["", f"# {line.upper()}"])
        name = text.split()[0]
        if "-reference_pin" in text:
            text = port_delay(text, arrivals, used)
        elif name in EXCEPTIONS:
            key = exception_key(text)
            if key not in reasons:
                raise SdcError(f"the timer holds an exception that the committed SDC does not give: {text}")
            matched.add(key)
            output.extend(f"# {line}" for line in reasons[key][0])
        output.append(text)
    missing = [place for key, (_, place) in reasons.items() if key not in matched]
    if missing:
        raise SdcError(f"exceptions that the timer did not hold: {', '.join(missing)}")
    unused = sorted(set(arrivals) - used)
    if unused:
        raise SdcError(f"reference pins measured but not found in the constraints: {', '.join(unused)}")
    result = "\n".join(output) + "\n"
    for number, line in enumerate(result.splitlines(), 1):
        if not line.startswith("#") and FORBIDDEN.search(line):
            raise SdcError(f"line {number} still leans on the layout or the sign-off command: {line}")
    Path(arguments.out).write_text(result)
    print(f"{arguments.out}: {len(matched)} exceptions with their reasons, "
          f"{sum(line.startswith(('set_input_delay', 'set_output_delay')) for line in output)} port delays")


def main():
    arguments = parse_arguments()
    try:
        convert(arguments)
    except (SdcError, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
