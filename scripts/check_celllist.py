#!/usr/bin/env python3
# =============================================================================
# check_celllist.py    Count netlist cells outside the restricted list
# =============================================================================

import argparse
import gzip
import re
import sys

KIT_CELL_RE = re.compile(r"^\w+_ASAP7_75t_[A-Za-z]+$")

TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>[^\s])
""", re.S | re.X)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1",
    "wand", "wor", "supply0", "supply1", "assign", "parameter", "localparam",
    "defparam", "genvar",
}


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute", "directive"):
            name = value[1:] if kind == "escaped" else value
            tokens.append((kind, name, line))
        line += value.count("\n")
    return tokens


def statements(tokens):
    """Split tokens into statements at semicolons outside parentheses."""
    current = []
    depth = 0
    for token in tokens:
        kind, value, _ = token
        if kind == "identifier" and value in ("endmodule",) and depth == 0 and not current:
            yield [token]
            continue
        current.append(token)
        if kind == "symbol":
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
                if depth < 0:
                    raise ParseError(f"line {token[2]}: unbalanced '{value}'")
            elif value == ";" and depth == 0:
                yield current
                current = []
    if current:
        raise ParseError(f"line {current[0][2]}: statement without ';' at end of file")


def skip_group(statement, index):
    """Return the index after the bracketed group that starts at index."""
    opening = statement[index][1]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    for position in range(index, len(statement)):
        kind, value, _ = statement[position]
        if kind == "symbol" and value == opening:
            depth += 1
        elif kind == "symbol" and value == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    raise ParseError(f"line {statement[index][2]}: unclosed '{opening}'")


def instance_names(statement):
    """Instance names of one instantiation statement, or ParseError."""
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        index += 1
        if index >= len(statement) or statement[index][1] != "(":
            raise ParseError(f"line {statement[0][2]}: bad parameter list")
        index = skip_group(statement, index)

    names = []
    while True:
        if index >= len(statement) or statement[index][0] not in ("identifier", "escaped"):
            raise ParseError(f"line {statement[0][2]}: expected an instance name after {statement[0][1]}")
        names.append(statement[index][1])
        index += 1
        if index < len(statement) and statement[index][1] == "[":
            index = skip_group(statement, index)
        if index >= len(statement) or statement[index][1] != "(":
            raise ParseError(f"line {statement[0][2]}: expected '(' after instance {names[-1]}")
        index = skip_group(statement, index)
        if statement[index][1] == ";":
            return names
        if statement[index][1] != ",":
            raise ParseError(f"line {statement[index][2]}: unexpected '{statement[index][1]}'")
        index += 1


def verilog_instances(text):
    """List of (master, instance, module) and the set of modules defined."""
    instances = []
    modules = set()
    module = None
    for statement in statements(tokenize(text)):
        kind, first, line = statement[0]
        if first == "endmodule":
            if module is None:
                raise ParseError(f"line {line}: endmodule outside a module")
            module = None
        elif first in ("module", "macromodule"):
            if module is not None:
                raise ParseError(f"line {line}: module inside module {module}")
            if len(statement) < 2 or statement[1][0] not in ("identifier", "escaped"):
                raise ParseError(f"line {line}: module without a name")
            module = statement[1][1]
            modules.add(module)
        elif module is None:
            raise ParseError(f"line {line}: '{first}' outside a module")
        elif first in DECLARATIONS:
            continue
        elif kind in ("identifier", "escaped"):
            for name in instance_names(statement):
                instances.append((first, name, module))
        else:
            raise ParseError(f"line {line}: cannot parse statement starting with '{first}'")
    if module is not None:
        raise ParseError(f"module {module} has no endmodule")
    if not modules:
        raise ParseError("no module found")
    return instances, modules


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def def_instances(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if match is None:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    instances = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"bad component entry '{' '.join(words[:4])}'")
        instances.append((words[2], words[1], None))
    if len(instances) != declared:
        raise ParseError(f"COMPONENTS declares {declared} entries, found {len(instances)}")
    return instances, set()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as handle:
        return handle.read()


def read_list(path):
    names = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        name = line.strip()
        if not name:
            continue
        if not KIT_CELL_RE.match(name):
            raise ParseError(f"{path} line {number}: '{name}' is not a kit cell name")
        names.add(name)
    if not names:
        raise ParseError(f"{path} is empty")
    return names


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count instances of kit cells that are not on the allowed list.")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("allowed", help="allowed cell list, one name a line")
    parser.add_argument("--physical", help="physical-only cell list (fill, decap, tap), counted apart")
    args = parser.parse_args(argv)

    try:
        allowed = read_list(args.allowed)
        physical = read_list(args.physical) if args.physical else set()
        if allowed & physical:
            raise ParseError(f"{args.physical} shares cells with {args.allowed}")
        text = read_text(args.design)
        stem = args.design[:-3] if args.design.endswith(".gz") else args.design
        if stem.endswith(".def"):
            instances, modules = def_instances(text)
        elif stem.endswith((".v", ".sv")):
            instances, modules = verilog_instances(text)
        else:
            raise ParseError(f"{args.design}: not a .v or .def file")
        if not instances:
            raise ParseError(f"{args.design}: no instance found")
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"check_celllist: error: {error}", file=sys.stderr)
        print("outside_list unknown")
        return 1

    outside = {}
    kit_count = 0
    other = {}
    physical_count = {}
    for master, name, _ in instances:
        if master in modules:
            continue
        if KIT_CELL_RE.match(master):
            kit_count += 1
            if master in physical:
                physical_count[master] = physical_count.get(master, 0) + 1
            elif master not in allowed:
                outside.setdefault(master, []).append(name)
        else:
            other[master] = other.get(master, 0) + 1

    for master in sorted(outside):
        names = outside[master]
        print(f"  {master:<32}{len(names):>8}  {names[0]}")
    for master in sorted(other):
        print(f"  not a kit cell: {master:<24}{other[master]:>6}")
    for master in sorted(physical_count):
        print(f"  physical only: {master:<32}{physical_count[master]:>8}")
    print(f"kit_cells {kit_count}")
    print(f"physical_only {sum(physical_count.values())}")
    count = sum(len(names) for names in outside.values())
    print(f"outside_list {count}")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
