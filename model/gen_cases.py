#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ccp_model import (CcpModel, Descriptor, UNIT_BEATS, UNIT_CHROMA, UNIT_LUMA, pack_samples,
                       return_beat_count)

COMMAND = "python3 model/gen_cases.py"


# PICTURE
class Picture:
    """Luma with gradients, two edges and noise; Cb and Cr follow local luma per side of an edge."""

    def __init__(self, units_wide, unit_rows, seed, flat_units=(), spikes=()):
        self.units_wide = units_wide
        self.unit_rows = unit_rows
        self.width = UNIT_LUMA * units_wide
        self.height = UNIT_LUMA * unit_rows
        generator = random.Random(seed)
        phase = generator.uniform(0, 2 * math.pi)
        slope = generator.uniform(-0.6, 0.6)

        def side(x, y):
            return int(0.8 * x + 0.45 * y > 0.5 * self.width + 20) + int(abs(x - 0.37 * self.width - 0.3 * y) < 10)

        self.luma = [[0] * self.width for _ in range(self.height)]
        for y in range(self.height):
            for x in range(self.width):
                if (x // UNIT_LUMA, y // UNIT_LUMA) in flat_units:
                    self.luma[y][x] = 512
                    continue
                value = (430 + 150 * math.sin(2 * math.pi * x / 97 + phase) * math.cos(2 * math.pi * y / 131)
                         + slope * (x - y) + 210 * (side(x, y) == 1) - 120 * (side(x, y) == 2)
                         + 25 * math.sin(x * 0.9 + y * 1.7) + generator.gauss(0, 5))
                self.luma[y][x] = min(max(int(round(value)), 0), 1023)
        for x, y, value in spikes:
            self.luma[y][x] = value

        settings = [((0.42, -35), (-0.30, 28)), ((-0.28, 55), (0.50, -45)), ((0.15, 90), (-0.10, -80))]
        self.chroma = [[[0] * (self.width // 2) for _ in range(self.height // 2)] for _ in range(2)]
        for cy in range(self.height // 2):
            for cx in range(self.width // 2):
                local = sum(self.luma[2 * cy + i][2 * cx + j] for i in range(2) for j in range(2)) / 4
                region = side(2 * cx, 2 * cy)
                for component in range(2):
                    gain, offset = settings[region][component]
                    value = 512 + gain * (local - 512) + offset + generator.gauss(0, 3)
                    if (2 * cx // UNIT_LUMA, 2 * cy // UNIT_LUMA) in flat_units:
                        value = 512 + offset + generator.gauss(0, 3)
                    self.chroma[component][cy][cx] = min(max(int(round(value)), 0), 1023)

    def luma_at(self, x, y):
        if 0 <= x < self.width and 0 <= y < self.height:
            return self.luma[y][x]
        return 0

    def chroma_at(self, component, x, y):
        if 0 <= x < self.width // 2 and 0 <= y < self.height // 2:
            return self.chroma[component][y][x]
        return 0

    def unit_beats(self, ux, uy):
        beats = []
        lx0, ly0 = UNIT_LUMA * ux, UNIT_LUMA * uy
        cx0, cy0 = UNIT_CHROMA * ux, UNIT_CHROMA * uy
        for row in range(-12, 0):
            beats += [pack_samples([self.luma_at(lx0 + 8 * j + i, ly0 + row) for i in range(8)])
                      for j in range(8)]
        for component in range(2):
            for row in range(-6, 0):
                beats += [pack_samples([self.chroma_at(component, cx0 + 8 * j + i, cy0 + row)
                                        for i in range(8)]) for j in range(4)]
        for row in range(UNIT_LUMA):
            beats += [pack_samples([self.luma_at(lx0 + 8 * j + i, ly0 + row) for i in range(8)])
                      for j in range(8)]
        assert len(beats) == UNIT_BEATS
        return beats


class PatternPicture(Picture):
    """Luma and chroma given by functions of the picture position, for content at the limits."""

    def __init__(self, units_wide, unit_rows, luma, chroma):
        self.units_wide = units_wide
        self.unit_rows = unit_rows
        self.width = UNIT_LUMA * units_wide
        self.height = UNIT_LUMA * unit_rows
        self.luma = [[luma(x, y) for x in range(self.width)] for y in range(self.height)]
        self.chroma = [[[chroma(component, x, y) for x in range(self.width // 2)] for y in range(self.height // 2)]
                       for component in range(2)]


# PARTITION
def quadtree(x, y, size, split):
    """Blocks (x, y, size) of a quadtree in z-order; split(x, y, size) decides."""
    if size > 4 and split(x, y, size):
        half = size // 2
        blocks = []
        for dy in (0, half):
            for dx in (0, half):
                blocks += quadtree(x + dx, y + dy, half, split)
        return blocks
    return [(x, y, size)]


# AVAILABILITY
class UnitStatus:
    """Decode status of one unit at 4 x 4 chroma granularity, seen from a decoder."""

    def __init__(self, picture, ux, uy, first_in_stream):
        self.picture = picture
        self.ux = ux
        self.uy = uy
        self.first_in_stream = first_in_stream
        self.decoded = [[False] * 8 for _ in range(8)]

    def sample_available(self, cx, cy):
        px = UNIT_CHROMA * self.ux + cx
        py = UNIT_CHROMA * self.uy + cy
        if not (0 <= px < self.picture.width // 2 and 0 <= py < self.picture.height // 2):
            return False
        if cy >= UNIT_CHROMA:
            return False
        if cy < 0:
            if cx < 0:
                return not self.first_in_stream
            return True
        if cx < 0:
            return not self.first_in_stream
        if cx >= UNIT_CHROMA:
            return False
        return self.decoded[cy // 4][cx // 4]

    def region_available(self, x, y, width, height):
        return all(self.sample_available(cx, cy)
                   for cy in range(y, y + height) for cx in range(x, x + width))

    def flags(self, x0, y0, size):
        above = self.region_available(x0, y0 - 6, size, 6)
        left = self.region_available(x0 - 6, y0, 6, size)
        above_right = above and self.region_available(x0 + size, y0 - 6, size, 6)
        below_left = left and self.region_available(x0 - 6, y0 + size, 6, size)
        if above and left:
            assert self.region_available(x0 - 6, y0 - 6, 6, 6)
        return above, left, above_right, below_left

    def mark(self, x0, y0, size):
        for cy in range(y0, y0 + size, 4):
            for cx in range(x0, x0 + size, 4):
                self.decoded[cy // 4][cx // 4] = True


# STREAMS
class Stream:
    def __init__(self, picture):
        self.picture = picture
        self.unit_beats = []
        self.descriptors = []
        self.returns = []
        self.return_counts = []

    def add_unit(self, ux, uy):
        self.unit_beats += self.picture.unit_beats(ux, uy)

    def add_block(self, ux, uy, descriptor, outside_pattern=0x2A5):
        d = descriptor
        self.descriptors.append(d)
        beats = []
        for component in range(2):
            for y in range(d.y0, d.y0 + d.height):
                for x in range(d.x0, d.x0 + d.width, 4):
                    samples = []
                    for cx in range(x, x + 4):
                        if cx < UNIT_CHROMA and y < UNIT_CHROMA:
                            samples.append(self.picture.chroma_at(component, UNIT_CHROMA * ux + cx,
                                                                  UNIT_CHROMA * uy + y))
                        else:
                            samples.append((outside_pattern + 37 * cx + 11 * y + 101 * component) & 1023)
                    beats.append(pack_samples(samples))
        assert len(beats) == return_beat_count(d)
        self.returns += beats
        self.return_counts.append(len(beats))


def build_row(stream, uy, ux_range, partition, choose, extra=None):
    """Units of one unit row in decode order; choose(index, ux, uy, x, y, size) gives (model, groups, filter)."""
    first = True
    for ux in ux_range:
        stream.add_unit(ux, uy)
        status = UnitStatus(stream.picture, ux, uy, first)
        first = False
        blocks = partition(ux, uy)
        for number, (x0, y0, size) in enumerate(blocks):
            if extra:
                for invalid in extra(ux, uy, x0, y0):
                    stream.add_block(ux, uy, invalid)
            above, left, above_right, below_left = status.flags(x0, y0, size)
            model, groups, filter = choose(len(stream.descriptors), ux, uy, x0, y0, size)
            descriptor = Descriptor(x0, y0, size, size, model, groups, filter, above, left,
                                    above_right, below_left, last=number == len(blocks) - 1)
            assert descriptor.error() is None, descriptor
            stream.add_block(ux, uy, descriptor)
            status.mark(x0, y0, size)


# CASES
def case_workload():
    picture = Picture(4, 2, seed=11)
    stream = Stream(picture)
    build_row(stream, 1, range(4), lambda ux, uy: quadtree(0, 0, 32, lambda x, y, s: s > 16),
              lambda index, ux, uy, x, y, size: (1, 2, 0))
    return stream


def case_models():
    picture = Picture(2, 2, seed=23)
    stream = Stream(picture)
    splits = {
        (0, 0): {(0, 0, 32), (0, 0, 16), (16, 16, 16), (24, 24, 8)},
        (1, 0): {(0, 0, 32), (16, 0, 16), (0, 16, 16), (16, 8, 8)},
        (0, 1): {(0, 0, 32), (0, 0, 16), (16, 16, 16)},
        (1, 1): set(),
    }

    def partition(ux, uy):
        return quadtree(0, 0, 32, lambda x, y, s: (x, y, s) in splits[(ux, uy)])

    def choose(index, ux, uy, x, y, size):
        return index % 3, 1 + (index // 3) % 2, (index // 6) % 4

    build_row(stream, 0, range(2), partition, choose)
    build_row(stream, 1, range(2), partition, choose)
    return stream


def case_degenerate():
    spikes = [(40, 24, 1000), (48, 48, 1000)]
    picture = Picture(2, 2, seed=37, flat_units={(0, 0)}, spikes=spikes)
    stream = Stream(picture)
    settings = {
        (0, 0, 0, 0): (1, 2, 0), (0, 0, 8, 0): (2, 2, 0), (0, 0, 0, 8): (0, 2, 1),
        (0, 0, 8, 8): (1, 1, 2), (0, 0, 16, 0): (2, 1, 1), (0, 0, 0, 16): (1, 2, 3),
        (0, 0, 16, 16): (2, 2, 3),
    }

    def partition(ux, uy):
        if (ux, uy) == (0, 0):
            return quadtree(0, 0, 32, lambda x, y, s: s == 32 or (x, y, s) == (0, 0, 16))
        if uy == 0:
            return quadtree(0, 0, 32, lambda x, y, s: s == 32 or (x, y, s) == (16, 16, 16))
        return quadtree(0, 0, 32, lambda x, y, s: s == 32)

    def choose(index, ux, uy, x, y, size):
        return settings.get((ux, uy, x, y), (index % 3, 2, index % 4))

    # Each invalid descriptor comes before a block that reads what its returns would overwrite
    # if the samples outside the unit were not discarded.
    def extra(ux, uy, x0, y0):
        if (ux, uy, x0, y0) == (0, 0, 8, 8):
            return [Descriptor(8, 8, 8, 8, 3, 2, 0, True, True, False, False)]
        if (ux, uy, x0, y0) == (1, 0, 16, 0):
            return [Descriptor(16, 0, 16, 16, 2, 1, 2, False, True, True, False)]
        if (ux, uy, x0, y0) == (1, 0, 0, 16):
            return [Descriptor(28, 16, 16, 16, 1, 2, 0, True, True, False, False)]
        if (ux, uy, x0, y0) == (0, 1, 0, 0):
            return [Descriptor(0, 24, 16, 16, 0, 1, 0, True, True, False, False)]
        return []

    build_row(stream, 0, range(2), partition, choose, extra)
    build_row(stream, 1, range(2), partition, choose, extra)
    limits_row(stream)
    return stream


# CONTENT AT THE LIMITS
def limits_picture(seed):
    """Four units under a row that only gives their margins.

    Unit 0 has two luma levels in its above rows with Cb and Cr at 0 and 1023, and a luma ramp
    across them in its blocks, so the fitted slopes are steep and the predictions clip at both
    ends. Unit 1 is bright, so its statistics need the normalization shift. Unit 2 has ordinary
    content. Unit 3 has rows and columns of 0 and 1023, which give the largest gradients.
    """
    generator = random.Random(seed)
    noise = [[generator.randrange(-6, 7) for _ in range(4 * UNIT_LUMA)] for _ in range(UNIT_LUMA + 12)]
    row_bits = [generator.randrange(2) for _ in range(UNIT_LUMA + 12)]
    column_bits = [generator.randrange(2) for _ in range(UNIT_LUMA // 4)]

    def luma(x, y):
        unit, lx, ly = x // UNIT_LUMA, x % UNIT_LUMA, y - UNIT_LUMA
        if ly < -12:
            return 0
        if unit == 0:
            if ly < 0:
                return 510 if (ly // 2) % 2 else 490
            return 460 + 80 * (lx % 32) // 31 + ly // 16
        if unit == 1:
            return min(930 + int(60 * math.sin(lx / 5 + ly / 9)) + noise[ly + 12][x], 1023)
        if unit == 2:
            value = 480 + 220 * math.sin(lx / 11 + 0.4) * math.cos(ly / 13) + 0.8 * lx - 0.5 * ly
            return min(max(int(value) + noise[ly + 12][x], 0), 1023)
        return 1023 * (row_bits[ly + 12] ^ column_bits[lx // 4])

    def chroma(component, x, y):
        unit, cx, cy = x // UNIT_CHROMA, x % UNIT_CHROMA, y - UNIT_CHROMA
        if cy < -6:
            return 0
        local = luma(2 * x + 1, 2 * y + 1)
        if unit == 0 and cy < 0:
            high = 1023 if cy % 2 else 0
            return high if component == 0 else 1023 - high
        if unit == 0:
            return 200 + 20 * cx if component == 0 else 820 - 20 * cx
        if unit == 1:
            return min(max(880 + (local - 930) // 2 + noise[cy + 6][x] if component == 0
                           else 990 - (local - 930) // 3, 0), 1023)
        if unit == 2:
            return min(max(512 + (local - 480) // 3 + 40 * component, 0), 1023)
        return 300 + 400 * (local > 0) if component == 0 else 700 - 250 * (luma(2 * x, 2 * y) > 0)

    return PatternPicture(4, 2, luma, chroma)


def limits_row(stream):
    """A row of four units at the limits, appended to a stream, with three more invalid descriptors."""
    stream.picture = limits_picture(seed=61)                   # units and returns of this row
    settings = {
        (0, 0, 0): (0, 1, 0), (0, 16, 0): (1, 1, 0), (0, 0, 16): (2, 1, 1), (0, 16, 16): (0, 2, 0),
        (1, 0, 0): (1, 1, 0),
    }

    # The 4x4 block at x0 = 4 of unit 2 has its left reference, so the front end reads across
    # the unit's left edge from the last word pair of the previous unit.
    def partition(ux, uy):
        if ux == 1:
            return [(0, 0, 32)]
        if ux == 2:
            return quadtree(0, 0, 32, lambda x, y, s: s == 32 or (x, y) == (0, 0))
        return quadtree(0, 0, 32, lambda x, y, s: s == 32)

    def choose(index, ux, uy, x, y, size):
        if ux == 3:
            return 2, 1 + index % 2, index % 4
        return settings.get((ux, x, y), (index % 3, 1 + index % 2, index % 4))

    def extra(ux, uy, x0, y0):
        if (ux, x0, y0) == (2, 0, 0):
            return [Descriptor(0, 0, 8, 8, 1, 2, 0, True, False, False, True)]
        if (ux, x0, y0) == (2, 16, 0):
            return [Descriptor(16, 8, 16, 8, 2, 1, 0, True, True, True, False)]
        if (ux, x0, y0) == (2, 0, 16):
            return [Descriptor(0, 16, 16, 16, 0, 2, 0, True, True, False, True)]
        return []

    build_row(stream, 1, range(4), partition, choose, extra)


def case_edges():
    picture = Picture(3, 2, seed=41)
    stream = Stream(picture)
    build_row(stream, 1, range(3), lambda ux, uy: quadtree(0, 0, 32, lambda x, y, s: s == 32 or (s == 16 and y == 0)),
              lambda index, ux, uy, x, y, size: (1 + index % 2, 2, index % 4))
    return stream


def case_reset():
    picture = Picture(2, 2, seed=53)
    stream = Stream(picture)
    build_row(stream, 1, range(2),
              lambda ux, uy: quadtree(0, 0, 32, lambda x, y, s: s == 32 or (x, y, s) in
                                      {(0, 0, 16), (0, 0, 8) if ux == 0 else (8, 8, 8)}),
              lambda index, ux, uy, x, y, size: (index % 3, 1 + index % 2, index % 4))
    return stream


CASES = {
    "workload": (case_workload, "one row of four units with a row above, 16x16 blocks, "
                 "model 1, two groups, filter 0"),
    "models": (case_models, "every model, filter and group count, quadtree sizes 4 to 32, "
               "two rows of two units, the top row without a row above"),
    "degenerate": (case_degenerate, "flat luma in unit 0 with two spikes, a block without reference, "
                   "one-sample and empty groups, seven invalid descriptors of different kinds, "
                   "two rows of two units, then a row of four units at the limits: clipped predictions, "
                   "normalized statistics, the largest gradients and a read across a unit's left edge"),
    "edges": (case_edges, "one row of three units with a row above, 8x8 blocks along every unit top "
              "edge, above-right reference in the next unit"),
    "reset": (case_reset, "two units with a row above and small blocks, for reset in mid-traffic"),
}


# FILES
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            assert 0 <= value < 1 << (4 * digits)
            handle.write(f"{value:0{digits}x}\n")


def generate(name, root):
    build, summary = CASES[name]
    stream = build()
    model = CcpModel()
    descriptor_words = [d.encode() for d in stream.descriptors]
    predictions = model.run(stream.unit_beats, descriptor_words, stream.returns)

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "unit.hex"), stream.unit_beats, 20)
    write_hex(os.path.join(folder, "desc.hex"), descriptor_words, 16)
    write_hex(os.path.join(folder, "ret.hex"), stream.returns, 10)
    write_hex(os.path.join(folder, "ret_count.hex"), stream.return_counts, 4)
    write_hex(os.path.join(folder, "pred.hex"), predictions, 6)
    write_hex(os.path.join(folder, "sizes.hex"),
              [len(stream.unit_beats), len(descriptor_words), len(stream.returns), len(predictions)], 8)

    references = [block.count for block in model.blocks]
    samples = sum(2 * b.descriptor.width * b.descriptor.height for b in model.blocks)
    invalid = [f"{b.number} ({b.error})" for b in model.blocks if b.error]
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write(f"Generated by `{COMMAND} {name}` from the repository root.\n")
        handle.write(f"Case {name}: {summary}.\n")
        handle.write(f"{len(stream.unit_beats) // UNIT_BEATS} units, {len(model.blocks)} blocks, "
                     f"{samples} predicted samples, {len(predictions)} pred beats.\n")
        handle.write("Blocks in decode order (number, unit, descriptor, reference samples):\n")
        for block in model.blocks:
            note = f" invalid: {block.error}" if block.error else ""
            handle.write(f"  {block.number:3d} u{block.unit} {block.descriptor} ref {block.count}{note}\n")
    print(f"{name}: {len(stream.unit_beats) // UNIT_BEATS} units, {len(model.blocks)} blocks, "
          f"{samples} samples, {len(stream.returns)} ret beats, {len(predictions)} pred beats")
    print(f"  reference samples per block: {' '.join(map(str, references))}")
    if invalid:
        print(f"  invalid: {', '.join(invalid)}")
    return model


def main():
    parser = argparse.ArgumentParser(description="Write the bench vector sets into tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASES)}")
    for name in arguments.cases or CASES:
        generate(name, os.path.normpath(arguments.root))
    return 0


if __name__ == "__main__":
    sys.exit(main())
