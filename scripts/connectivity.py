# =============================================================================
# connectivity.py    Netlist, DEF and Liberty readers for own checks
# =============================================================================

import gzip
import re

SCAN_PINS = ("SI", "SE")
UNESCAPE_RE = re.compile(r"\\(.)")


class ReadError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ReadError(f"{path}: {error}") from error


def bus_base(pin):
    return pin.split("[", 1)[0]


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN_RE = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>[A-Za-z_][\w.]*)\s*\((?P<argument>[^)]*)\)\s*\{)
  | (?P<complex>[A-Za-z_][\w.]*\s*\([^)]*\)\s*;?)
  | (?P<simple>(?P<key>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*?)[ \t]*(?:;|(?=\n|\}|$)))
  | (?P<close>\})
""", re.S | re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_roles = {}
        self.storage = set()
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    @property
    def kind(self):
        """gate, flop, latch, buffer, inverter, logic, macro or physical."""
        if self.clock_gate:
            return "gate"
        if "ff" in self.storage:
            return "flop"
        if self.storage:
            return "latch"
        if not self.directions:
            return "physical"
        outputs = self.outputs
        if not outputs or any(pin not in self.functions for pin in outputs):
            return "macro"
        inputs = self.inputs
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions[outputs[0]].replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                return "inverter"
        return "logic"

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(bus_base(pin)))


def read_liberty(paths):
    """Cells by name from the Liberty files, the first definition kept."""
    cells = {}
    for path in paths:
        text = read_text(path)
        stack = []
        cell = None
        pin_names = []
        position = 0
        for match in LIBERTY_TOKEN_RE.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind == "open":
                group = match.group("group")
                argument = match.group("argument").strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                elif cell is not None and group in ("pin", "bus", "bundle") and len(stack) == 3:
                    pin_names = [name.strip().strip('"') for name in argument.split(",")]
                elif cell is not None and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") \
                        and len(stack) == 3:
                    cell.storage.add(group.replace("_bank", ""))
            elif kind == "close":
                if not stack:
                    raise ReadError(f"{path}: unbalanced '}}' at offset {match.start()}")
                group = stack.pop()
                if group == "cell" and len(stack) == 1 and cell is not None:
                    cells.setdefault(cell.name, cell)
                    cell = None
                elif group in ("pin", "bus", "bundle") and len(stack) == 2:
                    pin_names = []
            elif kind == "simple" and cell is not None:
                key = match.group("key")
                value = match.group("value").strip().strip('"')
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 3 and pin_names:
                    for name in pin_names:
                        if key == "direction":
                            cell.directions[name] = value
                        elif key == "function":
                            cell.functions[name] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                        elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                            cell.gate_roles[name] = key[len("clock_gate_"):-len("_pin")]
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path} line {line}: unparsed Liberty text '{text[position:position + 40].strip()}'")
        if stack:
            raise ReadError(f"{path}: group {stack[-1]} not closed")
    if not cells:
        raise ReadError("no Liberty cell read")
    return cells


# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

class Design:
    """Flat connectivity: instances, their pin nets, ports and net drivers."""

    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.connections = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.places = {}
        self.units = None
        self.die = None

    def cell(self, instance):
        return self.cells.get(self.masters[instance])

    def kind(self, instance):
        cell = self.cell(instance)
        return cell.kind if cell is not None else "physical"

    def net(self, instance, pin):
        return self.connections[instance].get(pin)

    def bind(self, cells):
        """Attach Liberty cells and index drivers and loads of every net."""
        self.cells = cells
        for port, direction in self.ports.items():
            if direction == "input":
                self._drive(port, (None, port))
            else:
                self.loads.setdefault(port, []).append((None, port))
        for instance, pins in self.connections.items():
            master = self.masters[instance]
            cell = cells.get(master)
            if cell is None:
                if pins:
                    raise ReadError(f"{self.source}: no Liberty cell {master} (instance {instance})")
                continue
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise ReadError(f"{self.source}: cell {master} has no pin {pin} (instance {instance})")
                if direction in ("output", "inout"):
                    self._drive(net, (instance, pin))
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((instance, pin))

    def _drive(self, net, driver):
        if net in self.drivers:
            raise ReadError(f"{self.source}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def instances_of(self, *kinds):
        return [instance for instance in self.masters if self.kind(instance) in kinds]


def read_design(path, cells):
    """Design from a routed netlist (.v) or DEF (.def), optionally gzipped."""
    stem = str(path)[:-3] if str(path).endswith(".gz") else str(path)
    if stem.endswith(".def"):
        design = read_def(path)
    elif stem.endswith((".v", ".sv")):
        design = read_verilog(path)
    else:
        raise ReadError(f"{path}: not a .v or .def file")
    if not design.masters:
        raise ReadError(f"{path}: no instance found")
    design.bind(cells)
    return design


# -----------------------------------------------------------------------------
# Verilog
# -----------------------------------------------------------------------------

VERILOG_TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[^\s])
""", re.S | re.X)

