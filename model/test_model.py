import os
import random
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amravati_model as model


def word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


SPECIAL_WORDS = (
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFF800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x3F800000,
)


class EdgeTableTest(unittest.TestCase):

    def test_table_equals_geometry(self):
        self.assertEqual(model.check_edge_table(), [])

    def test_wrong_entry_is_caught(self):
        table = [list(row) for row in model.EDGE_TABLE]
        table[3][1] = (0, (1, 1, 0))
        mismatches = model.check_edge_table(table)
        self.assertEqual(len(mismatches), 1)
        self.assertEqual(mismatches[0][0:2], (3, 1))

    def test_wrong_face_is_caught(self):
        table = [list(row) for row in model.EDGE_TABLE]
        table[4][2] = (3, (0, 0, 0))
        self.assertEqual(len(model.check_edge_table(table)), 1)


class SetupTest(unittest.TestCase):

    def test_edges_and_corners_do_not_wrap(self):
        state = model.SamplerState()
        signs = (-1.0, 1.0)
        directions = []
        checked = 0
        for a in signs:
            for b in signs:
                for c in signs:
                    directions.append((a, b, c))
                for t in (0.0, 0.3, -0.7):
                    directions += [(a, b, t), (a, t, b), (t, a, b)]
        for direction in directions:
            base = [word(x) for x in direction]
            for index in range(3):
                for nudge in (-1, 0, 1):
                    words = list(base)
                    if words[index] & 0x7FFFFFFF:
                        words[index] += nudge
                    footprint = model.setup(words + [0] * 6, state)
                    major = footprint.major_axis
                    _, sc_sel, tc_sel = model.FACE_TABLE[footprint.face]
                    for coordinate, selection in ((footprint.u, sc_sel), (footprint.v, tc_sel)):
                        self.assertTrue(0 <= coordinate <= model.COORD_MAX)
                        value = direction[selection[0]] * selection[1]
                        same = (words[selection[0]] & 0x7FFFFFFF) == (words[major] & 0x7FFFFFFF)
                        if same and value > 0:
                            self.assertGreaterEqual(coordinate, model.COORD_MAX - 8)
                            checked += 1
                        elif same:
                            self.assertLessEqual(coordinate, 8)
                            checked += 1
        self.assertGreater(checked, 100)

    def test_tie_break(self):
        state = model.SamplerState()
        footprint = model.setup([word(1.0), word(-1.0), word(0.25)] + [0] * 6, state)
        self.assertEqual(footprint.face, 0)
        footprint = model.setup([word(0.5), word(-1.0), word(-1.0)] + [0] * 6, state)
        self.assertEqual(footprint.face, 3)

    def test_count_at_least_one(self):
        generator = random.Random(11)
        for trial in range(3000):
            state = model.SamplerState()
            state.write(model.ADDR_MAX_ANISO, generator.choice((0, 1, 5, 16, 17, 0xFFFFFFFF)))
            state.write(model.ADDR_SIZE_LOG2, generator.randrange(16))
            state.write(model.ADDR_LEVELS, generator.randrange(16))
            words = []
            for index in range(9):
                if generator.random() < 0.3:
                    words.append(generator.choice(SPECIAL_WORDS))
                else:
                    words.append(generator.getrandbits(32))
            footprint = model.setup(words, state)
            self.assertGreaterEqual(footprint.count, 1)
            self.assertLessEqual(footprint.count, state.max_aniso)
            probes = model.walk(footprint.descriptor())
            self.assertEqual(len(probes), footprint.count)
            self.assertEqual([p.last for p in probes], [0] * (footprint.count - 1) + [1])
            for probe in probes:
                self.assertTrue(0 <= probe.u <= model.COORD_MAX)
                self.assertTrue(0 <= probe.v <= model.COORD_MAX)
                self.assertLessEqual(probe.level, min(state.levels - 1, state.size_log2))

    def test_degenerate(self):
        state = model.SamplerState()
        state.write(model.ADDR_MAX_ANISO, 16)
        for words in ([0] * 9, [0x7FC00000, word(1.0), 0] + [word(3.0)] * 6):
            footprint = model.setup(words, state)
            self.assertEqual((footprint.face, footprint.u, footprint.v), (0, 1 << 19, 1 << 19))
            self.assertEqual((footprint.count, footprint.level), (1, 0))


