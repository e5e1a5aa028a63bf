"""Bit-exact model of the MMVD refinement array.

The model works on what crosses the ports: a 256-bit descriptor, the 668 fill beats and 16 original rows of
one CU, and the 146-bit ring configuration. evaluate() returns the 64 costs in index order and the 64-bit
result word, and a refused descriptor gives 64 costs of 0xFFFFFF and the error result. The arithmetic is that
of the specification, section Function, with two readings where its text was not exact.

The list 1 offset of a scaled candidate is sign(s) x ((abs(s) + 127) >> 8) with s = o0 x ratio, which is how
VVC scales the merge motion vector difference. It rounds to the nearest quarter sample with halves toward zero,
and it gives the two examples of the ratio -85 (4 to -1, -128 to 42).

The interpolated value v is kept at full precision. At phase (2, 2) it reaches 33,247, which does not fit a
16-bit signed word, so a datapath that stores v in 16 bits must carry an offset (v - 8192, as the VVC
reference software does) or more bits to match the model.

Window samples outside the cross that the fill sends are held as None, so a read outside the cross fails
instead of giving a number. The bank layouts of the reference set and the filtered banks are here too, for
the self-test and the testbench, although the costs do not depend on them.

gen_cases.py writes the test vectors from this model, and test_model.py checks it against figures worked by
hand (python3 -m unittest in this folder, or python3 test_model.py).
"""

from collections import namedtuple

TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

WINDOW_SIZE = 87
WINDOW_ORIGIN = 35
WORDS_PER_LIST = 665
BEATS_PER_LIST = 167
FILL_BEATS = 668
ORIGINAL_ROWS = 16
RING_BITS = 146
REFUSED_COST = 0xFFFFFF
SAMPLE_MAX = 1023

# direction to unit offset (x, y)
DIRECTIONS = ((1, 0), (-1, 0), (0, 1), (0, -1))

Candidate = namedtuple("Candidate", "pred scaled ratio phases")
Descriptor = namedtuple("Descriptor", "tag width height candidates")
Config = namedtuple("Config", "lam rates lambda_enable base1_enable")


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def offset_index(base, distance, direction):
    return base * 32 + distance * 4 + direction


def offset_of(index):
    """Return (base, distance, direction, (ox, oy)) of an offset index, the offset in quarter samples."""
    base = index >> 5
    distance = (index >> 2) & 7
    direction = index & 3
    unit_x, unit_y = DIRECTIONS[direction]
    step = 1 << distance
    return base, distance, direction, (unit_x * step, unit_y * step)


# descriptor

def parse_descriptor(word):
    candidates = []
    for number in range(2):
        bits = field(word, 16 + 120 * number, 120)
        phases = tuple((field(bits, 24 + 32 * lst, 2), field(bits, 40 + 32 * lst, 2)) for lst in range(2))
        candidates.append(Candidate(field(bits, 0, 2), field(bits, 2, 1), signed(field(bits, 8, 16), 16), phases))
    width = 16 if field(word, 8, 1) else 8
    height = 16 if field(word, 9, 1) else 8
    return Descriptor(field(word, 0, 8), width, height, tuple(candidates))


def pack_candidate(pred, scaled, ratio, mvs, reserved=0):
    """mvs is ((mv0_x, mv0_y), (mv1_x, mv1_y)) in quarter samples; reserved fills the unread bits."""
    bits = reserved & ~((1 << 3) - 1 | ((1 << 80) - 1) << 8)
    bits |= pred & 3
    bits |= (scaled & 1) << 2
    bits |= (ratio & 0xFFFF) << 8
    for lst in range(2):
        bits |= (mvs[lst][0] & 0xFFFF) << (24 + 32 * lst)
        bits |= (mvs[lst][1] & 0xFFFF) << (40 + 32 * lst)
    return bits & ((1 << 120) - 1)


def pack_descriptor(tag, width, height, candidate_fields, reserved=0):
    word = tag & 0xFF
    word |= (1 if width == 16 else 0) << 8
    word |= (1 if height == 16 else 0) << 9
    word |= (reserved & 0x3F) << 10
    word |= candidate_fields[0] << 16
    word |= candidate_fields[1] << 136
    return word


def refused(descriptor):
    for candidate in descriptor.candidates:
        if candidate.pred == 0:
            return True
        if candidate.pred == 3 and candidate.scaled and not -256 <= candidate.ratio <= 256:
            return True
    return False


# configuration

def parse_config(word):
    rates = tuple(field(word, 16 + 8 * i, 8) for i in range(16))
    return Config(field(word, 0, 16), rates, field(word, 144, 1), field(word, 145, 1))


