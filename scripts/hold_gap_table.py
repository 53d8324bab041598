#!/usr/bin/env python3
# =============================================================================
# hold_gap_table.py    Stage and net table of hold paths, two extractions
# =============================================================================
"""Stage delays and net parasitics of the hold paths of hold_gap_trace.tcl."""

import argparse
import re
import sys
from collections import defaultdict

from compare_spef import SpefError, read_def_routes, read_spef, unescape

PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock .*|library hold time)\s*$")
TOTAL_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
SKIPPED = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene|Fanout\s+Cap|-{20,}|\s*$)")


class ReportError(Exception):
    pass


def read_paths(path):
    """Paths of a report, keyed by end: sections of stages and the check values."""
    paths = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line.startswith("TRACE "):
                _, end, scene, start = line.split(" ", 3)
                start_register = start.rsplit("/", 1)[0]
                current = {"end": unescape(end), "scene": scene, "start": start_register,
                           "section": "launch", "stages": [], "values": {}, "net": None}
                paths[current["end"]] = current
                continue
            if current is None:
                raise ReportError(f"{path}:{number}: line before the first path: {line}")
            match = PIN_LINE.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                if cell == "net":
                    raise ReportError(f"{path}:{number}: net line read as a pin: {line}")
                stage = {"section": current["section"], "pin": pin, "cell": cell,
                         "delay": float(delay), "time": float(time), "slew": float(slew),
                         "cap": float(cap) if cap else None, "net": current["net"],
                         "output": fanout is not None}
                current["stages"].append(stage)
                if not stage["output"]:
                    current["net"] = None
                if current["section"] == "launch" and pin.rsplit("/", 1)[0] == current["start"] \
                        and not stage["output"]:
                    current["section"] = "data"
                continue
            match = NET_LINE.match(line)
            if match:
                current["net"] = match.group(1)
                continue
            match = VALUE_LINE.match(line)
            if match:
                current["values"][match.group(3)] = float(match.group(1))
                continue
            match = TOTAL_LINE.match(line)
            if match:
                label = match.group(2).split(" (")[0]
                current["values"][label] = float(match.group(1))
                if label == "data arrival time":
                    current["section"] = "capture"
                continue
            if SKIPPED.match(line):
                continue
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    for end, found in paths.items():
        for key in ("slack", "data arrival time", "data required time"):
            if key not in found["values"]:
                raise ReportError(f"{path}: path to {end} has no {key}")
        if not any(stage["section"] == "capture" for stage in found["stages"]):
            raise ReportError(f"{path}: path to {end} has no capture clock")
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def spef_pin(pin):
    instance, _, name = pin.rpartition("/")
    return f"{instance}:{name}" if instance else name


def net_rows(flow, signoff):
    """Stage pairs by net: driver delay, wire delay and the load on the path."""
    rows = []
    stages_flow, stages_signoff = flow["stages"], signoff["stages"]
    if [s["pin"] for s in stages_flow] != [s["pin"] for s in stages_signoff]:
        raise ReportError(f"paths to {flow['end']} differ between the reports")
    for index, (load_flow, load_signoff) in enumerate(zip(stages_flow, stages_signoff)):
        if load_flow["output"] or load_flow["net"] is None:
            continue
        driver_flow, driver_signoff = stages_flow[index - 1], stages_signoff[index - 1]
        rows.append({"section": load_flow["section"], "net": load_flow["net"],
                     "driver": driver_flow["pin"], "load": load_flow["pin"],
                     "cell": (driver_flow["delay"], driver_signoff["delay"]),
                     "wire": (load_flow["delay"], load_signoff["delay"]),
                     "cap": (driver_flow["cap"], driver_signoff["cap"])})
    return rows


