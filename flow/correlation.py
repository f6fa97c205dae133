import argparse
import math
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with sign-off's.")
parser.add_argument("--flow", required=True, help="endpoint slacks written by the flow")
parser.add_argument("--signoff", required=True, help="sign-off timing folder (OUT/timing)")
parser.add_argument("--mode", default="func", choices=("func", "scan_shift"))
parser.add_argument("--setup", type=int, default=20, help="worst setup endpoints at the slow corner")
parser.add_argument("--hold", type=int, default=10, help="worst hold endpoints at the fast corner")
parser.add_argument("--bound", type=float, default=0.020, help="largest allowed difference in ns")
parser.add_argument("--rst", help="write the tables as reStructuredText")
parser.add_argument("--explained", help="endpoints whose difference is explained, one per line: endpoint, a tab, the cause")
args = parser.parse_args()
HEADER = "side\tscene\tkind\tslack_ns\tendpoint"
SCENE_SUFFIX = {"func": "", "scan_shift": "_shift"}[args.mode]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if args.setup < 1 or args.hold < 1:
    fail("--setup and --hold must be at least 1")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def keep_worst(table, endpoint, slack):
    if endpoint not in table or slack < table[endpoint]:
        table[endpoint] = slack


# SIGN-OFF SLACKS
def corner_folder(prefix):
    found = sorted(path for path in (Path(args.signoff) / args.mode).glob(prefix + "*") if path.is_dir())
    if len(found) != 1:
        fail(f"expected one {prefix}* corner under {Path(args.signoff) / args.mode}, found {len(found)}")
    return found[0]


def signoff_slacks(folder):
    path = folder / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    slacks, worst = {}, {}
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "worst":
                worst[fields[1]] = number(fields[2])
            if fields[0] != "slack":
                continue
            side, kind, _, slack, endpoint, _ = fields[1:]
            int(fields[3])
            if side not in ("max", "min") or not kind or not endpoint:
                raise ValueError(side)
            keep_worst(slacks.setdefault((side, kind), {}), endpoint, number(slack))
        except (IndexError, ValueError):
            fail(f"{path}:{line_number}: cannot parse {line.rstrip()!r}")

    # The worst line is checked against the slack lines to catch a truncated file.
    for side in ("max", "min"):
        lowest = min((min(table.values()) for key, table in slacks.items() if key[0] == side), default=None)
        if side not in worst or lowest is None or abs(worst[side] - lowest) > 1e-6:
            fail(f"{path}: worst {side} line ({worst.get(side)}) does not match the slack lines ({lowest})")
    return slacks


# FLOW SLACKS
flow_path = Path(args.flow)
if not flow_path.is_file():
    fail(f"{flow_path} is missing")
flow_lines = flow_path.read_text().splitlines()
if not flow_lines or flow_lines[0] != HEADER:
    fail(f"{flow_path}: first line is not the header {HEADER!r}")
flow = {}
for line_number, line in enumerate(flow_lines[1:], 2):
    fields = line.split("\t")
    try:
        side, scene, kind, slack, endpoint = fields
        if side not in ("max", "min") or not scene or not kind or not endpoint:
            raise ValueError(side)
        keep_worst(flow.setdefault((side, scene, kind), {}), endpoint, number(slack))
    except ValueError:
        fail(f"{flow_path}:{line_number}: cannot parse {line!r}")


# COMPARISON
def compare(title, side, scene, kind, count, folder):
    slacks = signoff_slacks(folder)
    ranked = sorted((slack, endpoint) for endpoint, slack in slacks.get((side, kind), {}).items())
    rows = ranked[:count]
    if not rows:
        fail(f"{folder}: no {side} {kind} slacks")
    flow_table = flow.get((side, scene, kind), {})
    result = []
    for signoff_slack, endpoint in rows:
        flow_slack = flow_table.get(endpoint)
        difference = None if flow_slack is None else flow_slack - signoff_slack
        miss = difference is None or abs(difference) > args.bound + 1e-9
        result.append((endpoint, flow_slack, signoff_slack, difference, miss))

    # Endpoints of other kinds on the same side are not compared, but any that fall inside the table are named.
    cut = rows[-1][0]
    others = {other: sum(slack < cut for slack in table.values())
              for (other_side, other), table in sorted(slacks.items()) if other_side == side and other != kind}
    notes = [f"{total} {other} endpoints are worse than the last row and not compared"
             for other, total in others.items() if total]
    if len(rows) < count:
        notes.append(f"sign-off has only {len(rows)} {kind} endpoints")

    flow_worst = min(flow_table.values(), default=None)
    return {"title": f"{title}, {args.mode} {folder.name} ({side}/{scene}), worst {len(rows)} {kind} endpoints",
            "kind": kind, "rows": result, "notes": notes, "flow_worst": flow_worst, "signoff_worst": rows[0][0]}


