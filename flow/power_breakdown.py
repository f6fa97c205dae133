import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="a revision's sign-off output folder, such as build/signoff/twite_cce")
parser.add_argument("--clock-pins", metavar="TABLE", help="the table that flow/power_split.tcl wrote for the same folder")
parser.add_argument("--banks", type=int, metavar="COUNT", help="list this many of the largest register banks (needs --clock-pins)")
args = parser.parse_args()

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPLIT_HEADER = HEADER + ["clock_pin_w", "clock", "clock_pin_rate", "full_rate"]
REPAIR = re.compile(r"(load_slew|rebuffer|fanout|max_cap|max_length|input|output|remap|split|wire)\d+")
ECO = re.compile(r"(_\d+__)?eco\d+")
SCAN = re.compile(r"(scan_en_buffer_\d+_\d+|scan_(in|out)_buffer\d+|scan_en_port\d+|test_mode_port\d+)")
SYNTHESIS = re.compile(r"_\d+_(_\d+)?|u_\w.*")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?df|dl|slgcp)")
BIT = re.compile(r"\[(\d+)\](\$_[A-Z0-9_]+_)?$")
AGREEMENT = 0.02
CLOSURE = 0.001
GATED = 0.99

CLOCK_ROWS = ["clock buffers and inverters", "clock gates", "SRAM clock taps", "flop clock pins"]
ROWS = CLOCK_ROWS + [
    "registers",
    "combinational logic",
    "repair buffers",
    "hold buffers",
    "scan and test buffers",
    "ECO patch logic",
    "SRAM, 2-port context banks",
    "SRAM, 1-port banks",
    "spare cells",
    "decap, fill and antenna diodes",
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def watts(path, number, fields):
    try:
        return [float(field) for field in fields]
    except ValueError:
        fail(f"{path}:{number}: cannot parse '{chr(9).join(fields)}'")


# SIGN-OFF FIGURES
folder = Path(args.signoff)
try:
    figures = json.loads("\n".join(lines(folder / "report.json")))["figures"]
    signed_mw = float(figures["power_mw"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{folder / 'report.json'}: no power_mw figure ({error})")

# INSTANCES
path = folder / "power" / "instances.tsv"
rows = lines(path)
if not rows or rows[0].split("\t") != HEADER:
    fail(f"{path}: header is not '{' '.join(HEADER)}'")
instances = []
for number, line in enumerate(rows[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(HEADER):
        fail(f"{path}:{number}: cannot parse '{line}'")
    instances.append((fields[0], fields[1], *watts(path, number, fields[2:])))
if not instances:
    fail(f"{path}: no instances")

# SIGN-OFF CLOCK GROUPS
path = folder / "power" / "clocks.log"
clock_cells = set()
sequential_cells = set()
finished = False
for number, line in enumerate(lines(path), 1):
    fields = line.split()
    if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
        clock_cells.add(fields[2])
    elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
        sequential_cells.add(fields[2])
    elif fields[:1] == ["CLOCK"] and len(fields) == 4:
        continue
    elif fields == ["SCRIPT", "FINISHED"]:
        finished = True
    else:
        fail(f"{path}:{number}: cannot parse '{line}'")
if not finished or not clock_cells or not sequential_cells:
    fail(f"{path}: incomplete, {len(clock_cells)} clock and {len(sequential_cells)} sequential cells")


# CLASSES
def classify(name, cell):
    if cell.startswith("RM_IHPSG13_2P_"):
        return "SRAM, 2-port context banks"
    if cell.startswith("RM_IHPSG13_1P_"):
        return "SRAM, 1-port banks"
    if name.startswith("spare_"):
        return "spare cells"
    if name in clock_cells:
        if cell.startswith("sg13g2_slgcp"):
            return "clock gates"
        if name.startswith(("macro_tap", "macro_clock")):
            return "SRAM clock taps"
        return "clock buffers and inverters"
    if name in sequential_cells:
        return "registers"
    if name.startswith(("decap_", "FILLER_", "ANTENNA_")):
        return "decap, fill and antenna diodes"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if REPAIR.fullmatch(name):
        return "repair buffers"
    if SCAN.fullmatch(name):
        return "scan and test buffers"
    if ECO.fullmatch(name) and not SEQUENTIAL_CELL.match(cell):
        return "ECO patch logic"
    if SYNTHESIS.fullmatch(name) and not SEQUENTIAL_CELL.match(cell) and not cell.startswith("RM_"):
        return "combinational logic"
    return None


sums = {row: [0, 0.0, 0.0, 0.0] for row in ROWS}
unmatched = []
registers = {}
for name, cell, internal, switching, leakage, total in instances:
    row = classify(name, cell)
    if row is None:
        unmatched.append(f"{name} ({cell})")
        continue
    if row == "registers":
        registers[name] = (internal, switching, leakage, total)
    entry = sums[row]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
if unmatched:
    for name in unmatched[:20]:
        print(f"no class: {name}")
    fail(f"{len(unmatched)} instances match no class")

total_w = sum(entry[1] + entry[2] + entry[3] for entry in sums.values())
if abs(total_w * 1e3 - signed_mw) > CLOSURE * signed_mw:
    fail(f"classes sum to {total_w * 1e3:.3f} mW, report.json has power_mw {signed_mw:.3f}")
repairs = sorted({REPAIR.fullmatch(name).group(1) for name, cell, *_ in instances if REPAIR.fullmatch(name)})

# CLOCK PIN SPLIT
split = {}
if args.clock_pins:
    path = Path(args.clock_pins)
    rows = lines(path)
    if not rows or rows[0].split("\t") != SPLIT_HEADER:
        fail(f"{path}: header is not '{' '.join(SPLIT_HEADER)}'")
    as_run_w = 0.0
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(SPLIT_HEADER):
            fail(f"{path}:{number}: cannot parse '{line}'")
        as_run_w += watts(path, number, fields[5:6])[0]
        if fields[6] != "-":
            pin_w, rate, full = watts(path, number, [fields[6], fields[8], fields[9].replace("-", "0")])
            split[fields[0]] = (watts(path, number, fields[2:3])[0], pin_w, fields[7], rate, full)
    if len(rows) - 1 != len(instances):
        fail(f"{path}: {len(rows) - 1} instances, instances.tsv has {len(instances)}")
    missing = sorted(set(registers) - set(split))
    if missing:
        fail(f"{path}: no clock pin share for {len(missing)} registers, first {missing[0]}")
    print(f"OpenSTA as run: {as_run_w * 1e3:.3f} mW, sign-off: {signed_mw:.3f} mW, "
          f"difference {(as_run_w * 1e3 / signed_mw - 1) * 100:+.3f}%")
    if abs(as_run_w * 1e3 - signed_mw) > AGREEMENT * signed_mw:
        fail(f"the OpenSTA run differs from sign-off by more than {AGREEMENT * 100:.0f}%")
    worst = max(abs(split[name][0] - registers[name][0]) for name in registers)
    if worst > 1e-9:
        fail(f"a register's internal power differs from sign-off's by {worst * 1e6:.3f} uW")
    for name in registers:
        pin_w = split[name][1]
        if pin_w > registers[name][0] * (1 + CLOSURE):
            fail(f"{name}: clock pin share {pin_w} W over its internal {registers[name][0]} W")
        sums["registers"][1] -= pin_w
        sums["flop clock pins"][1] += pin_w
else:
    CLOCK_ROWS.remove("flop clock pins")
    ROWS.remove("flop clock pins")


# TABLE
def line(label, entry):
    internal, switching, leakage = (value * 1e3 for value in entry[1:])
    total = internal + switching + leakage
    cells = "-" if label.endswith("flop clock pins") else f"{entry[0]:,}"
    return [label, cells, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
            f"{total:.3f}", f"{total / (total_w * 1e3) * 100:.1f}" if total_w else "-"]


def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def text(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    print("\n".join([rule, text(header), rule] + [text(row) for row in body] + [rule]))


clock = [sum(sums[row][column] for row in CLOCK_ROWS) for column in range(4)]
body = [line(f"clock network, {row}", sums[row]) for row in CLOCK_ROWS]
body.append(line("clock network", clock))
body += [line(row, sums[row]) for row in ROWS if row not in CLOCK_ROWS]
if not split:
    body[len(CLOCK_ROWS) + 1][0] = "registers, with clock pins"
body.append(line("total", [sum(entry[column] for entry in sums.values()) for column in range(4)]))
print()
table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], body)
print()
print(f"Repair buffer prefixes: {', '.join(repairs)}.")
if split:
    print(f"Flop clock pins are the clock pins' share of the internal power of the {len(registers):,} registers.")

if args.banks is None:
    sys.exit(0)
if not split:
    fail("--banks needs --clock-pins, which gives each flop's clock and its rate")


# REGISTER BANKS
def bank_name(name):
    match = BIT.search(name)
    if match:
        return name[:match.start()], int(match.group(1))
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name), None


banks = defaultdict(list)
for name, (internal, switching, leakage, total) in registers.items():
    stem, bit = bank_name(name)
    as_run, pin_w, clock_name, rate, full = split[name]
    banks[stem].append((bit, total - pin_w, pin_w, clock_name, rate / full if full else 0.0))

body = []
for stem, flops in sorted(banks.items(), key=lambda item: -sum(flop[1] + flop[2] for flop in item[1]))[:args.banks]:
    bits = sorted(flop[0] for flop in flops if flop[0] is not None)
    label = f"{stem}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else (f"{stem}[{bits[0]}]" if bits else stem)
    clocks = sorted({flop[3] for flop in flops})
    gated = {flop[4] < GATED for flop in flops}
    state = "mixed" if len(gated) > 1 else ("gated" if gated == {True} else "ungated")
    rest = sum(flop[1] for flop in flops) * 1e3
    pins = sum(flop[2] for flop in flops) * 1e3
    rate = sum(flop[4] for flop in flops) / len(flops) * 100
    body.append([label, f"{len(flops)}", "/".join(clocks), state, f"{rate:.1f}",
                 f"{rest:.3f}", f"{pins:.3f}", f"{rest + pins:.3f}"])
print()
table(["register bank", "flops", "clock", "gating", "clock rate %", "register mW", "clock pins mW", "total mW"], body)
