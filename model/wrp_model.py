#!/usr/bin/env python3
"""Bit-exact reference model of the Inishmore-WRP warp compositor."""

import argparse
import os
import sys
from dataclasses import dataclass

MASK32 = 0xFFFFFFFF

# memory map of the testbench
MESH_REGION_BASE = 0x1000_0000
MESH_REGION_BYTES = 1 << 20

# sizes and limits
FALLOFF_DEPTH = 32
GRID = 32
INSET_HALF = 192
INSET_SIZE = 384
COORD_MAX = 2046 * 64 + 63
DISPLACEMENT_LIMIT = 256
STEP_LIMIT = 128

# register addresses
CTRL = 0x000
STATUS = 0x004
FRAME_COUNT = 0x008
FRAME_SIZE = 0x010
GAZE = 0x014
PUPIL = 0x018
FALLOFF_SHIFT = 0x01C
MESH_BASE = (0x020, 0x024, 0x028, 0x02C)
INSET_BASE = 0x030
INSET_PITCH = 0x034
PERIPH_BASE = 0x038
PERIPH_PITCH = 0x03C
FALLOFF_TABLE = 0x200

SHADOW_FIELDS = {
    FRAME_SIZE: 0x07FF_003F,
    GAZE: 0x07FF_07FF,
    PUPIL: 0x0000_FFFF,
    FALLOFF_SHIFT: 0x0000_001F,
    MESH_BASE[0]: 0xFFFF_FE00,
    MESH_BASE[1]: 0xFFFF_FE00,
    MESH_BASE[2]: 0xFFFF_FE00,
    MESH_BASE[3]: 0xFFFF_FE00,
    INSET_BASE: 0xFFFF_FF00,
    INSET_PITCH: 0x0000_01FF,
    PERIPH_BASE: 0xFFFF_FF00,
    PERIPH_PITCH: 0x0000_01FF,
}


def is_table_address(address):
    return FALLOFF_TABLE <= address < FALLOFF_TABLE + 4 * FALLOFF_DEPTH


# memory

def hash_word(address):
    h = (address * 0x9E37_79B1) & MASK32
    h ^= h >> 15
    h = (h * 0x85EB_CA77) & MASK32
    h ^= h >> 13
    return h


class Memory:
    """The mesh region holds beats given by the caller, every other word is its hash."""

    def __init__(self, mesh_beats=None):
        self.mesh_beats = dict(mesh_beats or {})

    def read32(self, address):
        address &= MASK32 & ~3
        offset = address - MESH_REGION_BASE
        if 0 <= offset < MESH_REGION_BYTES:
            beat = self.mesh_beats.get(offset >> 4, 0)
            return (beat >> (32 * ((offset >> 2) & 3))) & MASK32
        return hash_word(address)

    def read64(self, address):
        return self.read32(address) | (self.read32(address + 4) << 32)

    def read_beat(self, address):
        return sum(self.read32(address + 4 * k) << (32 * k) for k in range(4))


# registers

@dataclass(frozen=True)
class FrameParams:
    width_cells: int
    height_field: int
    gaze_x: int
    gaze_y: int
    pupil_fx: int
    pupil_fy: int
    falloff_shift: int
    mesh_base: tuple
    inset_base: int
    inset_pitch: int
    periph_base: int
    periph_pitch: int
    falloff_table: tuple

    @property
    def cells(self):
        return max(self.width_cells, 1)

    @property
    def width(self):
        return GRID * self.cells

    @property
    def height(self):
        return max(self.height_field, 1)

    @property
    def vertex_rows(self):
        return ((self.height - 1) >> 5) + 2