def pack_config(lam, rates, lambda_enable, base1_enable):
    word = lam & 0xFFFF
    for i, rate in enumerate(rates):
        word |= (rate & 0xFF) << (16 + 8 * i)
    word |= (lambda_enable & 1) << 144
    word |= (base1_enable & 1) << 145
    return word


# reference fill

def window_words():
    """Yield (row, word) of one list's window in stream order."""
    for row in range(WINDOW_SIZE):
        words = range(15) if 32 <= row <= 54 else range(5, 10)
        for word in words:
            yield row, word


def pack_fill(window, spare=None):
    """Pack one list's window (rows of at least 90 columns) into 167 beats.

    spare(bits) returns the value of unread bits: bits 63:60 of each word and the three unused words of the
    last beat. It defaults to zero.
    """
    spare = spare or (lambda bits: 0)
    words = []
    for row, word in window_words():
        value = spare(4) << 60
        for i in range(6):
            value |= (window[row][6 * word + i] & 0x3FF) << (10 * i)
        words.append(value)
    words += [spare(64) for _ in range(4 * BEATS_PER_LIST - WORDS_PER_LIST)]
    beats = []
    for start in range(0, len(words), 4):
        beat = 0
        for i in range(4):
            beat |= words[start + i] << (64 * i)
        beats.append(beat)
    return beats


def unpack_windows(beats):
    """Return windows[candidate][list][row][column], None outside the cross and beyond column 86."""
    if len(beats) != FILL_BEATS:
        raise ValueError("a CU takes %d fill beats, got %d" % (FILL_BEATS, len(beats)))
    windows = []
    for number in range(4):
        words = []
        for beat in beats[BEATS_PER_LIST * number:BEATS_PER_LIST * (number + 1)]:
            words += [field(beat, 64 * i, 64) for i in range(4)]
        window = [[None] * WINDOW_SIZE for _ in range(WINDOW_SIZE)]
        for (row, word), value in zip(window_words(), words):
            for i in range(6):
                column = 6 * word + i
                if column < WINDOW_SIZE:
                    window[row][column] = field(value, 10 * i, 10)
        windows.append(window)
    return (windows[0], windows[1]), (windows[2], windows[3])


# original rows

def pack_rows(block):
    """Pack a 16 x 16 block of samples into 16 row beats."""
    rows = []
    for y in range(ORIGINAL_ROWS):
        row = 0
        for x in range(16):
            row |= (block[y][x] & 0x3FF) << (10 * x)
        rows.append(row)
    return rows


def unpack_rows(rows):
    if len(rows) != ORIGINAL_ROWS:
        raise ValueError("a CU takes %d original rows, got %d" % (ORIGINAL_ROWS, len(rows)))
    return [[field(row, 10 * x, 10) for x in range(16)] for row in rows]


# offsets

def list1_offset(offset, ratio):
    product = offset * ratio
    magnitude = (abs(product) + 127) >> 8
    return magnitude if product >= 0 else -magnitude


def list_offsets(candidate, offset):
    """Return the offsets applied to list 0 and list 1 (None for a list that is not used)."""
    if candidate.pred == 1:
        return offset, None
    if candidate.pred == 2:
        return None, offset
    if candidate.scaled:
        return offset, (list1_offset(offset[0], candidate.ratio), list1_offset(offset[1], candidate.ratio))
    return offset, (-offset[0], -offset[1])


def locate(phase, offset):
    """Return the (phase, integer position) of one axis."""
    total = phase + offset
    return total & 3, total >> 2


# interpolation

def interpolate(window, phase, position, width, height):
    """Return the v block (rows of width samples) at phase (px, py) and integer position (ix, iy)."""
    horizontal_taps = TAPS[phase[0]]
    vertical_taps = TAPS[phase[1]]
    ix, iy = position

    rows = []
    for y in range(iy - 3, iy + height + 4):
        line = window[y + WINDOW_ORIGIN]
        rows.append([
            sum(tap * line[x + WINDOW_ORIGIN - 3 + k] for k, tap in enumerate(horizontal_taps)) >> 2
            for x in range(ix, ix + width)
        ])

    return [
        [sum(tap * rows[j + k][i] for k, tap in enumerate(vertical_taps)) >> 6 for i in range(width)]
        for j in range(height)
    ]


def list_samples(window, mv_phase, offset, width, height):
    """Return the v block of one list moved by offset (quarter samples) from its motion vector."""
    phase_x, position_x = locate(mv_phase[0], offset[0])
    phase_y, position_y = locate(mv_phase[1], offset[1])
    return interpolate(window, (phase_x, phase_y), (position_x, position_y), width, height)


