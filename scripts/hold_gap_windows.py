#!/usr/bin/env python3
# =============================================================================
# hold_gap_windows.py    Largest hold gap by distance from hold
# =============================================================================
"""Largest hold gap between two extractions within windows of the flow's hold slack."""

import argparse
import sys

HOLD_MARGIN = 8.0


def read_holds(path):
    holds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected a pin and a slack: {line.strip()}")
            holds[fields[0]] = float(fields[1])
    if not holds:
        raise ValueError(f"{path}: no slacks")
    return holds


def largest_gap(flow, signoff, window):
    gaps = [(flow[name] - signoff[name], name) for name in flow if flow[name] <= window]
    if not gaps:
        raise ValueError(f"no end within {window} ps of hold")
    gap, name = max(gaps)
    return gap, name, len(gaps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace_dir", help="folder with holds_flow.txt and holds_signoff.txt")
    parser.add_argument("--windows", default="15.5,17,18.5,20,21.5,23,25", help="windows in ps")
    parser.add_argument("--guards", default="3.5,4.0,4.5,5.0,5.5,6.0",
                        help="guards in ps, each checked in its window of the margin plus three guards")
    args = parser.parse_args()
    try:
        flow = read_holds(f"{args.trace_dir}/holds_flow.txt")
        signoff = read_holds(f"{args.trace_dir}/holds_signoff.txt")
        if set(flow) != set(signoff):
            raise ValueError("the two files hold different pins")
        print(f"{'window_ps':>10} {'ends':>6} {'largest_gap_ps':>15}  end")
        for window in (float(value) for value in args.windows.split(",")):
            gap, name, count = largest_gap(flow, signoff, window)
            print(f"{window:10.1f} {count:6d} {gap:15.2f}  {name} (flow {flow[name]:.2f}, sign-off {signoff[name]:.2f})")
        print()
        print(f"{'guard_ps':>10} {'window_ps':>10} {'largest_gap_ps':>15}  verdict")
        for guard in (float(value) for value in args.guards.split(",")):
            window = HOLD_MARGIN + 3.0 * guard
            gap, name, _ = largest_gap(flow, signoff, window)
            print(f"{guard:10.1f} {window:10.1f} {gap:15.2f}  {'covered' if gap < guard else 'exceeded'}")
    except (OSError, ValueError, KeyError) as error:
        sys.stderr.write(f"hold_gap_windows: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