class RegisterFile:
    """Shadow register values as software sees them after its writes."""

    def __init__(self):
        self.values = {address: 0 for address in SHADOW_FIELDS}
        self.table = [0] * FALLOFF_DEPTH

    def write(self, address, data):
        if is_table_address(address):
            self.table[(address - FALLOFF_TABLE) >> 2] = min(data & 0x1FF, 256)
        elif address in SHADOW_FIELDS:
            self.values[address] = data & SHADOW_FIELDS[address]
        else:
            raise ValueError(f"no shadowed register at 0x{address:03x}")

    def read(self, address):
        if is_table_address(address):
            return self.table[(address - FALLOFF_TABLE) >> 2]
        return self.values[address]

    def params(self):
        size = self.values[FRAME_SIZE]
        gaze = self.values[GAZE]
        pupil = self.values[PUPIL]
        return FrameParams(
            width_cells=size & 0x3F,
            height_field=(size >> 16) & 0x7FF,
            gaze_x=gaze & 0x7FF,
            gaze_y=(gaze >> 16) & 0x7FF,
            pupil_fx=pupil & 0xFF,
            pupil_fy=(pupil >> 8) & 0xFF,
            falloff_shift=self.values[FALLOFF_SHIFT],
            mesh_base=tuple(self.values[a] for a in MESH_BASE),
            inset_base=self.values[INSET_BASE],
            inset_pitch=self.values[INSET_PITCH],
            periph_base=self.values[PERIPH_BASE],
            periph_pitch=self.values[PERIPH_PITCH],
            falloff_table=tuple(self.table),
        )


# arithmetic

def clamp(value, low, high):
    return min(max(value, low), high)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def channels(pixel):
    return (pixel >> 20) & 0x3FF, (pixel >> 10) & 0x3FF, pixel & 0x3FF


def pack(red, green, blue):
    return (red << 20) | (green << 10) | blue


# mesh blend

def pupil_weights(px, py):
    return ((256 - px) * (256 - py), px * (256 - py), (256 - px) * py, px * py)


def blend(values, weights):
    return (sum(v * w for v, w in zip(values, weights)) + 32768) >> 16


def clamp_row(blended, width_cells):
    """Clamps one component of a blended row; also says whether a used column changed."""
    row = []
    changed = False
    for c, b in enumerate(blended):
        a = clamp(b, -DISPLACEMENT_LIMIT, DISPLACEMENT_LIMIT)
        if c > 0:
            a = clamp(a, row[c - 1] - STEP_LIMIT, row[c - 1] + STEP_LIMIT)
        if a != b and c <= width_cells:
            changed = True
        row.append(a)
    return row, changed


def mesh_vertex(memory, base, r, c):
    """The four components (inset dx, dy, periphery dx, dy) of one mesh vertex."""
    word = memory.read64((base + 512 * r + 8 * c) & MASK32)
    return tuple(signed16(word >> (16 * k)) for k in range(4))


def blend_vertex_row(memory, params, r):
    """Blended and clamped row r: a list of four components, each a list by column."""
    weights = pupil_weights(params.pupil_fx, params.pupil_fy)
    columns = range(params.cells + 1)
    vertices = [[mesh_vertex(memory, base, r, c) for c in columns] for base in params.mesh_base]
    row = []
    changed = False
    for k in range(4):
        blended = [blend([vertices[m][c][k] for m in range(4)], weights) for c in columns]
        component, component_changed = clamp_row(blended, params.cells)
        row.append(component)
        changed |= component_changed
    return row, changed


# coordinate generation

def interpolate(v0, v1, v2, v3, fx5, fy5):
    """Displacement at one pixel in 1/64 pixel from the four vertices around it."""
    l0 = 32 * v0 + (v2 - v0) * fy5
    l1 = 32 * v1 + (v3 - v1) * fy5
    d = 32 * l0 + (l1 - l0) * fx5
    return (d + 128) >> 8


def inset_origin(gaze_x, gaze_y):
    return gaze_x - INSET_HALF, gaze_y - INSET_HALF


def inside_inset(x, y, origin_x, origin_y):
    return 0 <= x - origin_x < INSET_SIZE and 0 <= y - origin_y < INSET_SIZE


def clamp_coordinate(s):
    return clamp(s, 0, COORD_MAX)


@dataclass(frozen=True)
class Sample:
    ix: int
    iy: int
    fx: int
    fy: int


def make_sample(sx, sy):
    sx = clamp_coordinate(sx)
    sy = clamp_coordinate(sy)
    return Sample(sx >> 6, sy >> 6, sx & 63, sy & 63)


def inset_sample(x, y, origin_x, origin_y, d64_dx, d64_dy):
    return make_sample(64 * (x - origin_x) + d64_dx, 64 * (y - origin_y) + d64_dy)


def periph_sample(x, y, d64_dx, d64_dy):
    return make_sample((64 * x + d64_dx) >> 1, (64 * y + d64_dy) >> 1)


# tiles and texels

