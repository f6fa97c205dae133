#!/usr/bin/env python3
"""Checks that the hand-off timing views of one layout each carry their own corner's delays.

    check_views.py SLOW.lib TYP.lib FAST.lib

Every delay table of every timing arc (cell_rise and cell_fall of clock-to-output, through and
clock tree arcs) is matched by pin, related pin, timing type, table and order across the three
views. The check fails unless each arc's smallest and largest values fall strictly from the slow
view to the typical view to the fast view, since a view written with another corner's libraries
loaded carries that corner's clock-to-output and hides hold misses at the top. It also fails on
a view that cannot be read, that has no delay table, or whose arcs differ from the others'.
"""
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")


def read_arcs(path):
    """Returns {(pin, related_pin, timing_type, table, n): [values]} for one view."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"views: cannot read {path}: {error}")
    arcs = {}
    pin = None
    timing = None
    seen = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(2)
        elif re.match(r"timing\s*\(\s*\)\s*\{", line):
            timing = {"related_pin": "", "timing_type": "combinational"}
        elif timing is not None and re.match(r"(related_pin|timing_type)\s*:", line):
            name, value = line.split(":", 1)
            timing[name.strip()] = value.strip().strip(";").strip().strip('"')
        elif timing is not None and re.match(r"(%s)\s*\(" % "|".join(DELAY_TABLES), line):
            table = line.split("(")[0].strip()
            body = []
            index += 1
            while index < len(lines) and "}" not in lines[index]:
                body.append(lines[index])
                index += 1
            values = [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                  " ".join(body).split("values", 1)[-1])]
            if not values:
                sys.exit(f"views: {path}: a {table} table of pin {pin} has no values")
            key = (pin, timing["related_pin"], timing["timing_type"], table)
            seen[key] = seen.get(key, 0) + 1
            arcs[key + (seen[key],)] = values
        index += 1
    if not arcs:
        sys.exit(f"views: {path}: no delay table read")
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    names = ("slow", "typ", "fast")
    views = [read_arcs(path) for path in sys.argv[1:]]
    failures = []
    keys = set(views[0])
    for name, view in zip(names[1:], views[1:]):
        for key in sorted(keys ^ set(view)):
            failures.append(f"arc {key} is in only one of the slow and {name} views")
    for key in sorted(keys & set(views[1]) & set(views[2])):
        for label, pick in (("smallest", min), ("largest", max)):
            slow, typ, fast = (pick(view[key]) for view in views)
            if not slow > typ > fast:
                failures.append(f"{key[0]} from {key[1]} ({key[2]}, {key[3]}): {label} delay "
                                f"slow {slow} typ {typ} fast {fast}, not falling")
    for failure in failures[:20]:
        print("views: " + failure)
    if failures:
        print(f"views: FAIL, {len(failures)} of {2 * len(keys)} comparisons")
        return 1
    print(f"views: PASS, {len(keys)} delay tables fall from slow to typ to fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
