import re
import sys

# Run as: python3 flow/eco_netlist.py BASE_LAYOUT.v ECO_SYNTH.v OUT.v
# The patched RTL's netlist has plain flops and no chains. Each register that the base layout holds
# takes the layout's cell and its scan connections, so that only the function differs when the
# layout takes the new netlist, and the chains and cell kinds stay as they are.
base_path, eco_path, out_path = sys.argv[1:4]

INSTANCE = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


def plain(name):
    return name.strip().lstrip("\\")


def read_instances(text):
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        # Escaped names end in a space, which stays.
        pins = {pin: net.strip() + (" " if net.strip().startswith("\\") else "") for pin, net in PIN.findall(body)}
        instances[plain(name)] = (cell, name.strip(), pins)
    return instances


# BASE LAYOUT
base_text = open(base_path).read()
base = read_instances(base_text)
driver = {}
for name, (cell, _, pins) in base.items():
    for pin in ("Q", "X", "Y", "Q_N"):
        if pin in pins:
            driver[pins[pin].strip()] = (name, cell, pin)


def source(net):
    """The register or port behind a scan net, through the buffers, inverter pairs and delay cells of repair."""
    start = net
    inverted = False
    for step in range(100):
        if net not in driver:
            origin = ("port", net)
            break
        name, cell, pin = driver[net]
        if SCAN_FLOP.match(cell) and pin == "Q":
            origin = ("register", name)
            break
        if INVERTER.match(cell):
            inverted = not inverted
        elif not PASS_THROUGH.match(cell):
            sys.exit(f"{base_path}: scan net {start} is driven through {cell} {name}, not a register or buffer")
        net = base[name][2]["A"].strip()
    else:
        sys.exit(f"{base_path}: scan net {start} loops")
    if inverted:
        sys.exit(f"{base_path}: scan net {start} is the inverse of {origin[1]}")
    return origin


# Spare cells keep their ties and stay out of the chains.
spares = {name: entry for name, entry in base.items() if name.startswith("spare_")}

scan = {}
for name, (cell, _, pins) in base.items():
    if SCAN_FLOP.match(cell) and name not in spares:
        scan[name] = (cell, source(pins["SCD"].strip()), source(pins["SCE"].strip()))

chain_ends = {}
for match in re.finditer(r"assign scan_out\[(\d+)\] = (\S+);", base_text):
    chain_ends[int(match.group(1))] = source(match.group(2))
for name, (cell, _, pins) in base.items():
    for pin, net in pins.items():
        port = re.fullmatch(r"scan_out\[(\d+)\]", net.strip())
        if port and pin in ("X", "Y", "Q"):
            chain_ends[int(port.group(1))] = source(net) if pin == "Q" else source(pins["A"].strip())

# PATCHED NETLIST
eco_text = open(eco_path).read()
eco = read_instances(eco_text)
new_wires = []


def output_net(name):
    cell, escaped, pins = eco[name]
    if "Q" not in pins or pins["Q"].strip() == "":
        net = f"eco_scan_{len(new_wires)}"
        new_wires.append(net)
        pins["Q"] = net
    return pins["Q"]


def net_of(origin):
    kind, name = origin
    if kind == "port":
        return name
    if name not in eco:
        sys.exit(f"{eco_path}: the chain passes {name}, which the patched netlist no longer has")
    return output_net(name)


taken = 0
for name, (cell, scan_in, scan_enable) in scan.items():
    if name not in eco:
        continue
    eco_cell, escaped, pins = eco[name]
    pins["SCD"] = net_of(scan_in)
    pins["SCE"] = net_of(scan_enable)
    eco[name] = (cell, escaped, pins)
    taken += 1

for index, origin in chain_ends.items():
    port = f"scan_out[{index}]"
    for name, (cell, escaped, pins) in eco.items():
        if pins.get("X", "").strip() == port or pins.get("Y", "").strip() == port:
            eco[name] = ("sg13g2_buf_1", escaped, {"A": net_of(origin), "X": port})

# WRITE
def instance_text(cell, escaped, pins):
    lines = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"  {cell} {escaped} (\n{lines}\n  );"


def replace(match):
    name = plain(match.group(2))
    return instance_text(*eco[name])


out = INSTANCE.sub(replace, eco_text)
spare_nets = sorted({net.strip() for _, _, pins in spares.values() for net in pins.values() if net.strip()})
if spares:
    position = out.rindex("endmodule")
    out = out[:position] + "".join(instance_text(*entry) + "\n" for entry in spares.values()) + out[position:]
new_wires += spare_nets
if new_wires:
    out = out.replace("\n  wire ", "\n" + "".join(f"  wire {net};\n" for net in new_wires) + "  wire ", 1)
open(out_path, "w").write(out)
print(f"{out_path}: {taken} registers take the layout's scan cells, {len(chain_ends)} chain ends, "
      f"{len(scan) - taken} layout registers not in the patched netlist, {len(spares)} spare cells kept")
