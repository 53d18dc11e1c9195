#!/usr/bin/env python3
import sys

# GEOMETRY
UNIT_LUMA = 64
UNIT_CHROMA = 32
LUMA_ABOVE = 12
CHROMA_ABOVE = 6
REFERENCE_DEPTH = 6
UNIT_BEATS = 656
SAMPLE_MAX = 1023
MID = 512

# MEMORIES
BANKS = 22
BANK_WORDS = 256
LUMA_RING_COLUMNS = 51
LUMA_UNIT_WORDS = 22
CHROMA_BANK = (16, 19)

# MODELS AND FILTERS
MODEL_SIZE = {0: 2, 1: 7, 2: 7}
KERNELS = {
    "H": ((1, 0, -1), (1, 0, -1)),
    "V": ((1, 2, 1), (-1, -2, -1)),
    "D": ((2, 1, -1), (1, -1, -2)),
    "A": ((-1, 1, 2), (-2, -1, 1)),
}
FILTER_PAIRS = {0: ("H", "V"), 1: ("D", "A"), 2: ("H", "D"), 3: ("A", "V")}


# INTEGER HELPERS
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat32(value):
    return saturate(value, 32)


def sat20(value):
    return saturate(value, 20)


def bitlen(value):
    assert value >= 0
    return value.bit_length()


def clip_sample(value):
    return min(max(value, 0), SAMPLE_MAX)


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        assert 0 <= sample <= SAMPLE_MAX
        word |= sample << (10 * index)
    return word


def unpack_samples(word, count):
    return [(word >> (10 * index)) & SAMPLE_MAX for index in range(count)]


