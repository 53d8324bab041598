#!/usr/bin/env python3
# =============================================================================
# abstract_keepout.py    Open the monitor keep-out in the block abstract
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_settings  # noqa: E402


class AbstractError(Exception):
    pass


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def overlap_area(rect, box):
    width = min(rect[2], box[2]) - max(rect[0], box[0])
    height = min(rect[3], box[3]) - max(rect[1], box[1])
    return width * height if width > 0 and height > 0 else 0.0


def subtract(rect, box):
    """Pieces of rect outside box, as at most four rectangles."""
    if overlap_area(rect, box) == 0.0:
        return [rect]
    x1, y1, x2, y2 = rect
    pieces = []
    if y1 < box[1]:
        pieces.append((x1, y1, x2, box[1]))
    if y2 > box[3]:
        pieces.append((x1, box[3], x2, y2))
    middle_low, middle_high = max(y1, box[1]), min(y2, box[3])
    if x1 < box[0]:
        pieces.append((x1, middle_low, box[0], middle_high))
    if x2 > box[2]:
        pieces.append((box[2], middle_low, x2, middle_high))
    return pieces


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def macro_size(text):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if match is None:
        raise AbstractError("no SIZE in the abstract")
    return float(match.group(1)), float(match.group(2))


def shapes_by_layer(text):
    """Every RECT of the macro, pins and obstructions, by layer."""
    shapes = {}
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "POLYGON":
            raise AbstractError(f"polygon on {layer}: only rectangles are handled")
        elif words[0] == "RECT" and layer is not None:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return shapes


def obstruction_section(text):
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if match is None:
        raise AbstractError("no OBS section in the abstract")
    return match


def rewrite_obstructions(body, keepout, open_layers):
    lines = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            layer = words[1]
            lines.append(line)
        elif words and words[0] == "RECT" and layer in open_layers:
            indent = line[:len(line) - len(line.lstrip())]
            rect = tuple(float(value) for value in words[1:5])
            for piece in subtract(rect, keepout):
                lines.append(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;")
        else:
            lines.append(line)
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--closed", required=True, help="abstract with every used layer closed")
    parser.add_argument("--shapes", required=True, help="abstract with the block's own shapes")
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--banner", required=True, help="first line of the written file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        settings = read_settings(arguments.settings)
        closed = open(arguments.closed, encoding="utf-8").read()
        shapes = shapes_by_layer(open(arguments.shapes, encoding="utf-8").read())

        width, height = macro_size(closed)
        if (width, height) != (float(settings["die_width"]), float(settings["die_height"])):
            raise AbstractError(f"abstract is {width} x {height} um, the outline "
                                f"{settings['die_width']} x {settings['die_height']} um")
        keepout = (width * (1 - float(settings["keepout_width_share"])),
                   height * (1 - float(settings["keepout_height_share"])), width, height)
        reserved = settings["keepout_layers"].split()

        # A layer opens where the block has no shape of its own in the keep-out.
        used = {layer: sum(overlap_area(rect, keepout) for rect in rects) for layer, rects in shapes.items()}
        blocked = [layer for layer in reserved if used.get(layer, 0.0) > 0.0]
        if blocked:
            raise AbstractError("the block has shapes in the keep-out on " + ", ".join(
                f"{layer} ({used[layer]:.3f} um2)" for layer in blocked))

        section = obstruction_section(closed)
        obstruction_layers = set(re.findall(r"^\s*LAYER\s+(\S+)", section.group(2), re.M))
        open_layers = {layer for layer in obstruction_layers if used.get(layer, 0.0) == 0.0}
        missing = [layer for layer in reserved if layer not in open_layers and layer in obstruction_layers]
        if missing:
            raise AbstractError(f"layers {missing} stay closed")
    except (AbstractError, CheckError, KeyError, OSError) as error:
        print(f"abstract_keepout: {error}", file=sys.stderr)
        return 1

    body = rewrite_obstructions(section.group(2), keepout, open_layers)
    text = closed[:section.start(2)] + body + closed[section.end(2):]
    lines = text.splitlines(keepends=True)
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write(arguments.banner.rstrip("\n") + "\n")
        out.writelines(lines)

    print(f"keep-out {number(keepout[0])} {number(keepout[1])} {number(keepout[2])} {number(keepout[3])} um")
    print("opened over it: " + " ".join(sorted(open_layers)))
    print("closed over it: " + " ".join(sorted(obstruction_layers - open_layers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