def exact(word_value):
    component = model.decode(word_value)
    if component.significand == 0 or component.nan:
        return Fraction(0)
    magnitude = Fraction(component.significand) * Fraction(2) ** (component.exponent - 150)
    return -magnitude if component.sign else magnitude


def true_derivatives(words, vector):
    """du and dv of one derivative vector in 2^-24 of a face side, from the exact inputs."""
    axis, face = model.major_face([model.decode(w) for w in words[0:3]])
    _, sc_sel, tc_sel = model.FACE_TABLE[face]
    direction = [exact(w) for w in words[0:3]]
    derivative = [exact(w) for w in words[3 + 3 * vector:6 + 3 * vector]]
    major = abs(direction[axis])
    major_derivative = derivative[axis] if direction[axis] > 0 else -derivative[axis]
    result = []
    for axis_sign in (sc_sel, tc_sel):
        coordinate = direction[axis_sign[0]] * axis_sign[1]
        change = derivative[axis_sign[0]] * axis_sign[1]
        result.append((change - coordinate / major * major_derivative) / (2 * major) * 2 ** 24)
    return result


def face_words(face, u, v, scale):
    axis, sc_sel, tc_sel = model.FACE_TABLE[face]
    direction = [0.0] * 3
    direction[axis] = scale if face % 2 == 0 else -scale
    direction[sc_sel[0]] = sc_sel[1] * (2 * u - 1) * scale
    direction[tc_sel[0]] = tc_sel[1] * (2 * v - 1) * scale
    return [word(c) for c in direction]


# The specification's bound on du and dv, in units of 2^k. The face
# coordinate is less than 1.51 units from sc / |ma|, which times an aligned
# dma below 2^35 gives under 12,400 units of E and so under 49 units of d.
# The reciprocal's own error and the floors add under 9 more.
ERROR_UNITS = 64