def layer_mix(route):
    metal = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(route["metal"].items()) if length > 0.05)
    vias = sum(route["vias"].values())
    return f"{metal} v{vias}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("trace_dir", help="folder with paths_flow.rpt, paths_signoff.rpt and flow.spef")
    parser.add_argument("signoff_spef")
    parser.add_argument("def_file")
    parser.add_argument("--all-nets", action="store_true",
                        help="also list the clock nets that launch and capture share, whose change "
                             "reconvergence pessimism removal mostly cancels")
    args = parser.parse_args()
    try:
        flow_paths = read_paths(f"{args.trace_dir}/paths_flow.rpt")
        signoff_paths = read_paths(f"{args.trace_dir}/paths_signoff.rpt")
        if set(flow_paths) != set(signoff_paths):
            raise ReportError("the reports trace different ends")

        tables = {}
        nets = set()
        for end in flow_paths:
            rows = net_rows(flow_paths[end], signoff_paths[end])
            launch = {row["net"] for row in rows if row["section"] == "launch"}
            capture = {row["net"] for row in rows if row["section"] == "capture"}
            for row in rows:
                row["common"] = row["section"] != "data" and row["net"] in launch and row["net"] in capture
            tables[end] = rows
            nets.update(row["net"] for row in rows)

        flow_spef = read_spef(f"{args.trace_dir}/flow.spef", nets)
        signoff_spef = read_spef(args.signoff_spef, nets)
        routes = read_def_routes(args.def_file, nets)
        for label, parasitics in (("flow", flow_spef), ("sign-off", signoff_spef)):
            missing = sorted(nets - set(parasitics))
            if missing:
                raise ReportError(f"{label} SPEF lacks nets: {' '.join(missing[:10])}")

        out = sys.stdout
        for end, rows in tables.items():
            flow, signoff = flow_paths[end], signoff_paths[end]
            gap = flow["values"]["slack"] - signoff["values"]["slack"]
            out.write(f"\n## {end}  scene {flow['scene']}  slack flow {flow['values']['slack']:.2f} "
                      f"sign-off {signoff['values']['slack']:.2f}  gap {gap:.2f} ps\n")
            # Share of each part in the hold slack change; a later arrival
            # raises hold slack, a later capture lowers it.
            shares = defaultdict(float)
            for row in rows:
                change = (row["cell"][1] - row["cell"][0]) + (row["wire"][1] - row["wire"][0])
                key = ("common " if row["common"] else "") + row["section"]
                shares[key] += -change if row["section"] == "capture" else change
            for key in ("clock reconvergence pessimism", "library hold time"):
                shares[key] = flow["values"][key] - signoff["values"][key]
            total = sum(shares.values())
            if abs(total + gap) > 0.05:
                raise ReportError(f"path to {end}: stage changes sum to {total:.2f} ps, slack changed {-gap:.2f} ps")
            out.write("slack change, sign-off against flow (ps): "
                      + ", ".join(f"{key} {value:+.2f}" for key, value in shares.items()) + "\n")
            out.write(f"| part | net | layers (um), vias | R to load flow/so (ohm) | Cground flow/so (fF) | "
                      f"Ccouple flow/so (fF) | driver delay flow/so (ps) | wire delay flow/so (ps) |\n")
            out.write("|---|---|---|---|---|---|---|---|\n")
            for row in rows:
                if row["common"] and not args.all_nets:
                    continue
                net = row["net"]
                a, b = flow_spef[net], signoff_spef[net]
                load = unescape(spef_pin(row["load"]))
                r_flow = a.load_resistances().get(load)
                r_signoff = b.load_resistances().get(load)
                if r_flow is None or r_signoff is None:
                    raise ReportError(f"net {net}: load {load} missing from a SPEF")
                out.write(f"| {row['section']} | {net} | {layer_mix(routes[net])} | {r_flow:.0f}/{r_signoff:.0f} | "
                          f"{a.ground:.3f}/{b.ground:.3f} | {a.coupling:.3f}/{b.coupling:.3f} | "
                          f"{row['cell'][0]:.2f}/{row['cell'][1]:.2f} | {row['wire'][0]:.2f}/{row['wire'][1]:.2f} |\n")
    except (ReportError, SpefError, OSError, ValueError) as error:
        sys.stderr.write(f"hold_gap_table: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
