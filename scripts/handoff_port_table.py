#!/usr/bin/env python3
"""Port timing of the hand-off models by interface, as a reStructuredText table."""
import argparse
import re

from check_handoff import OUTPUT_LOAD, children, interpolate, liberty_groups, liberty_pins

# Rows by interface, in this order. A name that ends in "_" is a prefix, and
# scan_en has its own rows since it reaches other pins than the scan inputs.
INTERFACES = ("axi_", "pix_", "apb_", "scan_", "scan_en")
FIGURES = ("setup", "hold", "clock to output, latest", "clock to output, earliest")


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(table, template, at):
    """Table value at the point given by variable name, linear between the
    indices and along the end segments beyond them."""
    variables = [template.get(f"variable_{index}") for index in (1, 2)]
    indices = [numbers(table[2].get(f"index_{index}", template.get(f"index_{index}", ["0"]))[0])
               for index in (1, 2)]
    rows = [numbers(row) for row in table[2]["values"]]
    if len(rows) == 1 and variables[1] is None:
        return interpolate(indices[0], rows[0], at[variables[0]])
    if len(rows) == 1:
        return interpolate(indices[1], rows[0], at[variables[1]])
    column = [interpolate(indices[1], row, at[variables[1]]) for row in rows]
    return interpolate(indices[0], column, at[variables[0]])


def port_figures(path, clock_slew, data_slew):
    """Ports other than clocks, and the worst figure of each port and related
    clock: {(port, clock): {figure: ps}}."""
    with open(path) as source:
        root = liberty_groups(source.read())
    library = children(root, "library")[0]
    templates = {group[1]: group[2] for group in children(library, "lu_table_template")}
    cell = children(library, "cell")[0]
    pins, _ = liberty_pins(library, cell)
    at = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
          "input_net_transition": clock_slew, "total_output_net_capacitance": OUTPUT_LOAD}

    clocks = {name for name, pin in pins.items() if pin and pin[2].get("clock") == "true"}
    found = {}
    for name, pin in pins.items():
        if pin is None or name in clocks:
            continue
        for timing in children(pin, "timing"):
            kind = timing[2].get("timing_type", "")
            clock = timing[2].get("related_pin", "")
            if kind.startswith("setup"):
                tables = children(timing, "rise_constraint") + children(timing, "fall_constraint")
                figures = {"setup": max(lookup(table, templates.get(table[1], {}), at) for table in tables)}
            elif kind.startswith("hold"):
                tables = children(timing, "rise_constraint") + children(timing, "fall_constraint")
                figures = {"hold": max(lookup(table, templates.get(table[1], {}), at) for table in tables)}
            elif kind in ("rising_edge", "falling_edge"):
                tables = children(timing, "cell_rise") + children(timing, "cell_fall")
                delays = [lookup(table, templates.get(table[1], {}), at) for table in tables]
                figures = {"clock to output, latest": max(delays), "clock to output, earliest": min(delays)}
            else:
                continue
            entry = found.setdefault((name, clock), {})
            for figure, value in figures.items():
                if figure == "clock to output, earliest":
                    entry[figure] = min(value, entry.get(figure, value))
                else:
                    entry[figure] = max(value, entry.get(figure, value))
    return set(pins) - clocks, found


def label(interface):
    return f"``{interface}*``" if interface.endswith("_") else f"``{interface}``"


def interface_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    if name in INTERFACES:
        return label(name)
    for prefix in INTERFACES:
        if prefix.endswith("_") and port.startswith(prefix):
            return label(prefix)
    return label(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "LIBERTY"))
    parser.add_argument("--clock-slew", type=float, default=0.0, help="ps at the clock pin")
    parser.add_argument("--data-slew", type=float, default=0.0, help="ps at the input pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = [f"{mode} {corner.upper()}" for mode, corner, _ in args.model]
    rows = {}
    every_port = set()
    timed_ports = set()
    for column, (_, _, path) in zip(columns, args.model):
        ports, found = port_figures(path, args.clock_slew, args.data_slew)
        every_port |= ports
        for (port, clock), figures in found.items():
            timed_ports.add(port)
            group = rows.setdefault((interface_of(port), clock), {})
            for figure, value in figures.items():
                cell = group.setdefault(figure, {})
                if figure == "clock to output, earliest":
                    cell[column] = min(value, cell.get(column, value))
                else:
                    cell[column] = max(value, cell.get(column, value))

    order = {label(interface): index for index, interface in enumerate(INTERFACES)}
    lines = []
    for ports, clock in sorted(rows, key=lambda key: (order.get(key[0], len(order)), key[0], key[1])):
        for figure in FIGURES:
            if figure in rows[(ports, clock)]:
                values = rows[(ports, clock)][figure]
                lines.append([ports, clock, figure] + [f"{values[column]:.1f}" if column in values else "none"
                                                       for column in columns])

    header = ["ports", "clock", "figure, ps"] + columns
    widths = [max(len(row[index]) for row in lines + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(row):
        cells = [cell.ljust(width) if index < 3 else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    output = [rule, text(header), rule] + [text(row) for row in lines] + [rule]
    untimed = sorted(every_port - timed_ports)
    if untimed:
        output += ["", "No arc in any model: " + ", ".join(f"``{port}``" for port in untimed) + "."]
    with open(args.out, "w") as result:
        result.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
