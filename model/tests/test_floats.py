import unittest

from model.floats import ordered_sum


class OrderedSumTest(unittest.TestCase):
    def test_adds_from_left_to_right(self):
        # A compensated sum gives 1.0 here; the plain order loses the 1.0 against 1e16.
        self.assertEqual(ordered_sum([1e16, 1.0, -1e16]), 0.0)
        self.assertEqual(ordered_sum([0.1] * 10), 0.9999999999999999)

    def test_keeps_integers_exact(self):
        self.assertEqual(ordered_sum(range(1, 101)), 5050)
        self.assertIsInstance(ordered_sum([3, 4]), int)
        self.assertEqual(ordered_sum([]), 0)


if __name__ == "__main__":
    unittest.main()
