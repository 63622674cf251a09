#!/usr/bin/env python3
import re
import sys

USAGE = "usage: drop_ports.py PORT... <netlist.v >copy.v (the ports become wires)"


def main():
    ports = sys.argv[1:]
    if not ports:
        sys.exit(USAGE)
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of the first module")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
