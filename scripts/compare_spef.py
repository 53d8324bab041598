#!/usr/bin/env python3
# =============================================================================
# compare_spef.py    Net parasitics of two SPEF files side by side
# =============================================================================
"""Resistance, ground and coupling capacitance of nets in two SPEF files."""

import argparse
import heapq
import re
import statistics
import sys
from collections import defaultdict

import numpy

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
               "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


class SpefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    __slots__ = ("name", "total", "ground", "coupling", "resistors", "driver", "loads")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistors = []
        self.driver = None
        self.loads = []

    @property
    def resistance(self):
        return sum(value for _, _, value in self.resistors)

    def load_resistances(self):
        """Resistance from the driver to each load along the least-resistance route."""
        if self.driver is None:
            return {}
        graph = defaultdict(list)
        for first, second, value in self.resistors:
            graph[first].append((second, value))
            graph[second].append((first, value))
        distance = {self.driver: 0.0}
        queue = [(0.0, self.driver)]
        while queue:
            reached, node = heapq.heappop(queue)
            if reached > distance.get(node, float("inf")):
                continue
            for other, value in graph[node]:
                total = reached + value
                if total < distance.get(other, float("inf")):
                    distance[other] = total
                    heapq.heappush(queue, (total, other))
        result = {}
        for load in self.loads:
            if load not in distance:
                raise SpefError(f"net {self.name}: load {load} has no resistive route from {self.driver}")
            result[load] = distance[load]
        return result


