#!/usr/bin/env python3
import re
import sys

from trace_chains import read_netlist, trace


def set_pin(text, instance, pin, net):
    escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance
    start = text.index(" " + escaped + " (")
    end = text.index(";", start)
    block = re.sub(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", lambda match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def connection(text, instance, pin):
    escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance
    start = text.index(" " + escaped + " (")
    return re.search(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", text[start:text.index(";", start)]).group(1)


def main():
    netlist, output, kind = sys.argv[1:4]
    cells, drivers = read_netlist(netlist)
    with open(netlist) as source:
        text = source.read()
    # Scan inputs of flop 100 of chains 1 and 2 exchanged
    if kind == "swap":
        first = trace(cells, drivers, 1)[1][100]
        second = trace(cells, drivers, 2)[1][100]
        first_net = connection(text, first, "SCD")
        second_net = connection(text, second, "SCD")
        text = set_pin(text, first, "SCD", second_net)
        text = set_pin(text, second, "SCD", first_net)
        print(f"scan inputs of {first} and {second} exchanged")
    # Scan enable of flop 500 of chain 4 tied low
    elif kind == "enable":
        flop = trace(cells, drivers, 4)[1][500]
        text = set_pin(text, flop, "SCE", "1'b0")
        print(f"scan enable of {flop} tied low")
    # A spare flop's clock taken from its tie to clk_core, so that it is clocked and on no chain
    elif kind == "spare_clock":
        spare = next(name for name, (master, _) in cells.items() if name.startswith("spare_") and "sdfrb" in master)
        text = set_pin(text, spare, "CLK", "clk_core")
        print(f"clock of spare flop {spare} taken to clk_core")
    else:
        raise SystemExit(f"unknown fault {kind}")
    with open(output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
