#!/usr/bin/env python3
"""Holds a LEF abstract of wrp to the abstract of the release it replaces."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
STRAP_LAYER = "M9"


class LefError(Exception):
    pass


class Reader:
    """Words of a LEF file with their line numbers, read one at a time."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.words += [(number, word) for word in line.split()]
        self.index = 0

    def fail(self, message):
        number = self.words[min(self.index, len(self.words) - 1)][0] if self.words else 0
        raise LefError(f"{self.path}:{number}: {message}")

    def peek(self):
        if self.index >= len(self.words):
            self.fail("unexpected end of file")
        return self.words[self.index][1]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f"expected {expected}, found {word}")
        self.index += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        if not words:
            self.fail("empty statement")
        return words

    def numbers(self, words, count):
        try:
            values = tuple(Decimal(word) for word in words)
        except InvalidOperation:
            values = ()
        if len(values) != count or any(not value.is_finite() for value in values):
            self.fail(f"expected {count} numbers, found {' '.join(words)}")
        return values


def read_shapes(reader, block):
    """LAYER and RECT statements up to the END of a PORT or OBS."""
    shapes = []
    layer = None
    while reader.peek() != "END":
        words = reader.statement()
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.append((layer, reader.numbers(words[1:], 4)))
        else:
            reader.fail(f"statement not handled in {block}: {' '.join(words)}")
    reader.take("END")
    return shapes


def read_pin(reader):
    reader.take("PIN")
    name = reader.take()
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while reader.peek() != "END":
        if reader.peek() == "PORT":
            reader.take()
            pin["ports"].append(tuple(sorted(read_shapes(reader, f"PORT of {name}"))))
            continue
        words = reader.statement()
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[words[0]] = words[1]
        else:
            reader.fail(f"statement not handled in PIN {name}: {' '.join(words)}")
    reader.take("END")
    reader.take(name)
    pin["ports"].sort()
    return name, pin


def read_macro(reader):
    reader.take("MACRO")
    name = reader.take()
    macro = {"MACRO": name, "CLASS": None, "FOREIGN": None, "ORIGIN": (Decimal(0), Decimal(0)),
             "SIZE": None, "SYMMETRY": (), "pins": {}, "obstructions": []}
    while reader.peek() != "END":
        if reader.peek() == "PIN":
            pin_name, pin = read_pin(reader)
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} given twice")
            macro["pins"][pin_name] = pin
            continue
        if reader.peek() == "OBS":
            reader.take()
            macro["obstructions"] += read_shapes(reader, "OBS")
            continue
        words = reader.statement()
        if words[0] == "CLASS" and len(words) > 1:
            macro["CLASS"] = tuple(words[1:])
        elif words[0] == "FOREIGN" and len(words) in (2, 4):
            macro["FOREIGN"] = (words[1],) + reader.numbers(words[2:], len(words) - 2)
        elif words[0] == "ORIGIN":
            macro["ORIGIN"] = reader.numbers(words[1:], 2)
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["SIZE"] = reader.numbers(words[1:2] + words[3:], 2)
        elif words[0] == "SYMMETRY":
            macro["SYMMETRY"] = tuple(sorted(words[1:]))
        else:
            reader.fail(f"statement not handled in MACRO {name}: {' '.join(words)}")
    reader.take("END")
    reader.take(name)
    if macro["SIZE"] is None:
        reader.fail(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    reader = Reader(path)
    macros = []
    while reader.index < len(reader.words):
        word = reader.peek()
        if word == "MACRO":
            macros.append(read_macro(reader))
        elif word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take("END")
            reader.take("UNITS")
        elif word == "END":
            reader.take()
            reader.take("LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            reader.fail(f"statement not handled: {word}")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected exactly one")
    return macros[0]


def text(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value) or "none"
    return str(value)


def shape_text(shape):
    layer, rect = shape
    return f"{layer} {text(rect)}"


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def outline(macro):
    """The L's edges, and the cells of the bounding box that it leaves free.

    The bounding box and the OVERLAP rectangles are cut into a grid at every
    corner. A cell is inside the L when an OVERLAP rectangle covers it, and
    each side of such a cell that has no inside cell beyond it is an edge.
    """
    origin_x, origin_y = macro["ORIGIN"]
    width, height = macro["SIZE"]
    box = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    rects = [rect for layer, rect in macro["obstructions"] if layer == "OVERLAP"]
    xs = sorted({box[0], box[2]} | {rect[0] for rect in rects} | {rect[2] for rect in rects})
    ys = sorted({box[1], box[3]} | {rect[1] for rect in rects} | {rect[3] for rect in rects})

    def inside(i, j):
        if not (0 <= i < len(xs) - 1 and 0 <= j < len(ys) - 1):
            return False
        x, y = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
        return any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for rect in rects)

    edges = {}
    notch = []
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if not inside(i, j):
                notch.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
                continue
            sides = {("left", xs[i]): (i - 1, j, ys[j], ys[j + 1]),
                     ("right", xs[i + 1]): (i + 1, j, ys[j], ys[j + 1]),
                     ("bottom", ys[j]): (i, j - 1, xs[i], xs[i + 1]),
                     ("top", ys[j + 1]): (i, j + 1, xs[i], xs[i + 1])}
            for key, (next_i, next_j, low, high) in sides.items():
                if not inside(next_i, next_j):
                    edges.setdefault(key, []).append((low, high))

    for key, spans in edges.items():
        merged = []
        for low, high in sorted(spans):
            if merged and merged[-1][1] == low:
                merged[-1] = (merged[-1][0], high)
            else:
                merged.append((low, high))
        edges[key] = merged
    return box, edges, notch


