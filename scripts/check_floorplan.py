#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py    Placed layout against floorplan and scan targets
# =============================================================================

import argparse
import glob
import json
import os
import re
import sys

from connectivity import ReadError
from spare_rule import RULE_TEXT, LefPins, SpareRule, is_flop, read_lef

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
SLVT_SHARE = 32.0
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
FILL_CELLS = ("FILLER",)
SCAN_CHAINS = 17
NOTICE_CHAIN = 16
HALF_LINE = 256
HALF_MASK = 32
DATA_MACRO = "fakeram7_256x256"
MACRO_MASTERS = ("fakeram7_256x256", "fakeram7_256x34", "fakeregfile_64x64")
EDGES = (("xbar_", "bottom"), ("fab_", "top"), ("notice_", "left"),
         ("clk_", "right"), ("rst_", "right"), ("scan_", "right"))
WIDE_BUSES = {"xbar_req_wdata": HALF_LINE, "xbar_rsp_data": HALF_LINE,
              "fab_out_data": HALF_LINE, "fab_in_data": HALF_LINE,
              "xbar_req_wmask": HALF_MASK, "fab_out_mask": HALF_MASK,
              "fab_in_mask": HALF_MASK}
PINS_FACE_WEST = {"N", "FS"}      # R0 and MX keep the macro's west pin edge
PINS_FACE_EAST = {"FN", "S"}      # MY and R180 turn it to the east


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(folder):
    """Values of 'set name value' lines in the flow's settings files."""
    values = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.tcl")))
    if not paths:
        raise CheckError(f"no settings in {folder}")
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def read_lef_sizes(paths):
    """Size of each LEF macro and the x of its first signal pin, in um."""
    sizes = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                continue
            pin_x = None
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                rect = re.search(r"RECT\s+([\d.-]+)", pin.group(2))
                if rect:
                    pin_x = float(rect.group(1))
                    break
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), pin_x)
    if not sizes:
        raise CheckError("no macro read from the LEF files")
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if units is None or die is None:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}
    sections = def_sections(text)

    components = {}
    for record in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          record, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", record):
            name = record.split()[1]
            components[name.replace("\\", "")] = (record.split()[2], None, None, None)
    design["components"] = components

    pins = {}
    for record in sections["PINS"].split(";\n"):
        name = re.search(r"-\s+(\S+)", record)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", record):
            supply = re.findall(r"\+\s+LAYER\s+(\S+)", record)
            if name:
                design.setdefault("supply_pins", {})[name.group(1)] = set(supply)
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / scale,
                                                     int(place.group(2)) / scale)
    design["pins"] = pins

    nets = {}
    routed_layers = {}
    routed_wires = {}
    for record in sections["NETS"].split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", record)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        nets[net] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)]
        routed_layers[net] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", record))
        wires = []
        for layer, coords in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)", record):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", coords)
            xs, ys = [], []
            for x, y in points:
                xs.append(xs[-1] if x == "*" else int(x) / scale)
                ys.append(ys[-1] if y == "*" else int(y) / scale)
            wires.append((layer, min(xs), min(ys), max(xs), max(ys)))
        routed_wires[net] = wires
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    design["routed_wires"] = routed_wires

    special = {}
    for record in sections["SPECIALNETS"].split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", record)
        if not name:
            continue
        shapes = []
        for layer, width, coords in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                                               record):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", coords)
            xs, ys = [], []
            for x, y in points:
                xs.append(xs[-1] if x == "*" else int(x) / scale)
                ys.append(ys[-1] if y == "*" else int(y) / scale)
            half = int(width) / scale / 2.0
            shapes.append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
        special[name.group(1)] = shapes
    design["special"] = special
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def tcl_glob(pattern):
    """A regular expression for a Tcl string match pattern."""
    parts = re.split(r"(\\.|\*|\?)", pattern)
    text = ""
    for part in parts:
        if part == "*":
            text += ".*"
        elif part == "?":
            text += "."
        elif part.startswith("\\"):
            text += re.escape(part[1:])
        else:
            text += re.escape(part)
    return re.compile(text + "$")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def cell_box(component, sizes):
    master, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check(design, sizes, settings, cell_pins=None):
    results = []

    def judge(name, passed, detail):
        results.append({"check": name, "pass": bool(passed), "detail": detail})

    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    judge("aspect_ratio", abs(die_width / die_height - ASPECT_RATIO) <= ASPECT_TOLERANCE,
          f"{die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.3f}:1")

    width_share = float(settings["keepout_width_share"])
    height_share = float(settings["keepout_height_share"])
    keepout = (die[0] + die_width * (1 - width_share), die[1] + die_height * (1 - height_share), die[2], die[3])
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    judge("keepout_size", abs(width_share - 0.20) < 1e-9 and abs(height_share - 0.25) < 1e-9,
          f"{keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um in the north-east corner")

    # Placement inside the keep-out
    missing = [name for name, (master, *_rest) in design["components"].items() if master not in sizes]
    if missing:
        raise CheckError(f"no LEF size for {len(missing)} cells, such as {missing[0]}")
    unplaced = [name for name, component in design["components"].items() if component[1] is None]
    judge("placed", not unplaced, f"{len(unplaced)} unplaced cells")
    intruders = [name for name, component in design["components"].items()
                 if component[1] is not None and overlaps(cell_box(component, sizes), keepout)]
    judge("keepout_cells", not intruders,
          f"{len(intruders)} cells in the keep-out" + (f", such as {intruders[0]}" if intruders else ""))

    low_shapes = []
    for net, shapes in design["special"].items():
        for layer, *box in shapes:
            if layer in SIGNAL_LAYERS - {"M6", "M7"} and overlaps(box, keepout):
                low_shapes.append(f"{net} {layer}")
    judge("keepout_shapes", not low_shapes,
          f"{len(low_shapes)} supply shapes on M1 to M5 in the keep-out" +
          (f", such as {low_shapes[0]}" if low_shapes else ""))

    low_wires = []
    for net, wires in design["routed_wires"].items():
        for layer, *box in wires:
            if layer in KEEPOUT_LAYERS and overlaps(box, keepout):
                low_wires.append(f"{net} {layer}")
    judge("keepout_wires", not low_wires,
          f"{len(low_wires)} signal wires on M1 to M5 in the keep-out" +
          (f", such as {low_wires[0]}" if low_wires else ""))

    # Utilization by the specification's definition
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_core = (max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0])) *
                    max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1])))
    used = 0.0
    for component in design["components"].values():
        if component[0].startswith(FILL_CELLS):
            continue
        width, height, _ = sizes[component[0]]
        used += width * height
    utilization = 100.0 * used / (core_area - keepout_core)
    judge("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of the core less the keep-out, target {UTILIZATION_TARGET:.0f}%")

    # Macro orientation: pins face the channel of their half-line
    data_macros = {name: component for name, component in design["components"].items()
                   if component[0] == DATA_MACRO}
    macro_count = sum(1 for component in design["components"].values() if component[0] in MACRO_MASTERS)
    judge("macro_count", macro_count == 14 and len(data_macros) == 8,
          f"{macro_count} macros, {len(data_macros)} data macros")
    wrong = []
    channel_name = settings["data_channel_name"]
    low_half = tcl_glob(channel_name.replace("%d", "0"))
    high_half = tcl_glob(channel_name.replace("%d", "1"))
    for half in (low_half, high_half):
        group = {name: component for name, component in data_macros.items() if half.match(name)}
        if len(group) != 4:
            wrong.append(f"{len(group)} macros match {half.pattern}")
            continue
        boxes = {name: cell_box(component, sizes) for name, component in group.items()}
        middle = (min(box[0] for box in boxes.values()) + max(box[2] for box in boxes.values())) / 2
        for name, box in boxes.items():
            orient = group[name][3]
            west_of_channel = (box[0] + box[2]) / 2 < middle
            if west_of_channel and orient not in PINS_FACE_EAST:
                wrong.append(f"{name} {orient}")
            if not west_of_channel and orient not in PINS_FACE_WEST:
                wrong.append(f"{name} {orient}")
    judge("macro_orientation", not wrong, "pins face their channel" if not wrong else ", ".join(wrong))

    # Pin sides and half-lines
    pins = design["pins"]
    misplaced = []
    spine = None
    if data_macros:
        lows = [cell_box(c, sizes) for n, c in data_macros.items() if low_half.match(n)]
        highs = [cell_box(c, sizes) for n, c in data_macros.items() if high_half.match(n)]
        if lows and highs:
            spine = (max(box[2] for box in lows) + min(box[0] for box in highs)) / 2
    for name, (layer, x, y) in pins.items():
        edge = None
        for prefix, side in EDGES:
            if name.startswith(prefix):
                edge = side
        if edge is None:
            misplaced.append(f"{name}: no edge given")
            continue
        at = {"bottom": abs(y - die[1]) < 1.0, "top": abs(y - die[3]) < 1.0,
              "left": abs(x - die[0]) < 1.0, "right": abs(x - die[2]) < 1.0}[edge]
        if not at:
            misplaced.append(f"{name} not on the {edge} edge")
        if edge == "top" and x >= keepout[0]:
            misplaced.append(f"{name} not west of the keep-out")
        if edge == "right" and y >= keepout[1]:
            misplaced.append(f"{name} beside the keep-out")
        if edge == "left" and layer != "M6":
            misplaced.append(f"{name} on {layer}, not M6")
        if layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {layer}")
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bus and bus.group(1) in WIDE_BUSES and spine is not None:
            low = int(bus.group(2)) < WIDE_BUSES[bus.group(1)]
            if low != (x < spine):
                misplaced.append(f"{name} under the wrong channel")
    judge("pin_sides", not misplaced and pins,
          f"{len(pins)} pins" + (f", {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))

    # Layers: signals on M1 to M7, M8 and M9 for supplies only
    bad_layers = [net for net, layers in design["routed_layers"].items() if layers - SIGNAL_LAYERS]
    bad_supply = [net for net, shapes in design["special"].items()
                  if net not in SUPPLY_NETS and any(shape[0] in SUPPLY_ONLY_LAYERS for shape in shapes)]
    supply_pins = design.get("supply_pins", {})
    low_supply_pins = [name for name, layers in supply_pins.items() if layers - SUPPLY_ONLY_LAYERS]
    top_layer = settings.get("signal_top_layer")
    judge("routing_layers", not bad_layers and not bad_supply and not low_supply_pins and supply_pins
          and top_layer == "M7",
          f"top signal layer in the settings {top_layer}; {len(bad_layers)} signal nets above M7; "
          f"{len(bad_supply)} other special nets on M8 or M9; supply pins on "
          f"{sorted(set().union(*supply_pins.values())) if supply_pins else 'no layer'}")

    # Share of SLVT among the standard cells, physical cells aside
    cells = [component[0] for component in design["components"].values()
             if "_ASAP7_75t_" in component[0] and not component[0].startswith(PHYSICAL_CELLS)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    judge("slvt_share", cells and share <= SLVT_SHARE,
          f"{slvt} of {len(cells)} cells, {share:.1f}%, limit {SLVT_SHARE:.0f}%")

    # Scan chains
    judge_chains(design, judge, settings, cell_pins)
    return results


def unused_spares(design, cell_pins):
    """Flops that are unused spares by their connections."""
    components = design["components"]
    masters = {name: component[0] for name, component in components.items()}
    connections = {name: {} for name in components}
    ports = set()
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                ports.add(net)
            elif inst in connections:
                connections[inst][pin] = net
    rule = SpareRule(masters, connections, cell_pins, ports)
    return rule.unused_cells([name for name, master in masters.items() if is_flop(master)])


def judge_chains(design, judge, settings, cell_pins=None):
    components = design["components"]
    spares = unused_spares(design, cell_pins) if cell_pins is not None else set()
    scan_flops = {name for name, component in components.items()
                  if component[0].startswith("SDFH") and name not in spares}
    plain_flops = [name for name, component in components.items()
                   if component[0].startswith("DFF") and name not in spares]
    judge("scan_flops", scan_flops and not plain_flops,
          f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops; "
          f"{len(spares)} unused spare flops left out ({RULE_TEXT})")

    # Chains may pass buffers and inverters that repair put in
    output_net = {}
    loads = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                loads.setdefault(net, []).append((inst, pin))
                continue
            master = components.get(inst, ("",))[0]
            if pin == "QN" or (pin == "Y" and re.match(r"(BUF|INV|HB|CKINV)", master)):
                output_net[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    def next_stops(net):
        stops = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    stops.append(("PIN", pin))
                elif pin == "SI":
                    stops.append((inst, pin))
                elif pin == "A" and inst in output_net and inst not in scan_flops:
                    queue.append(output_net[inst])
        return stops

    first_stage = settings.get("sync_first_stage", "*stage1_q*").replace("*", ".*")
    seen = set()
    lengths = []
    problems = []
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        length = 0
        last = None
        closed = False
        while net is not None:
            stops = next_stops(net)
            if ("PIN", end) in stops:
                closed = True
                break
            flops = [inst for inst, pin in stops if inst != "PIN" and inst not in seen]
            if len(flops) != 1:
                break
            last = flops[0]
            seen.add(last)
            length += 1
            net = output_net.get(last)
        if not closed or length == 0:
            problems.append(f"chain {chain} broken after {length} flops")
        elif re.fullmatch(first_stage, last):
            problems.append(f"chain {chain} ends on the synchroniser stage {last}")
        lengths.append(length)
    unchained = scan_flops - seen
    judge("scan_chains", not problems and not unchained,
          f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
          f"notice chain {lengths[NOTICE_CHAIN] if len(lengths) > NOTICE_CHAIN else 0}; "
          f"{len(unchained)} scan flops in no chain" + (f"; {problems[0]}" if problems else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeated")
    parser.add_argument("--report", help="JSON report to write")
    args = parser.parse_args(argv)

    try:
        lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "asap7", "lef", "*.lef")))
        sizes = read_lef_sizes(lefs)
        cell_pins = LefPins(read_lef(lefs))
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        results = check(design, sizes, settings, cell_pins)
    except (CheckError, ReadError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: error: {error}", file=sys.stderr)
        return 2

    for result in results:
        print(f"{'PASS' if result['pass'] else 'FAIL'}  {result['check']:<18} {result['detail']}")
    failed = [result for result in results if not result["pass"]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w", encoding="utf-8") as handle:
            json.dump(results, handle, indent=2)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
