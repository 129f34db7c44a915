#!/usr/bin/env python3
"""Cut the notch out of the block's LEF abstract and mark the L with OVERLAP."""
import argparse
import re
import sys
from decimal import Decimal


def die_polygon(path):
    """Corners of the DEF's DIEAREA in microns, read from the head of the file."""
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


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def notch_of(points):
    """The rectangle that an L-shaped outline leaves out of its bounding box."""
    x1, y1, x2, y2 = bounding_box(points)
    inner = [(x, y) for x, y in points if x not in (x1, x2) and y not in (y1, y2)]
    corners = [(x, y) for x in (x1, x2) for y in (y1, y2) if (x, y) not in points]
    if len(points) != 6 or len(inner) != 1 or len(corners) != 1:
        sys.exit(f"die outline is not an L: {points}")
    (inner_x, inner_y), (corner_x, corner_y) = inner[0], corners[0]
    return (min(inner_x, corner_x), min(inner_y, corner_y), max(inner_x, corner_x), max(inner_y, corner_y))


def parse_rect(line):
    return tuple(Decimal(word) for word in line.split()[1:5])


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def subtract(rect, hole):
    """Rectangles that cover rect less hole: a band below and above, and the
    parts left and right of the hole between them."""
    if not overlaps(rect, hole):
        return [rect]
    x1, y1, x2, y2 = rect
    pieces = []
    if y1 < hole[1]:
        pieces.append((x1, y1, x2, hole[1]))
    if y2 > hole[3]:
        pieces.append((x1, hole[3], x2, y2))
    low, high = max(y1, hole[1]), min(y2, hole[3])
    if x1 < hole[0]:
        pieces.append((x1, low, hole[0], high))
    if x2 > hole[2]:
        pieces.append((hole[2], low, x2, high))
    return pieces


def format_number(value):
    text = f"{value:f}"
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


def format_rect(rect):
    return "RECT  " + " ".join(format_number(value) for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die outline")
    parser.add_argument("--open-layer", action="append", default=[],
                        help="layer left free over the block, repeatable")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = die_polygon(args.def_file)
    notch = notch_of(die)
    pieces = subtract(bounding_box(die), notch)

    with open(args.abstract) as source:
        lines = source.read().splitlines()

    # Pins stay where the layout put them: one in the notch is a fault of the
    # layout, not of the abstract.
    errors = []
    pin = None
    for line in lines:
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*END ", line) and pin and line.split()[1] == pin:
            pin = None
        elif pin and line.strip().startswith("RECT"):
            rect = parse_rect(line)
            if overlaps(rect, notch):
                errors.append(f"pin {pin} has a shape in the notch: {line.strip()}")
    if errors:
        sys.exit("\n".join(errors))

    # Obstructions: each rectangle loses the part in the notch, and the L's
    # rectangles go first as the OVERLAP layer. The open layers lose their
    # obstructions, since the chip's grid crosses the block there to land on
    # the M9 supply pins.
    output = []
    in_obstructions = False
    layer = None
    cut = 0
    opened = set()
    # Mirrored copies are allowed: the second eye may need one.
    has_symmetry = any(line.strip().startswith("SYMMETRY") for line in lines)
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("SIZE ") and not has_symmetry:
            output.append(line)
            output.append(line[:len(line) - len(line.lstrip())] + "SYMMETRY X Y ;")
            continue
        if stripped == "OBS":
            in_obstructions = True
            output.append(line)
            output.append("    LAYER OVERLAP ;")
            output.extend("     " + format_rect(piece) for piece in pieces)
            continue
        if in_obstructions and stripped == "END":
            in_obstructions = False
        elif in_obstructions and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
            if layer in args.open_layer:
                opened.add(layer)
                continue
        elif in_obstructions and layer in args.open_layer:
            continue
        elif in_obstructions and stripped.startswith(("POLYGON", "VIA")):
            sys.exit(f"{args.abstract}: obstruction shape not handled: {stripped}")
        elif in_obstructions and stripped.startswith("RECT"):
            rect = parse_rect(line)
            if overlaps(rect, notch):
                cut += 1
                output.extend("     " + format_rect(piece) for piece in subtract(rect, notch))
                continue
        output.append(line)

    with open(args.out, "w") as result:
        result.write("\n".join(output) + "\n")
    width = format_number(notch[2] - notch[0])
    height = format_number(notch[3] - notch[1])
    print(f"{args.out}: notch {width} x {height} um cut out of {cut} obstruction rectangles, "
          f"{len(pieces)} OVERLAP rectangles, open layers {sorted(opened)}")


if __name__ == "__main__":
    main()
