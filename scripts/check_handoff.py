#!/usr/bin/env python3
r"""Holds the hand-off views of wrp to the routed layout.

Fails on a bad view, for example an abstract with one obstruction moved into
the notch (make check-handoff-fails).
"""

import argparse
import re
import sys
from decimal import Decimal

# load for the clock-to-output figures, as set_load in the function mode
OUTPUT_LOAD = 4.0


def die_outline(path):
    units = None
    text = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            if text or words[:1] == ["DIEAREA"]:
                text += line
                if ";" in line:
                    break
    numbers = [Decimal(word) / units for word in re.findall(r"-?\d+", text)]
    return list(zip(numbers[0::2], numbers[1::2]))


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [Decimal(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if in_obstructions:
                    macro["obstructions"].append((layer, box))
                elif pin:
                    macro["pins"][pin].append((layer, box))
    return macro


def netlist_ports(path, module):
    """Bit names of the module's ports, from the port declarations."""
    ports = []
    inside = False
    statement = ""
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*);",
                             statement, re.S)
            statement = ""
            if not match:
                continue
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                else:
                    ports.append(name)
    return ports


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, arguments[0] if arguments else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2][token] = arguments
        else:
            position += 1
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if at <= points[index] or index == len(points) - 1:
            low, high = points[index - 1], points[index]
            share = (at - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def clock_to_output(library, pin):
    """Latest delay of the pin's clock arcs at the least input slew and OUTPUT_LOAD."""
    templates = {group[1]: group[2] for group in children(library, "lu_table_template")}
    latest = None
    for timing in children(pin, "timing"):
        if timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
            template = templates.get(table[1], {})
            values = [[float(value) for value in row.split(",")] for row in table[2]["values"]]
            if template.get("variable_1") == "total_output_net_capacitance":
                loads = [float(value) for value in table[2].get("index_1", template["index_1"])[0].split(",")]
                delays = [row[0] for row in values] if len(values) > 1 else values[0]
            else:
                loads = [float(value) for value in table[2].get("index_2", template["index_2"])[0].split(",")]
                delays = values[0]
            delay = interpolate(loads, delays, OUTPUT_LOAD)
            latest = delay if latest is None else max(latest, delay)
    return latest


def liberty_pins(library, cell):
    """Bit names of the cell's pins, buses expanded through their types."""
    types = {}
    for group in children(library, "type"):
        low, high = int(group[2]["bit_to"]), int(group[2]["bit_from"])
        types[group[1]] = range(min(low, high), max(low, high) + 1)
    pins = {group[1]: group for group in children(cell, "pin")}
    for bus in children(cell, "bus"):
        for bit in types[bus[2]["bus_type"]]:
            pins[f"{bus[1]}[{bit}]"] = None
        for pin in children(bus, "pin"):
            pins[pin[1]] = pin
    supplies = {group[1] for group in children(cell, "pg_pin")}
    return pins, supplies


def conditions(text):
    found = {}
    for name in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"\b{name}\s*:\s*([-\d.]+)", text)
        found[name] = float(match.group(1)) if match else None
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = Decimal(0)
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(box[0] <= x1 and x2 <= box[2] and box[1] <= y1 and y2 <= box[3] for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die outline")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the block, repeatable")
    parser.add_argument("--liberty", nargs=3, action="append", default=[],
                        metavar=("CORNER", "MODEL", "REFERENCE"),
                        help="timing model and a kit library of the same corner, slowest corner first")
    options = parser.parse_args()

    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    # outline and notch from the layout
    die = die_outline(options.def_file)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    inner = [(x, y) for x, y in die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    if len(die) != 6 or len(inner) != 1:
        check("outline", False, f"the die is no L: {die}")
        return 1
    corner = [(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1]) if (x, y) not in die][0]
    notch = (min(inner[0][0], corner[0]), min(inner[0][1], corner[1]),
             max(inner[0][0], corner[0]), max(inner[0][1], corner[1]))
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    l_area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])

    # abstract
    macro = read_lef(options.lef)
    check("size", macro["size"] == (width, height),
          f"MACRO {macro['name']} SIZE {macro['size'][0]} BY {macro['size'][1]}, die {width} x {height} um")

    shapes = [(f"pin {name}", layer, box) for name, pin in macro["pins"].items() for layer, box in pin]
    shapes += [("OBS", layer, box) for layer, box in macro["obstructions"]]
    inside = [f"{owner} {layer} {' '.join(str(value) for value in box)}"
              for owner, layer, box in shapes if overlaps(box, notch)]
    check("notch", not inside,
          f"{len(inside)} of {len(shapes)} shapes in the notch {' '.join(str(value) for value in notch)} {inside[:5]}")

    overlap = [box for layer, box in macro["obstructions"] if layer == "OVERLAP"]
    covered = union_area(overlap) if overlap else Decimal(0)
    check("overlap", overlap and covered == l_area,
          f"{len(overlap)} OVERLAP rectangles cover {covered} um2, the L {l_area} um2")

    blocked = sorted({layer for layer, _ in macro["obstructions"]})
    short = [layer for layer in blocked
             if union_area([box for name, box in macro["obstructions"] if name == layer]) != l_area]
    check("obstructions", blocked and not short,
          f"{len(blocked)} layers, each over the whole L but {short}")

    # ports against the netlists
    all_ports = set()
    for path in options.netlist:
        ports = netlist_ports(path, macro["name"])
        all_ports.update(ports)
        missing = [port for port in ports if port not in macro["pins"]]
        check("pins", ports and not missing,
              f"{len(ports)} ports of {path}, {len(missing)} without a LEF pin {missing[:5]}")
    extra = sorted(set(macro["pins"]) - all_ports)
    check("pin names", not extra, f"{len(macro['pins'])} LEF pins, {len(extra)} not in a netlist {extra[:5]}")

    # timing models
    latest = {}
    for corner_name, path, reference in options.liberty:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            check(f"liberty {corner_name}", False, str(error))
            continue
        with open(reference) as source:
            expected = conditions(source.read(20000))
        found = conditions(text)
        check(f"liberty {corner_name} conditions", found == expected,
              f"{path} {found}, kit {expected}")

        root = liberty_groups(text)
        library = children(root, "library")[0]
        cells = [cell for cell in children(library, "cell") if cell[1] == macro["name"]]
        if not cells:
            check(f"liberty {corner_name} ports", False, f"{path} has no cell {macro['name']}")
            continue
        pins, supplies = liberty_pins(library, cells[0])
        missing = [port for port in sorted(all_ports) if port not in pins and port not in supplies]
        check(f"liberty {corner_name} ports", not missing,
              f"{len(pins)} pins and {len(supplies)} supplies, {len(missing)} ports missing {missing[:5]}")
        latest[corner_name] = {name: clock_to_output(library, pin) for name, pin in pins.items()
                               if pin and pin[2].get("direction") == "output"}
        for name, pin in pins.items():
            for timing in children(pin, "timing") if pin else []:
                if timing[2].get("timing_type") == "minimum_period":
                    table = children(timing, "rise_constraint")[0]
                    latest[corner_name][f"{name} period"] = float(table[2]["values"][0])

    # Clock-to-output and the minimum period must fall from each corner to the
    # next faster one. The same figure at two corners means that a model took
    # another corner's libraries.
    names = [corner_name for corner_name, _, _ in options.liberty if corner_name in latest]
    if len(names) > 1:
        outputs = sorted(set.intersection(*(set(latest[name]) for name in names)))
        timed = [output for output in outputs if all(latest[name][output] is not None for name in names)]
        disordered = [output for output in timed
                      if any(latest[slow][output] <= latest[fast][output] for slow, fast in zip(names, names[1:]))]
        check("corner order", timed and not disordered,
              f"{len(timed)} clock-to-output delays and periods, {len(disordered)} not falling "
              f"{' > '.join(names)} {disordered[:5]}")
        for output in [name for name in ("axi_arvalid", "pix_valid", "apb_pready", "clk period", "pclk period")
                       if name in timed]:
            figures = ", ".join(f"{name} {latest[name][output]:.1f}" for name in names)
            load = "" if output.endswith(" period") else f" at {OUTPUT_LOAD:g} fF"
            print(f"     {output}: {figures} ps{load}")

    print(f"{'FAIL' if failures else 'PASS'} hand-off views: {len(failures)} checks failed {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
