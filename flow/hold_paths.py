#!/usr/bin/env python3

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict

HOLD_CELL = re.compile(r"^hold\d+$")
HOLD_MASTERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")
GATE = re.compile(r"^sg13g2_s?lgcp")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CORNERS = ["fast", "slow"]
MODES = ["func", "scan_shift"]
CLASSES = {
    ("flop", "flop"): "flop-to-flop",
    ("macro", "flop"): "macro output to flop",
    ("flop", "macro"): "flop to macro input",
    ("port", "flop"): "port to flop",
}
CAUSES = ["tree skew alone", "skew with derates", "skew and short data path", "short data path, no skew",
          "not needed now"]
SKEW_BINS = [(None, 0.0, "0 or less"), (0.0, 0.025, "0 to 25 ps"), (0.025, 0.05, "25 to 50 ps"),
             (0.05, 0.1, "50 to 100 ps"), (0.1, 0.2, "100 to 200 ps"), (0.2, None, "over 200 ps")]
NS = 1e9


class Unparsed(Exception):
    pass


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"line {line}: {text!r} is no number") from None


def field(record, key, line):
    if key not in record:
        raise Unparsed(f"line {line}: the path has no {key}")
    return record[key]


def kind(master):
    if MACRO.match(master):
        return "macro"
    if FLOP.match(master):
        return "flop"
    if GATE.match(master):
        return "clock gate"
    if LATCH.match(master):
        return "latch"
    return master


