#!/usr/bin/env python3
r"""Holds a placed DEF of wrp and the flow settings to the floorplan and scan targets.

Fails on a bad layout, for example one cell moved into the notch:
  awk '/^COMPONENTS/{c=1} c && /PLACED/ && !done {sub(/\( [0-9]+ [0-9]+ \)/, "( 200000 200000 )"); done=1} 1' \
    build/flow/results/asap7/wrp/base/3_place.def > /tmp/moved.def
  make check-floorplan CHECK_DEF=/tmp/moved.def      # FAIL notch: ... placed in the notch
"""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 1.5
CLOCK_CHAINS = {"clk": 8, "pclk": 1}
PIXEL_PIN_REACH = 30.0
ROUTING_LAYERS = ("M2", "M7")
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
POWER_LAYERS = {"M8", "M9"}
SCAN_EN_FANOUT = 32
ROW_HEIGHT = 0.27

LEFT_PORTS = re.compile(r"^(apb_|scan_|clk$|rst_n$|pclk$|presetn$)")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|\[|$)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
ORIENT_PINS_LEFT = {"N", "FS"}
ORIENT_PINS_RIGHT = {"FN", "S"}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and "class" in masters[name] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def statements(words):
    item = []
    for word in words:
        if word == ";":
            yield item
            item = []
        else:
            item.append(word)


