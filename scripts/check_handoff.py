#!/usr/bin/env python3
r"""Holds the hand-off views of wrp to the routed layout.

Fails on a bad view, for example an abstract with one obstruction moved into
the notch (make check-handoff-fails).
"""

import argparse
import re
import sys
from decimal import Decimal

# load for the clock-to-output figures, as set_load in both modes
OUTPUT_LOAD = 4.0

# instance names of the spare cells
SPARE_PREFIX = "spare_"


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
    macro = {"name": None, "size": None, "symmetry": [], "pins": {}, "obstructions": []}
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
            elif words[0] == "SYMMETRY":
                macro["symmetry"] = words[1:]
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


def netlist_spares(path, module):
    """Instances named SPARE_PREFIX in the module, and whether the header line
    that names them is there."""
    instance = re.compile(rf"\s*(\S+)\s+\\?({SPARE_PREFIX}\S*)\s*\(")
    spares = {}
    noted = False
    inside = False
    with open(path) as source:
        for number, line in enumerate(source):
            if number < 3 and line.startswith("//") and f"{SPARE_PREFIX}*" in line:
                noted = True
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = instance.match(line)
            if match:
                spares[match.group(2)] = match.group(1)
    return spares, noted


def def_spares(path):
    """Placed instances named SPARE_PREFIX in the DEF's COMPONENTS."""
    spares = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith(f"- {SPARE_PREFIX}"):
                words = line.split()
                spares[words[1].replace("\\", "")] = words[2]
    return spares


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


