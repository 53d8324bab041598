# =============================================================================
# spare_rule.py    Unused spare cells by their connections
# =============================================================================

import fnmatch
import re

from connectivity import ReadError, read_text

TIE_RE = re.compile(r"^TIE(HI|LO)x")
FLOP_RE = re.compile(r"^(SDF[HL]|DFF[HL]|DHL|DLL)")

# Output pin names of the kit's cells, and the pins of its flops, for a
# netlist that is read without a library
OUTPUT_NAMES = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP_PINS = (
    (re.compile(r"^SDF[HL]"), ("CLK", "D", "SE", "SI")),
    (re.compile(r"^DFF[HL]"), ("CLK", "D")),
    (re.compile(r"^D[HL]L"), ("CLK", "D")),
)

RULE_TEXT = "every input is driven by a tie cell alone and every output has no load"


def is_tie(master):
    return bool(TIE_RE.match(master))


def is_flop(master):
    return bool(FLOP_RE.match(master))


# -----------------------------------------------------------------------------
# Pin directions
# -----------------------------------------------------------------------------

class NamePins:
    """Kit pin names: outputs of every cell, inputs of flops only.

    A cell whose inputs are not known is never judged unused."""

    def inputs(self, master):
        for pattern, pins in FLOP_PINS:
            if pattern.match(master):
                return pins
        return None

    def is_output(self, master, pin):
        return pin in OUTPUT_NAMES


class LibertyPins:
    def __init__(self, cells):
        self.cells = cells

    def inputs(self, master):
        cell = self.cells.get(master)
        return tuple(cell.inputs) if cell is not None else None

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        return cell is not None and cell.direction(pin) in ("output", "inout")


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = ""
        self.inputs = []
        self.outputs = []