PORT_KEYWORDS = ("input", "output", "inout")
NET_KEYWORDS = ("wire", "tri", "supply0", "supply1", "wand", "wor")


def verilog_statements(text, path):
    statement = []
    depth = 0
    line = 1
    for match in VERILOG_TOKEN_RE.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute", "directive"):
            if kind == "escaped":
                value = value[1:]
            if kind == "identifier" and value == "endmodule" and not statement:
                yield [(kind, value, line)]
            else:
                statement.append((kind, value, line))
                if kind == "symbol" and value in "([{":
                    depth += 1
                elif kind == "symbol" and value in ")]}":
                    depth -= 1
                    if depth < 0:
                        raise ReadError(f"{path} line {line}: unbalanced '{value}'")
                elif kind == "symbol" and value == ";" and depth == 0:
                    yield statement
                    statement = []
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
    if statement:
        raise ReadError(f"{path} line {statement[0][2]}: statement without ';' at end of file")


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.design = Design(path)
        self.module = None

    def fail(self, token, message):
        raise ReadError(f"{self.path} line {token[2]}: {message}")

    def read(self):
        for statement in verilog_statements(read_text(self.path), self.path):
            kind, first, _ = statement[0]
            if first == "endmodule":
                if self.module is None:
                    self.fail(statement[0], "endmodule outside a module")
                self.module = ""
            elif first in ("module", "macromodule"):
                if self.module is not None:
                    self.fail(statement[0], "a second module; only a flat netlist is read")
                self.module = statement[1][1] if len(statement) > 1 else self.fail(statement[0], "module without a name")
            elif self.module is None or self.module == "":
                self.fail(statement[0], f"'{first}' outside a module")
            elif first in PORT_KEYWORDS or first in NET_KEYWORDS:
                self.declare(statement)
            elif first == "assign":
                self.fail(statement[0], "assign statement; only a netlist of cell instances is read")
            elif kind in ("identifier", "escaped"):
                self.instance(statement)
            else:
                self.fail(statement[0], f"cannot read a statement starting with '{first}'")
        if self.module is None:
            raise ReadError(f"{self.path}: no module found")
        if self.module != "":
            raise ReadError(f"{self.path}: module {self.module} has no endmodule")
        return self.design

    def declare(self, statement):
        direction = statement[0][1]
        index = 1
        while index < len(statement) and statement[index][1] in ("wire", "reg", "logic", "signed"):
            index += 1
        bits = None
        if statement[index][1] == "[":
            if len(statement) < index + 5 or statement[index + 2][1] != ":" or statement[index + 4][1] != "]":
                self.fail(statement[0], "unreadable range")
            try:
                bits = (int(statement[index + 1][1]), int(statement[index + 3][1]))
            except ValueError:
                self.fail(statement[0], "range bounds are not numbers")
            index += 5
        for kind, name, _ in statement[index:-1]:
            if kind == "symbol" and name == ",":
                continue
            if kind not in ("identifier", "escaped"):
                self.fail(statement[0], f"unexpected '{name}' in a declaration")
            if bits is not None:
                self.ranges[name] = bits
            if direction in PORT_KEYWORDS:
                for bit in self.expand(name, statement[0]):
                    self.design.ports[bit] = direction

    def expand(self, name, token):
        if name not in self.ranges:
            return [name]
        left, right = self.ranges[name]
        step = -1 if left >= right else 1
        return [f"{name}[{bit}]" for bit in range(left, right + step, step)]

    def instance(self, statement):
        master = statement[0][1]
        index = 1
        if statement[index][1] == "#":
            depth = 0
            index += 1
            while True:
                value = statement[index][1]
                depth += value == "("
                depth -= value == ")"
                index += 1
                if depth == 0:
                    break
        if statement[index][0] not in ("identifier", "escaped"):
            self.fail(statement[0], f"expected an instance name after {master}")
        name = statement[index][1]
        if name in self.design.masters:
            self.fail(statement[0], f"instance {name} defined twice")
        index += 1
        if statement[index][1] != "(" or statement[-2][1] != ")":
            self.fail(statement[0], f"expected a connection list for {name}")
        pins = {}
        tokens = statement[index + 1:-2]
        position = 0
        while position < len(tokens):
            if tokens[position][1] != "." or position + 2 >= len(tokens) or tokens[position + 2][1] != "(":
                self.fail(tokens[position], f"instance {name}: only named connections are read")
            pin = tokens[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                value = tokens[end][1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
                end += 1
                if end >= len(tokens):
                    self.fail(tokens[position], f"instance {name}: unclosed connection of pin {pin}")
            bits = self.expression(tokens[position + 3:end], tokens[position])
            if len(bits) == 1:
                if bits[0] is not None:
                    pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    if bit is not None:
                        pins[f"{pin}[{offset}]"] = bit
            position = end + 1
            if position < len(tokens):
                if tokens[position][1] != ",":
                    self.fail(tokens[position], f"instance {name}: expected ',' after pin {pin}")
                position += 1
        self.design.masters[name] = master
        self.design.connections[name] = pins

    def expression(self, tokens, where):
        """Net bits of a connection, most significant first; None for constants."""
        if not tokens:
            return [None]
        if tokens[0][1] == "{" and tokens[-1][1] == "}":
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token[1] == "," and depth == 0:
                    bits.extend(self.expression(part, where))
                    part = []
                    continue
                depth += token[1] in "{("
                depth -= token[1] in "})"
                part.append(token)
            bits.extend(self.expression(part, where))
            return bits
        if len(tokens) == 1 and tokens[0][0] == "number":
            value = tokens[0][1]
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if tokens[0][0] not in ("identifier", "escaped"):
            self.fail(where, f"unreadable connection '{' '.join(token[1] for token in tokens)}'")
        name = tokens[0][1]
        if len(tokens) == 1:
            return self.expand(name, where)
        if len(tokens) == 4 and tokens[1][1] == "[" and tokens[3][1] == "]" and tokens[2][0] == "number":
            return [f"{name}[{tokens[2][1]}]"]
        if len(tokens) == 6 and tokens[1][1] == "[" and tokens[3][1] == ":" and tokens[5][1] == "]":
            left, right = int(tokens[2][1]), int(tokens[4][1])
            step = -1 if left >= right else 1
            return [f"{name}[{bit}]" for bit in range(left, right + step, step)]
        self.fail(where, f"unreadable connection '{' '.join(token[1] for token in tokens)}'")


def read_verilog(path):
    try:
        return VerilogReader(path).read()
    except IndexError:
        raise ReadError(f"{path}: statement ends early") from None


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def unescape(name):
    return UNESCAPE_RE.sub(r"\1", name)


def def_entries(handle, path, header=None):
    """Yield (section, words) of each entry in COMPONENTS, PINS and NETS.

    Only the words before the first '+' of a NETS entry are kept, since the
    routing that follows holds most of the file. UNITS and DIEAREA go into
    header where one is given."""
    section = None
    words = []
    in_routing = False
    expected = {}
    found = {}
    for number, line in enumerate(handle, 1):
        stripped = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", stripped)
            if match:
                section = match.group(1)
                expected[section] = int(match.group(2))
                found[section] = 0
            elif header is not None and stripped.startswith(("UNITS", "DIEAREA")):
                header[stripped.split()[0]] = stripped
            continue
        if stripped.startswith("END ") and not words:
            if stripped != f"END {section}":
                raise ReadError(f"{path} line {number}: '{stripped}' inside {section}")
            section = None
            continue
        if not stripped:
            continue
        if not words and not stripped.startswith("- "):
            raise ReadError(f"{path} line {number}: unparsed {section} line '{stripped[:60]}'")
        tokens = stripped.split()
        ends = tokens[-1] == ";" or stripped.endswith(";")
        if section != "NETS" or not in_routing:
            for token in tokens:
                if section == "NETS" and token == "+":
                    in_routing = True
                    break
                words.append(token)
        if ends:
            if words and words[-1].endswith(";"):
                words[-1] = words[-1][:-1]
                if not words[-1]:
                    words.pop()
            found[section] += 1
            yield section, words, number
            words = []
            in_routing = False
    if section is not None:
        raise ReadError(f"{path}: section {section} not ended")
    for section, count in expected.items():
        if found[section] != count:
            raise ReadError(f"{path}: {section} declares {count} entries, found {found[section]}")
    for section in ("COMPONENTS", "NETS"):
        if section not in expected:
            raise ReadError(f"{path}: no {section} section")


PLACEMENT_STATES = ("PLACED", "FIXED", "FIRM", "COVER")


def read_def(path):
    """Design from a DEF, with each component's place in database units."""
    design = Design(path)
    header = {}
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8") as handle:
            for section, words, number in def_entries(handle, path, header):
                if section == "COMPONENTS":
                    if len(words) < 3:
                        raise ReadError(f"{path} line {number}: bad component entry")
                    name = unescape(words[1])
                    design.masters[name] = words[2]
                    design.connections[name] = {}
                    for index, word in enumerate(words):
                        if word in PLACEMENT_STATES and words[index - 1] == "+":
                            place = words[index + 1:index + 6]
                            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                                raise ReadError(f"{path} line {number}: unreadable place of {name}")
                            try:
                                design.places[name] = (int(place[1]), int(place[2]), place[4])
                            except ValueError:
                                raise ReadError(f"{path} line {number}: unreadable place of {name}") from None
                elif section == "PINS":
                    text = " ".join(words)
                    if "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text):
                        continue
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    net = re.search(r"\+ NET (\S+)", text)
                    if direction is None or net is None:
                        raise ReadError(f"{path} line {number}: pin {words[1]} without NET or DIRECTION")
                    if unescape(net.group(1)) != unescape(words[1]):
                        raise ReadError(f"{path} line {number}: pin {words[1]} on net {net.group(1)}; "
                                        "only pins on nets of their own name are read")
                    design.ports[unescape(words[1])] = direction.group(1).lower()
                else:
                    net = unescape(words[1])
                    body = words[2:]
                    if len(body) % 4:
                        raise ReadError(f"{path} line {number}: unreadable connections of net {net}")
                    for index in range(0, len(body), 4):
                        opening, instance, pin, closing = body[index:index + 4]
                        if opening != "(" or closing != ")":
                            raise ReadError(f"{path} line {number}: unreadable connections of net {net}")
                        if instance == "PIN":
                            continue
                        instance = unescape(instance)
                        if instance not in design.connections:
                            raise ReadError(f"{path} line {number}: net {net} names no component {instance}")
                        design.connections[instance][unescape(pin)] = net
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ReadError(f"{path}: {error}") from error
    if "UNITS" in header:
        match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header["UNITS"])
        if match is None:
            raise ReadError(f"{path}: unreadable '{header['UNITS']}'")
        design.units = int(match.group(1))
    if "DIEAREA" in header:
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", header["DIEAREA"])
        if len(points) < 2:
            raise ReadError(f"{path}: unreadable '{header['DIEAREA']}'")
        xs = [int(x) for x, _ in points]
        ys = [int(y) for _, y in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    return design


# -----------------------------------------------------------------------------
# Report table
# -----------------------------------------------------------------------------

def rst_table(header, rows):
    """reStructuredText simple table, first column left and others right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# -----------------------------------------------------------------------------
# Clock tracing
# -----------------------------------------------------------------------------

class ClockTracer:
    """Roots of clock pins through buffers and inverters.

    A root is ("port", name), ("gate", instance) or ("other", driver). Every
    buffer or inverter passed on the way is kept in tree_buffers."""

    def __init__(self, design):
        self.design = design
        self.roots = {}
        self.tree_buffers = set()

    def root_of_net(self, net):
        path = []
        while net not in self.roots:
            driver = self.design.drivers.get(net)
            if driver is None:
                root = ("other", f"undriven net {net}")
                break
            instance, pin = driver
            if instance is None:
                root = ("port", pin)
                break
            kind = self.design.kind(instance)
            if kind == "gate":
                root = ("gate", instance)
                break
            if kind not in ("buffer", "inverter"):
                root = ("other", f"{instance} ({self.design.masters[instance]})")
                break
            self.tree_buffers.add(instance)
            path.append(net)
            if net in path[:-1]:
                root = ("other", f"loop at {net}")
                break
            cell = self.design.cell(instance)
            net = self.design.net(instance, cell.inputs[0])
            if net is None:
                root = ("other", f"{instance} has no input net")
                break
        else:
            root = self.roots[net]
        for passed in path:
            self.roots[passed] = root
        self.roots.setdefault(net, root)
        return root

    def root(self, instance, pin):
        net = self.design.net(instance, pin)
        if net is None:
            return ("other", f"{instance} pin {pin} unconnected")
        return self.root_of_net(net)

    def clock_pin(self, instance):
        cell = self.design.cell(instance)
        if cell.kind == "gate":
            pins = [pin for pin, role in cell.gate_roles.items() if role == "clock"]
        else:
            pins = sorted(cell.clock_pins)
        if len(pins) != 1:
            raise ReadError(f"cell {cell.name} has {len(pins)} clock pins")
        return pins[0]

    def domain(self, instance):
        """Clock port behind an instance, through any clock gates."""
        seen = set()
        root = self.root(instance, self.clock_pin(instance))
        while root[0] == "gate" and root[1] not in seen:
            seen.add(root[1])
            root = self.root(root[1], self.clock_pin(root[1]))
        return root

    def trace_all(self):
        """Roots of every flop, latch, gate and macro clock pin."""
        for instance, master in self.design.masters.items():
            cell = self.design.cells.get(master)
            if cell is None:
                continue
            pins = cell.clock_pins if cell.kind != "gate" else \
                [pin for pin, role in cell.gate_roles.items() if role == "clock"]
            for pin in pins:
                if pin in self.design.connections[instance]:
                    self.root(instance, pin)
