import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--list", metavar="REPORT", help="the metal revision's spares_used.rpt, which names every spare in use")
args = parser.parse_args()

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
HEADER = ["gate", "kind", "spare", "cell", "reach", "um"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# SPARES IN USE
spares = INSTANCE.findall(read(args.netlist))
if not spares:
    fail(f"{args.netlist}: no spare cells")

used = {}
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
        used[name] = (master, joins)

print(f"spare cells: {len(spares)}, in use: {len(used)}")
for name, (master, joins) in sorted(used.items()):
    print(f"  {name:28s} {master:18s} {' '.join(joins)}")

if args.list is None:
    verdict = "PASS" if not used else "FAIL"
    print(f"{verdict}: {len(used)} spares in use, none allowed")
    sys.exit(0 if not used else 1)

# LISTED SPARES
lines = read(args.list).splitlines()
if not lines or lines[0].split() != HEADER:
    fail(f"{args.list}: header is not '{' '.join(HEADER)}'")
listed = []
for number, line in enumerate(lines[1:], 2):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 5 or not fields[2].startswith("spare_") or not re.fullmatch(r"\d+(\.\d+)?", fields[4]):
        fail(f"{args.list}:{number}: cannot parse '{line.strip()}'")
    listed.append(fields[2])
if not listed:
    fail(f"{args.list}: no rows")

# COMPARE
names = {name for master, name, body in spares}
twice = {name for name in listed if listed.count(name) > 1}
problems = [f"listed twice: {name}" for name in sorted(twice)]
problems += [f"listed, not a spare of the netlist: {name}" for name in sorted(set(listed) - names)]
problems += [f"in use, not listed: {name}" for name in sorted(set(used) - set(listed))]
problems += [f"listed, not in use: {name}" for name in sorted((set(listed) & names) - set(used))]
for problem in problems:
    print(problem)
verdict = "PASS" if not problems else "FAIL"
print(f"{verdict}: {len(used)} spares in use, {len(listed)} listed, {len(problems)} differences")
sys.exit(0 if not problems else 1)
