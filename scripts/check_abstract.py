#!/usr/bin/env python3
"""Holds a LEF abstract of wrp on a new outline to the pins and grid of an
earlier release's abstract, edge by edge, and to the planned outline."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

from check_dropin import LefError, outline, read_lef, text

SUPPLY_USES = ("POWER", "GROUND")
STRAP_LAYER = "M9"
EDGES = ("bottom", "left", "notch lower", "notch inner", "right", "top")
ROLE_EDGES = EDGES[:4]


def find_l(macro):
    """Bounding box and inner corner of the L, from SIZE and the OVERLAP rectangles.

    The L is the box less one rectangle at its top-right corner, so its
    outline has exactly six edges.
    """
    box, edges, _ = outline(macro)
    x0, y0, x1, y1 = box
    corner_y = [position for facing, position in edges if facing == "top" and position != y1]
    corner_x = [position for facing, position in edges if facing == "right" and position != x1]
    if len(corner_x) == 1 and len(corner_y) == 1:
        cx, cy = corner_x[0], corner_y[0]
        expected = {("bottom", y0): [(x0, x1)], ("left", x0): [(y0, y1)], ("right", x1): [(y0, cy)],
                    ("top", y1): [(x0, cx)], ("top", cy): [(cx, x1)], ("right", cx): [(cy, y1)]}
        if edges == expected:
            return box, (cx, cy)
    found = "; ".join(f"{facing} {text(position)} {' '.join(f'{text(low)}-{text(high)}' for low, high in spans)}"
                      for (facing, position), spans in sorted(edges.items())) or "no OVERLAP rectangles"
    raise LefError(f"outline of {macro['MACRO']} is not an L with its notch at the top-right corner: {found}")


def edge_of(rect, box, corner):
    """Edge that the rectangle touches from inside, and its place along it."""
    x0, y0, x1, y1 = box
    cx, cy = corner
    across_x = (rect[0] + rect[2]) / 2
    across_y = (rect[1] + rect[3]) / 2
    tests = (
        ("bottom", rect[1] == y0 and x0 <= rect[0] and rect[2] <= x1, across_x),
        ("left", rect[0] == x0 and y0 <= rect[1] and rect[3] <= y1, across_y),
        ("notch lower", rect[3] == cy and cx <= rect[0] and rect[2] <= x1, across_x),
        ("notch inner", rect[2] == cx and cy <= rect[1] and rect[3] <= y1, across_y),
        ("right", rect[2] == x1 and y0 <= rect[1] and rect[3] <= cy, across_y),
        ("top", rect[3] == y1 and x0 <= rect[0] and rect[2] <= cx, across_x),
    )
    for name, touches, place in tests:
        if touches:
            return name, place
    return None, None


def pin_edges(macro, box, corner):
    """Signal pins on each edge in order along it, and the edges of each pin."""
    places = {edge: [] for edge in EDGES}
    edges_of_pin = {}
    for name, pin in macro["pins"].items():
        if pin["USE"] in SUPPLY_USES:
            continue
        found = {}
        for port in pin["ports"]:
            for layer, rect in port:
                edge, place = edge_of(rect, box, corner)
                if edge:
                    low, layers = found.get(edge, (place, set()))
                    found[edge] = (min(low, place), layers | {layer})
        for edge, (place, layers) in found.items():
            places[edge].append((place, name, "/".join(sorted(layers))))
        edges_of_pin[name] = sorted(found, key=EDGES.index)
    order = {edge: [(name, layers) for _, name, layers in sorted(pins)] for edge, pins in places.items()}
    return order, edges_of_pin


def strap_grid(pin, box):
    """Direction, pitches and first centre of a supply pin's straps, from the box's corner."""
    straps = [rect for port in pin["ports"] for layer, rect in port if layer == STRAP_LAYER]
    grids = []
    for direction, axis in (("vertical", 0), ("horizontal", 1)):
        chosen = [rect for rect in straps if (rect[2] - rect[0] < rect[3] - rect[1]) == (axis == 0)]
        centres = sorted({(rect[axis] + rect[axis + 2]) / 2 - box[axis] for rect in chosen})
        if centres:
            pitches = tuple(sorted({high - low for low, high in zip(centres, centres[1:])}))
            grids.append((direction, pitches, f"{'xy'[axis]}={text(centres[0])}", len(chosen)))
    return grids


def grid_text(grids):
    if not grids:
        return f"no {STRAP_LAYER} straps"
    return ", ".join(f"{direction} pitch {text(pitches)} first centre {first}"
                     for direction, pitches, first, _ in grids)


def order_text(pins):
    return f"{pins[0]} {pins[1]}" if pins else "no pin"


def compare(reference, candidate, side, notch, results):
    def report(passed, item):
        results.append((passed, item))

    # outlines, each from its own file
    shapes = {}
    for macro, where in ((reference, "reference"), (candidate, "candidate")):
        try:
            shapes[where] = find_l(macro)
        except LefError as error:
            report(False, f"outline {where}: {error}")
            continue
        box, corner = shapes[where]
        report(True, f"outline {where}: {text(box[2] - box[0])} x {text(box[3] - box[1])} um, "
                     f"L with its notch from ({text(corner[0])}, {text(corner[1])})")

    # planned outline
    width, height = candidate["SIZE"]
    planned = (width == side and height == side and candidate["ORIGIN"] == (0, 0)
               and "candidate" in shapes and shapes["candidate"][1] == (notch, notch))
    found = f"SIZE {text(width)} BY {text(height)} ORIGIN {text(candidate['ORIGIN'])}"
    if "candidate" in shapes:
        found += " notch from ({}, {})".format(*map(text, shapes["candidate"][1]))
    report(planned, f"plan: candidate {found}, planned SIZE {text(side)} BY {text(side)} ORIGIN 0 0 "
                    f"notch from ({text(notch)}, {text(notch)})")
    if len(shapes) < 2:
        report(False, "edges: no outline to find the edges on")
        return

    # pin names, directions and uses
    pins = (reference["pins"], candidate["pins"])
    problems = []
    for name in sorted(set(pins[0]) ^ set(pins[1])):
        problems.append(f"{name} only in the {'reference' if name in pins[0] else 'candidate'}")
    for name in sorted(set(pins[0]) & set(pins[1])):
        for key in ("DIRECTION", "USE"):
            if pins[0][name][key] != pins[1][name][key]:
                problems.append(f"{name} {key} {pins[0][name][key]} in the reference, "
                                f"{pins[1][name][key]} in the candidate")
    for problem in problems:
        report(False, f"pins: {problem}")
    if not problems:
        report(True, f"pins: {len(pins[1])} pins, names, directions and uses as in the reference")

    # edge of each signal pin, and the order along each edge
    orders, edges_of_pin = zip(pin_edges(reference, *shapes["reference"]),
                               pin_edges(candidate, *shapes["candidate"]))
    for name in sorted(set(edges_of_pin[0]) & set(edges_of_pin[1])):
        ours, theirs = (" and ".join(f"the {edge} edge" for edge in edges) or "no edge"
                        for edges in (edges_of_pin[0][name], edges_of_pin[1][name]))
        if ours != theirs:
            report(False, f"pin {name}: on {ours} in the reference, on {theirs} in the candidate")
        elif len(edges_of_pin[0][name]) != 1:
            report(False, f"pin {name}: on {ours} in both")
    for edge in EDGES:
        ours, theirs = orders[0][edge], orders[1][edge]
        if ours == theirs:
            if ours or edge in ROLE_EDGES:
                layers = "/".join(sorted({layer for _, layer in ours})) or "no layer"
                report(True, f"edge {edge}: {len(ours)} pins on {layers}, names, layers and order "
                             f"as in the reference")
            continue
        place = next(index for index in range(max(len(ours), len(theirs)))
                     if index >= len(ours) or index >= len(theirs) or ours[index] != theirs[index])
        first = order_text(ours[place] if place < len(ours) else None)
        second = order_text(theirs[place] if place < len(theirs) else None)
        report(False, f"edge {edge}: position {place + 1} is {first} in the reference, {second} "
                      f"in the candidate ({len(ours)} and {len(theirs)} pins)")

    # supply straps
    supplies = sorted(name for name in pins[0] if pins[0][name]["USE"] in SUPPLY_USES)
    if not supplies:
        report(False, "straps: no supply pins in the reference")
    for name in supplies:
        ours = strap_grid(pins[0][name], shapes["reference"][0])
        theirs = strap_grid(pins[1][name], shapes["candidate"][0]) if name in pins[1] else []
        same = bool(ours) and [grid[:3] for grid in ours] == [grid[:3] for grid in theirs]
        counts = f"{sum(grid[3] for grid in ours)} and {sum(grid[3] for grid in theirs)} straps"
        if same:
            report(True, f"straps {name}: {STRAP_LAYER} {grid_text(ours)} as in the reference ({counts})")
        else:
            report(False, f"straps {name}: {STRAP_LAYER} {grid_text(ours)} in the reference, "
                          f"{grid_text(theirs)} in the candidate ({counts})")


def number(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise argparse.ArgumentTypeError(f"not a number: {word}")
    if not value.is_finite() or value <= 0:
        raise argparse.ArgumentTypeError(f"not a positive number: {word}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the earlier release")
    parser.add_argument("--candidate", required=True, help="abstract on the new outline")
    parser.add_argument("--side", required=True, type=number, help="planned die side, um")
    parser.add_argument("--notch", required=True, type=number,
                        help="planned inner corner of the notch, um from the origin in x and y")
    args = parser.parse_args()

    results = []
    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
        compare(reference, candidate, args.side, args.notch, results)
    except (OSError, ValueError, LefError) as error:
        results.append((False, f"cannot read: {error}"))

    for passed, item in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}")
    failures = sum(not passed for passed, _ in results)
    if failures:
        print(f"ABSTRACT FAIL {failures} of {len(results)} items, {args.candidate} against {args.reference}")
        return 1
    print(f"ABSTRACT PASS {len(results)} items, {args.candidate} against {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
