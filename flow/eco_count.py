import re
import sys

# Run as: python3 flow/eco_count.py BASE.def ECO.def LIMIT [--metal-only]
# Counts the instances that the ECO added, removed, resized or moved against its start. Fill cells are left
# out, since a routed base is filled anew after an ECO that places cells, and decap cells count, since they
# are placed before routing. Decap that the ECO removed for its cells is counted apart from removed logic.
# A metal-only change counts fill and removed cells as well.
base_path, eco_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
metal_only = sys.argv[4:] == ["--metal-only"]
FILL = re.compile(r"^sg13g2_fill_\d+$")
DECAP = re.compile(r"^sg13g2_decap_\d+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    found = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if FILL.match(master) and not metal_only:
            continue
        place = PLACE.search(rest)
        found[name] = (master, place.groups() if place else None)
    if not found:
        sys.exit(f"{path}: no placed cells")
    return found


base = components(base_path)
eco = components(eco_path)
added = sorted(name for name in eco if name not in base)
removed = sorted(name for name in base if name not in eco)
resized = sorted(name for name in eco if name in base and eco[name][0] != base[name][0])
moved = sorted(name for name in eco if name in base and eco[name][1] != base[name][1])

removed_decap = [name for name in removed if DECAP.match(base[name][0])]
removed = [name for name in removed if not DECAP.match(base[name][0])]
for title, names in (("added", added), ("removed", removed), ("removed decap", removed_decap),
                     ("resized", resized), ("moved", moved)):
    print(f"{title}: {len(names)}")
    for name in names:
        master = eco[name][0] if name in eco else base[name][0]
        print(f"  {name} {master}")
# A cell resized in place is counted with the added and moved ones.
changed = len(added) + len(moved) + len(set(resized) - set(moved))
if metal_only:
    changed += len(removed) + len(removed_decap)
verdict = "PASS" if changed <= limit else "FAIL"
what = "added, removed, moved or resized" if metal_only else "added, moved or resized"
print(f"{verdict}: {changed} instances {what}, limit {limit} ({len(removed)} logic and {len(removed_decap)} decap removed)")
sys.exit(0 if changed <= limit else 1)