class SaturationTest(unittest.TestCase):

    def setUp(self):
        self.state = model.SamplerState()
        self.state.write(model.ADDR_SIZE_LOG2, 12)
        self.state.write(model.ADDR_LEVELS, 13)
        self.state.write(model.ADDR_MAX_ANISO, 16)

    def check_close(self, words, footprint, vector):
        scale = footprint.scale[vector]
        results = (footprint.du[vector], footprint.dv[vector])
        for result, exact_value in zip(results, true_derivatives(words, vector)):
            clamped = max(-model.DERIV_MAX, min(model.DERIV_MAX, exact_value))
            self.assertLessEqual(abs(result - clamped), ERROR_UNITS << scale, (words, footprint))
            if abs(clamped) > ERROR_UNITS << scale:
                self.assertEqual(result < 0, clamped < 0, (words, footprint))

    def test_sweep_grows_with_true_sign(self):
        generator = random.Random(21)
        scaled = 0
        for face in range(6):
            for trial in range(12):
                scale = 2.0 ** generator.randint(-40, 40)
                base = face_words(face, generator.random(), generator.random(), scale)
                vector = [generator.uniform(-1, 1) for _ in range(3)]
                if trial % 3 == 0:
                    vector[generator.randrange(3)] = 0.0
                for sign in (1, -1):
                    before = (0, 0, 0)
                    steps = sorted(generator.uniform(0, 40) for _ in range(20)) + list(range(41))
                    for exponent in sorted(steps):
                        derivative = [word(sign * c * scale * 2.0 ** exponent) for c in vector]
                        words = base + derivative + [0, 0, 0]
                        footprint = model.setup(words, self.state)
                        self.check_close(words, footprint, 0)
                        now = (abs(footprint.du[0]), abs(footprint.dv[0]), footprint.length[0])
                        self.assertTrue(all(a >= b for a, b in zip(now, before)), (words, before, now))
                        before = now
                        scaled += footprint.scale[0] > 0
        self.assertGreater(scaled, 3000)

    def test_doubling_doubles_once_scaled(self):
        generator = random.Random(22)
        checked = 0
        for trial in range(2000):
            scale = 2.0 ** generator.randint(-60, 60)
            base = face_words(generator.randrange(6), generator.random(), generator.random(), scale)
            derivative = [generator.uniform(-1, 1) * scale * 2.0 ** generator.randint(4, 50) for _ in range(3)]
            first = model.setup(base + [word(c) for c in derivative] + [0] * 3, self.state)
            second = model.setup(base + [word(2 * c) for c in derivative] + [0] * 3, self.state)
            if first.scale[0] == 0:
                continue
            self.assertEqual(second.scale[0], first.scale[0] + 1)
            for a, b in ((first.du[0], second.du[0]), (first.dv[0], second.dv[0])):
                self.assertEqual(b, max(-model.DERIV_MAX, min(model.DERIV_MAX, 2 * a)))
            checked += 1
        self.assertGreater(checked, 1000)

    def test_infinite_component_is_the_limit(self):
        generator = random.Random(23)
        infinity = 0x7F800000
        for face in range(6):
            base = face_words(face, generator.uniform(0.1, 0.9), generator.uniform(0.1, 0.9),
                              2.0 ** generator.randint(-30, 30))
            for axis in range(3):
                for sign in (0, 0x80000000):
                    derivative = [0, 0, 0]
                    derivative[axis] = infinity | sign
                    limit = model.setup(base + derivative + [0] * 3, self.state)
                    unit = [0.0] * 3
                    unit[axis] = -1.0 if sign else 1.0
                    exact_values = true_derivatives(base + [word(c) for c in unit] + [0] * 3, 0)
                    for result, exact_value in zip((limit.du[0], limit.dv[0]), exact_values):
                        expected = 0 if exact_value == 0 else (model.DERIV_MAX if exact_value > 0 else -model.DERIV_MAX)
                        self.assertEqual(result, expected)
                    for exponent in range(0, 120, 7):
                        finite = [word(c * 2.0 ** exponent) for c in unit]
                        footprint = model.setup(base + finite + [0] * 3, self.state)
                        self.assertLessEqual(abs(footprint.du[0]), abs(limit.du[0]))
                        self.assertLessEqual(abs(footprint.dv[0]), abs(limit.dv[0]))

    def test_nearly_cancelling_terms(self):
        generator = random.Random(24)
        for face in range(6):
            axis, sc_sel, _ = model.FACE_TABLE[face]
            for trial in range(200):
                scale = 2.0 ** generator.randint(-30, 30)
                u = generator.choice((generator.uniform(0.0, 0.2), generator.uniform(0.8, 1.0)))
                base = face_words(face, u, generator.random(), scale)
                major = generator.choice((-1, 1)) * scale * 2.0 ** generator.uniform(4, 40)
                derivative = [0.0] * 3
                derivative[axis] = major if face % 2 == 0 else -major
                nearly = 1 + generator.choice((-1, 1)) * 2.0 ** -generator.uniform(4, 30)
                derivative[sc_sel[0]] = sc_sel[1] * (2 * u - 1) * major * nearly
                words = base + [word(c) for c in derivative] + [0] * 3
                self.check_close(words, model.setup(words, self.state), 0)

    def test_both_vectors_saturated_give_the_coarsest_level(self):
        generator = random.Random(25)
        infinity = 0x7F800000
        for lod_bias in (-2, 0, 15):
            state = model.SamplerState()
            state.write(model.ADDR_SIZE_LOG2, 12)
            state.write(model.ADDR_LEVELS, 13)
            state.write(model.ADDR_MAX_ANISO, 16)
            state.write(model.ADDR_LOD_BIAS, lod_bias & 0xFFFFFFFF)
            for face in range(6):
                axis, sc_sel, tc_sel = model.FACE_TABLE[face]
                scale = 2.0 ** generator.randint(-30, 30)
                base = face_words(face, generator.uniform(0.1, 0.9), generator.uniform(0.1, 0.9), scale)
                first = [0, 0, 0]
                second = [0, 0, 0]
                first[sc_sel[0]] = infinity
                second[tc_sel[0]] = infinity | 0x80000000
                vectors = [(first, second)]
                for trial in range(20):
                    size = scale * 2.0 ** generator.randint(30, 60)
                    vectors.append(([word(generator.uniform(-1, 1) * size) for _ in range(3)],
                                    [word(generator.uniform(-1, 1) * size) for _ in range(3)]))
                for first, second in vectors:
                    footprint = model.setup(base + first + second, state)
                    self.assertGreaterEqual(footprint.length_minor, model.DERIV_MAX)
                    self.assertEqual(footprint.level_unclamped, 12 + 2 + lod_bias)
                    self.assertEqual(footprint.level, 12)