def edge_name(key, box):
    facing, position = key
    axis = "x" if facing in ("left", "right") else "y"
    sides = (box[0], box[2]) if axis == "x" else (box[1], box[3])
    label = facing if position in sides else "notch"
    return f"{label} edge {axis}={text(position)}"


def on_edge(rect, key, spans):
    """Position of the rectangle along the edge, or None when it is not on it."""
    facing, position = key
    side = {"left": rect[0], "right": rect[2], "bottom": rect[1], "top": rect[3]}[facing]
    low, high = (rect[1], rect[3]) if facing in ("left", "right") else (rect[0], rect[2])
    if side == position and any(start <= low and high <= end for start, end in spans):
        return (low + high) / 2
    return None


def edge_order(macro, edges):
    """Signal pins on each edge, in order along it."""
    order = {key: [] for key in edges}
    for name, pin in macro["pins"].items():
        if pin["USE"] in SUPPLY_USES:
            continue
        for key, spans in edges.items():
            places = [on_edge(rect, key, spans) for port in pin["ports"] for _, rect in port]
            places = [place for place in places if place is not None]
            if places:
                order[key].append((min(places), name))
    return {key: [name for _, name in sorted(pins)] for key, pins in order.items()}


def strap_grid(pin):
    """Pitch and offset of a supply pin's straps, from the strap centres."""
    grids = []
    straps = [rect for port in pin["ports"] for layer, rect in port if layer == STRAP_LAYER]
    for direction, axis in (("vertical", 0), ("horizontal", 1)):
        chosen = [rect for rect in straps if (rect[2] - rect[0] < rect[3] - rect[1]) == (axis == 0)]
        centres = sorted({(rect[axis] + rect[axis + 2]) / 2 for rect in chosen})
        if centres:
            pitches = tuple(sorted({high - low for low, high in zip(centres, centres[1:])}))
            grids.append((direction, pitches, f"{'xy'[axis]}={text(centres[0])}", len(chosen)))
    return grids


def grid_text(grids):
    if not grids:
        return f"no {STRAP_LAYER} straps"
    return ", ".join(f"{count} {direction} straps pitch {text(pitches)} offset {offset}"
                     for direction, pitches, offset, count in grids)


def differences(reference, candidate, limit=4):
    """Items of each list that the other lacks, as text."""
    def missing(ours, theirs):
        rest = list(theirs)
        extra = []
        for item in ours:
            if item in rest:
                rest.remove(item)
            else:
                extra.append(item)
        return extra

    parts = []
    for items, where in ((missing(reference, candidate), "reference"),
                         (missing(candidate, reference), "candidate")):
        if items:
            shown = "; ".join(shape_text(item) for item in items[:limit])
            more = f" and {len(items) - limit} more" if len(items) > limit else ""
            parts.append(f"{shown}{more} only in the {where}")
    return ", ".join(parts)