def clip(value):
    return 0 if value < 0 else SAMPLE_MAX if value > SAMPLE_MAX else value


def average(v0, v1):
    return [[clip((a + b + 16) >> 5) for a, b in zip(row0, row1)] for row0, row1 in zip(v0, v1)]


def single(v):
    return [[clip((a + 8) >> 4) for a in row] for row in v]


def predict(candidate, windows, offset, width, height):
    """Return the predicted block of one candidate at one offset."""
    offset0, offset1 = list_offsets(candidate, offset)
    v0 = v1 = None
    if offset0 is not None:
        v0 = list_samples(windows[0], candidate.phases[0], offset0, width, height)
    if offset1 is not None:
        v1 = list_samples(windows[1], candidate.phases[1], offset1, width, height)
    if v0 is not None and v1 is not None:
        return average(v0, v1)
    return single(v0 if v0 is not None else v1)


# SATD

HADAMARD = tuple(tuple(-1 if bin(i & j).count("1") & 1 else 1 for j in range(8)) for i in range(8))


def hadamard_8x8(block):
    """Return the sum of absolute values of H8 x block x H8."""
    columns = [[sum(HADAMARD[i][k] * block[k][j] for k in range(8)) for j in range(8)] for i in range(8)]
    return sum(abs(sum(columns[i][k] * HADAMARD[k][j] for k in range(8))) for i in range(8) for j in range(8))


def satd(prediction, original, width, height):
    total = 0
    for top in range(0, height, 8):
        for left in range(0, width, 8):
            residual = [
                [prediction[top + y][left + x] - original[top + y][left + x] for x in range(8)]
                for y in range(8)
            ]
            total += (hadamard_8x8(residual) + 2) >> 2
    return total


def offset_satds(descriptor, windows, original):
    """Return the 64 SATD values of a descriptor that is not refused."""
    values = []
    for index in range(64):
        base, _, _, offset = offset_of(index)
        candidate = descriptor.candidates[base]
        prediction = predict(candidate, windows[base], offset, descriptor.width, descriptor.height)
        values.append(satd(prediction, original, descriptor.width, descriptor.height))
    return values


# cost and selection

def rate_term(config, index):
    if not config.lambda_enable:
        return 0
    base, distance, _, _ = offset_of(index)
    return (config.lam * config.rates[base * 8 + distance] + 128) >> 8


def choose(satds, config, tag):
    """Return (costs, result word) for the 64 SATD values under one configuration."""
    costs = [value + rate_term(config, index) for index, value in enumerate(satds)]
    if max(costs) > REFUSED_COST:
        raise ValueError("cost beyond 24 bits")
    eligible = range(64) if config.base1_enable else range(32)
    winner = min(eligible, key=lambda index: (costs[index], index))
    return costs, result_word(tag, winner, costs[winner], 0)


def result_word(tag, index, cost, error):
    return (tag & 0xFF) | index << 8 | error << 14 | cost << 16


def refused_result(tag):
    return [REFUSED_COST] * 64, result_word(tag, 0, REFUSED_COST, 1)


def evaluate(descriptor_word, beats, rows, config_word):
    """Return (64 costs, result word) of one CU."""
    descriptor = parse_descriptor(descriptor_word)
    windows = unpack_windows(beats)
    original = unpack_rows(rows)
    if refused(descriptor):
        return refused_result(descriptor.tag)
    return choose(offset_satds(descriptor, windows, original), parse_config(config_word), descriptor.tag)


# bank layouts

def reference_location(reference_set, lst, row, word):
    """Return (bank, address) of window row and word of one list in a reference set."""
    bank = 6 * reference_set + 3 * lst + (row + word) % 3
    if row < 32:
        address = 2 * row + (word - 5) // 3
    elif row < 55:
        address = 64 + 5 * (row - 32) + word // 3
    else:
        address = 179 + 2 * (row - 55) + (word - 5) // 3
    return bank, address


def filtered_words():
    """Yield (row, word) of the filtered cross of one list."""
    for row in range(80):
        words = range(20) if 32 <= row <= 47 else range(8, 12)
        for word in words:
            yield row, word


def filtered_location(lst, row, word):
    """Return (bank, address) of filtered row and word of one list."""
    bank = 12 + 3 * lst + (row + word) % 3
    if row < 32:
        address = 2 * row + (word - 8) // 3
    elif row < 48:
        address = 64 + 7 * (row - 32) + word // 3
    else:
        address = 176 + 2 * (row - 48) + (word - 8) // 3
    return bank, address


BASE_TILES = ((0, 0), (16, 0), (-16, 0), (32, 0), (-32, 0), (0, 16), (0, -16), (0, 32), (0, -32))
