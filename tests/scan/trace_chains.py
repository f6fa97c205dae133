#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_axi"] + ["clk_core"] * (CHAINS - 1)

# Cells that a chain or a clock may pass through, by output pin: input pin and inversion
PASS_CELLS = {
    "sg13g2_buf_": ("X", "A", False),
    "sg13g2_dlygate": ("X", "A", False),
    "sg13g2_inv_": ("Y", "A", True),
}
CLOCK_GATE = "sg13g2_slgcp_"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        cells[net_name(name)] = (master, connections)
        for pin, net in connections.items():
            if pin in ("X", "Y", "Q", "GCLK", "Q_N", "L_LO", "L_HI"):
                drivers[net] = (net_name(name), pin)
    if not cells:
        raise SystemExit(f"no cells read from {path}")
    return cells, drivers


def tied_off(cells, drivers, net):
    """True for a net that a tie cell or a constant drives."""
    if net in ("1'b0", "1'b1"):
        return True
    return net in drivers and cells[drivers[net][0]][0].startswith("sg13g2_tie")


def pass_cell(master):
    for prefix, rule in PASS_CELLS.items():
        if master.startswith(prefix):
            return rule
    return None


def step_back(cells, drivers, net):
    """Follows a net back through buffers and inverters to a port or another cell's output."""
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return net, None, inverted
        name, pin = drivers[net]
        master, connections = cells[name]
        rule = pass_cell(master)
        if rule and rule[0] == pin:
            inverted ^= rule[2]
            net = connections[rule[1]]
            continue
        return net, (name, pin), inverted
    raise RuntimeError(f"no end behind net {net}")


def clock_root(cells, drivers, net):
    for _ in range(16):
        net, driver, _ = step_back(cells, drivers, net)
        if driver is None:
            return net
        master, connections = cells[driver[0]]
        if not master.startswith(CLOCK_GATE):
            return f"{master} {driver[0]}"
        net = connections["CLK"]
    return "?"


def trace(cells, drivers, chain):
    """Returns (start port, flops from scan_in on, inversions, faults) for one chain."""
    faults = []
    flops = []
    inversions = 0
    net, driver, inverted = step_back(cells, drivers, f"scan_out[{chain}]")
    inversions += inverted
    while driver is not None:
        name, pin = driver
        master, connections = cells[name]
        if not SCAN_FLOP.match(master) or pin != "Q":
            faults.append(f"reaches {master} {name} pin {pin}")
            return None, flops[::-1], inversions, faults
        if name in flops:
            faults.append(f"loops at {name}")
            return None, flops[::-1], inversions, faults
        flops.append(name)
        if "SCD" not in connections:
            faults.append(f"{name} has no scan input")
            return None, flops[::-1], inversions, faults
        net, driver, inverted = step_back(cells, drivers, connections["SCD"])
        inversions += inverted
    return net, flops[::-1], inversions, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths and inversions")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    on_chains = set()
    plusargs = []
    failed = 0

    for chain in range(CHAINS):
        start, flops, inversions, faults = trace(cells, drivers, chain)
        if start is not None and start != f"scan_in[{chain}]":
            faults.append(f"starts at {start}")
        roots = sorted({clock_root(cells, drivers, cells[name][1]["CLK"]) for name in flops})
        if roots != [CHAIN_CLOCKS[chain]]:
            faults.append(f"clocked from {', '.join(roots) or 'nothing'}, not {CHAIN_CLOCKS[chain]}")
        enables = sorted({step_back(cells, drivers, cells[name][1].get("SCE", "?"))[0] for name in flops})
        if enables != ["scan_en"]:
            faults.append(f"scan enable from {', '.join(enables[:3])}")
        repeated = on_chains & set(flops)
        if repeated:
            faults.append(f"{len(repeated)} flops also on another chain")
        on_chains |= set(flops)
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
        verdict = "FAIL" if faults else "ok"
        print(f"chain {chain}: {len(flops)} flops on {CHAIN_CLOCKS[chain]}, {inversions} inversions, "
              f"traced {verdict}{': ' + '; '.join(faults) if faults else ''}")
        failed += bool(faults)

    # Spare flops stay off the chains while their clock and scan enable are tied off.
    spares = {name for name in scan_flops - on_chains if name.startswith("spare_")
              and all(tied_off(cells, drivers, cells[name][1].get(pin, "")) for pin in ("CLK", "SCE"))}
    off_chains = sorted(scan_flops - on_chains - spares)
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chains)}, tied-off spares: {len(spares)}, "
          f"off chains: {len(off_chains)}")
    if off_chains:
        print(f"  off chains: {' '.join(off_chains[:5])}")
        failed += 1

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
