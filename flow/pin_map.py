#!/usr/bin/env python3
import os
import re
import sys
import textwrap

# The heading's underline character fits the document that includes the map.
if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and len(sys.argv[2]) != 1):
    sys.exit("usage: pin_map.py LAYOUT.def [UNDERLINE] > pin_map.rst")
path = sys.argv[1]
underline = sys.argv[2] if len(sys.argv) == 3 else "-"


def fail(problems):
    problems = [problems] if isinstance(problems, str) else problems
    shown = problems[:40]
    if len(problems) > len(shown):
        shown.append(f"... and {len(problems) - len(shown)} more")
    sys.exit("\n".join(f"{path}: {problem}" for problem in shown) + "\npin_map: FAIL, no pin map written")


# PORTS
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


LINKS = [
    ("header", "north", ["hdr_valid", "hdr_ready"] + bus("hdr_data", 64)),
    ("credit", "north", ["crd_valid", "crd_ready"] + bus("crd_data", 24)),
    ("DMA command", "south", ["dma_cmd_valid", "dma_cmd_ready"] + bus("dma_cmd_data", 128)),
    ("DMA completion", "south", ["dma_cpl_valid", "dma_cpl_ready"] + bus("dma_cpl_data", 48)),
    ("register AXI4-Lite", "west", None),
    ("clocks and resets", "west", ["clk_core", "clk_axi", "rst_core_n", "rst_axi_n"]),
    ("test", "west", ["test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8)),
]
# The AXI4-Lite bus widths are the block's choice, so they are read from the layout; every channel signal must be there.
AXI_SIGNALS = ["awvalid", "awready", "awaddr", "awprot", "wvalid", "wready", "wdata", "wstrb",
               "bvalid", "bready", "bresp", "arvalid", "arready", "araddr", "arprot",
               "rvalid", "rready", "rdata", "rresp"]
AXI_SCALARS = {"awvalid", "awready", "wvalid", "wready", "bvalid", "bready", "arvalid", "arready", "rvalid", "rready"}
MOUTHS = ["north", "south"]

# LAYOUT
if not os.path.isfile(path):
    fail("no such file")
units = None
die = None
pins_declared = None
pins_text = []
die_text = ""
in_pins = False
for line in open(path):
    if in_pins:
        if re.match(r"\s*END\s+PINS\b", line):
            in_pins = False
            break
        pins_text.append(line)
        continue
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        if not re.fullmatch(r"[1-9]\d*", words[3] if len(words) > 3 else ""):
            fail(f"cannot read units: {line.strip()}")
        units = int(words[3])
    elif words[:1] == ["DIEAREA"] or die_text:
        die_text += line
        if ";" in line:
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)
            die_text = ""
            xs = sorted({int(x) for x, _ in points})
            ys = sorted({int(y) for _, y in points})
            if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                fail(f"DIEAREA is not a rectangle: {line.strip()}")
            die = (xs[0], ys[0], xs[1], ys[1])
    elif words[:1] == ["PINS"]:
        if not re.fullmatch(r"\d+", words[1] if len(words) > 1 else ""):
            fail(f"cannot read the pin count: {line.strip()}")
        pins_declared = int(words[1])
        in_pins = True
if units is None:
    fail("no UNITS DISTANCE MICRONS")
if die is None:
    fail("no DIEAREA")
if pins_declared is None:
    fail("no PINS section")
if in_pins:
    fail("PINS section has no END PINS")
decimals = len(str(units)) - 1


def um(value, places=2):
    return f"{value / units:.{places}f}"


def exact(value):
    return um(value, decimals)


# PIN STATEMENTS
# DEF orientations as the layout database applies them: FW mirrors in x then turns, FE mirrors in y then turns.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def point(words, at):
    if words[at:at + 4][0:1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise Unparsed(f"expected ( x y ) at '{' '.join(words[at:at + 4])}'")
    try:
        return (int(words[at + 1]), int(words[at + 2])), at + 4
    except ValueError:
        raise Unparsed(f"bad coordinates '{' '.join(words[at:at + 4])}'")


def parse_pin(name, words):
    pin = {"name": name, "layer": None, "rect": None, "place": None, "ports": 0}
    at = 0
    while at < len(words):
        if words[at] != "+" or at + 1 >= len(words):
            raise Unparsed(f"unexpected '{words[at]}'")
        key = words[at + 1]
        at += 2
        if key in ("NET", "DIRECTION", "USE"):
            if at >= len(words):
                raise Unparsed(f"+ {key} without a value")
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            pin["ports"] += 1
        elif key == "LAYER":
            if pin["layer"]:
                raise Unparsed("more than one shape")
            pin["layer"] = words[at]
            at += 1
            while at < len(words) and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low, at = point(words, at)
            high, at = point(words, at)
            pin["rect"] = (low, high)
        elif key in ("PLACED", "FIXED", "COVER"):
            if pin["place"]:
                raise Unparsed("placed more than once")
            spot, at = point(words, at)
            if at >= len(words) or words[at] not in TURNS:
                raise Unparsed(f"no orientation after + {key}")
            pin["place"] = (spot, words[at])
            at += 1
        else:
            raise Unparsed(f"unexpected + {key}")
    if pin["ports"] > 1:
        raise Unparsed(f"{pin['ports']} ports")
    if not pin["layer"]:
        raise Unparsed("no + LAYER shape")
    if not pin["place"]:
        raise Unparsed("not placed (no + PLACED or + FIXED)")
    return pin


statements = [s.strip() for s in "".join(pins_text).split(";") if s.strip()]
if len(statements) != pins_declared:
    fail(f"PINS declares {pins_declared} pins, the section holds {len(statements)} statements")
pins = []
supplies = []
problems = []
for statement in statements:
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        problems.append(f"cannot parse pin statement '{statement[:60]}'")
        continue
    name = re.sub(r"\\(.)", r"\1", words[1])
    rest = re.sub(r"([()])", r" \1 ", statement.split(None, 2)[2] if len(words) > 2 else "").split()
    if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement):
        supplies.append((name, sorted(set(re.findall(r"\+\s+LAYER\s+(\S+)", statement)))))
        continue
    try:
        pins.append(parse_pin(name, rest))
    except Unparsed as reason:
        problems.append(f"cannot parse pin {name}: {reason}")
if problems:
    fail(problems)
if not pins:
    fail("no signal pins in the PINS section")

# EDGES
llx, lly, urx, ury = die
for pin in pins:
    (x, y), orientation = pin["place"]
    corners = [TURNS[orientation](*corner) for corner in pin["rect"]]
    left, right = sorted(x + cx for cx, _ in corners)
    bottom, top = sorted(y + cy for _, cy in corners)
    pin["x2"], pin["y2"] = left + right, bottom + top
    where = f"shape {exact(left)} {exact(bottom)} to {exact(right)} {exact(top)} um"
    if left < llx or bottom < lly or right > urx or top > ury:
        problems.append(f"pin {pin['name']} reaches outside the die, {where}")
        continue
    edges = [edge for edge, hit in (("north", top == ury), ("south", bottom == lly),
                                    ("west", left == llx), ("east", right == urx)) if hit]
    if not edges:
        problems.append(f"pin {pin['name']} is not on an edge, {where}, "
                        f"die {exact(llx)} {exact(lly)} to {exact(urx)} {exact(ury)} um")
    elif len(edges) > 1:
        problems.append(f"pin {pin['name']} sits on a corner ({' and '.join(edges)}), {where}")
    else:
        pin["edge"] = edges[0]
if problems:
    fail(problems)


def along(pin):
    if pin["edge"] in ("north", "south"):
        return (pin["x2"], pin["y2"])
    return (pin["y2"], pin["x2"])


by_edge = {}
for pin in sorted(pins, key=along):
    by_edge.setdefault(pin["edge"], []).append(pin)

# PORT LIST
by_name = {pin["name"]: pin for pin in pins}
if len(by_name) != len(pins):
    fail("a pin name appears twice in PINS")
axi_ports = []
for name in sorted(by_name):
    if not name.startswith("axi_"):
        continue
    signal = re.match(r"axi_([a-z]+)(?:\[(\d+)\])?$", name)
    if not signal or signal.group(1) not in AXI_SIGNALS:
        problems.append(f"pin {name} is not an AXI4-Lite signal")
for signal in AXI_SIGNALS:
    scalar = f"axi_{signal}"
    bits = sorted(int(found.group(1)) for found in
                  (re.fullmatch(re.escape(scalar) + r"\[(\d+)\]", name) for name in by_name) if found)
    if signal in AXI_SCALARS or not bits:
        axi_ports.append(scalar)
    else:
        axi_ports += bus(scalar, bits[-1] + 1)
links = []
expected = set()
for link, edge, ports in LINKS:
    ports = axi_ports + ["irq"] if ports is None else ports
    expected.update(ports)
    missing = [port for port in ports if port not in by_name]
    if missing:
        problems.append(f"{link} link misses {len(missing)} of {len(ports)} ports: {', '.join(missing[:8])}"
                        + (" ..." if len(missing) > 8 else ""))
        continue
    misplaced = [f"{port} ({by_name[port]['edge']})" for port in ports if by_name[port]["edge"] != edge]
    if misplaced:
        problems.append(f"{link} link belongs on the {edge} edge, but has {', '.join(misplaced[:8])}"
                        + (" ..." if len(misplaced) > 8 else ""))
        continue
    links.append((link, edge, ports))
extra = sorted(set(by_name) - expected)
if extra:
    problems.append(f"{len(extra)} pin{'s are' if len(extra) > 1 else ' is'} not in the block's port list: "
                    + ", ".join(extra[:8]) + (" ..." if len(extra) > 8 else ""))
if not problems and len(pins) != len(expected):
    problems.append(f"{len(pins)} signal pins, the port list expects {len(expected)}")
if problems:
    fail(problems)
west_count = len(by_edge.get("west", []))

# LINK SPANS
# The pitch is the step between neighbouring pins on the edge across the link's span, so a link that shares its
# stretch of the edge with another link's pins still has a pitch; any gap or crowding in that stretch fails.
rows = []
for link, edge, ports in links:
    members = set(ports)
    edge_pins = by_edge[edge]
    places = [index for index, pin in enumerate(edge_pins) if pin["name"] in members]
    stretch = edge_pins[places[0]:places[-1] + 1]
    positions = [along(pin)[0] for pin in stretch]
    steps = sorted({high - low for low, high in zip(positions, positions[1:])})
    if len(steps) > 1 or (steps and steps[0] <= 0):
        problems.append(f"{link} link has no uniform pitch on the {edge} edge: steps of "
                        + ", ".join(um(step / 2) for step in steps) + " um between "
                        + f"{stretch[0]['name']} and {stretch[-1]['name']}")
        continue
    others = [pin["name"] for pin in stretch if pin["name"] not in members]
    rows.append({
        "link": link, "edge": edge, "count": len(ports),
        "first": stretch[0]["name"], "last": stretch[-1]["name"],
        "span": f"{um(positions[0] / 2)} to {um(positions[-1] / 2)}",
        "pitch": um(steps[0] / 2) if steps else "none",
        "layers": ", ".join(sorted({by_name[port]["layer"] for port in ports})),
        "shared": ", ".join(f"``{name}``" for name in others) if len(others) <= 4 else f"{len(others)} pins",
    })
if problems:
    fail(problems)

# OUTPUT
out = []


def paragraph(*sentences):
    out.extend(textwrap.wrap(" ".join(sentence for sentence in sentences if sentence), 79, break_on_hyphens=False))
    out.append("")


def list_table(title, heads, body):
    out.extend([f".. list-table:: {title}", "   :header-rows: 1", ""])
    for cells in [heads] + body:
        out.append(f"   * - {cells[0]}")
        out.extend(f"     - {cell}" for cell in cells[1:])
    out.append("")


def simple_table(heads, body, right):
    widths = [max(len(str(row[column])) for row in [heads] + body) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def row_text(row):
        return "  ".join(f"{cell:>{width}}" if column in right else f"{cell:<{width}}"
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    out.extend([rule, row_text(heads), rule] + [row_text(row) for row in body] + [rule])


out += ["Pin map", underline * len("Pin map"), ""]
paragraph(f"The die is {um(urx - llx)} x {um(ury - lly)} um, "
          f"DIEAREA ({um(llx)}, {um(lly)}) to ({um(urx)}, {um(ury)}).")
paragraph(f"This map was written by flow/pin_map.py from {os.path.basename(path)}.")
supply_text = ""
if supplies:
    supply_text = ("The supply pins " + " and ".join(f"``{name}`` ({', '.join(layers)})" for name, layers in supplies)
                   + " are not mapped here.")
paragraph(f"The block has {len(pins)} signal pins: {len(by_edge.get('north', []))} on the north edge, "
          f"{len(by_edge.get('south', []))} on the south edge and {west_count} on the west edge "
          f"({len(axi_ports)} AXI4-Lite, ``irq``, 4 clocks and resets, 18 test).", supply_text,
          "Positions are the centres of the pin shapes, in um. Pins are listed west to east along the north and "
          "south edges and south to north along the west edge. A link's pitch is the step between neighbouring "
          "pins across its span, including any pins of other links that share the span.")

list_table("Links", ["link", "edge", "pins", "first", "last", "span (um)", "pitch (um)", "layers",
                     "shares its span with"],
           [[row["link"], row["edge"], row["count"], f"``{row['first']}``", f"``{row['last']}``", row["span"],
             row["pitch"], row["layers"], row["shared"] or "none"] for row in rows])

mouths = []
for edge in MOUTHS:
    edge_pins = by_edge.get(edge)
    if not edge_pins:
        fail(f"no pins on the {edge} edge")
    low, high = edge_pins[0]["x2"], edge_pins[-1]["x2"]
    mouths.append([edge, len(edge_pins), um(low / 2), um(high / 2), um((high - low) / 2), um((low + high) / 4)])
list_table("Mouths", ["edge", "pins", "from x (um)", "to x (um)", "width (um)", "centre x (um)"], mouths)

paragraph("Pins, in order along each edge:")
simple_table(["pin", "edge", "x (um)", "y (um)", "layer"],
             [[f"``{pin['name']}``", edge, um(pin["x2"] / 2), um(pin["y2"] / 2), pin["layer"]]
              for edge in ("north", "south", "west", "east") for pin in by_edge.get(edge, [])], {2, 3})
print("\n".join(out))
