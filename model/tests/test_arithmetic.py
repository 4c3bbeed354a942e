import random
import unittest

from model import arithmetic, cases, templates
from model.arithmetic import CENTER, CORNER, EDGE, Cluster, Config, Template, normalize, residual
from model.words import decision_fields


def window_of(values):
    energies = [0] * 25
    for crystal, energy in values.items():
        energies[crystal] = energy
    return tuple(energies)


def uniform_lookup(single, pair, lanes=3):
    def lookup(lane, word):
        slot = word % arithmetic.slot_count(lanes)
        hypothesis = arithmetic.hypothesis_at(slot, lane, lanes)
        return single if hypothesis is not None and hypothesis < arithmetic.SINGLES else pair

    return lookup


class NormalizationTest(unittest.TestCase):
    def test_shift_follows_seed_length(self):
        expected = ((0, 0), (1, 0), (127, 0), (128, 0), (255, 0), (256, 1), (511, 1), (512, 2), (2047, 3),
                    (2048, 4), (4095, 4))
        for seed, shift in expected:
            window = normalize(window_of({12: seed}), Config())
            self.assertEqual(window.shift, shift, seed)
            self.assertEqual(window.values[12], seed >> shift)
            if seed >= 128:
                self.assertTrue(128 <= window.values[12] <= 255)

    def test_neighbor_above_seed_saturates(self):
        window = normalize(window_of({12: 1000, 13: 3000, 7: 400}), Config())
        self.assertEqual(window.shift, 2)
        self.assertEqual(window.values[13], 255)
        self.assertEqual(window.values[7], 100)
        window = normalize(window_of({12: 200, 17: 240}), Config())
        self.assertEqual(window.values[17], 240)

    def test_residual_shift(self):
        for values, sum_squares, shift in (
            ({12: 255, 13: 255, 7: 1}, 130051, 0),
            ({12: 255, 13: 255, 7: 32, 11: 1}, 131075, 1),
            ({crystal: 4095 for crystal in range(25)}, 1625625, 4),
        ):
            window = normalize(window_of(values), Config())
            self.assertEqual(window.sum_squares, sum_squares)
            self.assertEqual(window.residual_shift, shift)

    def test_residual_shift_boundary(self):
        for sum_squares, shift in ((131071, 0), (131072, 1), (262143, 1), (262144, 2), (1048576, 4)):
            self.assertEqual(max(sum_squares.bit_length() - 17, 0), shift)

    def test_energy_sums(self):
        energies = tuple(range(100, 125))
        window = normalize(energies, Config())
        self.assertEqual(window.energy_sum, sum(energies))
        self.assertEqual(window.energy_3x3, sum(energies[i] for i in (6, 7, 8, 11, 12, 13, 16, 17, 18)))


class BinAndClassTest(unittest.TestCase):
    def test_bin_edges(self):
        config = Config()
        self.assertEqual(arithmetic.energy_bin(0, config), 0)
        for index, edge in enumerate(config.bin_edges):
            self.assertEqual(arithmetic.energy_bin(edge - 1, config), index)
            self.assertEqual(arithmetic.energy_bin(edge, config), index + 1)
        self.assertEqual(arithmetic.energy_bin(25 * 4095, config), 9)

    def test_class_boundaries(self):
        config = Config()
        # 256 * 87 == 174 * 128 and 256 * 27 == 108 * 64
        self.assertEqual(arithmetic.position_class(870, 1280, config), CENTER)
        self.assertEqual(arithmetic.position_class(869, 1280, config), EDGE)
        self.assertEqual(arithmetic.position_class(540, 1280, config), EDGE)
        self.assertEqual(arithmetic.position_class(539, 1280, config), CORNER)
        self.assertEqual(arithmetic.position_class(0, 0, config), CENTER)
        self.assertEqual(arithmetic.position_class(0, 1, config), CORNER)

    def test_class_uses_raw_energies(self):
        window = normalize(window_of({12: 870, 7: 410}), Config())
        self.assertEqual(window.position_class, CENTER)
        window = normalize(window_of({12: 870, 7: 411}), Config())
        self.assertEqual(window.position_class, EDGE)


