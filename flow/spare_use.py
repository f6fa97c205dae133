import re
import sys

# Run as: python3 flow/spare_use.py NETLIST.v [MOST]
# Lists the spare cells that join logic: an output that drives a net, or an input off its island's ties.
# Fails when more than MOST spares are in use (default 0), or when the netlist has no spare at all.
path = sys.argv[1]
most = int(sys.argv[2]) if len(sys.argv) > 2 else 0

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}

text = open(path).read()
spares = INSTANCE.findall(text)
if not spares:
    sys.exit(f"{path}: no spare cells")

used = []
for master, name, body in spares:
    if master.startswith("sg13g2_tie") and "_tie" in name:
        continue
    island = name.split("_")[1]
    joins = []
    for pin, net in PIN.findall(body):
        net = net.strip()
        if pin in OUTPUTS and net:
            joins.append(f"{pin}={net}")
        elif pin not in OUTPUTS and not re.fullmatch(rf"spare_{island}_low\d+", net):
            joins.append(f"{pin}={net or 'open'}")
    if joins:
        used.append((name, master, joins))

print(f"spare cells: {len(spares)}, in use: {len(used)}")
for name, master, joins in used:
    print(f"  {name:28s} {master:18s} {' '.join(joins)}")
verdict = "PASS" if len(used) <= most else "FAIL"
print(f"{verdict}: {len(used)} spares in use, at most {most}")
sys.exit(0 if len(used) <= most else 1)