def unit(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


def read_path(cell, mode, corner, aim, launch_mean, capture_mean, text, line):
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise Unparsed(f"line {line}: {error}") from None
    checks = field(report, "checks", line)
    if len(checks) != 1:
        raise Unparsed(f"line {line}: {len(checks)} paths where one was asked for")
    check = checks[0]
    if field(check, "path_type", line) != "min":
        raise Unparsed(f"line {line}: a {check['path_type']} path")
    points = field(check, "source_path", line)
    if not points:
        raise Unparsed(f"line {line}: no data path")
    arrival = {}
    for point in points:
        arrival[field(point, "pin", line)] = field(point, "arrival", line) * NS

    # Hold cells along the path, with the delay of each from its input to its output
    delays = {}
    for point in points:
        instance = point["instance"]
        if HOLD_CELL.match(instance) and point["pin"] == f"{instance}/X":
            if f"{instance}/A" not in arrival:
                raise Unparsed(f"line {line}: {instance}/X without its input on the path")
            delays[instance] = arrival[f"{instance}/X"] - arrival[f"{instance}/A"]
    if cell not in delays:
        raise Unparsed(f"line {line}: the path through {cell} does not pass it")

    start = field(check, "startpoint", line)
    end = field(check, "endpoint", line)
    launch_master = field(points[0], "cell", line)
    capture_master = field(points[-1], "cell", line)
    launch = start.rsplit("/", 1)[0] if "/" in start else start
    capture = end.rsplit("/", 1)[0] if "/" in end else end
    launch_kind = "port" if "/" not in start else kind(launch_master)
    capture_kind = "port" if "/" not in end else kind(capture_master)
    if end.endswith("/SCD"):
        path_class = "scan path SCD"
    else:
        path_class = CLASSES.get((launch_kind, capture_kind), f"{launch_kind} to {capture_kind}")

    # The launch arrival is the early one at the launch clock pin, or at an input port, which carries its
    # budget from the register that the constraints name. The capture arrival is the late one at the capture
    # clock pin, or at an output port the required time before its budget, with the clock uncertainty.
    launch_clock = check.get("source_clock_path") or points[:1]
    launch_time = field(launch_clock[-1], "arrival", line) * NS
    crpr = field(check, "crpr", line) * NS
    slack = field(check, "slack", line) * NS
    capture_clock = check.get("target_clock_path")
    if capture_clock:
        capture_time = field(capture_clock[-1], "arrival", line) * NS
        leaf = "(clock port)"
        if len(capture_clock) > 1:
            leaf = capture_clock[-2]["instance"] or capture_clock[-2]["pin"]
    elif capture_kind == "port":
        capture_time = (field(check, "required_time", line) - field(check, "margin", line)) * NS - crpr
        leaf = "(output port)"
    else:
        raise Unparsed(f"line {line}: no capture clock path to {end}")
    skew = capture_time + crpr - launch_time
    tree_skew = None
    if launch_mean != "-" and capture_mean != "-":
        tree_skew = number(capture_mean, line) - number(launch_mean, line)
    hold_delay = sum(delays.values())
    bare = slack - hold_delay
    need = aim - bare
    # A balanced tree frees a path whose mean arrivals alone are as far apart as its shortfall. The derates
    # on the two clock paths after they part add to that. A port's path has a mean arrival only where the
    # timer lists the clock path of the register that its budget counts from.
    if need <= 0:
        cause = "not needed now"
    elif tree_skew is not None and tree_skew >= need:
        cause = "tree skew alone"
    elif skew >= need:
        cause = "skew with derates"
    elif skew > 0:
        cause = "skew and short data path"
    else:
        cause = "short data path, no skew"
    return {
        "cell": cell, "mode": mode, "corner": corner, "launch": launch, "capture": capture, "endpoint": end,
        "launch_unit": "port" if launch_kind == "port" else unit(launch),
        "capture_unit": "port" if capture_kind == "port" else unit(capture),
        "class": path_class, "launch_clock": launch_time, "capture_clock": capture_time, "crpr": crpr,
        "skew": skew, "tree_skew": tree_skew, "slack": slack, "cell_delay": delays[cell],
        "without_cell": slack - delays[cell], "hold_cells": len(delays), "hold_delay": hold_delay,
        "without_hold_cells": bare, "aim": aim, "need": need, "cause": cause, "leaf": leaf,
    }


def read_report(path, paths, masters, func_aims):
    """One mode's report into paths, by cell, mode and corner; its layout and the fix stage's aims."""
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Unparsed(f"{path} does not end, so its run stopped early")
    design = mode = None
    aims = {}
    seen = defaultdict(set)
    try:
        for line_number, line in enumerate(lines[:-1], 1):
            parts = line.split("\t")
            if parts[0] == "design" and len(parts) == 3 and design is None:
                design = (parts[1], int(number(parts[2], line_number)))
            elif parts[0] == "mode" and len(parts) == 3 and mode is None and parts[1] in MODES:
                mode = parts[1]
            elif parts[0] == "aim" and len(parts) == 3 and parts[1] in CORNERS and parts[1] not in aims:
                aims[parts[1]] = number(parts[2], line_number)
                if mode == "func" and parts[1] in func_aims:
                    aims[parts[1]] = func_aims[parts[1]]
            elif parts[0] in ("path", "none") and len(parts) == (7 if parts[0] == "path" else 4):
                corner, cell, master = parts[1:4]
                if mode is None or corner not in aims:
                    raise Unparsed(f"line {line_number}: a path before its mode and aim")
                if not HOLD_CELL.match(cell) or not HOLD_MASTERS.match(master):
                    raise Unparsed(f"line {line_number}: {cell} on {master} is no hold cell")
                if cell in seen[corner]:
                    raise Unparsed(f"line {line_number}: {cell} twice at {corner}")
                if masters.setdefault(cell, master) != master:
                    raise Unparsed(f"line {line_number}: {cell} is a {masters[cell]} in another report")
                seen[corner].add(cell)
                paths[cell][mode, corner] = None
                if parts[0] == "path":
                    paths[cell][mode, corner] = read_path(cell, mode, corner, aims[corner], *parts[4:7], line_number)
            else:
                raise Unparsed(f"line {line_number}: {line[:100]}")
        if design is None or mode is None or sorted(aims) != sorted(CORNERS):
            raise Unparsed("no design, mode or aim at each corner")
        for corner in CORNERS:
            if len(seen[corner]) != design[1]:
                raise Unparsed(f"{len(seen[corner])} hold cells at {corner} of {design[1]}")
    except Unparsed as error:
        raise Unparsed(f"{path}: {error}") from None
    return design[0], mode, aims


def binding(cell_paths, corner):
    """The path at a corner, in either mode, that is nearest the fix stage's aim."""
    found = [path for (mode, at), path in cell_paths.items() if at == corner and path]
    return min(found, key=lambda path: path["slack"] - path["aim"]) if found else None


def ps(value):
    return f"{value * 1000:.0f}"


def mean(values):
    return statistics.fmean(values) if values else 0.0


def group_table(title, rows, key, limit=None):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    order = sorted(groups, key=lambda name: (-len(groups[name]), name))
    print(title)
    print(f"  {'':42s} {'cells':>5s} {'skew>0':>6s} {'skew':>5s} {'tree':>5s} {'short':>5s} {'delay':>5s}"
          f" {'tree':>6s} {'derate':>6s} {'both':>6s} {'data':>6s} {'none':>6s}")
    shown = order if limit is None else order[:limit]
    for name in shown:
        group = groups[name]
        causes = [sum(1 for row in group if row["cause"] == cause) for cause in CAUSES]
        trees = [row["tree_skew"] for row in group if row["tree_skew"] is not None]
        print(f"  {name[:42]:42s} {len(group):5d} {sum(1 for row in group if row['skew'] > 0):6d}"
              f" {ps(mean([row['skew'] for row in group])):>5s} {ps(mean(trees)) if trees else '-':>5s}"
              f" {ps(mean([row['need'] for row in group])):>5s} {ps(mean([row['hold_delay'] for row in group])):>5s}"
              + "".join(f" {count:6d}" for count in causes))
    if len(shown) < len(order):
        rest = [row for name in order[len(shown):] for row in groups[name]]
        print(f"  {f'{len(order) - len(shown)} others':42s} {len(rest):5d}"
              f" {sum(1 for row in rest if row['skew'] > 0):6d} {ps(mean([row['skew'] for row in rest])):>5s}")


def summary(design, aims, paths, corner):
    rows = [path for path in (binding(cell_paths, corner) for cell_paths in paths.values()) if path]
    print(f"\nHOLD CELLS BY PATH AT {corner.upper()}, {design}")
    print(f"hold cells {len(paths)}, with a hold path at {corner} {len(rows)},"
          f" nearest the aim in scan shift {sum(1 for row in rows if row['mode'] == 'scan_shift')},"
          f" distinct paths {len({(row['launch'], row['endpoint']) for row in rows})}")
    print("aim of the fix stage, ns: " + ", ".join(f"{mode} {aims[mode][corner]:.2f}" for mode in aims))
    print("skew is the capture clock's late arrival less the launch clock's early one and the common path's credit")
    positive = [row["skew"] for row in rows if row["skew"] > 0]
    print(f"cells on paths with positive skew {len(positive)} of {len(rows)}: mean {ps(mean(positive))} ps,"
          f" median {ps(statistics.median(positive)) if positive else 0} ps, most {ps(max(positive, default=0))} ps")
    registers = [row for row in rows if row["tree_skew"] is not None and row["skew"] > 0]
    print(f"  on the {len(registers)} of these from a register, the mean arrivals"
          f" {ps(mean([row['tree_skew'] for row in registers]))} ps apart and the derates after the clock paths part"
          f" {ps(mean([row['skew'] - row['tree_skew'] for row in registers]))} ps, on average")
    print(f"all cells: skew mean {ps(mean([row['skew'] for row in rows]))} ps,"
          f" delay of the hold cells on the path mean {ps(mean([row['hold_delay'] for row in rows]))} ps,"
          f" shortfall without them mean {ps(mean([row['need'] for row in rows if row['need'] > 0]))} ps")
    print("skew")
    for low, high, label in SKEW_BINS:
        count = sum(1 for row in rows if (low is None or row["skew"] > low) and (high is None or row["skew"] <= high))
        print(f"  {label:28s} {count:6d}")
    print("cause, against the aim without the hold cells on the path")
    for cause in CAUSES:
        print(f"  {cause:28s} {sum(1 for row in rows if row['cause'] == cause):6d}")
    print("columns: cells, cells with positive skew, mean skew, mean tree skew, mean shortfall without the hold cells"
          " and mean delay of the hold cells on the path in ps, then cells by cause in the order above")
    group_table("by path class", rows, lambda row: row["class"])
    group_table("by launch unit to capture unit", rows, lambda row: f"{row['launch_unit']} to {row['capture_unit']}", 15)
    group_table("by capture clock leaf", rows, lambda row: row["leaf"], 15)


def write_cells(file_name, paths, masters):
    columns = ["cell", "master", "corner", "mode", "class", "launch", "capture", "endpoint", "leaf", "launch_clock",
               "capture_clock", "crpr", "skew", "tree_skew", "slack", "cell_delay", "without_cell", "hold_cells",
               "hold_delay", "without_hold_cells", "aim", "cause"]
    with open(file_name, "w") as file:
        print("\t".join(columns), file=file)
        for cell in sorted(paths, key=lambda name: int(name[4:])):
            for corner in CORNERS:
                row = binding(paths[cell], corner)
                if not row:
                    continue
                row = dict(row, master=masters[cell])
                values = [f"{row[column]:.4f}" if isinstance(row[column], float) else
                          "-" if row[column] is None else str(row[column]) for column in columns]
                print("\t".join(values), file=file)


def main():
    parser = argparse.ArgumentParser(description="Hold cells by the hold path each serves, from hold_paths.tcl's reports")
    parser.add_argument("reports", nargs="+", help="one report a mode, of one layout")
    parser.add_argument("--cells", help="a table of each cell's path at both corners")
    parser.add_argument("--aim", action="append", default=[], metavar="CORNER=NS",
                        help="a functional aim in place of the settings' one, such as fast=0.16")
    args = parser.parse_args()
    func_aims = {}
    for aim in args.aim:
        corner, _, value = aim.partition("=")
        try:
            func_aims[corner] = float(value)
        except ValueError:
            parser.error(f"--aim {aim}: no number")
        if corner not in CORNERS:
            parser.error(f"--aim {aim}: no corner {corner}")
    paths = defaultdict(dict)
    masters = {}
    aims = {}
    designs = set()
    try:
        for report in args.reports:
            design, mode, mode_aims = read_report(report, paths, masters, func_aims)
            if mode in aims:
                raise Unparsed(f"{report}: a second report of {mode}")
            aims[mode] = mode_aims
            designs.add(design)
        if len(designs) != 1:
            raise Unparsed(f"reports of several layouts: {', '.join(sorted(designs))}")
        for cell, cell_paths in paths.items():
            if len(cell_paths) != len(aims) * len(CORNERS):
                raise Unparsed(f"{cell} is missing from a report")
    except (Unparsed, OSError) as error:
        sys.exit(f"hold paths: FAIL, {error}")
    design = designs.pop()
    unexplained = sorted(cell for cell, cell_paths in paths.items() if not any(cell_paths.values()))
    for corner in CORNERS:
        summary(design, aims, paths, corner)
    if args.cells:
        write_cells(args.cells, paths, masters)
    if unexplained:
        print(f"\nhold cells with no hold path at either corner in {' or '.join(aims)}: {len(unexplained)}")
        for cell in unexplained:
            print(f"  {cell} {masters[cell]}")
        sys.exit(f"hold paths: FAIL, {len(unexplained)} hold cells serve no hold path")


if __name__ == "__main__":
    main()