class OrientationTest(unittest.TestCase):
    def test_sides(self):
        self.assertEqual(arithmetic.side(13, 0), 1)
        self.assertEqual(arithmetic.side(11, 0), -1)
        self.assertEqual(arithmetic.side(7, 0), 0)
        self.assertEqual(arithmetic.side(17, 1), 1)
        self.assertEqual(arithmetic.side(18, 2), 1)
        self.assertEqual(arithmetic.side(8, 2), 0)
        self.assertEqual(arithmetic.side(16, 3), 1)
        self.assertEqual(arithmetic.side(8, 3), -1)
        self.assertEqual(arithmetic.side(12, 3), 0)

    def test_turn_reverses_every_axis(self):
        for axis in range(4):
            for crystal in range(25):
                self.assertEqual(arithmetic.side(24 - crystal, axis), -arithmetic.side(crystal, axis))

    def test_flip_only_when_negative_side_heavier(self):
        self.assertEqual(normalize(window_of({12: 200, 10: 180}), Config()).flips, (True, False, True, False))
        self.assertEqual(normalize(window_of({12: 200, 14: 180}), Config()).flips, (False, False, False, True))
        self.assertEqual(normalize(window_of({12: 200, 11: 20, 13: 20}), Config()).flips, (False,) * 4)

    def test_turning_template_equals_turning_window(self):
        generator = random.Random(7)
        for _ in range(200):
            values = [generator.randrange(256) for _ in range(25)]
            weights = [generator.randrange(64) for _ in range(25)]
            self.assertEqual(arithmetic.correlation(arithmetic.turned(values), weights),
                             arithmetic.correlation(values, arithmetic.turned(weights)))


