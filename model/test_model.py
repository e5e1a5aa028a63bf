"""Self-test of the MMVD model against figures worked by hand."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import grant_bound  # noqa: E402
import mmvd_model as model  # noqa: E402


TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)


def random_window(generator):
    return [[generator.randrange(1024) for _ in range(90)] for _ in range(model.WINDOW_SIZE)]


def butterfly(values):
    values = list(values)
    span = 1
    while span < len(values):
        for start in range(0, len(values), 2 * span):
            for i in range(start, start + span):
                values[i], values[i + span] = values[i] + values[i + span], values[i] - values[i + span]
        span *= 2
    return values


def butterfly_sum(block):
    rows = [butterfly(row) for row in block]
    columns = [butterfly(column) for column in zip(*rows)]
    return sum(abs(value) for column in columns for value in column)


def flat_cu(tag, width, height, reference, original, candidates):
    window = [[reference] * 90 for _ in range(model.WINDOW_SIZE)]
    beats = []
    for _ in range(4):
        beats += model.pack_fill(window)
    rows = model.pack_rows([[original] * 16 for _ in range(16)])
    return model.pack_descriptor(tag, width, height, candidates), beats, rows


class Interpolation(unittest.TestCase):

    def test_taps_sum_to_64(self):
        for taps in TAPS:
            self.assertEqual(sum(taps), 64)

    def test_impulse_gives_the_taps(self):
        # one sample of 1023 at x = y = 0, so output (x, y) meets tap 3 - x across and tap 3 - y down
        window = [[0] * 90 for _ in range(model.WINDOW_SIZE)]
        window[35][35] = 1023
        for phase_x in range(4):
            for phase_y in range(4):
                block = model.interpolate(window, (phase_x, phase_y), (-4, -4), 8, 8)
                for y in range(8):
                    for x in range(8):
                        across = (TAPS[phase_x][7 - x] * 1023) >> 2
                        self.assertEqual(block[y][x], (TAPS[phase_y][7 - y] * across) >> 6)
        block = model.interpolate(window, (1, 0), (-4, 0), 8, 1)
        self.assertEqual(block[0], [0, 255, -1279, 4347, 14833, -2558, 1023, -256])

    def test_phase_zero_is_16_times_reference(self):
        window = random_window(random.Random(3))
        for position in ((0, 0), (-32, 0), (32, 0), (0, -32), (0, 32), (5, 0)):
            block = model.interpolate(window, (0, 0), position, 16, 16)
            for y in range(16):
                for x in range(16):
                    reference = window[position[1] + y + 35][position[0] + x + 35]
                    self.assertEqual(block[y][x], 16 * reference)

    def test_half_sample_of_a_step(self):
        # samples of 1023 from x = 1 on meet taps 4 to 7 of phase 2 at x = 0
        window = [[0] * 36 + [1023] * 54 for _ in range(model.WINDOW_SIZE)]
        block = model.interpolate(window, (2, 0), (0, 0), 8, 8)
        self.assertEqual(block[0][0], ((40 - 11 + 4 - 1) * 1023) >> 2)
        self.assertEqual(block[0][4], (64 * 1023) >> 2)

    def test_cross_covers_every_offset(self):
        window = [[None] * model.WINDOW_SIZE for _ in range(model.WINDOW_SIZE)]
        for row, word in model.window_words():
            for i in range(6):
                if 6 * word + i < model.WINDOW_SIZE:
                    window[row][6 * word + i] = 512
        for phase in ((0, 0), (3, 3), (2, 1)):
            for i in range(-32, 33):
                model.interpolate(window, phase, (i, 0), 16, 16)
                model.interpolate(window, phase, (0, i), 16, 16)
        with self.assertRaises(TypeError):
            model.interpolate(window, (0, 0), (8, -8), 16, 16)

    def test_extreme_v_exceeds_16_bits(self):
        # taps of phase 2 that are positive: positions 1, 3, 4 and 6 of 8
        positive = (0, 1, 0, 1, 1, 0, 1, 0)
        window = [
            [1023 if positive[column % 8] == positive[row % 8] else 0 for column in range(90)]
            for row in range(model.WINDOW_SIZE)
        ]
        block = model.interpolate(window, (2, 2), (0, 0), 8, 8)
        self.assertEqual(block[0][0], (88 * 22506 + 24 * 6138) >> 6)
        self.assertEqual(block[0][0], 33247)


class Averaging(unittest.TestCase):

    def test_half_rounds_up(self):
        self.assertEqual(model.average([[8000]], [[8016]]), [[501]])
        self.assertEqual(model.average([[8000]], [[8015]]), [[500]])
        self.assertEqual(model.single([[8008]]), [[501]])
        self.assertEqual(model.single([[8007]]), [[500]])

    def test_clip(self):
        self.assertEqual(model.single([[33247, -16880]]), [[1023, 0]])
        self.assertEqual(model.average([[33247, -16880]], [[33247, -16880]]), [[1023, 0]])


class Offsets(unittest.TestCase):

    def test_ratio_minus_85(self):
        self.assertEqual(model.list1_offset(4, -85), -1)
        self.assertEqual(model.list1_offset(-128, -85), 42)

    def test_unit_ratios(self):
        for offset in (1, -1, 4, -64, 128, -128):
            self.assertEqual(model.list1_offset(offset, 256), offset)
            self.assertEqual(model.list1_offset(offset, -256), -offset)
            self.assertEqual(model.list1_offset(offset, 1), 0)
            self.assertEqual(model.list1_offset(offset, -1), 0)

    def test_half_rounds_toward_zero(self):
        self.assertEqual(model.list1_offset(64, 230), 57)
        self.assertEqual(model.list1_offset(-64, 230), -57)

    def test_fractional_step3_offsets(self):
        distances = [4 << shift for shift in range(6)]
        for ratio, fractional in ((-85, 24), (230, 20), (256, 0), (1, 0)):
            offsets = [sign * distance for distance in distances for sign in (1, -1)]
            count = sum(2 for offset in offsets if model.list1_offset(offset, ratio) % 4)
            self.assertEqual(count, fractional)

    def test_phase_and_position(self):
        self.assertEqual(model.locate(3, 128), (3, 32))
        self.assertEqual(model.locate(0, -128), (0, -32))
        self.assertEqual(model.locate(2, -1), (1, 0))
        self.assertEqual(model.locate(1, -2), (3, -1))

    def test_index_order(self):
        self.assertEqual(model.offset_of(0), (0, 0, 0, (1, 0)))
        self.assertEqual(model.offset_of(63), (1, 7, 3, (0, -128)))
        self.assertEqual(model.offset_of(model.offset_index(1, 2, 1)), (1, 2, 1, (-4, 0)))


class Hadamard(unittest.TestCase):

    def test_single_sample(self):
        block = [[0] * 8 for _ in range(8)]
        block[0][0] = 1
        self.assertEqual(model.hadamard_8x8(block), 64)

    def test_ramp(self):
        # H8 x ones = 8 e0, and the ramp 0..7 against the rows of H8 gives 28, -4, -8, 0, -16, 0, 0, 0
        block = [list(range(8)) for _ in range(8)]
        self.assertEqual(model.hadamard_8x8(block), 448)
        self.assertEqual(model.satd(block, [[0] * 8 for _ in range(8)], 8, 8), 112)

    def test_butterfly_block(self):
        # sum of absolute values 1554, where adding 2 before the shift matters
        block = [[(x + y * y) % 11 for x in range(8)] for y in range(8)]
        self.assertEqual(butterfly_sum(block), 1554)
        self.assertEqual(model.hadamard_8x8(block), 1554)
        self.assertEqual(model.satd(block, [[0] * 8 for _ in range(8)], 8, 8), 389)

    def test_basis_function(self):
        block = [[model.HADAMARD[5][y] * model.HADAMARD[2][x] for x in range(8)] for y in range(8)]
        self.assertEqual(model.hadamard_8x8(block), 64)

    def test_constant_residual(self):
        prediction = [[600] * 16 for _ in range(16)]
        original = [[590] * 16 for _ in range(16)]
        self.assertEqual(model.satd(prediction, original, 16, 16), 4 * 160)
        self.assertEqual(model.satd(prediction, original, 8, 16), 2 * 160)


class Selection(unittest.TestCase):

    config_off = model.Config(0, (0,) * 16, 0, 1)

    def test_all_equal_goes_to_index_0(self):
        costs, result = model.choose([500] * 64, self.config_off, 0x5A)
        self.assertEqual(result, 0x5A | 0 << 8 | 500 << 16)

    def test_tie_goes_to_smaller_index(self):
        satds = [900] * 64
        satds[40] = 100
        satds[13] = 100
        satds[14] = 100
        _, result = model.choose(satds, self.config_off, 1)
        self.assertEqual(result >> 8 & 0x3F, 13)

    def test_base1_disabled(self):
        satds = [900] * 64
        satds[40] = 100
        satds[20] = 200
        _, result = model.choose(satds, self.config_off, 1)
        self.assertEqual(result >> 8 & 0x3F, 40)
        _, result = model.choose(satds, self.config_off._replace(base1_enable=0), 1)
        self.assertEqual(result >> 8 & 0x3F, 20)

    def test_rate_term(self):
        rates = (0, 0, 0, 3) + (0,) * 12
        config = model.Config(0x180, rates, 1, 1)
        costs, _ = model.choose([1000] * 64, config, 0)
        # (384 x 3 + 128) >> 8 = 5 for base 0, distance 3
        self.assertEqual(costs[12:16], [1005] * 4)
        self.assertEqual(costs[44], 1000)
        costs, _ = model.choose([1000] * 64, config._replace(lambda_enable=0), 0)
        self.assertEqual(costs[12], 1000)


class Descriptors(unittest.TestCase):

    mvs = ((5, -6), (-7, 2))

    def candidate(self, pred, scaled=0, ratio=0):
        return model.pack_candidate(pred, scaled, ratio, self.mvs)

    def test_fields(self):
        word = model.pack_descriptor(0xA5, 16, 8, (self.candidate(3, 1, -85), self.candidate(2)))
        descriptor = model.parse_descriptor(word)
        self.assertEqual((descriptor.tag, descriptor.width, descriptor.height), (0xA5, 16, 8))
        self.assertEqual(descriptor.candidates[0], model.Candidate(3, 1, -85, ((1, 2), (1, 2))))
        self.assertEqual(descriptor.candidates[1].pred, 2)

    def test_refusal(self):
        good = self.candidate(3, 1, 256)
        cases = (
            ((self.candidate(0), good), True),
            ((good, self.candidate(0)), True),
            ((good, self.candidate(3, 1, 257)), True),
            ((self.candidate(3, 1, -300), good), True),
            ((good, self.candidate(3, 1, -256)), False),
            ((good, self.candidate(3, 0, -0x8000)), False),
            ((self.candidate(1, 1, 300), self.candidate(2, 1, -300)), False),
        )
        for candidates, expected in cases:
            descriptor = model.parse_descriptor(model.pack_descriptor(0, 16, 16, candidates))
            self.assertEqual(model.refused(descriptor), expected)

    def test_refused_result(self):
        word, beats, rows = flat_cu(0x3C, 16, 16, 512, 512, (self.candidate(3), self.candidate(0)))
        costs, result = model.evaluate(word, beats, rows, model.pack_config(0, [0] * 16, 0, 1))
        self.assertEqual(result, 0x3C | 1 << 14 | 0xFFFFFF << 16)
        self.assertEqual(costs, [0xFFFFFF] * 64)

    def test_flat_cu(self):
        word, beats, rows = flat_cu(9, 16, 8, 600, 590, (self.candidate(3), self.candidate(1)))
        rates = [5] * 8 + [4] * 8
        costs, result = model.evaluate(word, beats, rows, model.pack_config(0x100, rates, 1, 1))
        self.assertEqual(costs, [2 * 160 + 5] * 32 + [2 * 160 + 4] * 32)
        self.assertEqual(result, 9 | 32 << 8 | (2 * 160 + 4) << 16)


class Formats(unittest.TestCase):

    def test_fill_round_trip(self):
        generator = random.Random(5)
        windows = [random_window(generator) for _ in range(4)]
        beats = []
        for window in windows:
            beats += model.pack_fill(window, generator.getrandbits)
        self.assertEqual(len(beats), model.FILL_BEATS)
        unpacked = model.unpack_windows(beats)
        for number, window in enumerate(windows):
            for row, word in model.window_words():
                for column in range(6 * word, min(6 * word + 6, model.WINDOW_SIZE)):
                    self.assertEqual(unpacked[number // 2][number % 2][row][column], window[row][column])

    def test_rows_round_trip(self):
        block = [[(7 * x + 31 * y) % 1024 for x in range(16)] for y in range(16)]
        self.assertEqual(model.unpack_rows(model.pack_rows(block)), block)

    def test_config_fields(self):
        rates = list(range(100, 116))
        config = model.parse_config(model.pack_config(0xBEEF, rates, 1, 0))
        self.assertEqual(config, model.Config(0xBEEF, tuple(rates), 1, 0))
        self.assertLess(model.pack_config(0xFFFF, [255] * 16, 1, 1), 1 << model.RING_BITS)


class Layouts(unittest.TestCase):

    def check_map(self, locations, words):
        self.assertEqual(len(set(locations)), len(locations))
        self.assertEqual(max(address for _, address in locations) + 1, words)
        self.assertGreaterEqual(min(address for _, address in locations), 0)

    def test_reference_map(self):
        for reference_set in range(2):
            for lst in range(2):
                locations = [model.reference_location(reference_set, lst, row, word)
                             for row, word in model.window_words()]
                self.assertEqual(len(locations), model.WORDS_PER_LIST)
                self.assertEqual({bank for bank, _ in locations},
                                 set(range(6 * reference_set + 3 * lst, 6 * reference_set + 3 * lst + 3)))
                self.check_map(locations, 243)

    def test_filtered_map(self):
        for lst in range(2):
            locations = [model.filtered_location(lst, row, word) for row, word in model.filtered_words()]
            self.assertEqual({bank for bank, _ in locations}, set(range(12 + 3 * lst, 15 + 3 * lst)))
            self.check_map(locations, 240)

    def test_copies_read_base_tiles(self):
        window = random_window(random.Random(11))
        phase = (3, 1)
        banks = {}
        for tile_x, tile_y in model.BASE_TILES:
            block = model.interpolate(window, phase, (tile_x, tile_y), 16, 16)
            for j in range(16):
                for w in range(4):
                    row = tile_y + 32 + j
                    word = (tile_x + 32) // 4 + w
                    banks[model.filtered_location(0, row, word)] = block[j][4 * w:4 * w + 4]
        for distance in range(2, 8):
            for direction, (unit_x, unit_y) in enumerate(model.DIRECTIONS):
                step = 1 << (distance - 2)
                position = (unit_x * step, unit_y * step)
                expected = model.interpolate(window, phase, position, 16, 16)
                for y in range(16):
                    for x in range(16):
                        location = model.filtered_location(0, position[1] + y + 32, (position[0] + x + 32) // 4)
                        self.assertEqual(banks[location][(position[0] + x + 32) % 4], expected[y][x])


class GrantBound(unittest.TestCase):

    def test_lane_order_starves(self):
        for lanes in (3, 4, 5):
            found = grant_bound.runs(lanes, grant_bound.lane_order)
            self.assertEqual(found, [0] + [None] * (lanes - 1))
            self.assertEqual(grant_bound.stated("A0", lanes, found), [])

    def test_oldest_first(self):
        # every lane, lane 0 too, can lose the bank once to each other lane
        self.assertEqual(grant_bound.runs(3, grant_bound.oldest_first), [2, 2, 2])
        self.assertEqual(grant_bound.runs(4, grant_bound.oldest_first), [3, 3, 3, 3])
        self.assertEqual(grant_bound.runs(5, grant_bound.oldest_first), [3, 4, 5, 6, None])
        for lanes in (3, 4, 5):
            found = grant_bound.runs(lanes, grant_bound.oldest_first)
            self.assertEqual(grant_bound.stated("B0", lanes, found), [])

    def test_age_limit_two_fails(self):
        found = grant_bound.runs(4, grant_bound.oldest_first, grant_bound.limit_two)
        self.assertEqual(found, [2, 3, 4, None])
        self.assertNotEqual(grant_bound.stated("B0", 4, found), [])


if __name__ == "__main__":
    unittest.main()
