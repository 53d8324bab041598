#!/usr/bin/env python3
# =============================================================================
# celllist.py    Restricted standard-cell list from the kit Liberty
# =============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

VT_FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
NAME_RE = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>[A-Z]+)$")
DRIVE_RE = re.compile(r"^(?P<function>.+)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<variant>[A-Za-z]*)$")
COMPLEX_RE = re.compile(r"^(?:AOI|OAI|AO|OA)(?P<groups>\d+)$")
CHAINED_RE = re.compile(r"^(?:[AO]\d+)+I?$")
ARITHMETIC_PREFIXES = ("MAJ", "FA", "HA")

LIBERTY_NAME_RE = re.compile(r"^asap7sc7p5t_[A-Z0-9]+_(?P<vt>RVT|LVT|SLVT)_(?P<corner>[A-Z]+)_")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP")


class CellListError(Exception):
    pass


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def exclusion_reason(base):
    """Return the rule that removes a cell, or None when the cell is allowed."""
    match = DRIVE_RE.match(base)
    if match is None:
        raise CellListError(f"no drive size in cell name {base}")
    function = match.group("function")
    drive = match.group("drive")

    if "p" in drive:
        return "fractional drive"

    if function.startswith(ARITHMETIC_PREFIXES):
        return "majority or adder"

    groups = None
    complex_match = COMPLEX_RE.match(function)
    if complex_match is not None:
        groups = complex_match.group("groups")
    elif CHAINED_RE.match(function):
        groups = "".join(re.findall(r"\d", function))
    if groups is not None and any(int(digit) >= 3 for digit in groups):
        return "three-input group"

    return None


# -----------------------------------------------------------------------------
# Liberty and LEF reading
# -----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CellListError(f"cannot read {path}: {error}") from error


def liberty_cells(liberty_dir, corner):
    """Map each Vt flavour to the set of cell names found in its Liberty files."""
    cells = {flavour: set() for flavour in VT_FLAVOURS.values()}
    files = {flavour: [] for flavour in VT_FLAVOURS.values()}

    paths = sorted(glob.glob(os.path.join(liberty_dir, "*.lib")) +
                   glob.glob(os.path.join(liberty_dir, "*.lib.gz")))
    for path in paths:
        match = LIBERTY_NAME_RE.match(os.path.basename(path))
        if match is None or match.group("corner") != corner:
            continue
        # The multi-bit flops come in placeholder views with no layout behind
        # them, so they are left off the list.
        if "_FAKE" in os.path.basename(path):
            continue
        flavour = VT_FLAVOURS[match.group("vt")]
        files[flavour].append(path)
        found = [CELL_RE.match(line) for line in read_text(path).splitlines()]
        names = [m.group(1) for m in found if m is not None]
        if not names:
            raise CellListError(f"no cell in {path}")
        for name in names:
            name_match = NAME_RE.match(name)
            if name_match is None or name_match.group("vt") != flavour:
                raise CellListError(f"cell {name} in {path} does not carry the suffix _ASAP7_75t_{flavour}")
            cells[flavour].add(name)

    for flavour, found in files.items():
        if not found:
            raise CellListError(f"no {corner} Liberty file for Vt {flavour} in {liberty_dir}")
    return cells


def physical_cells(lef_dir):
    """Fill, decap and tap cells of every Vt flavour, from the cell LEFs."""
    cells = {flavour: set() for flavour in VT_FLAVOURS.values()}
    for flavour in VT_FLAVOURS.values():
        paths = sorted(glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_*_{flavour}_1x_*.lef")))
        if not paths:
            raise CellListError(f"no cell LEF for Vt {flavour} in {lef_dir}")
        for path in paths:
            macro = None
            for line in read_text(path).splitlines():
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:2] == ["CLASS", "CORE"] and macro is not None:
                    if len(words) > 2 and words[2] in PHYSICAL_CLASSES:
                        cells[flavour].add(macro)
                    macro = None
    return cells


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Write the allowed and excluded standard-cell lists.")
    parser.add_argument("--liberty-dir", default=os.path.join(platform, "lib", "NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--allowed", required=True, help="output: allowed cells, one a line")
    parser.add_argument("--excluded", required=True, help="output: excluded cells, one a line")
    parser.add_argument("--physical", required=True, help="output: physical-only cells, one a line")
    args = parser.parse_args(argv)

    try:
        cells = liberty_cells(args.liberty_dir, args.corner)
        physical = physical_cells(args.lef_dir)
    except CellListError as error:
        print(f"celllist: error: {error}", file=sys.stderr)
        return 1

    allowed = set()
    excluded = set()
    physical_only = set()
    summary = []
    for flavour in VT_FLAVOURS.values():
        reasons = {}
        for name in sorted(cells[flavour]):
            try:
                reason = exclusion_reason(NAME_RE.match(name).group("base"))
            except CellListError as error:
                print(f"celllist: error: {error}", file=sys.stderr)
                return 1
            if reason is None:
                allowed.add(name)
            else:
                excluded.add(name)
                reasons[reason] = reasons.get(reason, 0) + 1

        # Fill and tap cells have no Liberty view, no signal pin and no drive,
        # so the drive and function rules do not apply to them. They are kept
        # in a list of their own and counted apart.
        spacers = physical[flavour] - cells[flavour]
        physical_only |= spacers

        logic_allowed = len(cells[flavour]) - sum(reasons.values())
        summary.append((flavour, len(cells[flavour]), logic_allowed, len(spacers), reasons))

    for path, names in ((args.allowed, allowed), (args.excluded, excluded), (args.physical, physical_only)):
        directory = os.path.dirname(os.path.abspath(path))
        os.makedirs(directory, exist_ok=True)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(names)))

    print(f"{'vt':<4}{'liberty':>9}{'allowed':>9}{'physical':>10}{'fractional':>12}{'three_input':>13}{'arithmetic':>12}")
    for flavour, total, logic_allowed, spacers, reasons in summary:
        print(f"{flavour:<4}{total:>9}{logic_allowed:>9}{spacers:>10}"
              f"{reasons.get('fractional drive', 0):>12}{reasons.get('three-input group', 0):>13}"
              f"{reasons.get('majority or adder', 0):>12}")
    print(f"allowed {len(allowed)} excluded {len(excluded)} physical_only {len(physical_only)}")
    print()
    print("physical-only cells (no Liberty view, no signal pin, outside the drive and function rules)")
    for name in sorted(physical_only):
        print(f"  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
