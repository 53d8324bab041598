#!/usr/bin/env python3
# =============================================================================
# pin_table.py    Pin table from the block abstract
# =============================================================================

import argparse
import sys
from decimal import Decimal, InvalidOperation

# Signals stay on M1 to M7; M8 and M9 carry the supply pins alone.
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT"}
USES = {"SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG"}

COLUMNS = ["pin", "direction", "use", "edge", "layer", "x_low", "y_low", "x_high", "y_high"]


class PinTableError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF reading
# -----------------------------------------------------------------------------

def statements(text):
    """Statements of a LEF as (line number, words); comments dropped."""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[-1] == ";":
            words = words[:-1]
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
        yield number, words


def coordinate(text, number):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise PinTableError(f"line {number}: '{text}' is not a number") from None


def read_abstract(text):
    """Size and pins of the one macro of an abstract.

    Every statement must be known, every section closed, and every pin
    shape a rectangle on a known layer.
    """
    lines = statements(text)
    macro = None
    size = None
    pins = []
    state = "library"
    pin = None
    layer = None
    for number, words in lines:
        keyword = words[0]
        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise PinTableError(f"line {number}: unexpected '{' '.join(words)}'")
        elif state == "units":
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                continue
            if words == ["END", "UNITS"]:
                state = "library"
            else:
                raise PinTableError(f"line {number}: unexpected '{' '.join(words)}' in UNITS")
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (coordinate(words[1], number), coordinate(words[3], number))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "line": number}
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro]:
                state = "library"
            else:
                raise PinTableError(f"line {number}: unexpected '{' '.join(words)}' in MACRO {macro}")
        elif state == "pin":
            if keyword == "DIRECTION" and len(words) == 2 and words[1] in DIRECTIONS:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2 and words[1] in USES:
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                continue
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin["name"]]:
                if not pin["shapes"]:
                    raise PinTableError(f"line {number}: pin {pin['name']} has no shape")
                pins.append(pin)
                pin = None
                state = "macro"
            else:
                raise PinTableError(f"line {number}: unexpected '{' '.join(words)}' in PIN {pin['name']}")
        elif state == "port":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                known = SUPPLY_LAYERS | SIGNAL_LAYERS if pin["use"] in SUPPLY_USES else SIGNAL_LAYERS
                if layer not in known:
                    raise PinTableError(f"line {number}: pin {pin['name']} on layer {layer}, "
                                        f"not one of {' '.join(sorted(known))}")
            elif keyword == "RECT" and len(words) == 5 and layer is not None:
                rect = tuple(coordinate(word, number) for word in words[1:])
                if rect[0] >= rect[2] or rect[1] >= rect[3]:
                    raise PinTableError(f"line {number}: pin {pin['name']} has an empty rectangle")
                pin["shapes"].append((layer, words[1:], rect))
            elif words == ["END"]:
                state = "pin"
            else:
                raise PinTableError(f"line {number}: unexpected '{' '.join(words)}' in a port of "
                                    f"PIN {pin['name']}")
        elif state == "obs":
            if keyword == "LAYER" and len(words) == 2:
                continue
            if keyword == "RECT" and len(words) == 5:
                for word in words[1:]:
                    coordinate(word, number)
            elif words == ["END"]:
                state = "macro"
            else:
                raise PinTableError(f"line {number}: unexpected '{' '.join(words)}' in OBS")
        else:
            raise PinTableError(f"line {number}: '{' '.join(words)}' after END LIBRARY")

    if state == "pin" or state == "port":
        raise PinTableError(f"pin {pin['name']} of line {pin['line']} is not closed")
    if state != "done":
        raise PinTableError(f"the abstract ends inside {state.upper()}, before END LIBRARY")
    if macro is None or size is None:
        raise PinTableError("no MACRO with a SIZE in the abstract")
    return macro, size, pins


# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

def edge_of(rect, size):
    width, height = size
    edges = [name for name, touches in (("west", rect[0] == 0), ("east", rect[2] == width),
                                        ("south", rect[1] == 0), ("north", rect[3] == height))
             if touches]
    if len(edges) != 1:
        return None
    return edges[0]


def pin_rows(size, pins):
    """One row per signal pin shape; supply pins come from the power grid."""
    rows = []
    supply = 0
    names = set()
    for pin in pins:
        if pin["name"] in names:
            raise PinTableError(f"pin {pin['name']} is given twice")
        names.add(pin["name"])
        if pin["use"] in SUPPLY_USES:
            supply += 1
            continue
        if pin["direction"] is None:
            raise PinTableError(f"pin {pin['name']} has no DIRECTION")
        if len(pin["shapes"]) != 1:
            raise PinTableError(f"pin {pin['name']} has {len(pin['shapes'])} shapes; "
                                f"a signal pin is placed as one")
        layer, texts, rect = pin["shapes"][0]
        edge = edge_of(rect, size)
        if edge is None:
            raise PinTableError(f"pin {pin['name']} does not lie on exactly one edge of the outline")
        rows.append([pin["name"], pin["direction"].lower(), pin["use"].lower(), edge, layer] + texts)
    return rows, supply


def write_table(rows, out, source, release, commit):
    out.write("# " + "=" * 76 + "\n")
    out.write("# pin_table.tsv    Fixed pin plan of the slice\n")
    out.write("# " + "=" * 76 + "\n")
    out.write(f"# Generated by scripts/pin_table.py from the release {release} abstract\n")
    out.write(f"# ({source} of commit {commit}). Do not edit by hand.\n")
    out.write("# Rectangles in um; supply pins come from the power grid.\n")
    out.write("\t".join(COLUMNS) + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")


def read_table(path):
    """Rows of a written table, as dictionaries."""
    rows = []
    header = None
    with open(path, encoding="utf-8") as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise PinTableError(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise PinTableError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            rows.append(dict(zip(COLUMNS, fields)))
    if header is None:
        raise PinTableError(f"{path}: no header line")
    return rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("--release", required=True, help="release that the abstract belongs to")
    parser.add_argument("--commit", required=True, help="commit from which the abstract was read")
    parser.add_argument("--source", default="views/l2s.lef", help="path of the abstract in the repository")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.abstract, encoding="utf-8") as abstract:
            macro, size, pins = read_abstract(abstract.read())
        rows, supply = pin_rows(size, pins)
    except (PinTableError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w", encoding="utf-8") as out:
        write_table(rows, out, arguments.source, arguments.release, arguments.commit)

    edges = {}
    for row in rows:
        edges[row[3]] = edges.get(row[3], 0) + 1
    print(f"pin_table: {macro}, {len(rows)} signal pins of one shape each "
          f"({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))}), "
          f"{supply} supply pins left to the power grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