def read_def(path):
    layout = {"die": [], "rows": [], "components": {}, "pins": {}, "nets": {}, "special": [], "wires": set()}
    section = None
    words = []
    for line in open(path):
        words.extend(line.replace(";", " ; ").split())
        if line.startswith("END "):
            words.append(";")
    for item in statements(words):
        if not item:
            continue
        if item[0] == "UNITS":
            layout["dbu"] = float(item[3])
        elif item[0] == "DIEAREA":
            numbers = [int(word) for word in item if re.fullmatch(r"-?\d+", word)]
            layout["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif item[0] == "ROW":
            x, y, count, step = int(item[3]), int(item[4]), int(item[7]), int(item[11])
            layout["rows"].append((x, y, x + count * step))
        elif item[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = item[0]
            item = item[2:]
        elif item[0] == "END":
            section = None
            continue
        if not item or item[0] != "-" or section is None:
            continue
        if section == "COMPONENTS":
            entry = {"master": item[2], "place": None, "orient": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in item:
                    at = item.index(status)
                    entry["place"] = (int(item[at + 2]), int(item[at + 3]))
                    entry["orient"] = item[at + 5]
            layout["components"][item[1]] = entry
        elif section == "PINS":
            entry = {"net": item[item.index("NET") + 1], "layer": None, "box": None, "supply": "SPECIAL" in item}
            if "LAYER" in item:
                at = item.index("LAYER")
                rect = [int(word) for word in item[at + 3:at + 9] if re.fullmatch(r"-?\d+", word)]
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in item:
                        spot = item.index(status)
                        x, y = int(item[spot + 2]), int(item[spot + 3])
                        entry["box"] = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                entry["layer"] = item[at + 1]
            layout["pins"][item[1]] = entry
        elif section == "NETS":
            members = []
            wiring = item.index("+") if "+" in item else len(item)
            for at, word in enumerate(item[:wiring]):
                if word == "(" and at + 3 < len(item) and item[at + 3] == ")":
                    members.append((item[at + 1], item[at + 2]))
            # A via down to a cell pin is written as a one-point segment on
            # M1, so only segments of two points, or patches, count as wires.
            layer = None
            points = 0
            expect_layer = False
            for word in item[wiring:] + ["NEW"]:
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    if layer and points > 1:
                        layout["wires"].add(layer)
                    layer, points, expect_layer = None, 0, True
                elif expect_layer:
                    layer, expect_layer = word, False
                elif word == "(":
                    points += 1
                elif word == "RECT":
                    points += 2
            layout["nets"][item[1]] = members
        elif section == "SPECIALNETS":
            layer = None
            x = y = None
            for at, word in enumerate(item):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(item):
                    layer = item[at + 1]
                elif word == "(" and layer and at + 3 < len(item) and item[at + 3] == ")":
                    x = int(item[at + 1]) if item[at + 1] != "*" else x
                    y = int(item[at + 2]) if item[at + 2] != "*" else y
                    if x is not None and y is not None:
                        layout["special"].append((item[1], layer, x, y))
    return layout


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True,
                        help="the level's utilization target, in %% of the L core")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    layout = read_def(options.def_file)
    settings = read_settings(options.config)
    dbu = layout["dbu"]
    failures = []
    results = []

    def check(name, passed, detail):
        results.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    def size(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return round(width * dbu), round(height * dbu)

    def box(component):
        x, y = component["place"]
        width, height = size(component)
        return x, y, x + width, y + height

    # outline: a square die without its upper-right quarter
    die = layout["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    side = xs[-1] - xs[0]
    inner = [(x, y) for x, y in die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    quarter = len(die) == 6 and len(inner) == 1 and side == ys[-1] - ys[0] \
        and abs(2 * inner[0][0] - side) <= 1 and abs(2 * inner[0][1] - side) <= 1
    check("outline", quarter, f"die {len(die)} corners, {side / dbu:.2f} um square, "
          f"inner corner {[(x / dbu, y / dbu) for x, y in inner]}")
    if not quarter:
        print("\n".join(results))
        return 1
    notch_x, notch_y = inner[0]

    # utilization of the L-shaped core: cells, taps and macros
    core_x1 = min(row[0] for row in layout["rows"])
    core_y1 = min(row[1] for row in layout["rows"])
    core_x2 = max(row[2] for row in layout["rows"])
    core_y2 = max(row[1] for row in layout["rows"]) + round(ROW_HEIGHT * dbu)
    margin = core_x1 - xs[0]
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1) \
        - (core_x2 - notch_x + margin) * (core_y2 - notch_y + margin)
    used = 0
    for component in layout["components"].values():
        if not masters[component["master"]]["class"].startswith("CORE SPACER"):
            width, height = size(component)
            used += width * height
    utilization = 100.0 * used / core_area
    check("utilization", abs(utilization - options.utilization) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2f}% of the L core ({core_area / dbu / dbu:.0f} um2), "
          f"target {options.utilization:g} +- {UTILIZATION_TOLERANCE}")

    # the notch: no cell, pin or strap
    def in_notch(x1, y1, x2, y2):
        return x2 > notch_x and y2 > notch_y

    intruders = [name for name, component in layout["components"].items()
                 if component["place"] and in_notch(*box(component))]
    intruders += [f"pin {name}" for name, pin in layout["pins"].items() if pin["box"] and in_notch(*pin["box"])]
    intruders += sorted({f"{net} on {layer}" for net, layer, x, y in layout["special"]
                         if x > notch_x and y > notch_y})
    unplaced = [name for name, component in layout["components"].items() if not component["place"]]
    check("notch", not intruders, f"{len(intruders)} objects placed in the notch {intruders[:5]}")
    check("placed", not unplaced, f"{len(unplaced)} unplaced cells {unplaced[:5]}")

    # pin sides and layers
    reach = PIXEL_PIN_REACH * dbu
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["supply"]:
            continue
        if not pin["box"]:
            misplaced.append(f"{name} unplaced")
            continue
        x1, y1, x2, y2 = pin["box"]
        if name.startswith("axi_"):
            on_side = y1 == ys[0] and x2 <= notch_x - margin
        elif name.startswith("pix_"):
            on_edge = (x2 == notch_x and y1 >= notch_y) or (y2 == notch_y and x1 >= notch_x)
            on_side = on_edge and max(x1 - notch_x, y1 - notch_y) <= reach
        elif LEFT_PORTS.match(name):
            on_side = x1 == xs[0] and y2 <= notch_y - margin
        else:
            on_side = False
        if not on_side or pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {pin['layer']} at ({x1 / dbu:.2f}, {y1 / dbu:.2f})")
    signals = sum(1 for pin in layout["pins"].values() if not pin["supply"])
    check("pins", not misplaced, f"{signals} signal pins, {len(misplaced)} off their side or span (AXI on the "
          f"bottom edge and the rest on the left edge of the lower-left quadrant, pixel pins on the notch edges "
          f"within {PIXEL_PIN_REACH:g} um of the inner corner) {misplaced[:5]}")

    # macros: each layer's banks in two facing pairs, in their leg
    macros = {name: component for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    for layer, leg in (("u_periph_read", "bottom-right"), ("u_inset_read", "upper-left")):
        banks = {name: component for name, component in macros.items()
                 if re.search(rf"{layer}\.u_bank_\d\.u_macro$", name)}
        right_pins = [name for name, component in banks.items() if component["orient"] in ORIENT_PINS_RIGHT]
        left_pins = [name for name, component in banks.items() if component["orient"] in ORIENT_PINS_LEFT]
        pairs = []
        for mirrored in right_pins:
            a = box(banks[mirrored])
            for plain in left_pins:
                b = box(banks[plain])
                facing = a[2] < b[0] and a[1] < b[3] and b[1] < a[3]
                between = [name for name, component in banks.items()
                           if name not in (mirrored, plain) and box(component)[0] < b[0] and box(component)[2] > a[2]
                           and box(component)[1] < a[3] and box(component)[3] > a[1]]
                if facing and not between:
                    pairs.append((mirrored, plain, (b[0] - a[2]) / dbu))
        in_leg = all((box(c)[0] >= notch_x - margin - 10 * dbu and box(c)[3] <= notch_y - margin)
                     if leg == "bottom-right" else (box(c)[2] <= notch_x - margin and box(c)[1] >= notch_y - margin - 10 * dbu)
                     for c in banks.values())
        paired = {name for pair in pairs for name in pair[:2]}
        check(f"macros {layer}", len(banks) == 4 and len(pairs) == 2 and len(paired) == 4 and in_leg,
              f"{len(banks)} banks in the {leg} leg: {in_leg}; facing pairs, channel in um: "
              f"{[(a.split('.')[-2], b.split('.')[-2], round(c, 2)) for a, b, c in pairs]}")
    vertex = [component for name, component in macros.items() if name.endswith("u_vertex_ram.u_macro")]
    check("macros u_vertex_ram", len(vertex) == 1 and box(vertex[0])[2] <= notch_x - margin
          and box(vertex[0])[3] <= notch_y - margin, "in the lower-left quadrant")

    # scan chains
    pins_on_net = defaultdict(list)
    net_of = {}
    for net, members in layout["nets"].items():
        for component, pin in members:
            pins_on_net[net].append((component, pin))
            net_of[(component, pin)] = net
    ports = {name: pin["net"] for name, pin in layout["pins"].items()}
    flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDF")}
    plain = [name for name, component in layout["components"].items()
             if re.match(r"^(DFF|DHL|DLL)", component["master"])]

    def reached(net, pin_name):
        """Scan pins behind a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in pins_on_net[current]:
                master = layout["components"].get(component, {}).get("master", "")
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == pin_name and master.startswith(("SDF", "ICG")):
                    found.append((component, pin))
                elif PASS_THROUGH.match(master) and pin == "A" and (component, "Y") in net_of:
                    pending.append(net_of[(component, "Y")])
        return found

    def clock_of(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            drivers = [(c, p) for c, p in pins_on_net.get(net, []) if c == "PIN" or p in ("Y", "GCLK")]
            if not drivers:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin
            inputs = "CLK" if pin == "GCLK" else "A"
            net = net_of.get((driver, inputs))
        return None

    chains = []
    chained = set()
    broken = []
    count = sum(CLOCK_CHAINS.values())
    for index in range(count):
        chain = []
        net = ports.get(f"scan_in[{index}]")
        while net:
            found = reached(net, "SI")
            flops_found = [item for item in found if item[0] != "PIN"]
            if not flops_found and ("PIN", f"scan_out[{index}]") in found:
                break
            if len(flops_found) != 1 or flops_found[0][0] in chained:
                broken.append(f"chain {index} after {len(chain)} flops: {found[:3]}")
                break
            chain.append(flops_found[0][0])
            chained.add(flops_found[0][0])
            net = net_of.get((flops_found[0][0], "QN"))
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    clocks = [sorted({clock_of(flop) for flop in chain}) for chain in chains]
    expected = [["clk"]] * CLOCK_CHAINS["clk"] + [["pclk"]] * CLOCK_CHAINS["pclk"]
    clock_lengths = lengths[:CLOCK_CHAINS["clk"]]
    endings = [chain[-1] for chain in chains if chain and SYNC_FIRST_STAGE.search(chain[-1])]
    check("chains", not broken and clocks == expected and max(clock_lengths) - min(clock_lengths) <= 1
          and not endings, f"{count} chains of {lengths} flops on {clocks}, {broken[:3]}"
          f"{' ending on a first synchronizer stage ' + str(endings) if endings else ''}")
    check("scan flops", chained == flops and not plain,
          f"{len(chained)} of {len(flops)} scan flops on a chain, {len(plain)} flops without scan")

    # scan_en: a buffer tree to every scan flop and clock gate
    enables = [item for item in reached(ports.get("scan_en"), "SE") if item[0] != "PIN"]
    targets = {name for name, component in layout["components"].items()
               if component["master"].startswith(("SDF", "ICG"))}
    widest = max((sum(1 for component, pin in pins_on_net[net] if pin in ("SE", "A")) for net in pins_on_net
                  if any(pin == "SE" for _, pin in pins_on_net[net])), default=0)
    check("scan_en", {component for component, _ in enables} == targets and widest <= SCAN_EN_FANOUT,
          f"reaches {len(enables)} of {len(targets)} scan flops and clock gates, widest net {widest} loads")

    # layers: signals on M2 to M7, the power mesh on M8 and M9
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    mesh = {layer for net, layer, _, _ in layout["special"] if layer in POWER_LAYERS}
    strangers = {net for net, layer, _, _ in layout["special"] if layer in POWER_LAYERS and net not in ("VDD", "VSS")}
    stray_wires = sorted(layout["wires"] - SIGNAL_LAYERS)
    check("layers", layers == ROUTING_LAYERS and mesh == POWER_LAYERS and not strangers and not stray_wires,
          f"signal routing {layers[0]} to {layers[1]}, signal wires off it {stray_wires}, "
          f"mesh on {sorted(mesh)}, other nets there {sorted(strangers)}")

    print("\n".join(results))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