def texel_address(base, pitch, i, j):
    offset = 256 * ((j >> 3) * pitch + (i >> 3)) + 32 * (j & 7) + 4 * (i & 7)
    return (base + offset) & MASK32


def tile_tag(i, j):
    return ((j >> 3) << 8) | (i >> 3)


def tile_address(base, pitch, tag):
    return (base + 256 * ((tag >> 8) * pitch + (tag & 0xFF))) & MASK32


def footprint_tags(sample):
    i, j = sample.ix, sample.iy
    return (tile_tag(i, j), tile_tag(i + 1, j), tile_tag(i, j + 1), tile_tag(i + 1, j + 1))


def footprint_banks(sample):
    """Banks read by a footprint, bank = 2 * row parity + word parity."""
    i, j = sample.ix, sample.iy
    words = {(i >> 2) & 1, ((i + 1) >> 2) & 1}
    return {2 * (row & 1) + word for row in (j, j + 1) for word in words}


def texel(memory, base, pitch, i, j):
    return memory.read32(texel_address(base, pitch, i, j)) & 0x3FFF_FFFF


def footprint(memory, base, pitch, sample):
    i, j = sample.ix, sample.iy
    return (texel(memory, base, pitch, i, j), texel(memory, base, pitch, i + 1, j),
            texel(memory, base, pitch, i, j + 1), texel(memory, base, pitch, i + 1, j + 1))


# bilinear filter

def bilinear_channel(p00, p01, p10, p11, fx, fy):
    top = p00 * (64 - fx) + p01 * fx
    bottom = p10 * (64 - fx) + p11 * fx
    v = top * (64 - fy) + bottom * fy
    return (v + 2048) >> 12


def bilinear(corners, fx, fy):
    lanes = zip(*(channels(p) for p in corners))
    return pack(*(bilinear_channel(*lane, fx, fy) for lane in lanes))


# falloff and compositor

def squared_distance(x, y, gaze_x, gaze_y):
    ex = x - gaze_x
    ey = y - gaze_y
    return ex * ex + ey * ey


def falloff_weight(q, shift, table):
    shift = max(shift, 8)
    last = len(table) - 1
    seg = q >> shift
    frac = (q >> (shift - 8)) & 255
    if seg >= last:
        return table[last]
    return table[seg] + (((table[seg + 1] - table[seg]) * frac + 128) >> 8)


def composite_channel(inset, periph, weight):
    return (inset * weight + periph * (256 - weight) + 128) >> 8


def composite(inset, periph, weight):
    lanes = zip(channels(inset), channels(periph))
    return pack(*(composite_channel(i, p, weight) for i, p in lanes))


# one frame

class Frame:
    """A frame of one parameter set; blends its vertex rows when it is made."""

    def __init__(self, params, memory):
        self.params = params
        self.memory = memory
        self.origin = inset_origin(params.gaze_x, params.gaze_y)
        self.rows = []
        self.clamped = False
        for r in range(params.vertex_rows):
            row, changed = blend_vertex_row(memory, params, r)
            self.rows.append(row)
            self.clamped |= changed

    def displacement(self, x, y):
        """d64 of inset dx, dy and periphery dx, dy at one pixel."""
        c, fx5 = x >> 5, x & 31
        r, fy5 = y >> 5, y & 31
        upper = self.rows[r]
        lower = self.rows[r + 1]
        return tuple(interpolate(upper[k][c], upper[k][c + 1], lower[k][c], lower[k][c + 1], fx5, fy5)
                     for k in range(4))

    def samples(self, x, y):
        """Inset sample (None outside the inset window) and periphery sample of a pixel."""
        inset_dx, inset_dy, periph_dx, periph_dy = self.displacement(x, y)
        origin_x, origin_y = self.origin
        inset = None
        if inside_inset(x, y, origin_x, origin_y):
            inset = inset_sample(x, y, origin_x, origin_y, inset_dx, inset_dy)
        return inset, periph_sample(x, y, periph_dx, periph_dy)

    def weight(self, x, y):
        p = self.params
        return falloff_weight(squared_distance(x, y, p.gaze_x, p.gaze_y), p.falloff_shift, p.falloff_table)

    def pixel(self, x, y):
        p = self.params
        inset, periph = self.samples(x, y)
        periph_rgb = bilinear(footprint(self.memory, p.periph_base, p.periph_pitch, periph), periph.fx, periph.fy)
        if inset is None:
            return composite(0, periph_rgb, 0)
        inset_rgb = bilinear(footprint(self.memory, p.inset_base, p.inset_pitch, inset), inset.fx, inset.fy)
        return composite(inset_rgb, periph_rgb, self.weight(x, y))

    def positions(self, count=None):
        total = self.params.width * self.params.height
        if count is not None:
            total = min(total, count)
        for n in range(total):
            yield n % self.params.width, n // self.params.width

    def pixels(self, count=None):
        for x, y in self.positions(count):
            yield self.pixel(x, y)