# DESCRIPTOR
class Descriptor:
    def __init__(self, x0=0, y0=0, width=4, height=4, model=0, groups=1, filter=0,
                 above=False, left=False, above_right=False, below_left=False, last=False):
        self.x0 = x0
        self.y0 = y0
        self.width = width
        self.height = height
        self.model = model
        self.groups = groups
        self.filter = filter
        self.above = bool(above)
        self.left = bool(left)
        self.above_right = bool(above_right)
        self.below_left = bool(below_left)
        self.last = bool(last)

    @classmethod
    def decode(cls, word):
        return cls(
            x0=4 * (word & 7),
            y0=4 * ((word >> 3) & 7),
            width=4 << ((word >> 6) & 3),
            height=4 << ((word >> 8) & 3),
            model=(word >> 10) & 3,
            groups=1 + ((word >> 12) & 1),
            filter=(word >> 13) & 3,
            above=(word >> 15) & 1,
            left=(word >> 16) & 1,
            above_right=(word >> 17) & 1,
            below_left=(word >> 18) & 1,
            last=(word >> 19) & 1,
        )

    def encode(self):
        assert self.x0 % 4 == 0 and 0 <= self.x0 < 32
        assert self.y0 % 4 == 0 and 0 <= self.y0 < 32
        word = self.x0 // 4
        word |= (self.y0 // 4) << 3
        word |= (self.width.bit_length() - 3) << 6
        word |= (self.height.bit_length() - 3) << 8
        word |= self.model << 10
        word |= (self.groups - 1) << 12
        word |= self.filter << 13
        word |= int(self.above) << 15
        word |= int(self.left) << 16
        word |= int(self.above_right) << 17
        word |= int(self.below_left) << 18
        word |= int(self.last) << 19
        return word

    def error(self):
        x0, y0, w, h = self.x0, self.y0, self.width, self.height
        if self.model == 3:
            return "model 3"
        if x0 + w > UNIT_CHROMA:
            return "x0 + W > 32"
        if y0 + h > UNIT_CHROMA:
            return "y0 + H > 32"
        if self.above_right and not self.above:
            return "AR without A"
        if self.below_left and not self.left:
            return "BL without L"
        if self.below_left and y0 + 2 * h > UNIT_CHROMA:
            return "BL and y0 + 2H > 32"
        if self.above_right and x0 + 2 * w > UNIT_CHROMA and y0 > 0:
            return "AR, x0 + 2W > 32 and y0 > 0"
        return None

    def __repr__(self):
        flags = "".join(name for name, on in (("A", self.above), ("L", self.left),
                                              ("R", self.above_right), ("B", self.below_left)) if on)
        return (f"({self.x0},{self.y0}) {self.width}x{self.height} m{self.model} g{self.groups} "
                f"f{self.filter} [{flags or '-'}]{' last' if self.last else ''}")


def regions(descriptor):
    """Reference rectangles (name, x, y, width, height) in chroma samples, table order."""
    d = descriptor
    depth = REFERENCE_DEPTH
    result = []
    if d.error() is not None:
        return result
    if d.above and d.left:
        result.append(("above-left", d.x0 - depth, d.y0 - depth, depth, depth))
    if d.above:
        result.append(("above", d.x0, d.y0 - depth, d.width, depth))
    if d.above and d.above_right:
        result.append(("above-right", d.x0 + d.width, d.y0 - depth, d.width, depth))
    if d.left:
        result.append(("left", d.x0 - depth, d.y0, depth, d.height))
    if d.left and d.below_left:
        result.append(("below-left", d.x0 - depth, d.y0 + d.height, depth, d.height))
    return result


# MEMORY MAPS
def luma_location(unit, lx, ly):
    """Bank, address and lane of luma (lx, ly) of a unit, lx -12 .. 127, ly -12 .. 63."""
    q = ly + 16
    assert 4 <= q <= 79, ly
    assert -12 <= lx <= 127, lx
    owner_unit = unit + lx // UNIT_LUMA
    p = lx % UNIT_LUMA + 2
    g = LUMA_UNIT_WORDS * owner_unit + p // 3
    lane = p % 3
    bank = (q + 6 * (g % 8)) % 16
    address = 5 * (g % LUMA_RING_COLUMNS) + q // 16
    assert address <= 254
    return bank, address, lane


def luma_word_location(unit, word_column, ly):
    q = ly + 16
    g = LUMA_UNIT_WORDS * unit + word_column
    return (q + 6 * (g % 8)) % 16, 5 * (g % LUMA_RING_COLUMNS) + q // 16


def chroma_location(unit, component, cx, cy):
    """Bank, address and lane of chroma (cx, cy) of a unit, cx -6 .. 63, cy -6 .. 31."""
    assert -6 <= cx <= 63 and -6 <= cy <= 31
    c = UNIT_CHROMA * unit + cx
    lane = c % 3
    if cy >= 0:
        a = 14 * cy + (c % 42) // 3
    else:
        a = 448 + 24 * (cy + 6) + (c % 72) // 3
    return CHROMA_BANK[component] + a // 256, a % 256, lane


class Store:
    """The 22 banks of 256 x 32; each lane also remembers which sample wrote it."""

    def __init__(self, check_owner=True):
        self.words = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.owners = [[[None] * 3 for _ in range(BANK_WORDS)] for _ in range(BANKS)]
        self.check_owner = check_owner
        self.reads = 0
        self.writes = 0

    def write_word(self, bank, address, samples, owners):
        self.words[bank][address] = pack_samples(samples)
        self.owners[bank][address] = list(owners)
        self.writes += 1

    def write_sample(self, location, value, owner):
        bank, address, lane = location
        word = self.words[bank][address]
        word &= ~(SAMPLE_MAX << (10 * lane)) & 0x3FFFFFFF
        word |= value << (10 * lane)
        self.words[bank][address] = word
        self.owners[bank][address][lane] = owner
        self.writes += 1

    def read_sample(self, location, owner):
        bank, address, lane = location
        self.reads += 1
        if self.check_owner and self.owners[bank][address][lane] != owner:
            raise RuntimeError(f"bank {bank} address {address} lane {lane} holds "
                               f"{self.owners[bank][address][lane]}, expected {owner}")
        return (self.words[bank][address] >> (10 * lane)) & SAMPLE_MAX


# TERMS
def clamp_tap(rect, lx, ly):
    rx0, ry0, rw, rh = rect
    lx = min(max(lx, 2 * rx0), 2 * (rx0 + rw) - 1)
    ly = min(max(ly, 2 * ry0), 2 * (ry0 + rh) - 1)
    return lx, ly


def downsample(tap, x, y):
    return (2 * tap(2 * x, 2 * y) + tap(2 * x - 1, 2 * y) + tap(2 * x + 1, 2 * y)
            + 2 * tap(2 * x, 2 * y + 1) + tap(2 * x - 1, 2 * y + 1) + tap(2 * x + 1, 2 * y + 1)
            + 4) >> 3


def gradient(tap, x, y, kernel):
    total = 0
    for row in range(2):
        for column in range(3):
            weight = KERNELS[kernel][row][column]
            if weight:
                total += weight * tap(2 * x - 1 + column, 2 * y + row)
    return total


def sample_terms(luma, rect, x, y, x0, y0, model, filter):
    """T0 .. T5 of chroma sample (x, y); luma(lx, ly) reads a tap, rect is the clamp region."""
    def tap(lx, ly):
        return luma(*clamp_tap(rect, lx, ly))

    c = downsample(tap, x, y)
    if model == 0:
        return [c, 0, 0, 0, 0, 0]
    p = (c * c + 512) >> 10
    if model == 1:
        north = downsample(tap, x, y - 1)
        south = downsample(tap, x, y + 1)
        east = downsample(tap, x + 1, y)
        west = downsample(tap, x - 1, y)
        return [c, north, south, east, west, p]
    gx_kernel, gy_kernel = FILTER_PAIRS[filter]
    gx = gradient(tap, x, y, gx_kernel)
    gy = gradient(tap, x, y, gy_kernel)
    return [c, gy, gx, y - y0, x - x0, p]


# CLASSIFICATION
def group_of(c, count, total, groups):
    if groups == 2 and c * count > total:
        return 1
    return 0


# STATISTICS
class GroupSums:
    def __init__(self):
        self.M = [[0] * 6 for _ in range(6)]
        self.Rb = [0] * 6
        self.Rr = [0] * 6
        self.S = [0] * 6
        self.Sb = 0
        self.Sr = 0
        self.K = 0

    def add(self, terms, cb, cr):
        for i in range(6):
            for j in range(i, 6):
                self.M[i][j] += terms[i] * terms[j]
            self.Rb[i] += terms[i] * cb
            self.Rr[i] += terms[i] * cr
            self.S[i] += terms[i]
        self.Sb += cb
        self.Sr += cr
        self.K += 1

    @classmethod
    def from_accumulators(cls, products, plain_sums):
        """Sums from the 33 products in MAC order and the 9 plain sums (S0 .. S5, Sb, Sr, K)."""
        sums = cls()
        upper = [(i, j) for i in range(6) for j in range(i, 6)]
        for (i, j), value in zip(upper, products[:21]):
            sums.M[i][j] = value
        sums.Rb = list(products[21:27])
        sums.Rr = list(products[27:33])
        sums.S = list(plain_sums[:6])
        sums.Sb, sums.Sr, sums.K = plain_sums[6:9]
        return sums

    def products(self):
        """The 33 accumulators in MAC order: M row by row, Rb, Rr."""
        upper = [self.M[i][j] for i in range(6) for j in range(i, 6)]
        return upper + list(self.Rb) + list(self.Rr)

    def plain_sums(self):
        return list(self.S) + [self.Sb, self.Sr, self.K]


# SOLVER
FRACTION = 20                                   # fraction bits of L

def reciprocal(d):
    assert d >= 1
    k = bitlen(d)
    u = d >> (k - 16) if k >= 16 else d << (16 - k)
    assert 1 << 15 <= u < 1 << 16
    return k, (1 << 32) // u


def assemble(sums, n):
    """Regularized system (A, bb, br) before normalization, index 0 for the bias."""
    a = [[0] * n for _ in range(n)]
    a[0][0] = sums.K << 18
    for i in range(n - 1):
        a[0][i + 1] = sums.S[i] << 9
        for j in range(i, n - 1):
            a[i + 1][j + 1] = sums.M[i][j]
    for i in range(n):
        for j in range(i):
            a[i][j] = a[j][i]
    bb = [sums.Sb << 9] + list(sums.Rb[:n - 1])
    br = [sums.Sr << 9] + list(sums.Rr[:n - 1])
    for i in range(n):
        a[i][i] += sums.K << 3
    return a, bb, br


def solve(sums, model, trace=None):
    """Q12 coefficients (a0 .. a6) for Cb and for Cr of one group."""
    n = MODEL_SIZE[model]
    a, bb, br = assemble(sums, n)

    # normalization
    magnitude = max([abs(a[i][j]) for i in range(n) for j in range(i, n)]
                    + [abs(v) for v in bb] + [abs(v) for v in br])
    shift = max(0, bitlen(magnitude) - 28)
    a = [[v >> shift for v in row] for row in a]
    bb = [v >> shift for v in bb]
    br = [v >> shift for v in br]

    # factorization
    e = [[0] * n for _ in range(n)]
    lower = [[0] * n for _ in range(n)]
    d = [0] * n
    zero = [False] * n
    k = [0] * n
    r = [0] * n
    for i in range(n):
        for j in range(i):
            acc = (a[i][j] << FRACTION) - sum(e[i][m] * lower[j][m] for m in range(j))
            e[i][j] = sat32(acc >> FRACTION)
            lower[i][j] = 0 if zero[j] else sat32(((e[i][j] * r[j]) << (FRACTION - 16)) >> k[j])
        acc = (a[i][i] << FRACTION) - sum(e[i][m] * lower[i][m] for m in range(i))
        d[i] = sat32(acc >> FRACTION)
        zero[i] = d[i] <= (a[i][i] >> 12)
        if not zero[i]:
            k[i], r[i] = reciprocal(d[i])

    # forward, diagonal and backward substitution
    results = []
    steps = []
    for b in (bb, br):
        y = [0] * n
        for i in range(n):
            acc = (b[i] << FRACTION) - sum(lower[i][m] * y[m] for m in range(i))
            y[i] = sat32(acc >> FRACTION)
        w = [0 if zero[i] else sat32((y[i] * r[i]) >> k[i]) for i in range(n)]
        x = [0] * n
        for i in range(n - 1, -1, -1):
            acc = (w[i] << FRACTION) - sum(lower[m][i] * x[m] for m in range(i + 1, n))
            x[i] = sat32(acc >> FRACTION)
        coefficients = [sat20(v >> 4) for v in x] + [0] * (7 - n)
        results.append(coefficients)
        steps.append({"y": y, "w": w, "x": x})

    if trace is not None:
        trace.update(shift=shift, A=a, bb=bb, br=br, E=e, L=lower, d=d, zero=zero,
                     k=k, r=r, cb=steps[0], cr=steps[1])
    return results[0], results[1]


# APPLY
def apply_sample(coefficients, terms):
    acc = coefficients[0] * MID
    for i in range(6):
        acc += coefficients[i + 1] * terms[i]
    return clip_sample((acc + 2048) >> 12)


# BLOCK
class BlockResult:
    def __init__(self, descriptor):
        self.descriptor = descriptor
        self.error = descriptor.error()
        self.count = 0
        self.total = 0
        self.sums = [GroupSums(), GroupSums()]
        self.coefficients = None
        self.groups_of_block = None
        self.prediction = None


def predict_block(descriptor, luma, chroma, trace=False):
    """Prediction of one block; luma(lx, ly) and chroma(component, cx, cy) read the unit."""
    d = descriptor
    result = BlockResult(d)
    reference = []
    for name, rx0, ry0, rw, rh in regions(d):
        rect = (rx0, ry0, rw, rh)
        for y in range(ry0, ry0 + rh):
            for x in range(rx0, rx0 + rw):
                reference.append((rect, x, y))

    # classification pass
    terms_of = {}
    for rect, x, y in reference:
        terms_of[(x, y)] = sample_terms(luma, rect, x, y, d.x0, d.y0, d.model, d.filter)
        result.count += 1
        result.total += terms_of[(x, y)][0]

    w, h = d.width, d.height
    if result.count == 0:
        result.prediction = [[[MID] * w for _ in range(h)] for _ in range(2)]
        return result

    # statistics pass
    for rect, x, y in reference:
        terms = terms_of[(x, y)]
        group = group_of(terms[0], result.count, result.total, d.groups)
        result.sums[group].add(terms, chroma(0, x, y), chroma(1, x, y))

    # solver
    traces = [{} if trace else None, {} if trace else None]
    solved = [None, None]
    for group in range(d.groups):
        if result.sums[group].K:
            solved[group] = solve(result.sums[group], d.model, traces[group])
    if d.groups == 2:
        for group in range(2):
            if solved[group] is None:
                solved[group] = solved[1 - group]
    result.coefficients = solved
    result.solver_traces = traces

    # apply
    rect = (d.x0, d.y0, w, h)
    prediction = [[[0] * w for _ in range(h)] for _ in range(2)]
    result.groups_of_block = [[0] * w for _ in range(h)]
    for y in range(d.y0, d.y0 + h):
        for x in range(d.x0, d.x0 + w):
            terms = sample_terms(luma, rect, x, y, d.x0, d.y0, d.model, d.filter)
            group = group_of(terms[0], result.count, result.total, d.groups)
            result.groups_of_block[y - d.y0][x - d.x0] = group
            for component in range(2):
                prediction[component][y - d.y0][x - d.x0] = apply_sample(solved[group][component], terms)
    result.prediction = prediction
    return result


def prediction_beats(prediction, block_number):
    """pred_ beats of a block: Cb raster, then Cr, two samples a beat."""
    beats = []
    tag = block_number & 3
    for component in range(2):
        rows = prediction[component]
        pairs = [(row[x], row[x + 1]) for row in rows for x in range(0, len(row), 2)]
        for index, (first, second) in enumerate(pairs):
            last = int(index == len(pairs) - 1)
            beats.append(first | second << 10 | component << 20 | last << 21 | tag << 22)
    return beats


def return_beat_count(descriptor):
    return 2 * descriptor.width * descriptor.height // 4


# WHOLE BLOCK
class CcpModel:
    def __init__(self, check_owner=True):
        self.store = Store(check_owner)
        self.error_descriptor = False
        self.blocks = []
        self.units_written = 0

    # unit writer
    def write_unit(self, unit, beats):
        assert len(beats) == UNIT_BEATS
        position = 0
        for ly in range(-LUMA_ABOVE, 0):
            self.write_luma_row(unit, ly, beats[position:position + 8])
            position += 8
        for component in range(2):
            for cy in range(-CHROMA_ABOVE, 0):
                samples = []
                for beat in beats[position:position + 4]:
                    samples += unpack_samples(beat, 8)
                position += 4
                for cx, value in enumerate(samples):
                    c = UNIT_CHROMA * unit + cx
                    self.store.write_sample(chroma_location(unit, component, cx, cy), value,
                                            ("C", component, c, cy))
        for ly in range(UNIT_LUMA):
            self.write_luma_row(unit, ly, beats[position:position + 8])
            position += 8
        self.units_written = max(self.units_written, unit + 1)

    def write_luma_row(self, unit, ly, beats):
        samples = []
        for beat in beats:
            samples += unpack_samples(beat, 8)
        row = [0, 0] + samples
        owners = [("Y", unit, "pad", ly)] * 2 + [("Y", unit, lx, ly) for lx in range(UNIT_LUMA)]
        for word_column in range(LUMA_UNIT_WORDS):
            bank, address = luma_word_location(unit, word_column, ly)
            span = slice(3 * word_column, 3 * word_column + 3)
            self.store.write_word(bank, address, row[span], owners[span])

    # return writer
    def write_returns(self, unit, descriptor, beats):
        d = descriptor
        assert len(beats) == return_beat_count(d)
        position = 0
        for component in range(2):
            for y in range(d.y0, d.y0 + d.height):
                for x in range(d.x0, d.x0 + d.width, 4):
                    samples = unpack_samples(beats[position], 4)
                    position += 1
                    for i, value in enumerate(samples):
                        cx = x + i
                        if 0 <= cx < UNIT_CHROMA and 0 <= y < UNIT_CHROMA:
                            self.store.write_sample(chroma_location(unit, component, cx, y), value,
                                                    ("C", component, UNIT_CHROMA * unit + cx, y))

    # readers
    def luma_reader(self, unit):
        cache = {}

        def luma(lx, ly):
            key = (lx, ly)
            if key not in cache:
                owner_unit = unit + lx // UNIT_LUMA
                cache[key] = self.store.read_sample(luma_location(unit, lx, ly),
                                                    ("Y", owner_unit, lx % UNIT_LUMA, ly))
            return cache[key]
        return luma

    def chroma_reader(self, unit):
        def chroma(component, cx, cy):
            return self.store.read_sample(chroma_location(unit, component, cx, cy),
                                          ("C", component, UNIT_CHROMA * unit + cx, cy))
        return chroma

    def run(self, unit_beats, descriptor_words, return_beats, trace=False):
        """Whole-block run: unit_ beats, desc_ words and ret_ beats in, pred_ beats out."""
        units = [unit_beats[i:i + UNIT_BEATS] for i in range(0, len(unit_beats), UNIT_BEATS)]
        assert all(len(u) == UNIT_BEATS for u in units)
        predictions = []
        unit = 0
        returned = 0
        for number, word in enumerate(descriptor_words):
            d = Descriptor.decode(word)

            # units up to the next one are resident, unit + 2 waits for the release of this one
            while self.units_written < min(unit + 2, len(units)):
                self.write_unit(self.units_written, units[self.units_written])
            if unit >= len(units):
                raise RuntimeError(f"block {number} has no unit")

            if d.error() is not None:
                self.error_descriptor = True
            result = predict_block(d, self.luma_reader(unit), self.chroma_reader(unit), trace)
            result.number = number
            result.unit = unit
            result.beats = prediction_beats(result.prediction, number)
            predictions += result.beats
            self.blocks.append(result)

            count = return_beat_count(d)
            self.write_returns(unit, d, return_beats[returned:returned + count])
            returned += count
            if d.last:
                unit += 1
        assert returned == len(return_beats), (returned, len(return_beats))
        return predictions


# FILES
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def run_case(folder, verbose=False):
    model = CcpModel()
    predictions = model.run(read_hex(f"{folder}/unit.hex"), read_hex(f"{folder}/desc.hex"),
                            read_hex(f"{folder}/ret.hex"))
    if verbose:
        for block in model.blocks:
            print(block.number, block.unit, block.descriptor, block.error or "", block.count)
    return model, predictions


def main(arguments):
    if len(arguments) != 1:
        print("usage: ccp_model.py CASE_FOLDER", file=sys.stderr)
        return 2
    folder = arguments[0]
    model, predictions = run_case(folder, verbose=True)
    expected = read_hex(f"{folder}/pred.hex")
    mismatches = sum(1 for a, b in zip(predictions, expected) if a != b)
    mismatches += abs(len(predictions) - len(expected))
    print(f"{len(predictions)} pred beats, {mismatches} differ from pred.hex, "
          f"ERROR.DESCRIPTOR {int(model.error_descriptor)}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
