import math
import unittest

from model import arithmetic, shower, templates
from model.arithmetic import CLASSES, SINGLES, Config, Template
from model.templates import TemplateError, quantize
from model.words import G_OFFSET, pack_template, unpack_template


def crystals(values):
    shape = [0.0] * 25
    for crystal, value in values.items():
        shape[crystal] = float(value)
    return shape


class QuantizeTest(unittest.TestCase):
    def test_weight_of_64_fails(self):
        with self.assertRaisesRegex(TemplateError, "weight 64 at crystal 12"):
            quantize(crystals({12: 1.0}), target=4096)

    def test_weight_of_63_passes_the_weight_check(self):
        with self.assertRaisesRegex(TemplateError, "norm 3969"):
            quantize(crystals({12: 1.0}), target=63 * 63)

    def test_norm_limits(self):
        self.assertEqual(quantize(crystals({12: 42, 13: 5, 7: 1, 11: 1, 17: 1}), target=1792).norm, 1792)
        self.assertEqual(quantize(crystals({12: 48}), target=2304).norm, 2304)
        with self.assertRaisesRegex(TemplateError, "norm 1791 outside 1792 to 2304"):
            quantize(crystals({12: 42, 13: 5, 7: 1, 11: 1}), target=1791)
        with self.assertRaisesRegex(TemplateError, "norm 2305 outside"):
            quantize(crystals({12: 48, 13: 1}), target=2305)

    def test_norm_off_target(self):
        with self.assertRaisesRegex(TemplateError, "outside"):
            quantize(crystals({12: 1.0, 13: 0.3}), target=1700)
        with self.assertRaisesRegex(TemplateError, "outside"):
            quantize(crystals({12: 1.0, 13: 0.3}), target=2400)

    def test_reciprocal_norm(self):
        template = quantize(crystals({12: 44, 7: 5, 11: 5, 13: 5, 17: 5}))
        self.assertEqual(template.norm, 2036)
        self.assertEqual(template.g, 32961)
        self.assertEqual(template.g, round(2**26 / 2036))


class LibraryTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.library = templates.library()

    def test_every_template_valid(self):
        self.assertEqual(len(self.library), 720)
        for key, template in self.library.items():
            self.assertTrue(templates.NORM_MIN <= template.norm <= templates.NORM_MAX, key)
            self.assertLessEqual(max(template.weights), 45, key)
            self.assertEqual(template.g, round(2**26 / template.norm), key)
            self.assertTrue(29127 <= template.g <= 37449, key)

    def test_templates_lean_to_the_positive_side(self):
        for (energy_bin, position_class, hypothesis), template in self.library.items():
            axis = arithmetic.axis_of(hypothesis)
            window = arithmetic.normalize(tuple(weight * 4 for weight in template.weights), Config())
            self.assertFalse(window.flips[axis], (energy_bin, position_class, hypothesis))

    def test_single_templates_fall_in_their_class(self):
        for position_class in range(CLASSES):
            for hypothesis in range(SINGLES):
                shape = shower.shower(templates.photons(0, position_class, hypothesis))
                energies = tuple(round(3000 * value) for value in shape)
                self.assertEqual(arithmetic.normalize(energies, Config()).position_class, position_class)

    def test_pair_geometry(self):
        for energy_bin in range(10):
            for hypothesis in range(SINGLES, arithmetic.HYPOTHESES):
                first, second = templates.photons(energy_bin, 1, hypothesis)
                distance = math.hypot(second[0] - first[0], second[1] - first[1])
                self.assertAlmostEqual(distance, templates.SEPARATIONS[arithmetic.separation_of(hypothesis)])
                self.assertAlmostEqual(second[2], templates.pair_share(energy_bin))
                self.assertLessEqual(max(abs(first[0]), abs(first[1])), templates.HIT_LIMIT + 1e-9)

    def test_report(self):
        lines = templates.report(self.library)
        self.assertEqual(len(lines), 720)
        self.assertRegex(lines[0], r"^bin 0 class 0 s0: N \d+ g \d+$")


class WordTest(unittest.TestCase):
    def test_layout(self):
        template = Template(tuple(range(25)), 0xBEEF)
        word = pack_template(template)
        self.assertEqual(unpack_template(word), template)
        self.assertEqual((word >> G_OFFSET) & 0xFFFF, 0xBEEF)
        self.assertEqual((word >> 54) & 0x3FF, 0)
        self.assertEqual(word >> 176, 0)
        self.assertEqual((word >> 6 * 8) & 0x3F, 8)
        self.assertEqual((word >> 64) & 0x3F, 9)
        self.assertEqual((word >> (64 + 6 * 7)) & 0x3F, 16)
        self.assertEqual((word >> 128) & 0x3F, 17)
        self.assertEqual((word >> (128 + 6 * 7)) & 0x3F, 24)

    def test_unused_bits_ignored(self):
        template = Template((63,) * 25, 0xFFFF)
        self.assertEqual(unpack_template((1 << 192) - 1), template)


class ShowerTest(unittest.TestCase):
    def test_profile(self):
        self.assertEqual(shower.profile(0.0), 1.0)
        self.assertAlmostEqual(shower.profile(0.4999999), shower.profile(0.5), places=5)
        self.assertAlmostEqual(shower.profile(3.0), 1.97 * math.exp(-(3.0**0.6) / 0.385))
        self.assertAlmostEqual(shower.profile(1.0), math.exp(-1 / 2.32))

    def test_mirrored_hits_give_mirrored_energies(self):
        first = shower.deposit(0.13, 0.31)
        second = shower.deposit(0.31, -0.13)
        for crystal in range(25):
            row, column = divmod(crystal, 5)
            self.assertEqual(first[crystal], second[(column) * 5 + (4 - row)])

    def test_hit_crystal_share(self):
        energies = shower.deposit(0.0, 0.0)
        energy_3x3 = sum(energies[row * 5 + column] for row in (1, 2, 3) for column in (1, 2, 3))
        self.assertAlmostEqual(sum(energies), 1.0)
        self.assertTrue(0.68 < energies[12] / energy_3x3 < 0.8)


if __name__ == "__main__":
    unittest.main()