def read_spef(path, wanted=None):
    """Nets of a SPEF file (all, or those named in wanted), capacitance in fF."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = "header"
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            key = fields[0]

            def fail(reason):
                raise SpefError(f"{path}:{number}: {reason}: {line[:120]}")

            def node(token):
                if token.startswith("*"):
                    base, _, pin = token.partition(":")
                    if base not in names:
                        fail(f"unknown name index {base}")
                    token = names[base] + (":" + pin if pin else "")
                return unescape(token)

            if key in HEADER_KEYS:
                if section != "header":
                    fail("header line after the header")
                if key == "*C_UNIT":
                    cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()] / 1e-15
                elif key == "*R_UNIT":
                    res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
                continue
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail("net before the units")
                if net is not None:
                    fail("net inside a net")
                name = node(fields[1])
                net = Net(name, float(fields[2]) * cap_scale)
                section = "net"
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail(f"{key} outside a net")
                section = key
                continue
            if key == "*END":
                if net is None:
                    fail("*END outside a net")
                if wanted is None or net.name in wanted:
                    nets[net.name] = net
                net = None
                section = "between"
                continue

            if section == "names":
                if len(fields) != 2 or not key.startswith("*"):
                    fail("bad name map line")
                names[key] = fields[1]
            elif section == "ports":
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    fail("bad port line")
            elif section == "*CONN":
                if key not in ("*P", "*I") or len(fields) < 3:
                    fail("bad connection")
                pin = node(fields[1])
                if fields[2] == "O" or (key == "*P" and fields[2] == "I"):
                    net.driver = pin
                else:
                    net.loads.append(pin)
            elif section == "*CAP":
                if len(fields) == 3:
                    net.ground += float(fields[2]) * cap_scale
                elif len(fields) == 4:
                    net.coupling += float(fields[3]) * cap_scale
                else:
                    fail("bad capacitance")
            elif section == "*RES":
                if len(fields) != 4:
                    fail("bad resistor")
                net.resistors.append((node(fields[1]), node(fields[2]), float(fields[3]) * res_scale))
            else:
                fail("line outside any section")
    if net is not None:
        raise SpefError(f"{path}: file ends inside net {net.name}")
    if not nets and wanted != set():
        raise SpefError(f"{path}: no nets read")
    return nets


def read_def_routes(path, wanted):
    """Metal length (um) per layer and via count per name of the wanted nets."""
    routes = {}
    scale = None
    in_nets = False
    name = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                if line.startswith("- "):
                    name = unescape(line.split()[1])
                    if name in wanted:
                        routes[name] = {"metal": defaultdict(float), "vias": defaultdict(int)}
                    else:
                        name = None
                if name is None:
                    continue
                for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=\s+NEW\s|;|$)", line):
                    layer, rest = segment.groups()
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        if last is not None:
                            routes[name]["metal"][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                        last = (x, y)
                    via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", rest)
                    if via and via.group(1) != "RECT":
                        routes[name]["vias"][via.group(1)] += 1
                if line.endswith(";"):
                    name = None
    if scale is None:
        raise SpefError(f"{path}: no UNITS line")
    missing = sorted(set(wanted) - set(routes))
    if missing:
        raise SpefError(f"{path}: nets not found: {' '.join(missing[:10])}")
    return routes


def compare(first, second, names):
    rows = []
    for name in names:
        for label, nets in (("first", first), ("second", second)):
            if name not in nets:
                raise SpefError(f"net {name} is not in the {label} file")
        a, b = first[name], second[name]
        load_a, load_b = a.load_resistances(), b.load_resistances()
        worst_a = max(load_a.values(), default=0.0)
        worst_b = max(load_b.values(), default=0.0)
        rows.append((name, a.resistance, b.resistance, worst_a, worst_b,
                     a.ground, b.ground, a.coupling, b.coupling, a.total, b.total))
    return rows


def print_rows(rows, out=sys.stdout):
    out.write(f"{'net':<50} {'R_sum':>15} {'R_to_load':>15} {'C_ground_fF':>15} {'C_couple_fF':>15} {'C_total_fF':>15}\n")
    for name, ra, rb, la, lb, ga, gb, ca, cb, ta, tb in rows:
        out.write(f"{name:<50} {ra:7.0f}/{rb:<7.0f} {la:7.0f}/{lb:<7.0f} {ga:7.3f}/{gb:<7.3f} "
                  f"{ca:7.3f}/{cb:<7.3f} {ta:7.3f}/{tb:<7.3f}\n")


def print_summary(first, second, out=sys.stdout):
    common = sorted(set(first) & set(second))
    out.write(f"nets compared {len(common)}\n")
    for label, nets, other in (("first", first, second), ("second", second, first)):
        alone = sorted(set(nets) - set(other))
        out.write(f"nets in the {label} file alone {len(alone)}: {' '.join(alone[:20])}\n")
    for label, pick in (("R_sum", lambda n: n.resistance), ("C_ground", lambda n: n.ground),
                        ("C_couple", lambda n: n.coupling), ("C_total", lambda n: n.total)):
        total_a = sum(pick(first[n]) for n in common)
        total_b = sum(pick(second[n]) for n in common)
        ratios = [pick(first[n]) / pick(second[n]) for n in common if pick(second[n]) > 0]
        quartiles = statistics.quantiles(ratios, n=4) if len(ratios) > 1 else [float("nan")] * 3
        out.write(f"{label:<10} sum {total_a:14.1f} / {total_b:<14.1f} ratio of sums {total_a / total_b:6.3f}  "
                  f"net ratio quartiles {quartiles[0]:.3f} {quartiles[1]:.3f} {quartiles[2]:.3f}\n")


def print_layer_fit(first, second, routes, out=sys.stdout):
    """Capacitance per um of each layer and per via, fitted over all nets."""
    layers = sorted({layer for route in routes.values() for layer in route["metal"]})
    names = [name for name in routes if name in first and name in second]
    rows = numpy.array([[routes[name]["metal"].get(layer, 0.0) for layer in layers]
                        + [sum(routes[name]["vias"].values()), 1.0] for name in names])
    out.write(f"{'fit over ' + str(len(names)) + ' nets':<24}" + "".join(f"{label:>9}" for label in layers + ["via", "net"]) + "\n")
    for label, pick in (("C_total", lambda net: net.total), ("C_ground", lambda net: net.ground),
                        ("C_couple", lambda net: net.coupling)):
        for side, nets in (("first", first), ("second", second)):
            values = numpy.array([pick(nets[name]) for name in names])
            fit = numpy.linalg.lstsq(rows, values, rcond=None)[0]
            out.write(f"{label + ' ' + side + ' (fF)':<24}" + "".join(f"{value:9.4f}" for value in fit) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", help="file of net names, one a line")
    parser.add_argument("--summary", action="store_true", help="sums and ratios over all nets")
    parser.add_argument("--def", dest="def_file", help="with --summary, capacitance per layer fitted to the routes of this DEF")
    args = parser.parse_args()
    try:
        wanted = None
        if args.nets:
            with open(args.nets) as handle:
                wanted = {line.strip() for line in handle if line.strip()}
            if not wanted:
                raise SpefError(f"{args.nets}: no nets named")
        if args.summary:
            wanted = None
        first = read_spef(args.first, wanted)
        second = read_spef(args.second, wanted)
        if args.summary:
            print_summary(first, second)
            if args.def_file:
                print_layer_fit(first, second, read_def_routes(args.def_file, set(first) | set(second)))
        if args.nets:
            with open(args.nets) as handle:
                names = [line.strip() for line in handle if line.strip()]
            print_rows(compare(first, second, names))
    except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
        sys.stderr.write(f"compare_spef: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