class FitTest(unittest.TestCase):
    def test_correlation_saturates(self):
        self.assertEqual(arithmetic.correlation([255] * 25, [63] * 25), 65535)
        self.assertEqual(arithmetic.correlation([255] * 25, [9] * 25), 57375)

    def test_valid_template_never_saturates(self):
        for template in templates.library().values():
            self.assertLessEqual(arithmetic.correlation([255] * 25, template.weights), 61200)

    def test_residual_floors_at_zero(self):
        window = normalize(window_of({12: 200}), Config())
        self.assertEqual(residual(window, Template((63,) * 25, 0xFFFF), 0), 0)

    def test_fitted_energy_can_exceed_sum_of_squares(self):
        weights = (10,) * 20 + (7,) * 5
        norm = sum(weight * weight for weight in weights)
        g = ((1 << 26) + norm // 2) // norm
        self.assertGreater(g * norm, 1 << 26)
        template = Template(weights, g)
        window = normalize(tuple(25 * weight for weight in weights), Config())
        self.assertFalse(window.flips[0])
        self.assertEqual(arithmetic.fitted_energy(window, template, 0) - window.sum_squares, 18)
        self.assertEqual(residual(window, template, 0), 0)

    def test_given_flips_replace_the_window_orientation(self):
        energies = window_of({12: 200, 13: 90})
        lookup = uniform_lookup(cases.MIRROR_PAIR, cases.MIRROR_PAIR)
        own = arithmetic.decide(Cluster(energies), lookup, Config())
        self.assertEqual(own.window.flips, (False, False, False, True))
        turned = arithmetic.decide(Cluster(energies), lookup, Config(), flips=(True, False, False, True))
        self.assertEqual(turned.window.flips, (True, False, False, True))
        for hypothesis in range(arithmetic.HYPOTHESES):
            changed = own.residuals[hypothesis] != turned.residuals[hypothesis]
            self.assertEqual(changed, arithmetic.axis_of(hypothesis) == 0, hypothesis)

    def test_norm_case(self):
        self.assertEqual(cases.NORM_SINGLE.norm, 2036)
        self.assertEqual(cases.NORM_PAIR.norm, 2058)
        window = normalize(cases.NORM_WINDOW, Config())
        self.assertEqual(window.sum_squares, 50900)
        self.assertEqual(residual(window, cases.NORM_SINGLE, 0), 1)
        self.assertEqual(residual(window, cases.NORM_PAIR, 0), 48)
        result = arithmetic.decide(Cluster(cases.NORM_WINDOW), uniform_lookup(cases.NORM_SINGLE, cases.NORM_PAIR),
                                   Config())
        self.assertEqual((result.single.residual, result.pair.residual), (1, 48))
        self.assertFalse(result.flag)

    def test_norm_case_with_fixed_division(self):
        # A fixed division by 2048 is g = 32768. In real numbers S - C^2 / 2048 is 298.2; the datapath floors Q
        # first, so the single residual is 299.
        fixed_single = Template(cases.NORM_SINGLE.weights, 1 << 15)
        fixed_pair = Template(cases.NORM_PAIR.weights, 1 << 15)
        window = normalize(cases.NORM_WINDOW, Config())
        c = arithmetic.correlation(window.values, fixed_single.weights)
        self.assertEqual(int(window.sum_squares - c * c / 2048), 298)
        self.assertEqual(residual(window, fixed_single, 0), 299)
        self.assertEqual(residual(window, fixed_pair, 0), 0)
        result = arithmetic.decide(Cluster(cases.NORM_WINDOW), uniform_lookup(fixed_single, fixed_pair), Config())
        self.assertTrue(result.flag)

    def test_mirror_case(self):
        first, second = (normalize(window, Config()) for window in cases.MIRROR_WINDOWS)
        self.assertFalse(first.flips[0])
        self.assertTrue(second.flips[0])
        self.assertEqual(residual(first, cases.MIRROR_PAIR, 0), residual(second, cases.MIRROR_PAIR, 0))
        library = templates.library()
        for hypothesis in range(arithmetic.HYPOTHESES):
            template = library[(first.energy_bin, first.position_class, hypothesis)]
            axis = arithmetic.axis_of(hypothesis)
            self.assertEqual(residual(first, template, axis), residual(second, template, axis))

    def test_scaling_case(self):
        window = normalize(cases.SCALING_WINDOW, Config())
        self.assertEqual(window.sum_squares, 17284)
        self.assertEqual(window.residual_shift, 0)
        c = arithmetic.correlation(window.values, cases.NORM_SINGLE.weights)
        t = (((c * c) >> 11) * cases.NORM_SINGLE.g) >> 15
        value = residual(window, cases.NORM_SINGLE, 0)
        self.assertLess(value, 16)
        self.assertEqual(value, window.sum_squares - t)
        self.assertEqual(value, 2)

    def test_large_windows_are_shifted(self):
        energies = window_of({12: 4095, 7: 4000, 11: 4000, 13: 4000, 17: 4000})
        window = normalize(energies, Config())
        self.assertEqual(window.residual_shift, 2)
        unshifted = max(window.sum_squares - (((arithmetic.correlation(window.values, cases.NORM_SINGLE.weights) ** 2
                                                >> 11) * cases.NORM_SINGLE.g) >> 15), 0)
        self.assertEqual(residual(window, cases.NORM_SINGLE, 0), unshifted >> 2)


class DecisionTest(unittest.TestCase):
    def test_flag_is_strict(self):
        self.assertFalse(arithmetic.pi0_flag(96, 48, 0x0200))
        self.assertTrue(arithmetic.pi0_flag(97, 48, 0x0200))
        self.assertFalse(arithmetic.pi0_flag(3, 2, 0x0180))
        self.assertTrue(arithmetic.pi0_flag(4, 2, 0x0180))
        self.assertFalse(arithmetic.pi0_flag(0, 0, 0x0200))
        self.assertTrue(arithmetic.pi0_flag(1, 0, 0xFFFF))

    def test_word_fields(self):
        word = arithmetic.decision_word(True, 0xABC, 0x5D, arithmetic.pair_hypothesis(3, 2), 9, CORNER)
        self.assertEqual(decision_fields(word), {"flag": 1, "bcid": 0xABC, "seed_address": 0x5D, "axis": 2,
                                                 "separation": 3, "energy_bin": 9, "position_class": 2})
        self.assertEqual(word, 0xD5E2ECE6)


if __name__ == "__main__":
    unittest.main()
