import re
import sys

# Run as: python3 flow/power_sources.py FINAL.def OUT.toml
def_path, toml_path = sys.argv[1:3]

# CHIP STRAPS
# The chip's TopMetal2 straps run east to west, a VDD and a VSS strap in every pitch, and feed our
# TopMetal1 pins through the vias where they cross them.
chip_pitch = 200.0
chip_offset = {"VDD": 50.0, "VSS": 150.0}

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not special:
    sys.exit(f"{def_path}: no supply wiring")
special = special.group(0)

# OUR STRAPS
straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    for x1, y1, x2, y2 in re.findall(
        r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block
    ):
        x2 = x1 if x2 == "*" else x2
        if x1 != x2:
            sys.exit(f"{net}: a TopMetal1 strap runs east to west, at y = {int(y1) / units} um")
        low, high = sorted((int(y1), int(y2 if y2 != "*" else y1)))
        straps.setdefault(net, set()).add((int(x1) / units, low / units, high / units))

if sorted(straps) != ["VDD", "VSS"]:
    sys.exit(f"expected TopMetal1 straps of VDD and VSS, found {sorted(straps)}")

# CROSSINGS
sources = {}
for net, lines in straps.items():
    points = []
    for x, low, high in sorted(lines):
        y = chip_offset[net]
        while y <= high:
            if y >= low:
                points.append((x, y))
            y += chip_pitch
    if not points:
        sys.exit(f"{net}: no chip strap crosses our straps")
    sources[net] = points

with open(toml_path, "w") as out:
    out.write("# Written by flow/power_sources.py from the final DEF. Do not edit.\n")
    out.write(f"# Chip TopMetal2 straps every {chip_pitch:.0f} um for each rail, ")
    out.write(f"VDD at y = {chip_offset['VDD']:.0f} um and VSS at y = {chip_offset['VSS']:.0f} um.\n")
    out.write("[power]\n")
    for net in sorted(sources):
        rows = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        out.write(f"sources.{net} = [{rows}]\n")
for net in sorted(sources):
    print(f"{net}: {len(straps[net])} straps, {len(sources[net])} feed points")
