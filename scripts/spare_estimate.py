#!/usr/bin/env python3
# ============================================================================
# spare_estimate.py    Wire delay and reach of spare cells per layer
# ============================================================================
import argparse
import gzip
import re
import sys


def read_layers(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers:
        sys.exit(f'{path}: no set_layer_rc lines')
    return layers


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def cell_block(libraries, name):
    for path in libraries:
        with open_text(path) as handle:
            text = handle.read()
        start = text.find(f'cell ({name})')
        if start < 0:
            continue
        depth = 0
        for index in range(text.index('{', start), len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    return text[start:index]
    sys.exit(f'no cell {name} in the libraries given')


def pin_capacitance(block, pin):
    match = re.search(r'pin \(' + pin + r'\)\s*\{.*?\bcapacitance : ([0-9.]+)', block, re.S)
    if not match:
        sys.exit(f'no capacitance of pin {pin}')
    return float(match.group(1))


def arc_tables(block, output):
    start = block.find(f'pin ({output})')
    if start < 0:
        sys.exit(f'no output pin {output}')
    tables = {}
    for kind in ('cell_rise', 'cell_fall'):
        match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                          r'\s*values\s*\((.*?)\);', block[start:], re.S)
        if not match:
            sys.exit(f'no {kind} table on pin {output}')
        slews = numbers(match.group(1))
        loads = numbers(match.group(2))
        values = numbers(match.group(3))
        rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
        tables[kind] = (slews, loads, rows)
    return tables


def interpolate(axis, value):
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            break
    else:
        index = len(axis) - 2
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


def lookup(table, slew, load):
    slews, loads, rows = table
    i, u = interpolate(slews, slew)
    j, v = interpolate(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def stage_delay(tables, slew, pin_cap, resistance, capacitance, length):
    wire_cap = capacitance * length
    gate = sum(lookup(table, slew, pin_cap + wire_cap) for table in tables.values()) / 2
    # kohm x fF gives ps
    wire = resistance * length * (wire_cap / 2 + pin_cap)
    return gate + wire


def main():
    parser = argparse.ArgumentParser(description='Spare cell wire delay per layer')
    parser.add_argument('--rc', required=True, help="the kit's setRC.tcl")
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--driver', action='append', required=True, help='CELL:OUTPUT')
    parser.add_argument('--load', required=True, help='CELL:PIN')
    parser.add_argument('--layers', nargs='+', default=['M2', 'M3', 'M4', 'M5'])
    parser.add_argument('--slew', type=float, default=20.0, help='input slew (ps)')
    parser.add_argument('--budget', type=float, required=True, help='wire delay a fix can afford (ps)')
    args = parser.parse_args()

    layers = read_layers(args.rc)
    load_cell, load_pin = args.load.split(':')
    pin_cap = pin_capacitance(cell_block(args.liberty, load_cell), load_pin)

    print(f'# load {args.load} {pin_cap:.3f} fF, input slew {args.slew:.0f} ps, budget {args.budget:.0f} ps')
    print(f'{"driver":<26} {"layer":<5} {"ps/10um":>8} {"reach um":>9}')
    for driver in args.driver:
        cell, output = driver.split(':')
        tables = arc_tables(cell_block(args.liberty, cell), output)
        for layer in args.layers:
            resistance, capacitance = layers[layer]
            base = stage_delay(tables, args.slew, pin_cap, resistance, capacitance, 0.0)
            per_ten = stage_delay(tables, args.slew, pin_cap, resistance, capacitance, 10.0) - base
            reach = 0.0
            while stage_delay(tables, args.slew, pin_cap, resistance, capacitance, reach + 1.0) - base <= args.budget:
                reach += 1.0
            print(f'{cell:<26} {layer:<5} {per_ten:8.2f} {reach:9.0f}')


if __name__ == '__main__':
    main()
