import argparse
import json
import re
import sys
from pathlib import Path

MACROS = {
    **{f"u_ctx_pipe.u_ram_ctx{bank}.u_macro": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "AB", "context") for bank in range(6)},
    **{f"u_chain_seq.u_ram_desc{bank}.u_macro": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "A", "descriptor") for bank in range(4)},
    "u_status.u_ram_status.u_macro": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "A", "status"),
}
CLASSES = {"context": "six 2-port context banks", "descriptor": "four 1-port descriptor banks", "status": "1-port status ring"}
STATES = ["000", "001", "010", "011", "100", "101", "110", "111"]
NAMED = {"101": "reads", "110": "writes", "000": "idle"}


class CheckFailed(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[(){}:;,])|(?P<word>[^\s(){};,":\[]+(?:\[[^\]]*\])?)')


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes, self.complex, self.groups = {}, {}, []

    def name(self):
        return self.args[0] if self.args else ""

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line, position = 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckFailed(f"{path}:{line}: cannot parse {text[position:position + 30]!r}")
        value = match.group()
        if not value.isspace():
            kind = match.lastgroup
            yield kind, value[1:-1] if kind == "string" else value, line
        line += value.count("\n")
        position = match.end()


def parse_liberty(path):
    if not Path(path).is_file():
        raise CheckFailed(f"no Liberty file {path}")
    stream = list(tokens(Path(path).read_text(), path))
    root = Group("file", [], 0)
    stack, at = [root], 0

    def expect(value):
        nonlocal at
        if at >= len(stream) or stream[at][1] != value:
            where = stream[at][2] if at < len(stream) else "end"
            found = stream[at][1] if at < len(stream) else "end of file"
            raise CheckFailed(f"{path}:{where}: expected {value!r}, found {found!r}")
        at += 1

    while at < len(stream):
        kind, value, line = stream[at]
        if value == "}":
            if len(stack) == 1:
                raise CheckFailed(f"{path}:{line}: unmatched '}}'")
            stack.pop()
            at += 1
            continue
        if kind not in ("word", "string"):
            raise CheckFailed(f"{path}:{line}: unexpected {value!r}")
        at += 1
        if at < len(stream) and stream[at][1] == ":":
            at += 1
            if at >= len(stream) or stream[at][0] not in ("word", "string"):
                raise CheckFailed(f"{path}:{line}: attribute {value} has no value")
            stack[-1].attributes[value] = stream[at][1]
            at += 1
            if at < len(stream) and stream[at][1] == ";":
                at += 1
            continue
        expect("(")
        args = []
        while at < len(stream) and stream[at][1] != ")":
            if stream[at][0] in ("word", "string"):
                args.append(stream[at][1])
            elif stream[at][1] != ",":
                raise CheckFailed(f"{path}:{stream[at][2]}: unexpected {stream[at][1]!r} in {value}(...)")
            at += 1
        expect(")")
        if at < len(stream) and stream[at][1] == "{":
            at += 1
            group = Group(value, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].complex.setdefault(value, []).append(args)
            if at < len(stream) and stream[at][1] == ";":
                at += 1
    if len(stack) != 1:
        raise CheckFailed(f"{path}: group {stack[-1].kind}({stack[-1].name()}) from line {stack[-1].line} is not closed")
    return root


def unit(text, units, what, path):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match[2].lower() not in units:
        raise CheckFailed(f"{path}: cannot read {what} {text!r}")
    return float(match[1]) * units[match[2].lower()]


class Cell:
    def __init__(self, path, library, cell):
        self.path, self.name = path, cell.name()
        capacitance = library.complex.get("capacitive_load_unit")
        if not capacitance or len(capacitance[0]) != 2:
            raise CheckFailed(f"{path}: no capacitive_load_unit")
        farads = unit(capacitance[0][0] + capacitance[0][1], {"ff": 1e-15, "pf": 1e-12}, "capacitive_load_unit", path)
        volts = unit(library.attributes.get("voltage_unit"), {"v": 1.0, "mv": 1e-3}, "voltage_unit", path)
        self.joules = farads * volts * volts
        self.leakage_watts = unit(library.attributes.get("leakage_power_unit"), {"w": 1, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12},
                                  "leakage_power_unit", path)
        self.templates = {group.name(): group for group in library.all("power_lut_template") + library.all("lu_table_template")}
        self.pins = {}
        for pin in cell.all("pin"):
            self.pins[pin.name()] = pin
        for bus in cell.all("bus"):
            self.pins[bus.name()] = bus
            for pin in bus.all("pin"):
                self.pins[pin.name()] = pin
        if cell.all("leakage_power"):
            raise CheckFailed(f"{path}: {self.name} has state-dependent leakage_power groups, which this check does not read")
        if "cell_leakage_power" not in cell.attributes:
            raise CheckFailed(f"{path}: {self.name} has no cell_leakage_power")
        self.leakage = number(cell.attributes["cell_leakage_power"], f"{path}: cell_leakage_power") * self.leakage_watts

    def pin(self, name):
        if name not in self.pins:
            raise CheckFailed(f"{self.path}: {self.name} has no pin {name}")
        return self.pins[name]


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckFailed(f"{what}: {text!r} is not a number") from None


def load_cells(paths, wanted):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.all("library"):
            for cell in library.all("cell"):
                if cell.name() in wanted:
                    if cell.name() in cells:
                        raise CheckFailed(f"{cell.name()} is in both {cells[cell.name()].path} and {path}")
                    cells[cell.name()] = Cell(path, library, cell)
    if missing := sorted(set(wanted) - cells.keys()):
        raise CheckFailed(f"no Liberty given has the cell {', '.join(missing)}")
    return cells


# WHEN CONDITIONS
def evaluate(expression, values, where):
    text = expression.replace(" ", "")
    at = 0

    def fail():
        raise CheckFailed(f"{where}: cannot evaluate when {expression!r}")

    def primary():
        nonlocal at
        if at < len(text) and text[at] == "!":
            at += 1
            return not primary()
        if at < len(text) and text[at] == "(":
            at += 1
            value = either()
            if at >= len(text) or text[at] != ")":
                fail()
            at += 1
        else:
            match = re.compile(r"[A-Za-z_][\w\[\]]*").match(text, at)
            if not match:
                fail()
            if match[0] not in values:
                raise CheckFailed(f"{where}: when {expression!r} names {match[0]}, whose state is not counted")
            value, at = values[match[0]], match.end()
        while at < len(text) and text[at] == "'":
            value, at = not value, at + 1
        return value

    def both():
        nonlocal at
        value = primary()
        while at < len(text) and text[at] in "&*":
            at += 1
            value = primary() and value
        return value

    def either():
        nonlocal at
        value = both()
        while at < len(text) and text[at] in "|+^":
            operator = text[at]
            at += 1
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    value = either()
    if at != len(text):
        fail()
    return value


def table_value(cell, group, where, slew, load):
    if "values" not in group.complex:
        raise CheckFailed(f"{where}: {group.kind} has no values")
    rows = [[number(word, where) for word in entry.replace(",", " ").split()] for entry in group.complex["values"][0]]
    template = group.name()
    if template == "scalar":
        return rows[0][0]
    if template not in cell.templates:
        raise CheckFailed(f"{where}: {group.kind} uses the template {template}, which the library does not define")
    axes = []
    for index in (1, 2):
        variable = cell.templates[template].attributes.get(f"variable_{index}")
        if not variable:
            continue
        points = group.complex.get(f"index_{index}") or cell.templates[template].complex.get(f"index_{index}")
        if not points:
            raise CheckFailed(f"{where}: {group.kind} has no index_{index}")
        given = slew if "transition" in variable else load if "capacitance" in variable else None
        if given is None:
            raise CheckFailed(f"{where}: {group.kind} is indexed by {variable}; give --slew-ns and --load-pf")
        axes.append(([number(word, where) for word in " ".join(points[0]).replace(",", " ").split()], given))

    def between(points, value):
        low = max(0, min(len(points) - 2, sum(point <= value for point in points) - 1))
        high = min(low + 1, len(points) - 1)
        share = 0.0 if high == low else (value - points[low]) / (points[high] - points[low])
        return low, high, share

    if len(axes) == 1:
        values = [value for row in rows for value in row]
        low, high, share = between(*axes[0])
        return values[low] + share * (values[high] - values[low])
    (low1, high1, share1), (low2, high2, share2) = between(*axes[0]), between(*axes[1])
    near = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return near + share1 * (far - near)


def edge_energies(cell, port, slew, load):
    """Joules of one rising clock edge, for each of the eight enable states."""
    clock = cell.pin(f"{port}_CLK")
    for pin in ("MEN", "WEN", "REN"):
        cell.pin(f"{port}_{pin}")
    groups = clock.all("internal_power")
    if not groups:
        raise CheckFailed(f"{cell.path}: {cell.name} pin {port}_CLK has no internal_power group")
    energies = {}
    for state in STATES:
        values = {f"{port}_{pin}": bit == "1" for pin, bit in zip(("MEN", "WEN", "REN"), state)}
        where = f"{cell.path}:{{}}: {cell.name} pin {port}_CLK"
        matched = [group for group in groups if "when" not in group.attributes
                   or evaluate(group.attributes["when"], values, where.format(group.line))]
        if len(matched) != 1:
            raise CheckFailed(f"{cell.path}: {cell.name} pin {port}_CLK has {len(matched)} internal_power groups for "
                              f"MEN={state[0]} WEN={state[1]} REN={state[2]}, where one is needed")
        group = matched[0]
        where = where.format(group.line) + f" when {group.attributes.get('when', 'always')!r}"
        tables = {kind: group.all(kind) for kind in ("rise_power", "fall_power", "power")}
        if tables["power"] or len(tables["rise_power"]) != 1 or len(tables["fall_power"]) != 1:
            raise CheckFailed(f"{where}: needs one rise_power and one fall_power table")
        # Only rising edges are counted, so a falling edge's energy must be nil.
        if table_value(cell, tables["fall_power"][0], where, slew, load) != 0:
            raise CheckFailed(f"{where}: fall_power is not zero, and this check counts rising edges only")
        energies[state] = table_value(cell, tables["rise_power"][0], where, slew, load) * cell.joules
    return energies


# COUNTS
def read_counts(path, period):
    if not Path(path).is_file():
        raise CheckFailed(f"no counts file {path}")
    text = Path(path).read_text()
    if "BENCH PASS" not in text:
        raise CheckFailed(f"{path}: the workload run did not pass")
    run = re.findall(r"^SRAM run (\S+) ns (\S+) period_ns (\S+)$", text, re.M)
    if len(run) != 1:
        raise CheckFailed(f"{path}: no single line 'SRAM run' with the run's length")
    test, length, seen = run[0][0], number(run[0][1], path), number(run[0][2], path)
    if test != "workload":
        raise CheckFailed(f"{path}: the run is the test {test}, not the workload")
    if abs(seen - period) > 1e-3 * period:
        raise CheckFailed(f"{path}: the run's period is {seen} ns, not the {period} ns given")
    counts = {}
    for line in text.splitlines():
        if not line.startswith("SRAM ") or line.startswith("SRAM run "):
            continue
        match = re.fullmatch(r"SRAM (\S+) ([AB]) unknown (\d+) states " + " ".join(rf"{state}:(\d+)" for state in STATES), line)
        if not match:
            raise CheckFailed(f"{path}: cannot parse {line!r}")
        key = (match[1], match[2])
        if key in counts:
            raise CheckFailed(f"{path}: {match[1]} port {match[2]} is counted twice")
        counts[key] = {"unknown": int(match[3]), **{state: int(match[4 + index]) for index, state in enumerate(STATES)}}
    expected = {(instance, port) for instance, (_, ports, _) in MACROS.items() for port in ports}
    if missing := sorted(expected - counts.keys()):
        raise CheckFailed(f"{path}: no count for " + ", ".join(f"{instance} port {port}" for instance, port in missing))
    if extra := sorted(counts.keys() - expected):
        raise CheckFailed(f"{path}: counts for unknown ports " + ", ".join(f"{instance} {port}" for instance, port in extra))
    for (instance, port), count in counts.items():
        edges = sum(count.values())
        if edges > length / period + 1:
            raise CheckFailed(f"{path}: {instance} port {port} has {edges} edges, more than {length:.0f} ns at {period} ns can hold")
    return length, counts


# SIGN-OFF
def read_signoff(folder):
    folder = Path(folder)
    found = [path for path in (folder / "power" / "instances.tsv", *folder.glob("*/power/instances.tsv")) if path.is_file()]
    if len(found) != 1:
        raise CheckFailed(f"{folder}: expected one power/instances.tsv of sign-off, found {len(found)}")
    rows = {}
    for number_of_line, line in enumerate(found[0].read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckFailed(f"{found[0]}:{number_of_line}: cannot parse {line!r}")
        rows[fields[0].replace("/", ".")] = [number(field, f"{found[0]}:{number_of_line}") for field in fields[2:]]
    if missing := sorted(set(MACROS) - rows.keys()):
        raise CheckFailed(f"{found[0]}: no row for {', '.join(missing)}")
    report = found[0].parent.parent / "report.json"
    length = None
    if report.is_file():
        length = json.loads(report.read_text()).get("figures", {}).get("workload_ns")
    return found[0], rows, length


# POWER
def main():
    parser = argparse.ArgumentParser(description="Access and leakage power of the block's SRAMs from counted clock edges")
    parser.add_argument("counts", help="log of the counting harness on the workload")
    parser.add_argument("--period", type=float, required=True, help="clk_core period of the run, ns")
    parser.add_argument("--liberty", action="append", required=True, help="the macros' Liberty at the typical corner")
    parser.add_argument("--slew-ns", type=float, help="clock pin slew, for energy tables indexed by slew")
    parser.add_argument("--load-pf", type=float, help="output load, for energy tables indexed by load")
    parser.add_argument("--unknown-limit", type=int, default=2, help="clock edges allowed with an unknown enable, per port")
    parser.add_argument("--signoff", help="sign-off output folder of the same layout, for comparison")
    options = parser.parse_args()

    try:
        length, counts = read_counts(options.counts, options.period)
        cells = load_cells(options.liberty, {cell for cell, _, _ in MACROS.values()})
        signoff = read_signoff(options.signoff) if options.signoff else None
        energies = {(cell, port): edge_energies(cells[cell], port, options.slew_ns, options.load_pf)
                    for cell, ports, _ in MACROS.values() for port in ports}
        seconds = length * 1e-9
        rows = []
        for instance, (cell, ports, kind) in MACROS.items():
            access, tally = 0.0, {"reads": 0, "writes": 0, "idle": 0, "other": 0, "unknown": 0}
            for port in ports:
                count = counts[(instance, port)]
                if count["unknown"] > options.unknown_limit:
                    raise CheckFailed(f"{instance} port {port}: {count['unknown']} clock edges with an unknown enable, "
                                      f"more than {options.unknown_limit}")
                for state in STATES:
                    access += count[state] * energies[(cell, port)][state]
                    tally[NAMED.get(state, "other")] += count[state]
                # An edge with an unknown enable is charged at the port's dearest state.
                access += count["unknown"] * max(energies[(cell, port)].values())
                tally["unknown"] += count["unknown"]
            rows.append((instance, kind, tally, access / seconds, cells[cell].leakage))
    except CheckFailed as failure:
        print(f"SRAM POWER FAIL: {failure}")
        return 1

    # TABLE
    print(f"Workload: {length:.1f} ns at {options.period} ns; Liberty: {', '.join(sorted({str(cell.path) for cell in cells.values()}))}")
    if signoff:
        print(f"Sign-off: {signoff[0]}" + (f", workload {signoff[2]:.1f} ns" if signoff[2] else ""))
    header = f"{'macro':34} {'reads':>7} {'writes':>7} {'idle':>7} {'other':>5} {'unkn':>4} {'access_mW':>9} {'leak_mW':>8} {'total_mW':>9}"
    if signoff:
        header += f" {'signoff_int':>11} {'signoff_sw':>10} {'signoff_tot':>11} {'short_mW':>8}"
    print(header)
    totals = {}
    for instance, kind, tally, access, leakage in rows:
        total = access + leakage
        line = (f"{instance:34} {tally['reads']:7d} {tally['writes']:7d} {tally['idle']:7d} {tally['other']:5d} {tally['unknown']:4d} "
                f"{access * 1e3:9.4f} {leakage * 1e3:8.5f} {total * 1e3:9.4f}")
        sums = totals.setdefault(kind, [0.0, 0.0, 0.0, 0.0, 0.0])
        sums[0] += total
        sums[1] += access
        if signoff:
            internal, switching, _, whole = signoff[1][instance]
            line += f" {internal * 1e3:11.4f} {switching * 1e3:10.4f} {whole * 1e3:11.4f} {(total - whole) * 1e3:8.4f}"
            sums[2] += internal
            sums[3] += whole
        print(line)

    # CLASSES
    print()
    for kind, (total, access, internal, whole, _) in totals.items():
        line = f"{CLASSES[kind]:30} this check {total * 1e3:8.3f} mW"
        if signoff:
            line += f", sign-off {whole * 1e3:8.3f} mW (internal {internal * 1e3:.3f}), short by {(total - whole) * 1e3:.3f} mW"
        print(line)
    total = sum(sums[0] for sums in totals.values())
    line = f"{'all eleven macros':30} this check {total * 1e3:8.3f} mW"
    if signoff:
        whole = sum(sums[3] for sums in totals.values())
        line += f", sign-off {whole * 1e3:8.3f} mW, short by {(total - whole) * 1e3:.3f} mW"
    print(line)
    print("SRAM POWER PASS: every macro counted and priced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
