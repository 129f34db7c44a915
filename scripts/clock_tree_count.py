#!/usr/bin/env python3
"""Cells of the clk tree by level, its sinks and the branches below the clock gates, from a final netlist."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
DEFAULT_LIBS = [
    os.path.join(LIB_DIR, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")
    for family in ("INVBUF", "SEQ", "SIMPLE", "AO", "OA")
    for flavour in ("RVT", "LVT", "SLVT")
] + [os.path.join(LIB_DIR, f"{name}.lib") for name in ("fakeram_256x128", "fakeram_256x64")]


def fail(message):
    print(f"clock_tree_count: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty
# Only what the walk needs: each pin's direction, its capacitance and whether
# it is a clock pin. Bus members take the direction of their bus.
def read_liberty(patterns):
    cells = {}
    paths = sorted({p for pattern in patterns for p in glob.glob(pattern)})
    if not paths:
        fail("no Liberty files found")
    header = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|capacitance|clock)\s*:\s*\"?([^\";]+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            stack = []
            cell = None
            for line in handle:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name.strip(), {})
                    else:
                        cell.setdefault(name.strip(), {"direction": None, "capacitance": 0.0, "clock": False})
                    stack.append((depth, kind, name.strip()))
                else:
                    match = attribute.match(line)
                    if match and stack and stack[-1][0] == depth - 1 and stack[-1][1] in ("pin", "bus"):
                        pin = cell[stack[-1][2]]
                        key, value = match.group(1), match.group(2).strip()
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "capacitance":
                            pin["capacitance"] = float(value)
                        else:
                            pin["clock"] = value == "true"
                depth += line.count("{") - line.count("}")
                while stack and stack[-1][0] >= depth:
                    stack.pop()
            if depth != 0:
                fail(f"{path}: unbalanced braces")
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# Netlist
def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), single-net connections only."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(2)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(r"^(" + identifier + r")\s+(" + identifier + r")\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(" + identifier + r"(?:\s*\[\d+\])?)?\s*\)")
    instances = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in connection.findall(pins):
            if net:
                connections[pin] = net.strip()
        instances[name.lstrip("\\").rstrip()] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def loads_of(instances, liberty):
    """Net -> [(instance, pin)] for every input pin, and instance -> output nets."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, (cell, connections) in instances.items():
        pins = liberty.get(cell)
        if pins is None and not connections:
            continue
        if pins is None:
            fail(f"cell {cell} of {name} is not in the Liberty files")
        for pin, net in connections.items():
            direction = pins.get(pin, {}).get("direction")
            if direction == "input":
                loads[net].append((name, pin))
            elif direction == "output":
                outputs[name].append((pin, net))
            elif direction is None and pin in pins:
                fail(f"{cell}/{pin} has no direction")
    return loads, outputs


# Walk
def tree_cell(name, root):
    return re.match(r"^clk(buf|inv)_.*_" + re.escape(root) + r"$", name) is not None


def walk(instances, liberty, loads, outputs, root):
    """Levels of the tree builder's root cells, and each sink they reach."""
    levels = defaultdict(Counter)
    sinks = []
    others = []
    frontier = [(root, 0)]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if tree_cell(name, root):
                if name in seen:
                    fail(f"{name} reached twice")
                seen.add(name)
                levels[level + 1][cell] += 1
                for _, out in outputs[name]:
                    frontier.append((out, level + 1))
            elif liberty[cell][pin]["clock"] or cell.startswith("ICG") or name.startswith("sram_clock_buffer_"):
                sinks.append((name, cell, pin, level))
            else:
                others.append((name, cell, pin, level))
    return levels, sinks, others


def below(instances, liberty, loads, outputs, net):
    """Buffers, flops and macros behind one clock gate or SRAM buffer."""
    buffers = Counter()
    ends = Counter()
    capacitance = 0.0
    frontier = [net]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, _ = instances[name]
            capacitance += liberty[cell][pin]["capacitance"]
            if re.match(r"^clk(buf|inv)_", name) or name.startswith("sram_clock_buffer_"):
                buffers[cell] += 1
                frontier.extend(out for _, out in outputs[name])
            elif liberty[cell][pin]["clock"] or cell.startswith("ICG"):
                ends["SRAM" if cell.startswith("fakeram") else "flop" if not cell.startswith("ICG") else "gate"] += 1
            else:
                ends["other"] += 1
    return buffers, ends, capacitance


