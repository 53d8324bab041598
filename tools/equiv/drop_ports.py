#!/usr/bin/env python3
# =============================================================================
# drop_ports.py    Netlist copy without the named output ports
# =============================================================================

import argparse
import re
import sys


def drop_ports(text, ports):
    """Turns each named output of the first module into an internal wire."""
    header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"not a port of {header.group(1)}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, arguments.port)
    except ValueError as error:
        print(f"drop_ports: {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    with open(arguments.copy, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