def constraint_arcs(pin):
    """Setup and hold arcs of an input pin at the least slews, as
    {(kind, clock): ps}, the later of rise and fall."""
    arcs = {}
    for timing in children(pin, "timing") if pin else []:
        kind = timing[2].get("timing_type", "").split("_")[0]
        if kind not in ("setup", "hold"):
            continue
        tables = children(timing, "rise_constraint") + children(timing, "fall_constraint")
        value = max(float(table[2]["values"][0].split(",")[0]) for table in tables)
        arcs[(kind, timing[2].get("related_pin", ""))] = value
    return arcs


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
    parser.add_argument("--open-layer", action="append", default=[],
                        help="layer that must be free over the block, repeatable")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the block, repeatable")
    parser.add_argument("--liberty", nargs=4, action="append", default=[],
                        metavar=("MODE", "CORNER", "MODEL", "REFERENCE"),
                        help="timing model of a mode and a kit library of the same corner, slowest corner first")
    parser.add_argument("--timed-port", nargs=3, action="append", default=[], metavar=("MODE", "PORT", "CLOCK"),
                        help="port that the mode's models must give setup and hold against the clock, repeatable")
    parser.add_argument("--static-port", nargs=2, action="append", default=[], metavar=("MODE", "PORT"),
                        help="port without any arc in the mode's models, repeatable")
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

    blocked = sorted({layer for layer, _ in macro["obstructions"]} - set(options.open_layer))
    short = [layer for layer in blocked
             if union_area([box for name, box in macro["obstructions"] if name == layer]) != l_area]
    check("obstructions", blocked and not short,
          f"{len(blocked)} layers, each over the whole L but {short}")

    # The chip's grid lands on the supply pins from the open layers, and the
    # second eye may be a mirrored copy.
    closed = sorted({layer for layer, _ in macro["obstructions"]} & set(options.open_layer))
    supplies = {name: sorted({layer for layer, _ in macro["pins"].get(name, [])}) for name in ("VDD", "VSS")}
    check("open layers", not closed and all(supplies.values()),
          f"{' '.join(options.open_layer)} open over the block, blocked {closed}, supply pins {supplies}")
    check("symmetry", set(macro["symmetry"]) >= {"X", "Y"}, f"SYMMETRY {' '.join(macro['symmetry'])}")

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

    # Spare cells: a layout without any passes, but each netlist must name the
    # prefix in its header line and hold the same spares as the layout.
    placed = def_spares(options.def_file)
    for path in options.netlist:
        spares, noted = netlist_spares(path, macro["name"])
        flops = [name for name, master in spares.items() if re.match(r"S?DF", master)]
        differ = sorted(set(spares) ^ set(placed))
        check("spare cells", noted and not differ,
              f"{path} {'names' if noted else 'lacks a header line naming'} {SPARE_PREFIX}*, "
              f"{len(spares)} spare cells ({len(flops)} flops), {len(placed)} in the layout, "
              f"{len(differ)} in only one of them {differ[:5]}")

    # timing models
    latest = {}
    for mode, corner_name, path, reference in options.liberty:
        name = f"liberty {mode} {corner_name}"
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            check(name, False, str(error))
            continue
        with open(reference) as source:
            expected = conditions(source.read(20000))
        found = conditions(text)
        check(f"{name} conditions", found == expected, f"{path} {found}, kit {expected}")

        root = liberty_groups(text)
        library = children(root, "library")[0]
        cells = [cell for cell in children(library, "cell") if cell[1] == macro["name"]]
        if not cells:
            check(f"{name} ports", False, f"{path} has no cell {macro['name']}")
            continue
        pins, supplies = liberty_pins(library, cells[0])
        missing = [port for port in sorted(all_ports) if port not in pins and port not in supplies]
        check(f"{name} ports", not missing,
              f"{len(pins)} pins and {len(supplies)} supplies, {len(missing)} ports missing {missing[:5]}")

        # A port held by case analysis in one mode and timed in another,
        # such as scan_en, must have arcs in the second mode's models only.
        for port_mode, port, clock in options.timed_port:
            if port_mode != mode:
                continue
            arcs = constraint_arcs(pins.get(port))
            wanted = [kind for kind in ("setup", "hold") if (kind, clock) not in arcs]
            found = ", ".join(f"{kind} {arcs[(kind, clock)]:.1f}" for kind in ("setup", "hold")
                              if (kind, clock) in arcs)
            others = sorted({related for _, related in arcs} - {clock})
            detail = f"{found} ps against {clock} at the least slews" if found else f"no arc against {clock}"
            if found and wanted:
                detail += f", no {' or '.join(wanted)}"
            if others:
                detail += f", also arcs against {', '.join(others)}"
            check(f"{name} {port}", not wanted, detail)
        for port_mode, port in options.static_port:
            if port_mode != mode:
                continue
            arcs = children(pins[port], "timing") if pins.get(port) else []
            check(f"{name} {port}", port in pins and not arcs,
                  f"{len(arcs)} arcs" if port in pins else "no such pin")

        figures = {pin_name: clock_to_output(library, pin) for pin_name, pin in pins.items()
                   if pin and pin[2].get("direction") == "output"}
        for pin_name, pin in pins.items():
            for timing in children(pin, "timing") if pin else []:
                if timing[2].get("timing_type") == "minimum_period":
                    table = children(timing, "rise_constraint")[0]
                    figures[f"{pin_name} period"] = float(table[2]["values"][0])
        latest.setdefault(mode, {})[corner_name] = figures

    # every mode named for a port must have models
    checked = {mode for mode, _, _, _ in options.liberty}
    for port_mode, port in [(mode, port) for mode, port, _ in options.timed_port] + options.static_port:
        if port_mode not in checked:
            check(f"liberty {port_mode} {port}", False, f"no {port_mode} model to look at")

    # Clock-to-output and the minimum period must fall from each corner to the
    # next faster one in every mode. The same figure at two corners means that
    # a model took another corner's libraries.
    for mode, by_corner in latest.items():
        names = [corner_name for model_mode, corner_name, _, _ in options.liberty
                 if model_mode == mode and corner_name in by_corner]
        if len(names) < 2:
            continue
        outputs = sorted(set.intersection(*(set(by_corner[name]) for name in names)))
        timed = [output for output in outputs if all(by_corner[name][output] is not None for name in names)]
        disordered = [output for output in timed
                      if any(by_corner[slow][output] <= by_corner[fast][output]
                             for slow, fast in zip(names, names[1:]))]
        check(f"corner order {mode}", timed and not disordered,
              f"{len(timed)} clock-to-output delays and periods, {len(disordered)} not falling "
              f"{' > '.join(names)} {disordered[:5]}")
        for output in [name for name in ("axi_arvalid", "pix_valid", "apb_pready", "clk period", "pclk period")
                       if name in timed]:
            figures = ", ".join(f"{name} {by_corner[name][output]:.1f}" for name in names)
            load = "" if output.endswith(" period") else f" at {OUTPUT_LOAD:g} fF"
            print(f"     {output}: {figures} ps{load}")

    print(f"{'FAIL' if failures else 'PASS'} hand-off views: {len(failures)} checks failed {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