def kind_of(cell, name, ends):
    if name.startswith("sram_clock_buffer_"):
        return "SRAM buffer"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("ICG"):
        return "SRAM gate" if ends["SRAM"] else "register gate"
    return "flop"


def report(label, path, liberty, root):
    instances = read_netlist(path)
    loads, outputs = loads_of(instances, liberty)
    if root not in loads:
        fail(f"{path}: no loads on {root}")
    levels, sinks, others = walk(instances, liberty, loads, outputs, root)
    if not levels:
        fail(f"{path}: no tree cells on {root}")

    above = sum(sum(c.values()) for c in levels.values())
    print(f"{label}: {path}")
    print(f"  {root} tree cells above the gates: {above}, depth {max(levels)}")
    for level in sorted(levels):
        mix = ", ".join(f"{cell.split('_')[0]} {count}" for cell, count in sorted(levels[level].items()))
        print(f"    level {level:2d}: {sum(levels[level].values()):4d}  ({mix})")

    kinds = defaultdict(lambda: {"count": 0, "sizes": Counter(), "levels": Counter(), "pin_ff": 0.0,
                                 "buffers": Counter(), "ends": Counter(), "branch_ff": 0.0})
    for name, cell, pin, level in sinks:
        gclk = None
        if cell.startswith("ICG"):
            gclk = instances[name][1].get("GCLK")
        elif name.startswith("sram_clock_buffer_"):
            gclk = instances[name][1].get("Y")
        buffers, ends, capacitance = below(instances, liberty, loads, outputs, gclk) if gclk else (Counter(), Counter(), 0.0)
        entry = kinds[kind_of(cell, name, ends)]
        entry["count"] += 1
        entry["sizes"][cell.split("_")[0]] += 1
        entry["levels"][level] += 1
        entry["pin_ff"] += liberty[cell][pin]["capacitance"]
        entry["buffers"].update(buffers)
        entry["ends"].update(ends)
        entry["branch_ff"] += capacitance

    print(f"  sinks of the {root} tree: {len(sinks)}")
    total_ff = 0.0
    for kind in ("flop", "register gate", "SRAM gate", "SRAM buffer", "SRAM"):
        if kind not in kinds:
            continue
        entry = kinds[kind]
        total_ff += entry["pin_ff"]
        sizes = ", ".join(f"{size} {count}" for size, count in sorted(entry["sizes"].items()))
        spread = ", ".join(f"{level}:{count}" for level, count in sorted(entry["levels"].items()))
        print(f"    {kind:13s} {entry['count']:6d}  pins {entry['pin_ff']:8.2f} fF  at levels {spread}")
        print(f"      sizes: {sizes}")
        if sum(entry["buffers"].values()) or sum(entry["ends"].values()):
            mix = ", ".join(f"{cell.split('_')[0]} {count}" for cell, count in sorted(entry["buffers"].items()))
            ends = ", ".join(f"{end} {count}" for end, count in sorted(entry["ends"].items()))
            print(f"      below: {sum(entry['buffers'].values())} buffers ({mix or 'none'}), ends {ends}, "
                  f"{entry['branch_ff']:.2f} fF of pins")
    print(f"    sink pins in all: {total_ff:.2f} fF (typical corner)")
    if others:
        print(f"  other loads on the {root} tree: {len(others)}")
        for name, cell, pin, level in sorted(others)[:20]:
            print(f"    {name} ({cell}/{pin}) at level {level}")
    return above


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    parser.add_argument("--root", default="clk")
    parser.add_argument("--lib", action="append", help="Liberty file or pattern (default: the platform's TT views)")
    args = parser.parse_args()

    liberty = read_liberty(args.lib or DEFAULT_LIBS)
    counts = []
    for item in args.netlists:
        label, _, path = item.rpartition("=")
        counts.append((label or path, report(label or path, path, liberty, args.root)))
        print()
    print("  ".join(f"{label} {count}" for label, count in counts))


if __name__ == "__main__":
    main()