def read_lef(paths):
    """Size, class and signal pin directions of each LEF macro."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            macro = LefMacro(match.group(1))
            body = match.group(2)
            pins = list(re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M))
            header = body[:pins[0].start()] if pins else body
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", header, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", header, re.M)
            if size is None or kind is None:
                raise ReadError(f"{path}: macro {macro.name} without SIZE or CLASS")
            macro.width, macro.height = float(size.group(1)), float(size.group(2))
            macro.kind = " ".join(kind.group(1).split())
            for pin in pins:
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                if direction is None:
                    raise ReadError(f"{path}: pin {pin.group(1)} of {macro.name} without DIRECTION")
                if direction.group(1) == "INPUT":
                    macro.inputs.append(pin.group(1))
                else:
                    macro.outputs.append(pin.group(1))
            macros.setdefault(macro.name, macro)
    if not macros:
        raise ReadError("no macro read from the LEF files")
    return macros


class LefPins:
    def __init__(self, macros):
        self.macros = macros

    def macro(self, master):
        if master not in self.macros:
            raise ReadError(f"no LEF macro {master}")
        return self.macros[master]

    def inputs(self, master):
        return tuple(self.macro(master).inputs)

    def is_output(self, master, pin):
        return pin in self.macro(master).outputs


# -----------------------------------------------------------------------------
# Rule
# -----------------------------------------------------------------------------

class Verdict:
    def __init__(self):
        self.used = []
        self.untied = []
        self.ties = {}
        self.judged = False

    @property
    def unused(self):
        return self.judged and not self.used and not self.untied


class SpareRule:
    """A cell is an unused spare when every input is driven by a tie cell alone
    and every output has no net or a net with no other pin. A cell without
    inputs, or whose inputs are not known, is never one. Nets or buses named
    in ports reach a port or an assign."""

    def __init__(self, masters, connections, pins, ports=()):
        self.masters = masters
        self.connections = connections
        self.pins = pins
        self.ports = set(ports)
        self.members = {}
        for instance, pin_nets in connections.items():
            for pin, net in pin_nets.items():
                self.members.setdefault(net, []).append((instance, pin))
        self.drivers = {}
        self.verdicts = {}

    def on_port(self, net):
        return net in self.ports or net.split("[", 1)[0] in self.ports

    def net_drivers(self, net):
        if net not in self.drivers:
            self.drivers[net] = [(other, pin) for other, pin in self.members.get(net, ())
                                 if self.pins.is_output(self.masters[other], pin)]
        return self.drivers[net]

    def verdict(self, instance):
        if instance in self.verdicts:
            return self.verdicts[instance]
        verdict = Verdict()
        master = self.masters[instance]
        pin_nets = self.connections.get(instance, {})
        inputs = self.pins.inputs(master)
        verdict.judged = bool(inputs)
        for pin in inputs or ():
            net = pin_nets.get(pin)
            if net is None:
                verdict.untied.append(f"{pin} unconnected")
                continue
            if self.on_port(net):
                verdict.used.append(f"{pin} on port net {net}")
                continue
            drivers = [driver for driver in self.net_drivers(net) if driver[0] != instance]
            if not drivers:
                verdict.untied.append(f"{pin} on undriven net {net}")
            for other, _ in drivers:
                if is_tie(self.masters[other]):
                    verdict.ties.setdefault(pin, other)
                else:
                    verdict.used.append(f"{pin} driven by {other}")
        for pin, net in pin_nets.items():
            if pin in (inputs or ()) or not self.pins.is_output(master, pin):
                continue
            if self.on_port(net):
                verdict.used.append(f"{pin} on port net {net}")
                continue
            loads = [other for other, other_pin in self.members.get(net, ()) if (other, other_pin) != (instance, pin)]
            if loads:
                more = f" and {len(loads) - 1} more" if len(loads) > 1 else ""
                verdict.used.append(f"{pin} drives {loads[0]}{more}")
        self.verdicts[instance] = verdict
        return verdict

    def unused(self, instance):
        return self.verdict(instance).unused

    def unused_cells(self, instances=None):
        return {instance for instance in (self.masters if instances is None else instances) if self.unused(instance)}


def rule_for_design(design, pins):
    """Rule on a connectivity.Design."""
    return SpareRule(design.masters, design.connections, pins, design.ports)


def rule_for_netlist(netlist):
    """Rule on a scan_chains.Netlist, by kit pin names. Nets of an assign
    count as port nets."""
    masters = {name: master for name, (master, _) in netlist.cells.items()}
    connections = {name: pins for name, (_, pins) in netlist.cells.items()}
    ports = set(netlist.ports) | set(netlist.aliases) | set(netlist.aliases.values())
    return SpareRule(masters, connections, NamePins(), ports)


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

def read_settings(path):
    """Values of the 'set NAME VALUE' lines of a settings file, braces removed."""
    values = {}
    text = read_text(path)
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        number = index + 1
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
        if match is None:
            raise ReadError(f"{path} line {number}: unparsed line '{line[:60]}'")
        value = match.group(2)
        while value.count("{") > value.count("}"):
            if index >= len(lines):
                raise ReadError(f"{path} line {number}: brace of {match.group(1)} not closed")
            value += "\n" + lines[index]
            index += 1
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        elif value.startswith('"') and value.endswith('"'):
            value = value[1:-1]
        values[match.group(1)] = value
    return values


def words_of(value):
    return [word for line in value.splitlines() for word in line.split("#", 1)[0].split()]


class SparePlan:
    """The spare settings: group content, ties, span, reach and registers."""

    def __init__(self, path):
        values = read_settings(path)
        self.path = path
        try:
            self.prefix = values["spare_prefix"]
            cells = words_of(values["spare_group_cells"])
            if len(cells) % 3 or not cells:
                raise ReadError(f"{path}: spare_group_cells is not a list of kind, master, count")
            self.kinds = [(cells[index], cells[index + 1], int(cells[index + 2])) for index in range(0, len(cells), 3)]
            self.tie_high = values["spare_tie_high"]
            self.tie_low = values["spare_tie_low"]
            self.span = float(values["spare_group_span"])
            reach = words_of(values["spare_reach"])
            self.reach = {reach[index]: float(reach[index + 1]) for index in range(0, len(reach) - 1, 2)}
            one_cycle = words_of(values.get("spare_one_cycle_reach", ""))
            self.one_cycle_reach = dict(self.reach)
            self.one_cycle_reach.update({one_cycle[index]: float(one_cycle[index + 1])
                                         for index in range(0, len(one_cycle) - 1, 2)})
            self.minimum_groups = int(values["spare_group_minimum"])
            self.control_registers = words_of(values["spare_control_registers"])
            self.control_excluded = words_of(values.get("spare_control_excluded", ""))
            self.one_cycle_registers = words_of(values["spare_one_cycle_registers"])
        except KeyError as error:
            raise ReadError(f"{path}: no setting {error}") from None
        except (ValueError, IndexError) as error:
            raise ReadError(f"{path}: unreadable spare setting ({error})") from None
        missing = [kind for kind, _, _ in self.kinds if kind not in self.reach]
        if missing:
            raise ReadError(f"{path}: no reach for kind {missing[0]}")
        unknown = [kind for kind in self.one_cycle_reach if kind not in self.reach]
        if unknown:
            raise ReadError(f"{path}: one-cycle reach for unknown kind {unknown[0]}")
        kinds = "|".join(re.escape(kind) for kind, _, _ in self.kinds)
        self.name_re = re.compile(rf"^{re.escape(self.prefix)}g(\d+)_(?:({kinds})_(\d+)|(tiehi|tielo))$")

    def masters(self):
        return {kind: master for kind, master, _ in self.kinds}

    def counts(self):
        return {kind: count for kind, _, count in self.kinds}

    def parse(self, instance):
        """(group, kind, index) of a spare name; kind tiehi or tielo with index 0;
        None for a name outside the prefix; ValueError for a prefixed name
        that breaks the naming."""
        if not instance.startswith(self.prefix):
            return None
        match = self.name_re.match(instance)
        if match is None:
            raise ValueError(instance)
        if match.group(4):
            return int(match.group(1)), match.group(4), 0
        return int(match.group(1)), match.group(2), int(match.group(3))

    def names(self, group):
        """Every instance name that a complete group holds, with its kind and master."""
        names = {}
        for kind, master, count in self.kinds:
            for index in range(1, count + 1):
                names[f"{self.prefix}g{group:03d}_{kind}_{index}"] = (kind, master)
        names[f"{self.prefix}g{group:03d}_tiehi"] = ("tiehi", self.tie_high)
        names[f"{self.prefix}g{group:03d}_tielo"] = ("tielo", self.tie_low)
        return names


def register_name(instance):
    """Register of a flop instance: bit indices and synthesis suffix removed."""
    return re.sub(r"\[\d+\]", "", instance.split("$", 1)[0])


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_groups(path):
    """Groups of the spare stage's report: {number: (x, y, region)} in um."""
    groups = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0].lower() == "group":
            continue
        match = re.fullmatch(r"(?:\w*?g)?(\d+)", words[0])
        if match is None or len(words) < 5 or words[3] not in ("control", "data", "one-cycle"):
            raise ReadError(f"{path} line {number}: unparsed line '{line.strip()[:60]}'")
        try:
            x, y = float(words[1]), float(words[2])
        except ValueError:
            raise ReadError(f"{path} line {number}: unparsed line '{line.strip()[:60]}'") from None
        group = int(match.group(1))
        if group in groups:
            raise ReadError(f"{path} line {number}: group {group} listed twice")
        groups[group] = (x, y, words[3])
    if not groups:
        raise ReadError(f"{path}: no group listed")
    return groups