# case files

def read_hex(path):
    """Words of a $readmemh file as a dict from index to value."""
    words = {}
    index = 0
    with open(path) as handle:
        for line in handle:
            for token in line.split("//")[0].split():
                if token.startswith("@"):
                    index = int(token[1:], 16)
                else:
                    words[index] = int(token.replace("_", ""), 16)
                    index += 1
    return words


def read_writes(path):
    """Register writes of a case, as one list of (address, data) for each frame."""
    frames = []
    for _, word in sorted(read_hex(path).items()):
        if word == (1 << 64) - 1:
            break
        frame = word >> 56
        while len(frames) <= frame:
            frames.append([])
        frames[frame].append(((word >> 32) & 0xFFF, word & MASK32))
    return frames


@dataclass
class Case:
    frame_writes: list
    memory: Memory
    info: list

    @property
    def frame_pixels(self):
        return self.info[4:4 + self.info[0]]

    def frames(self):
        registers = RegisterFile()
        for writes in self.frame_writes:
            for address, data in writes:
                registers.write(address, data)
            yield Frame(registers.params(), self.memory)


def load_case(folder):
    info = [v for _, v in sorted(read_hex(os.path.join(folder, "info.hex")).items())]
    memory = Memory(read_hex(os.path.join(folder, "mesh.hex")))
    return Case(read_writes(os.path.join(folder, "writes.hex")), memory, info)


def case_pixels(case):
    for frame, count in zip(case.frames(), case.frame_pixels):
        yield from frame.pixels(count)


# command line

def describe(frame, x, y):
    inset, periph = frame.samples(x, y)
    inset_text = "outside" if inset is None else f"i=({inset.ix},{inset.iy}) f=({inset.fx},{inset.fy})"
    weight = 0 if inset is None else frame.weight(x, y)
    pixel = frame.pixel(x, y)
    red, green, blue = channels(pixel)
    return (f"({x:4},{y:4})  inset {inset_text:28}  periphery i=({periph.ix},{periph.iy}) "
            f"f=({periph.fx},{periph.fy})  w={weight:3}  data={pixel:08x} rgb=({red},{green},{blue})")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Print pixels of a case's frame from the reference model.")
    parser.add_argument("case", nargs="?", default=os.path.join(here, "..", "tests", "cases", "reference"))
    parser.add_argument("--frame", type=int, default=0)
    parser.add_argument("--pixel", action="append", default=[], metavar="X,Y")
    parser.add_argument("--check", action="store_true", help="compare every pixel with expected.hex")
    args = parser.parse_args()

    case = load_case(args.case)
    frames = list(case.frames())
    frame = frames[args.frame]
    p = frame.params
    print(f"frame {args.frame}: {p.width} x {p.height}, gaze ({p.gaze_x},{p.gaze_y}), "
          f"pupil ({p.pupil_fx},{p.pupil_fy}), shift {p.falloff_shift}, clamp {int(frame.clamped)}")

    points = [tuple(int(v) for v in text.split(",")) for text in args.pixel]
    if not points:
        points = [(0, 0), (p.width - 1, 0), (p.gaze_x, p.gaze_y), (p.gaze_x - 100, p.gaze_y + 3)]
        points.append((p.gaze_x + 150, min(p.gaze_y + 120, p.height - 1)))
        points.append((p.gaze_x - INSET_HALF, max(p.gaze_y - INSET_HALF, 0)))
    for x, y in points:
        if 0 <= x < p.width and 0 <= y < p.height:
            print(describe(frame, x, y))

    if args.check:
        expected = [v for _, v in sorted(read_hex(os.path.join(args.case, "expected.hex")).items())]
        errors = sum(1 for got, want in zip(case_pixels(case), expected) if got != want)
        print(f"checked {len(expected)} pixels, {errors} mismatches")
        return 1 if errors else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
