#!/usr/bin/env python3
# ============================================================================
# eco_cones.py    Fan-in cones of changed registers, as database edits
# ============================================================================
"""Write the database edits that give named registers the fan-in cones of a new netlist.

The new netlist is the synthesis of the patched RTL. The old one is the
database's own netlist. Each named register's D cone is copied from the new
netlist up to registers, macros and ports, which are found in the old netlist
by name. A register that the old netlist lacks is created as its scan flop.
The edits are written as Tcl for the router's database commands.
"""

import argparse
import gzip
import re
import sys

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 400])
                pins[pin.group(1)] = direction.group(1) if direction else "input"
            kind = "logic"
            if "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"\b(ff|latch|statetable)\s*\(", body):
                kind = "sequential"
            elif re.search(r"\bis_macro_cell\s*:\s*true", body) or name.startswith("fake"):
                kind = "macro"
            cells[name] = {"pins": pins, "kind": kind}
    return cells

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.insts = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self._ports(words[0], words[1])
            elif words[0] in ("wire", "reg"):
                continue
            elif words[0] == "assign":
                raise SystemExit(f"eco_cones: assign statements are not handled: {statement[:80]}")
            else:
                self._instance(statement)

    def _ports(self, direction, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name.strip()}[{index}]"] = direction
        else:
            for name in rest.split(","):
                self.ports[clean(name)] = direction

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: unparsed statement: {statement[:80]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + IDENT + r")?\s*\)", match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        self.insts[clean(match.group(2))] = {"cell": match.group(1), "pins": pins}

    def index(self, cells):
        self.drivers = {}
        self.loads = {}
        for name, inst in self.insts.items():
            cell = cells.get(inst["cell"])
            if cell is None:
                raise SystemExit(f"eco_cones: no Liberty view of {inst['cell']} ({name})")
            for pin, net in inst["pins"].items():
                if cell["pins"].get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def clock_sources(new, cells, created):
    """Tcl lines naming the clock gate and port of each new register."""
    lines = ["set eco_clock_sources {}"]
    for name in created:
        net = new.insts[name]["pins"]["CLK"]
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: the clock of {name} has no driver")
        gate = new.insts[driver[0]]
        if cells[gate["cell"]]["kind"] != "clock_gate":
            raise SystemExit(f"eco_cones: the clock of {name} comes from {gate['cell']}")
        root = gate["pins"]["CLK"]
        if new.ports.get(root) != "input":
            raise SystemExit(f"eco_cones: the gate of {name} is not clocked from a port")
        lines.append(f"dict set eco_clock_sources {tcl_word(name)} [list {tcl_word(driver[0])} {tcl_word(root)}]")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist written from the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of changed registers, one name a line")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--scan-format", default="SDFHx{drive}_ASAP7_75t_{vt}",
                        help="scan flop that replaces a plain one")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell behind an input's inverter")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="cell between a database net and a cone")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args(argv)

    cells = read_liberty(args.liberty)
    new = Netlist(args.new)
    old = Netlist(args.old)
    new.index(cells)
    old.index(cells)

    registers = []
    with open(args.registers) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                registers.append(line)
    for name in registers:
        if name not in new.insts or cells[new.insts[name]["cell"]]["kind"] != "sequential":
            raise SystemExit(f"eco_cones: {name} is no register of the new netlist")

    created = [name for name in registers if name not in old.insts]

    # Cells of the cones, from each register's data pins back to the boundary
    cone = []
    seen = set()
    boundary = {}
    stack = []
    for name in registers:
        inst = new.insts[name]
        for pin, net in inst["pins"].items():
            if cells[inst["cell"]]["pins"].get(pin) == "input" and pin not in ("CLK",):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.drivers.get(net)
        if driver is None:
            if new.ports.get(net) == "input":
                boundary[net] = ("port", net)
                continue
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
        inst_name, pin = driver
        kind = cells[new.insts[inst_name]["cell"]]["kind"]
        if kind == "logic":
            cone.append(inst_name)
            inst = new.insts[inst_name]
            for other_pin, other_net in inst["pins"].items():
                if cells[inst["cell"]]["pins"].get(other_pin) == "input":
                    stack.append(other_net)
        elif kind in ("sequential", "macro"):
            boundary[net] = ("pin", inst_name, pin)
        else:
            raise SystemExit(f"eco_cones: the cone of a changed register reaches {kind} {inst_name}")

    # Boundary nets found in the old netlist by register, macro or port name
    def old_net(entry):
        if entry[0] == "pin":
            _, inst_name, pin = entry
            if inst_name in created:
                return None
            inst = old.insts.get(inst_name)
            if inst is None or pin not in inst["pins"]:
                raise SystemExit(f"eco_cones: {inst_name}/{pin} is not in the database")
            return inst["pins"][pin]
        # An input's net keeps its one buffer or inverter as its only load.
        # Behind an inverter the cone gets an inverter of its own.
        port = entry[1]
        loads = old.loads.get(port, [])
        if len(loads) != 1:
            raise SystemExit(f"eco_cones: input {port} has {len(loads)} loads in the database")
        load = old.insts[loads[0][0]]
        outputs = [net for pin, net in load["pins"].items()
                   if cells[load["cell"]]["pins"].get(pin) == "output"]
        if load["cell"].startswith("BUF"):
            return outputs[0]
        if load["cell"].startswith("INV"):
            port_inverters.append((port, outputs[0]))
            return net_map_port(port)
        raise SystemExit(f"eco_cones: input {port} drives {load['cell']} in the database")

    def net_map_port(port):
        return args.prefix + "port_" + re.sub(r"\W", "_", port)

    port_inverters = []
    # A net of the database gives the cone one buffer as its only new load,
    # so that the nets of the present paths keep their loads and wires.
    isolated = []
    net_map = {}
    for net, entry in boundary.items():
        mapped = old_net(entry)
        if mapped is None or mapped.startswith(args.prefix):
            net_map[net] = mapped if mapped is not None else args.prefix + net
        else:
            net_map[net] = args.prefix + "iso_" + re.sub(r"\W", "_", mapped)
            isolated.append((mapped, net_map[net]))
    for inst_name in cone:
        inst = new.insts[inst_name]
        for pin, net in inst["pins"].items():
            if cells[inst["cell"]]["pins"].get(pin) == "output":
                net_map[net] = args.prefix + net
    for name in created:
        inst = new.insts[name]
        for pin, net in inst["pins"].items():
            if cells[inst["cell"]]["pins"].get(pin) == "output":
                net_map[net] = args.prefix + net

    # ------------------------------------------------------------------------
    # Tcl
    # ------------------------------------------------------------------------
    lines = ["# Generated by scripts/eco_cones.py; do not edit.",
             f"# {len(registers)} registers, {len(created)} new, {len(cone)} cone cells, "
             f"{len(boundary)} boundary nets, {len(isolated)} behind buffers"]
    lines.append("set eco_registers {" + " ".join(tcl_word(name) for name in registers) + "}")
    lines.append("set eco_created_registers {" + " ".join(tcl_word(name) for name in created) + "}")
    lines.append("set eco_cone_cells {}")
    lines.append("set eco_old_data_nets {}")
    lines.append("set eco_isolation_cells {}")
    clock_lines = clock_sources(new, cells, created)
    lines.extend(clock_lines)
    lines.append("")
    lines.append("proc eco_apply {} {")
    lines.append("global eco_cone_cells eco_old_data_nets eco_isolation_cells")

    for net, entry in sorted(boundary.items()):
        source = entry[1] if entry[0] == "port" else f"{entry[1]}/{entry[2]}"
        lines.append(f"# boundary {source} -> {net_map[net]}")

    new_nets = sorted({net for net in net_map.values() if net.startswith(args.prefix)})
    for net in new_nets:
        lines.append(f"eco_make_net {tcl_word(net)}")

    for port, inverted in port_inverters:
        name = net_map_port(port) + "_inv"
        lines.append(f"eco_make_cell {tcl_word(name)} {args.inverter}")
        lines.append(f"lappend eco_cone_cells {tcl_word(name)}")
        lines.append(f"eco_connect {tcl_word(name)} A {tcl_word(inverted)}")
        lines.append(f"eco_connect {tcl_word(name)} Y {tcl_word(net_map_port(port))}")

    for source, copy in isolated:
        name = copy + "_buf"
        lines.append(f"eco_make_cell {tcl_word(name)} {args.buffer}")
        lines.append(f"lappend eco_cone_cells {tcl_word(name)}")
        lines.append(f"lappend eco_isolation_cells {tcl_word(name)}")
        lines.append(f"eco_connect {tcl_word(name)} A {tcl_word(source)}")
        lines.append(f"eco_connect {tcl_word(name)} Y {tcl_word(copy)}")

    for inst_name in cone:
        inst = new.insts[inst_name]
        lines.append(f"eco_make_cell {tcl_word(args.prefix + inst_name)} {inst['cell']}")
        lines.append(f"lappend eco_cone_cells {tcl_word(args.prefix + inst_name)}")
        for pin, net in sorted(inst["pins"].items()):
            lines.append(f"eco_connect {tcl_word(args.prefix + inst_name)} {pin} {tcl_word(net_map[net])}")

    for name in created:
        inst = new.insts[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", inst["cell"])
        if not match:
            raise SystemExit(f"eco_cones: no scan flop for {inst['cell']}")
        scan_cell = args.scan_format.format(drive=match.group(1), vt=match.group(2))
        lines.append(f"eco_make_cell {tcl_word(name)} {scan_cell}")
        for pin, net in sorted(inst["pins"].items()):
            if pin == "CLK":
                continue
            lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net_map[net])}")

    for name in registers:
        if name in created:
            continue
        inst = new.insts[name]
        for pin, net in sorted(inst["pins"].items()):
            if pin == "CLK" or cells[inst["cell"]]["pins"].get(pin) != "input":
                continue
            old_pin_net = old.insts[name]["pins"].get(pin)
            if old_pin_net is not None:
                lines.append(f"lappend eco_old_data_nets {tcl_word(old_pin_net)}")
            lines.append(f"eco_reconnect {tcl_word(name)} {pin} {tcl_word(net_map[net])}")

    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(registers)} registers ({len(created)} new), {len(cone)} cone cells, "
          f"{len(boundary)} boundary nets, {len(new_nets)} new nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