def compare(reference, candidate):
    findings = []
    for key in ("MACRO", "CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY"):
        if reference[key] != candidate[key]:
            findings.append(f"{key}: {text(reference[key])} in the reference, "
                            f"{text(candidate[key])} in the candidate")

    # outline
    overlap = [sorted(shape for shape in macro["obstructions"] if shape[0] == "OVERLAP")
               for macro in (reference, candidate)]
    if not overlap[0]:
        findings.append("outline: the reference has no OVERLAP rectangles")
        return findings
    if overlap[0] != overlap[1]:
        findings.append(f"outline: {differences(*overlap)}")
    box, edges, notch = outline(reference)

    # pins
    pins = (reference["pins"], candidate["pins"])
    for name in sorted(set(pins[0]) ^ set(pins[1])):
        findings.append(f"pin {name}: only in the {'reference' if name in pins[0] else 'candidate'}")
    for name in sorted(set(pins[0]) & set(pins[1])):
        ours, theirs = pins[0][name], pins[1][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if ours[key] != theirs[key]:
                findings.append(f"pin {name}: {key} {ours[key]} in the reference, "
                                f"{theirs[key]} in the candidate")
        shapes = [sorted(shape for port in pin["ports"] for shape in port) for pin in (ours, theirs)]
        if shapes[0] != shapes[1]:
            findings.append(f"pin {name}: {differences(*shapes)}")
        elif ours["ports"] != theirs["ports"]:
            findings.append(f"pin {name}: {len(ours['ports'])} ports in the reference, "
                            f"{len(theirs['ports'])} in the candidate, or shapes grouped differently")

    # signal pin order along each edge
    orders = [edge_order(macro, edges) for macro in (reference, candidate)]
    for key in sorted(edges):
        ours, theirs = orders[0][key], orders[1][key]
        if ours == theirs:
            continue
        place = next(index for index in range(max(len(ours), len(theirs)))
                     if index >= len(ours) or index >= len(theirs) or ours[index] != theirs[index])
        first = ours[place] if place < len(ours) else "no pin"
        second = theirs[place] if place < len(theirs) else "no pin"
        findings.append(f"order {edge_name(key, box)}: position {place + 1} is {first} in the reference, "
                        f"{second} in the candidate ({len(ours)} and {len(theirs)} pins)")

    # supply grid
    supplies = sorted(name for name in pins[0] if pins[0][name]["USE"] in SUPPLY_USES)
    for name in supplies:
        grids = [strap_grid(pins[0][name])] + ([strap_grid(pins[1][name])] if name in pins[1] else [])
        print(f"grid {name} {STRAP_LAYER}: reference {grid_text(grids[0])}; "
              f"candidate {grid_text(grids[1]) if len(grids) > 1 else 'no such pin'}")
        if len(grids) > 1 and [grid[:3] for grid in grids[0]] != [grid[:3] for grid in grids[1]]:
            findings.append(f"grid {name}: {STRAP_LAYER} {grid_text(grids[0])} in the reference, "
                            f"{grid_text(grids[1])} in the candidate")

    # Obstructions in the notch, which is the reference's in both files
    # because the neighbour owns it.
    for macro, where in ((reference, "reference"), (candidate, "candidate")):
        for layer, rect in macro["obstructions"]:
            if layer != "OVERLAP" and any(overlaps(rect, cell) for cell in notch):
                findings.append(f"notch: {where} OBS {layer} {text(rect)}")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the release to replace")
    parser.add_argument("--candidate", required=True, help="abstract that must drop in for it")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
        findings = compare(reference, candidate)
    except (OSError, ValueError, LefError) as error:
        findings = [f"cannot read: {error}"]

    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"DROPIN FAIL {len(findings)} finding{'s' if len(findings) > 1 else ''}")
        return 1
    width, height = reference["SIZE"]
    supplies = sum(pin["USE"] in SUPPLY_USES for pin in reference["pins"].values())
    print(f"DROPIN PASS {candidate['MACRO']} {text(width)} x {text(height)} um: outline, "
          f"{len(reference['pins'])} pins ({supplies} supply), their order and the {STRAP_LAYER} grid "
          f"as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