def ps(value):
    return "n/a" if value is None else f"{value * 1000:+.1f}"


def ns(value):
    return "missing" if value is None else f"{value:.6f}"


def summary(table):
    differences = [abs(row[3]) for row in table["rows"] if row[3] is not None]
    largest = f"{max(differences) * 1000:.1f} ps" if differences else "n/a"
    over = sum(row[4] and row[3] is not None for row in table["rows"])
    missing = sum(row[3] is None for row in table["rows"])
    return (f"Largest difference {largest}, {over} of {len(table['rows'])} over the {args.bound * 1000:.1f} ps bound, "
            f"{missing} missing from the flow.")


tables = [compare("Setup", "max", "slow" + SCENE_SUFFIX, "setup", args.setup, corner_folder("slow_")),
          compare("Hold", "min", "fast" + SCENE_SUFFIX, "hold", args.hold, corner_folder("fast_"))]

# TEXT REPORT
for table in tables:
    width = max(len(row[0]) for row in table["rows"])
    print(table["title"])
    print(f"  {'endpoint':<{width}}  {'flow ns':>9}  {'sign-off ns':>11}  {'diff ps':>7}")
    for endpoint, flow_slack, signoff_slack, difference, miss in table["rows"]:
        mark = "  MISS" if miss else ""
        print(f"  {endpoint:<{width}}  {ns(flow_slack):>9}  {signoff_slack:>11.6f}  {ps(difference):>7}{mark}")
    flow_worst, signoff_worst = table["flow_worst"], table["signoff_worst"]
    gap = None if flow_worst is None else flow_worst - signoff_worst
    print(f"worst slack: flow {ns(flow_worst)} ns, sign-off {signoff_worst:.6f} ns, difference {ps(gap)} ps")
    print(summary(table))
    for note in table["notes"]:
        print(f"note: {note}")
    print()

# RST TABLES
if args.rst:
    text = []
    for table in tables:
        text += [f".. list-table:: {table['title']}", "   :header-rows: 1", "",
                 "   * - Endpoint", "     - Flow (ns)", "     - Sign-off (ns)", "     - Difference (ps)"]
        for endpoint, flow_slack, signoff_slack, difference, miss in table["rows"]:
            text += [f"   * - ``{endpoint}``", f"     - {ns(flow_slack)}", f"     - {signoff_slack:.6f}",
                     f"     - {ps(difference)}"]
        text += ["", summary(table)]
        text += [f"Note that {note}." for note in table["notes"]]
        text += [""]
    Path(args.rst).write_text("\n".join(text))

# VERDICT
# EXPLAINED DIFFERENCES
explained = {}
if args.explained:
    for line_number, line in enumerate(open(args.explained), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1].strip():
            fail(f"{args.explained}:{line_number}: cannot parse {line.rstrip()!r}")
        explained[fields[0]] = fields[1].strip()

misses = []
for table in tables:
    for row in table["rows"]:
        endpoint, flow_slack, signoff_slack, difference, miss = row
        if miss and difference is not None and endpoint in explained:
            print(f"explained: {table['kind']} {endpoint} differs by {ps(difference)} ps: {explained[endpoint]}")
        elif miss:
            misses.append((table["kind"], row))
for kind, (endpoint, flow_slack, signoff_slack, difference, miss) in misses:
    reason = "missing from the flow" if difference is None else f"differs by {ps(difference)} ps"
    print(f"miss: {kind} {endpoint} {reason}")
total = sum(len(table["rows"]) for table in tables)
if misses:
    fail(f"{len(misses)} of {total} endpoints missing from the flow or outside {args.bound * 1000:.1f} ps")
within = total - sum(row[4] for table in tables for row in table["rows"])
print(f"PASS: {within} of {total} endpoints within {args.bound * 1000:.1f} ps of sign-off, the rest explained")
