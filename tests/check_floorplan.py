#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTEXT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
DESCRIPTOR = "RM_IHPSG13_1P_512x64_c2_bm_bist"
STATUS = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
START_UTILIZATION = (50.5, 53.5)
TOLERANCE = 0.5                 # um; macros snap to the placement grid


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip('"')
    return values


def lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"size": None, "pins": {}}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and words[:1] == ["DIRECTION"]:
                cells[name]["pins"][pin] = words[1]
    return cells


def statements(text, section):
    body = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)", text).groups()]
    design["die"] = [v / design["units"] for v in die]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) / design["units"] if i < 2 else v for i, v in enumerate(r)) for r in rows]
    design["components"] = {}
    for s in statements(text, "COMPONENTS"):
        words = s.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", s)
        location = (int(place.group(1)) / design["units"], int(place.group(2)) / design["units"], place.group(3)) if place else None
        design["components"][words[1].replace("\\", "")] = (words[2], location)
    design["pins"] = {}
    for s in statements(text, "PINS"):
        name = s.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", s)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", s)
        net = re.search(r"\+ NET (\S+)", s)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(1)) / design["units"], int(place.group(2)) / design["units"]) if place else None,
            "net": net.group(1).replace("\\", "") if net else None,
        }
    design["nets"] = {}
    for s in statements(text, "NETS"):
        name = s.split()[1].replace("\\", "")
        design["nets"][name] = [(i.replace("\\", ""), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", s.split("+")[0])]
    design["text"] = text
    return design


def bbox(design, cells, name):
    master, (x, y, orient) = design["components"][name]
    w, h = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF after detailed placement")
    parser.add_argument("start", help="DEF after the scan swap, before placement")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--more-settings", action="append", default=[],
                        help="a configuration's own settings, read after the base's")
    parser.add_argument("--plan", choices=("strips", "three_row", "two_row"), default="strips",
                        help="the 4:1 outline's two strips, or the 2:1 derivative's macro rows")
    args = parser.parse_args()

    failures = []
    passes = []

    def check(name, ok, detail=""):
        (passes if ok else failures).append("%s %s %s" % ("PASS" if ok else "FAIL", name, detail))

    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = lef_cells([os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                      + [os.path.join(pdk, "sg13g2_sram", "lef", m + ".lef") for m in (CONTEXT, DESCRIPTOR, STATUS)])
    flow = settings(args.settings)
    for path in args.more_settings:
        flow.update(settings(path))
    placed = read_def(args.placed)
    start = read_def(args.start)

    # UTILIZATION
    rows = start["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + int(r[3]) * int(r[5]) / start["units"] for r in rows),
            max(r[1] for r in rows) + float(flow["row_height"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(cells[m]["size"][0] * cells[m]["size"][1] for m, _ in start["components"].values())
    utilization = 100.0 * area / core_area
    check("start utilization", START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1], "%.1f%%" % utilization)
    width = core[2] - core[0]
    check("core width", abs(width - float(flow["core_width"])) < 1.0, "%.1f um" % width)

    # MACROS
    macros = {name: m for name, (m, _) in placed["components"].items() if m in (CONTEXT, DESCRIPTOR, STATUS)}

    def ordered(master):
        found = [n for n, m in macros.items() if m == master]
        return sorted(found, key=lambda n: int((re.findall(r"\d+", n) or ["0"])[-1]))

    context, descriptor, status = ordered(CONTEXT), ordered(DESCRIPTOR), ordered(STATUS)
    check("macro count", (len(context), len(descriptor), len(status)) == (6, 4, 1),
          "%d context, %d descriptor, %d status" % (len(context), len(descriptor), len(status)))
    if (len(context), len(descriptor), len(status)) == (6, 4, 1):
        boxes = {n: bbox(placed, cells, n) for n in macros}
        orients = {n: placed["components"][n][1][2] for n in macros}
        centre = lambda span: (span[0] + span[1]) / 2
        halo = float(flow["macro_halo"]) - TOLERANCE
    if (len(context), len(descriptor), len(status)) == (6, 4, 1) and args.plan == "three_row":
        north = context[:3] + [descriptor[3]]
        check("north row in R0", all(orients[n] == "N" for n in north))
        check("north row flush with the core top", all(abs(boxes[n][3] - core[3]) < TOLERANCE for n in north))
        xs = [boxes[n][0] for n in north]
        check("north row in order, bank 3 at the east end", xs == sorted(xs) and abs(boxes[descriptor[3]][2] - core[2]) < TOLERANCE)
        middle = context[3:]
        check("middle row in MX", all(orients[n] == "FS" for n in middle))
        check("middle row under banks 0 to 2", all(abs(boxes[m][0] - boxes[n][0]) < TOLERANCE for m, n in zip(middle, context[:3])))
        band_a = boxes[context[0]][1] - boxes[middle[0]][3] - 2 * float(flow["macro_halo"])
        check("band A", band_a >= float(flow["band_a_rows"]) - TOLERANCE, "%.2f um" % band_a)
        south = [status[0]] + descriptor[:3]
        check("south row in MX", all(orients[n] == "FS" for n in south))
        check("south row flush with the core bottom", all(abs(boxes[n][1] - core[1]) < TOLERANCE for n in south))
        xs = [boxes[n][0] for n in south]
        check("south row in order, bank 2 at the east end", xs == sorted(xs) and abs(boxes[descriptor[2]][2] - core[2]) < TOLERANCE)
        south_gap = boxes[descriptor[2]][0] - boxes[descriptor[1]][2]
        check("south channel", abs(south_gap - float(flow["south_channel"])) < TOLERANCE, "%.2f um" % south_gap)
        north_mouth = (boxes[context[2]][2], boxes[descriptor[3]][0])
        south_mouth = (boxes[descriptor[1]][2], boxes[descriptor[2]][0])
        check("mouths one above the other", abs(centre(north_mouth) - centre(south_mouth)) < 50.0,
              "%.2f and %.2f um" % (centre(north_mouth), centre(south_mouth)))
        north_edge = boxes[context[2]][1] - halo
        south_edge = boxes[descriptor[1]][3] + halo
        south_pin_span = south_mouth
    elif (len(context), len(descriptor), len(status)) == (6, 4, 1) and args.plan == "two_row":
        north = context[:3]
        check("north row in R0", all(orients[n] == "N" for n in north))
        check("north row flush with the core top", all(abs(boxes[n][3] - core[3]) < TOLERANCE for n in north))
        xs = [boxes[n][0] for n in north]
        check("north row in order", xs == sorted(xs))
        south = context[3:]
        check("south row in MX", all(orients[n] == "FS" for n in south))
        check("south row flush with the core bottom", all(abs(boxes[n][1] - core[1]) < TOLERANCE for n in south))
        check("south row under banks 0 to 2", all(abs(boxes[m][0] - boxes[n][0]) < TOLERANCE for m, n in zip(south, north)))
        column = [descriptor[3], descriptor[2], descriptor[1], descriptor[0], status[0]]
        check("east column flush with the core's east edge, the status macro on its west side",
              all(abs(boxes[n][2] - core[2]) < TOLERANCE for n in column[:4])
              and abs(boxes[status[0]][0] - boxes[descriptor[0]][0]) < TOLERANCE)
        ys = [boxes[n][1] for n in column]
        check("east column from bank 3 down to the status macro", ys == sorted(ys, reverse=True)
              and abs(boxes[descriptor[3]][3] - core[3]) < TOLERANCE)
        facing = [("N", "FS"), ("N", "FS"), ("N",)]
        pairs = [column[0:2], column[2:4], column[4:5]]
        check("east column pairs facing their bands",
              all(tuple(orients[n] for n in pair) == face for pair, face in zip(pairs, facing)))
        north_mouth = (boxes[context[2]][2], boxes[descriptor[3]][0])
        south_mouth = (boxes[context[5]][2], boxes[descriptor[0]][0])
        check("mouths one above the other", abs(centre(north_mouth) - centre(south_mouth)) < 50.0,
              "%.2f and %.2f um" % (centre(north_mouth), centre(south_mouth)))
        north_edge = boxes[context[2]][1] - halo
        south_edge = boxes[context[5]][3] + halo
        south_pin_span = (south_mouth[0], core[2])
    elif (len(context), len(descriptor), len(status)) == (6, 4, 1):
        check("north strip in R0", all(orients[n] == "N" for n in context))
        check("north strip flush with the core top", all(abs(boxes[n][3] - core[3]) < TOLERANCE for n in context))
        xs = [boxes[n][0] for n in context]
        check("north strip in slice order", xs == sorted(xs))
        channel = boxes[context[3]][0] - boxes[context[2]][2]
        check("north channel", abs(channel - float(flow["north_channel"])) < TOLERANCE, "%.2f um" % channel)
        south = [status[0]] + descriptor
        check("south strip in MX", all(orients[n] == "FS" for n in south))
        check("south strip flush with the core bottom", all(abs(boxes[n][1] - core[1]) < TOLERANCE for n in south))
        xs = [boxes[n][0] for n in south]
        check("south strip in order", xs == sorted(xs))
        south_gap = boxes[descriptor[2]][0] - boxes[descriptor[1]][2]
        check("south channel", abs(south_gap - float(flow["south_channel"])) < TOLERANCE, "%.2f um" % south_gap)
        north_mouth = (boxes[context[2]][2], boxes[context[3]][0])
        south_mouth = (boxes[descriptor[1]][2], boxes[descriptor[2]][0])
        check("south channel below the north channel", abs(centre(north_mouth) - centre(south_mouth)) < 1.0)
        north_edge = boxes[context[2]][1] - halo
        south_edge = boxes[descriptor[1]][3] + halo
        south_pin_span = south_mouth

    if (len(context), len(descriptor), len(status)) == (6, 4, 1):
        # KEEP-OUTS
        intrusions = []
        for name, (master, location) in placed["components"].items():
            if name in macros or location is None:
                continue
            x0, y0, x1, y1 = bbox(placed, cells, name)
            for macro, (a0, b0, a1, b1) in boxes.items():
                if x1 > a0 - halo and x0 < a1 + halo and y1 > b0 - halo and y0 < b1 + halo:
                    intrusions.append("%s by %s" % (name, macro))
            for mouth, top in ((north_mouth, True), (south_mouth, False)):
                edge = north_edge if top else south_edge
                inside = y1 > edge if top else y0 < edge
                if x1 > mouth[0] and x0 < mouth[1] and inside:
                    intrusions.append("%s in a channel" % name)
        check("keep-outs", not intrusions, "; ".join(intrusions[:5]))

        # PINS
        die = placed["die"]
        wrong = []
        north = sorted((p for p in placed["pins"] if p.startswith(("hdr_", "crd_"))), key=lambda p: placed["pins"][p]["xy"][0])
        for i, pin in enumerate(north):
            info = placed["pins"][pin]
            layer = "Metal2" if i % 2 == 0 else "Metal4"
            if abs(info["xy"][1] - die[3]) > 2 or info["layer"] != layer or not north_mouth[0] <= info["xy"][0] <= north_mouth[1]:
                wrong.append(pin)
        south_pins = sorted((p for p in placed["pins"] if p.startswith("dma_")), key=lambda p: placed["pins"][p]["xy"][0])
        for i, pin in enumerate(south_pins):
            info = placed["pins"][pin]
            layer = "Metal2" if i % 2 == 0 else "Metal4"
            if abs(info["xy"][1] - die[1]) > 2 or info["layer"] != layer or not south_pin_span[0] <= info["xy"][0] <= south_pin_span[1]:
                wrong.append(pin)
        for pin, info in placed["pins"].items():
            if pin.startswith(("hdr_", "crd_", "dma_")) or info["net"] in ("VDD", "VSS"):
                continue
            if abs(info["xy"][0] - die[0]) > 2 or info["layer"] != "Metal3":
                wrong.append(pin)
        check("north pins", len(north) == 92, "%d pins" % len(north))
        check("south pins", len(south_pins) == 180, "%d pins" % len(south_pins))
        check("pin sides and layers", not wrong, " ".join(wrong[:8]))

    # LAYERS
    low, high = flow["signal_layers"].split("-")
    check("signal layers", low in SIGNAL_LAYERS and high == "Metal5", flow["signal_layers"])
    drawn = "".join(re.findall(r"^(?:SPECIALNETS|NETS|PINS) .*?^END (?:SPECIALNETS|NETS|PINS)", placed["text"], re.S | re.M))
    check("nothing on TopMetal2", bool(drawn) and not re.search(r"\bTopMetal2\b", drawn))
    signal_pins = [p for p, i in placed["pins"].items() if i["net"] not in ("VDD", "VSS")]
    check("signal pins on Metal1 to Metal5", all(placed["pins"][p]["layer"] in SIGNAL_LAYERS for p in signal_pins))

    # SCAN CHAINS
    direction = lambda inst, pin: cells.get(placed["components"].get(inst, ("", None))[0], {"pins": {}})["pins"].get(pin)
    pins_of_net = {}
    net_of_pin = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            net_of_pin[(inst, pin)] = net
        pins_of_net[net] = terms
    for pin, info in placed["pins"].items():
        net_of_pin[("PIN", pin)] = info["net"]

    def driver(net):
        for inst, pin in pins_of_net.get(net, []):
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst
        return None

    def clock_of(inst):
        net = net_of_pin.get((inst, "CLK"))
        for _ in range(64):
            ports = [p for i, p in pins_of_net.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            net = net_of_pin.get((source, "CLK")) or net_of_pin.get((source, "A"))
        return None

    sync_instances = set()
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        for match in re.finditer(r"\b(cce_reset_sync|cce_sync2)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", open(path).read(), re.S):
            sync_instances.add(match.group(2))

    def is_sync(inst):
        return any(part in sync_instances for part in re.split(r"[./]", inst))

    # Repair may leave a buffer or a pair of inverters on the way from one flop to the next.
    chains = []
    for k in range(int(flow["scan_chains"])):
        flops, seen, end = [], set(), False
        frontier = [(net_of_pin.get(("PIN", "scan_in[%d]" % k)), 0)]
        while frontier:
            net, inverted = frontier.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if ("PIN", "scan_out[%d]" % k) in pins_of_net.get(net, []) and not inverted:
                end = True
            for inst, pin in pins_of_net.get(net, []):
                master = placed["components"].get(inst, ("",))[0]
                if pin == "SCD" and not inverted:
                    flops.append(inst)
                    frontier.append((net_of_pin.get((inst, "Q")), 0))
                elif pin == "A" and master.startswith("sg13g2_buf"):
                    frontier.append((net_of_pin.get((inst, "X")), inverted))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    frontier.append((net_of_pin.get((inst, "Y")), 1 - inverted))
        chains.append((flops, end))
    check("chain count", all(end and flops for flops, end in chains), "%d chains" % sum(1 for f, e in chains if e and f))
    domains = [set(clock_of(f) for f in flops) for flops, _ in chains]
    check("chain 0 on clk_axi alone", domains[0] == {"clk_axi"}, str(sorted(map(str, domains[0]))))
    check("chains 1 to 7 on clk_core alone", all(d == {"clk_core"} for d in domains[1:]),
          str([sorted(map(str, d)) for d in domains[1:]]))
    core_lengths = [len(f) for f, _ in chains[1:]]
    check("core chains balanced", max(core_lengths) - min(core_lengths) <= 1, str(core_lengths))
    in_chains = [f for flops, _ in chains for f in flops]
    check("synchronizers out of the chains", sync_instances and not any(is_sync(f) for f in in_chains),
          "%d synchronizer instances in the RTL" % len(sync_instances))
    # A spare flop stays out of the chains while a tie cell drives its clock.
    def tied_spare(inst):
        source = driver(net_of_pin.get((inst, "CLK")))
        return inst.startswith("spare_") and source is not None and placed["components"][source][0].startswith("sg13g2_tie")

    scan_flops = [n for n, (m, _) in placed["components"].items() if m.startswith("sg13g2_sdf") and not tied_spare(n)]
    spares = sum(1 for n, (m, _) in placed["components"].items() if m.startswith("sg13g2_sdf") and tied_spare(n))
    check("every scan flop in a chain", len(set(in_chains)) == len(scan_flops) == len(in_chains),
          "%d scan flops, %d chained, %d tied-off spares" % (len(scan_flops), len(in_chains), spares))

    for line in passes + failures:
        print(line)
    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
