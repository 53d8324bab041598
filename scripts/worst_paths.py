#!/usr/bin/env python3
# =============================================================================
# worst_paths.py    Worst setup and hold paths of a sign-off run
# =============================================================================

import argparse
import os
import re
import sys

CHECKS = ("setup", "hold")
SLACK_RE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Report parsing
# -----------------------------------------------------------------------------

def split_paths(text, path):
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            raise ReportError(f"{path}: text outside a path report")
        lines = block.splitlines()
        slack = None
        for line in lines:
            match = SLACK_RE.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            raise ReportError(f"{path}: path without a slack line: {lines[0]}")
        header = " ".join(line.strip() for line in lines[:6])
        start = re.search(r"Startpoint: (\S+) \(([^)]*)\)", header)
        end = re.search(r"Endpoint: (\S+) \(([^)]*)\)", header)
        group = re.search(r"Path Group: (.+?) Path Type", header)
        if not (start and end and group):
            raise ReportError(f"{path}: unreadable header: {header}")
        arrival = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        pin = re.search(r"[v^] (\S+)", lines[arrival[0] - 1]) if arrival else None
        if pin is None:
            raise ReportError(f"{path}: no endpoint pin: {lines[0]}")
        paths.append({
            "pin": pin.group(1),
            "start": start.group(1), "start_kind": start.group(2),
            "end": end.group(1), "end_kind": end.group(2),
            "group": group.group(1), "slack": slack, "lines": lines,
        })
    return paths


def read_table(path):
    """Endpoint slacks and clock sinks from the timing tool's table."""
    slacks = {check: [] for check in CHECKS}
    sinks = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    raise ReportError(f"{path}: short slack row: {line.strip()}")
                check = "setup" if fields[1] == "max" else "hold" if fields[1] == "min" else None
                if check is None:
                    raise ReportError(f"{path}: unknown slack row: {line.strip()}")
                slacks[check].append((float(fields[4]), fields[5], fields[6], fields[2]))
            elif fields[0] == "sink":
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
    for check in CHECKS:
        if not slacks[check]:
            raise ReportError(f"{path}: no {check} slack")
    return slacks, sinks


def classify(start, end, kind, sinks):
    start_cell = start.rsplit("/", 1)[0] if "/" in start else None
    end_cell = end.rsplit("/", 1)[0] if "/" in end else None
    start_clock = sinks.get(start_cell)
    end_clock = sinks.get(end_cell)
    macros = [name for name in (start_cell, end_cell) if name and name.endswith("u_macro")]
    if start_clock and end_clock and start_clock != end_clock:
        label = "crossing"
    elif start.startswith("scan_") or end.startswith("scan_") or end.endswith(("/SI", "/SE")):
        label = "scan"
    elif start_cell is None:
        label = "port to " + ("macro" if macros else "clock gate" if end.endswith("/ENA") else "register")
    elif kind.startswith("output"):
        label = "register to port"
    elif start_cell in macros:
        label = "macro to register"
    elif end_cell in macros:
        label = "register to macro"
    elif end.endswith("/ENA"):
        label = "register to clock gate"
    else:
        label = "register to register"
    return label, bool(macros)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the worst setup and hold path of each mode and corner.")
    parser.add_argument("run", help="sign-off run folder (holds timing/MODE/CORNER/*.rpt)")
    parser.add_argument("--lines", type=int, default=0, help="report lines to print around each worst path")
    args = parser.parse_args(argv)

    timing = os.path.join(args.run, "timing")
    rows = []
    reports = {}
    try:
        modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
        if not modes:
            raise ReportError(f"{timing}: no mode folder")
        for mode in modes:
            corners = sorted(os.listdir(os.path.join(timing, mode)))
            if not corners:
                raise ReportError(f"{timing}/{mode}: no corner folder")
            for corner in corners:
                folder = os.path.join(timing, mode, corner)
                slacks, sinks = read_table(os.path.join(folder, "sta.tsv"))
                for check in CHECKS:
                    ordered = sorted(slacks[check])
                    through_macro = [row for row in ordered if "u_macro/" in row[1] or "u_macro/" in row[2]]
                    for scope, row in (("worst", ordered[0]), ("sram", through_macro[0] if through_macro else None)):
                        if row is None:
                            continue
                        slack, end, start, kind = row
                        label, typical = classify(start, end, kind, sinks)
                        rows.append((mode, corner, check, scope, slack, label, typical, start, end))
                    path = os.path.join(folder, f"{check}.rpt")
                    with open(path, encoding="utf-8") as handle:
                        text = handle.read()
                    if not text.strip():
                        raise ReportError(f"{path}: empty")
                    reports[(mode, corner, check)] = min(split_paths(text, path), key=lambda item: item["slack"])
    except (OSError, ValueError, ReportError) as error:
        print(f"worst_paths: error: {error}", file=sys.stderr)
        return 1

    print(f"{'mode':<6}{'corner':<7}{'check':<6}{'path':<6}{'slack_ps':>9}  {'class':<24}{'typical-only':<13}start -> end")
    for mode, corner, check, scope, slack, label, typical, start, end in rows:
        print(f"{mode:<6}{corner:<7}{check:<6}{scope:<6}{slack * 1000:>9.1f}  {label:<24}"
              f"{'yes' if typical else 'no':<13}{start} -> {end}")
    if args.lines:
        for (mode, corner, check), worst in reports.items():
            print()
            print(f"== {mode} {corner} {check}")
            body = [line for line in worst["lines"] if line.strip() and not line.startswith("---")]
            tail = [line for line in body if "external delay" in line or "data arrival" in line
                    or "data required" in line or "library" in line or "uncertainty" in line]
            slack = [line for line in body if "slack (" in line]
            print("\n".join(body[:3] + ["   ..."] + tail[:args.lines] + slack[-1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
