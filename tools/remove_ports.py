#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST TOP OUT PORT...")
    source, top, target, *ports = sys.argv[1:]
    text = open(source).read()

    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"remove_ports: no module {top} in {source}")
    body = match.group(1)

    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port),
                                lambda m: "," if m.group(1) and m.group(2) else "", header, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not a port of {top}")
        rest, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\g<1>%s;" % port, rest, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {top}")

    start, end = match.span(1)
    open(target, "w").write(text[:start] + header + rest + text[end:])


main()
