#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

HOLD_MASTERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")
KINDS = ["scan input SCD", "flop D or other flop pin", "macro pin", "other", "several of these"]

SECTION = re.compile(r"^(COMPONENTS|NETS) (\d+) ;\s*$(.*?)^END \1\s*$", re.S | re.M)
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$", re.S)
NET = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)((?:\s+\+.*)?)$", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unparsed(Exception):
    pass


def statements(body, name):
    parts = body.split(";")
    if parts[-1].strip():
        raise Unparsed(f"{name}: text after the last statement: {parts[-1].strip()[:80]}")
    return [part.strip() for part in parts[:-1]]


def read_def(path):
    with open(path) as file:
        text = file.read()
    sections = {name: (int(count), body) for name, count, body in SECTION.findall(text)}
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise Unparsed(f"no {name} section")
    masters = {}
    count, body = sections["COMPONENTS"]
    for statement in statements(body, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise Unparsed(f"COMPONENTS: {statement[:80]}")
        masters[match.group(1)] = match.group(2)
    if len(masters) != count:
        raise Unparsed(f"COMPONENTS: {len(masters)} read, {count} declared")
    nets = {}
    pin_net = {}
    count, body = sections["NETS"]
    for statement in statements(body, "NETS"):
        match = NET.match(statement)
        if not match:
            raise Unparsed(f"NETS: {statement[:80]}")
        connections = CONNECTION.findall(match.group(2))
        nets[match.group(1)] = connections
        for inst, pin in connections:
            pin_net[inst, pin] = match.group(1)
    if len(nets) != count:
        raise Unparsed(f"NETS: {len(nets)} read, {count} declared")
    return masters, nets, pin_net


def reached_kinds(cell, masters, nets, pin_net, is_hold, seen):
    """Kinds of pin that a hold cell drives, through the hold cells after it."""
    net = pin_net.get((cell, "X"))
    if net is None:
        raise Unparsed(f"hold cell {cell} drives no net")
    kinds = set()
    for inst, pin in nets[net]:
        if inst == cell:
            continue
        if inst == "PIN":
            kinds.add("other")
            continue
        if inst not in masters:
            raise Unparsed(f"net {net} names {inst}, which is no component")
        master = masters[inst]
        if is_hold(inst) and pin == "A":
            if inst not in seen:
                seen.add(inst)
                kinds |= reached_kinds(inst, masters, nets, pin_net, is_hold, seen)
        elif FLOP.match(master):
            kinds.add("scan input SCD" if pin == "SCD" else "flop D or other flop pin")
        elif MACRO.match(master):
            kinds.add("macro pin")
        else:
            kinds.add("other")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a DEF by what they drive and by cell type")
    parser.add_argument("def_file")
    parser.add_argument("--since", help="an earlier DEF whose hold cells are left out")
    parser.add_argument("--prefix", default="hold", help="name of the repair's hold cells, before their number")
    args = parser.parse_args()

    name = re.compile(rf"^{re.escape(args.prefix)}\d+$")
    try:
        masters, nets, pin_net = read_def(args.def_file)
        earlier = set()
        if args.since:
            earlier = {inst for inst in read_def(args.since)[0] if name.match(inst)}
    except (Unparsed, OSError) as error:
        sys.exit(f"hold cells: FAIL, {error}")

    def is_hold(inst):
        return bool(name.match(inst))

    cells = sorted(inst for inst in masters if is_hold(inst) and inst not in earlier)
    by_kind = Counter()
    by_type = Counter()
    try:
        for cell in cells:
            if not HOLD_MASTERS.match(masters[cell]):
                raise Unparsed(f"hold cell {cell} is a {masters[cell]}")
            kinds = reached_kinds(cell, masters, nets, pin_net, is_hold, {cell})
            if not kinds:
                raise Unparsed(f"hold cell {cell} drives nothing")
            by_kind[kinds.pop() if len(kinds) == 1 else "several of these"] += 1
            by_type[masters[cell]] += 1
    except Unparsed as error:
        sys.exit(f"hold cells: FAIL, {error}")

    since = f", not in {args.since}" if args.since else ""
    print(f"hold cells in {args.def_file}{since}: {len(cells)}")
    print("by what they drive, through the hold cells after them")
    for kind in KINDS:
        print(f"  {kind:28s} {by_kind[kind]:6d}")
    print("by cell type")
    for master, count in sorted(by_type.items()):
        print(f"  {master:28s} {count:6d}")


if __name__ == "__main__":
    main()
