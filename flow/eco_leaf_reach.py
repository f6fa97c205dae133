import os
import re
import sys

# Run as: python3 flow/eco_leaf_reach.py BASE.def ECO.def [REACH_UM]
# Each flop that the ECO added must sit within the reach of the buffer that drives its clock pin, centre to
# centre and along the axes. The reach defaults to eco_leaf_reach in flow/settings.tcl.
if len(sys.argv) not in (3, 4):
    sys.exit("usage: eco_leaf_reach.py BASE.def ECO.def [REACH_UM]")
base_path, eco_path = sys.argv[1], sys.argv[2]

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
if len(sys.argv) == 4:
    reach = float(sys.argv[3])
else:
    found = re.search(r"^set eco_leaf_reach ([0-9.]+)", open(SETTINGS).read(), re.M)
    if not found:
        sys.exit(f"{SETTINGS}: no eco_leaf_reach")
    reach = float(found.group(1))

# CELL VIEWS
lef_path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
sizes = {}
pins = {}
outputs = {}
master = None
pin = None
for line in open(lef_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO":
        master, pin = words[1], None
        pins[master] = set()
        outputs[master] = set()
    elif words[0] == "SIZE" and master:
        sizes[master] = (float(words[1]), float(words[3]))
    elif words[0] == "PIN" and master:
        pin = words[1]
        pins[master].add(pin)
    elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
        outputs[master].add(pin)
if not sizes:
    sys.exit(f"{lef_path}: no cells")


# LAYOUTS
def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no {name} section")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"{path}: no units")
    scale = float(units.group(1))
    cells = {}
    for name, cell, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS", path), re.M):
        cells[name] = (cell, int(x) / scale, int(y) / scale, orient)
    clock_nets = {}
    for record in re.findall(r"^\s*- \S+ (.*?);", section(text, "NETS", path), re.M | re.S):
        header = re.split(r"\s\+\s", record, maxsplit=1)[0]
        if " CLK )" in header:
            clock_nets[len(clock_nets)] = re.findall(r"\( (\S+) (\S+) \)", header)
    return cells, clock_nets


def center(cell):
    master, x, y, orient = cell
    if master not in sizes:
        sys.exit(f"no cell view of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


base_cells, _ = read_def(base_path)
eco_cells, clock_nets = read_def(eco_path)
new_flops = sorted(name for name, cell in eco_cells.items()
                   if name not in base_cells and "CLK" in pins.get(cell[0], ()) and "Q" in outputs.get(cell[0], ()))
if not new_flops:
    sys.exit(f"{eco_path}: no flop that {base_path} lacks")

# CLOCK DRIVERS
driver_of = {}
for connections in clock_nets.values():
    drivers = [name for name, pin in connections if name in eco_cells and pin in outputs.get(eco_cells[name][0], ())]
    for name, pin in connections:
        if pin == "CLK" and name in new_flops:
            driver_of[name] = drivers[0] if len(drivers) == 1 else None

failed = 0
worst = 0.0
print(f"reach {reach:.1f} um")
for name in new_flops:
    driver = driver_of.get(name)
    if driver is None:
        print(f"  {name}: no single driver on its clock pin")
        failed += 1
        continue
    (flop_x, flop_y), (leaf_x, leaf_y) = center(eco_cells[name]), center(eco_cells[driver])
    gap = abs(flop_x - leaf_x) + abs(flop_y - leaf_y)
    worst = max(worst, gap)
    over = gap > reach
    failed += over
    print(f"  {name:40} {driver:28} {gap:7.1f} um{'  over the reach' if over else ''}")
verdict = "PASS" if failed == 0 else "FAIL"
print(f"{verdict}: {len(new_flops) - failed} of {len(new_flops)} new flops within {reach:.1f} um of their clock leaf, "
      f"farthest {worst:.1f} um")
sys.exit(0 if failed == 0 else 1)