class WalkTest(unittest.TestCase):

    def test_corner_clamp_is_path_dependent(self):
        unit = 1 << 20
        start = (4, int(0.95 * unit), int(0.95 * unit), model.IDENTITY)
        step = int(0.10 * unit)
        forward = model.seam_step(*start, step, step)
        back = model.seam_step(*forward, *model.orient_apply(forward[3], -step, -step))
        self.assertNotEqual(back[1:3], start[1:3])


class FilterTest(unittest.TestCase):

    def test_all_ones_texels(self):
        generator = random.Random(3)
        for count in range(1, 17):
            channels = []
            for index in range(count):
                fx, fy = generator.randrange(256), generator.randrange(256)
                channels.append(model.filter([0xFFFFFFFF] * 4, fx, fy))
            self.assertEqual(model.accumulate(channels, count), 0xFFFFFFFFFFFFFFFF)

    def test_accumulator_rounding(self):
        generator = random.Random(4)
        limit = 255 << 16
        for count in range(1, 17):
            cases = [[0] * count, [limit] * count]
            for trial in range(300):
                cases.append([generator.randrange(limit + 1) for _ in range(count)])
            # Exact ties: every sum N x 2^15 x m with m odd is one
            for odd in range(1, 510, 2):
                values = [odd << 15] * count
                if count > 1:
                    shift = generator.randrange(min(odd << 15, limit - (odd << 15)) + 1)
                    values[0] += shift
                    values[1] -= shift
                cases.append(values)
            for values in cases:
                channels = [[x, x, x, x] for x in values]
                expected = Fraction(sum(values) * 257, count << 16)
                floor = expected.numerator // expected.denominator
                remainder = expected - floor
                if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and floor % 2):
                    floor += 1
                result = model.accumulate(channels, count)
                for channel in range(4):
                    self.assertEqual((result >> (16 * channel)) & 0xFFFF, floor)


class RegisterTest(unittest.TestCase):

    def test_clamps(self):
        state = model.SamplerState()
        self.assertEqual(state.write(model.ADDR_MAX_ANISO, 0), model.OKAY)
        self.assertEqual(state.read(model.ADDR_MAX_ANISO), (1, model.OKAY))
        state.write(model.ADDR_MAX_ANISO, 17)
        self.assertEqual(state.read(model.ADDR_MAX_ANISO)[0], 16)
        state.write(model.ADDR_LEVELS, 0)
        self.assertEqual(state.levels, 1)
        state.write(model.ADDR_SIZE_LOG2, 0x10)
        self.assertEqual(state.size_log2, 12)
        state.write(model.ADDR_LOD_BIAS, 0xFFFFFF00)
        self.assertEqual(state.read(model.ADDR_LOD_BIAS)[0], 0xFFFFFFF1)
        state.write(model.ADDR_LOD_BIAS, 0x00000003, strobe=0x1)
        self.assertEqual(state.lod_bias, -15)
        self.assertEqual(state.write(0x018, 5), model.SLVERR)
        self.assertEqual(state.read(0x022), (0, model.SLVERR))


if __name__ == "__main__":
    unittest.main()
