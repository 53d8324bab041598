#!/usr/bin/env python3
# =============================================================================
# scan_chains.py    Scan chains of a netlist against the chain report
# =============================================================================

import argparse
import re
import sys

from spare_rule import RULE_TEXT, rule_for_netlist

SCAN_PORT_IN = "scan_in"
SCAN_PORT_OUT = "scan_out"
CLOCK_PORTS = ("clk_core", "clk_notice")

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def normal(name):
    """Net or instance name without escapes, as the report writes it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def base_name(master):
    return CELL_SUFFIX.sub("", master)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in self._statements(text):
            self._read(statement)

    @staticmethod
    def _statements(text):
        # Escaped names may hold ';', so split only outside them
        statement = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                statement.append(text[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    def _read(self, statement):
        if not statement:
            return
        words = statement.split(None, 2)
        if words[0] in KEYWORDS or words[0].startswith("`"):
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[normal(left)] = normal(right)
            elif words[0] in ("input", "output", "inout"):
                names = re.sub(r"\[[^\]]*\]", " ", statement[len(words[0]):]).replace(",", " ").split()
                self.ports.update(normal(name) for name in names if name not in ("wire", "reg", "logic"))
            return
        if words[0] == "module" or len(words) < 2:
            return
        master = words[0]
        body = statement[len(master):].lstrip()
        if body.startswith("\\"):
            end = 0
            while not body[end].isspace():
                end += 1
            name = body[:end]
            body = body[end:]
        else:
            name, body = body.split("(", 1)
            body = "(" + body
        body = body.strip()
        if body.startswith("(") and body.endswith(")"):
            body = body[1:-1]
        pins = {}
        for match in PIN.finditer(body):
            if match.group(2):
                pins[match.group(1)] = normal(match.group(2))
        name = normal(name)
        self.cells[name] = (master, pins)
        base = base_name(master)
        for pin in output_pins(base):
            if pin in pins:
                self.drivers[pins[pin]] = (name, pin)

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net, self.drivers.get(net)


def output_pins(base):
    if SCAN_FLOP.match(base) or PLAIN_FLOP.match(base):
        return ("QN", "Q")
    if CLOCK_GATE.match(base):
        return ("GCLK",)
    return ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def trace_chain(netlist, index):
    """Flops from scan_in to scan_out of one chain, and the inversions on it."""
    net = f"{SCAN_PORT_OUT}[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        net, driver = netlist.driver(net)
        match = re.fullmatch(rf"{SCAN_PORT_IN}\[(\d+)\]", net)
        if match:
            if int(match.group(1)) != index:
                raise ValueError(f"reaches {net}")
            break
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        name, pin = driver
        if name in seen:
            raise ValueError(f"loops at {name}")
        seen.add(name)
        master, pins = netlist.cells[name]
        base = base_name(master)
        if SCAN_FLOP.match(base):
            flops.append(name)
            inverters += 1
            net = pins.get("SI", "")
        elif BUFFER.match(base):
            net = pins.get("A", "")
        elif INVERTER.match(base):
            inverters += 1
            net = pins.get("A", "")
        else:
            raise ValueError(f"passes through {master} {name}")
    flops.reverse()
    return flops, inverters % 2


def clock_of(netlist, flop):
    """Clock port that reaches a flop through buffers and clock gates."""
    net = netlist.cells[flop][1].get("CLK", "")
    for _ in range(64):
        net, driver = netlist.driver(net)
        if net in CLOCK_PORTS:
            return net
        if driver is None:
            return None
        master, pins = netlist.cells[driver[0]]
        base = base_name(master)
        if CLOCK_GATE.match(base):
            net = pins.get("CLK", "")
        elif BUFFER.match(base) or INVERTER.match(base):
            net = pins.get("A", "")
        else:
            return None
    return None


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

def read_report(path):
    """Chains as {index: (clock, length, [flops])}."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        # The stitching log gives lengths alone: "chain 3 on clk_core 186 flops"
        if words[0] == "chain" and len(words) >= 5 and words[2] == "on":
            chains[int(words[1])] = (words[3], int(words[4]), [])
            current = None
        elif words[0] == "chain":
            current = int(words[1])
            chains[current] = (words[2], int(words[3]), [])
        elif current is not None and len(words) >= 2:
            chains[current][2].append(normal(words[1]))
    return chains


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    report = read_report(arguments.report)
    faults = []

    # Unused spare flops are not registers of the design and stay off the chains
    rule = rule_for_netlist(netlist)
    registers = [name for name, (master, _) in netlist.cells.items()
                 if SCAN_FLOP.match(base_name(master)) or PLAIN_FLOP.match(base_name(master))]
    spares = rule.unused_cells(registers)
    scan_flops = {name for name in registers
                  if name not in spares and SCAN_FLOP.match(base_name(netlist.cells[name][0]))}
    plain_flops = sorted(name for name in registers
                         if name not in spares and PLAIN_FLOP.match(base_name(netlist.cells[name][0])))
    for name in plain_flops[:10]:
        faults.append(f"flop without scan: {netlist.cells[name][0]} {name}")

    clock_codes = {clock: code for code, clock in enumerate(CLOCK_PORTS)}
    chained = set()
    rows = []
    print(f"{'chain':>5} {'clock':<11} {'report':>6} {'netlist':>7} {'parity':>6}")
    for index in range(arguments.chains):
        if index not in report:
            faults.append(f"chain {index}: not in the report")
            continue
        clock, length, order = report[index]
        if clock not in clock_codes:
            faults.append(f"chain {index}: unknown clock {clock}")
            clock = CLOCK_PORTS[0]
        if order and len(order) != length:
            faults.append(f"chain {index}: report lists {len(order)} flops for length {length}")
        try:
            flops, parity = trace_chain(netlist, index)
        except ValueError as error:
            faults.append(f"chain {index}: {error}")
            flops, parity = [], length % 2
            traced = "-"
        else:
            traced = str(len(flops))
            chained.update(flops)
            if len(flops) != length:
                faults.append(f"chain {index}: {len(flops)} flops in the netlist, {length} in the report")
            elif order and flops != order:
                position = next(place for place, (seen, listed) in enumerate(zip(flops, order)) if seen != listed)
                faults.append(f"chain {index}: order differs from the report at position {position} "
                              f"({flops[position]} in the netlist, {order[position]} in the report)")
            for flop in flops:
                flop_clock = clock_of(netlist, flop)
                if flop_clock != clock:
                    faults.append(f"chain {index}: {flop} is clocked by {flop_clock}, the chain by {clock}")
                    break
        print(f"{index:5d} {clock:<11} {length:6d} {traced:>7} {parity:6d}")
        rows.append(f"{index} {clock_codes[clock]} {length} {parity}")

    unchained = sorted(scan_flops - chained)
    for name in unchained[:10]:
        faults.append(f"scan flop on no chain: {name}")
    if len(unchained) > 10:
        faults.append(f"{len(unchained) - 10} more scan flops on no chain")
    print(f"scan flops in the netlist: {len(scan_flops)}, on chains: {len(chained)}")
    print(f"unused spare flops, on no chain: {len(spares)} ({RULE_TEXT})")

    with open(arguments.table, "w") as table:
        table.write("\n".join(rows) + "\n")

    for fault in faults:
        print(f"chain fault: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
