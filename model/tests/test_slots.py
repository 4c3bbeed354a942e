import random
import unittest

from model import arithmetic, templates
from model.arithmetic import BASE, ECO_A, PAIR, SINGLE, Cluster, Config, select
from model.generate import POISON
from model.words import pack_template, unpack_template

LANE_COUNTS = (3, 4, 5)


def residuals_with(value, ties):
    values = [value] * arithmetic.HYPOTHESES
    for hypothesis, residual in ties.items():
        values[hypothesis] = residual
    return values


def best_by_order(residuals, which, tie_rule):
    members = [h for h in range(arithmetic.HYPOTHESES) if arithmetic.track(h) == which]
    if tie_rule == ECO_A and which == PAIR:
        return min(members, key=lambda h: (residuals[h], -arithmetic.separation_of(h), arithmetic.axis_of(h)))
    return min(members, key=lambda h: (residuals[h], h))


class SlotMappingTest(unittest.TestCase):
    def test_every_hypothesis_issued_once(self):
        for lanes, slots, masked in ((3, 8, []), (4, 6, []), (5, 5, [(4, 4)])):
            self.assertEqual(arithmetic.slot_count(lanes), slots)
            issued = []
            unused = []
            for slot in range(slots):
                for lane in range(lanes):
                    hypothesis = arithmetic.hypothesis_at(slot, lane, lanes)
                    if hypothesis is None:
                        unused.append((slot, lane))
                    else:
                        issued.append(hypothesis)
                        self.assertEqual(arithmetic.lane_slot(hypothesis, lanes), (lane, slot))
            self.assertEqual(sorted(issued), list(range(arithmetic.HYPOTHESES)))
            self.assertEqual(unused, masked)

    def test_single_hypotheses_placement(self):
        expected = {3: [(0, 0), (0, 1), (0, 2), (1, 0)], 4: [(0, 0), (0, 1), (0, 2), (0, 3)],
                    5: [(0, 0), (0, 1), (0, 2), (0, 3)]}
        for lanes, places in expected.items():
            found = [(slot, lane) for slot in range(arithmetic.slot_count(lanes)) for lane in range(lanes)
                     if arithmetic.hypothesis_at(slot, lane, lanes) is not None
                     and arithmetic.track(arithmetic.hypothesis_at(slot, lane, lanes)) == SINGLE]
            self.assertEqual(found, places)

    def test_lane_counts_outside_range(self):
        for lanes in (2, 6):
            with self.assertRaises(ValueError):
                arithmetic.slot_count(lanes)

    def test_word_addresses(self):
        for lanes, last in ((3, 239), (4, 179), (5, 149)):
            slots = arithmetic.slot_count(lanes)
            self.assertEqual(arithmetic.word_address(9, 2, slots - 1, lanes), last)
            words = {arithmetic.word_address(b, c, s, lanes) for b in range(10) for c in range(3) for s in range(slots)}
            self.assertEqual(words, set(range(last + 1)))
        self.assertEqual(arithmetic.word_address(2, 1, 3, 4), 45)

    def test_memory_image_addressing(self):
        library = templates.library()
        for lanes in LANE_COUNTS:
            image = templates.memory_image(library, lanes, groups=[(4, 2)])
            for slot in range(arithmetic.slot_count(lanes)):
                word = (4 * 3 + 2) * arithmetic.slot_count(lanes) + slot
                for lane in range(lanes):
                    hypothesis = slot * lanes + lane
                    if hypothesis < arithmetic.HYPOTHESES:
                        self.assertEqual(unpack_template(image[(lane, word)]), library[(4, 2, hypothesis)])
                    else:
                        self.assertNotIn((lane, word), image)

    def test_same_decision_at_every_lane_count(self):
        library = templates.library()
        generator = random.Random(5)
        for _ in range(40):
            energies = tuple(generator.randrange(0, 4096) >> generator.randrange(0, 12) for _ in range(25))
            cluster = Cluster(energies, generator.randrange(4096), generator.randrange(256))
            words = set()
            for lanes in LANE_COUNTS:
                image = templates.memory_image(library, lanes)
                words.add(arithmetic.decide(cluster, lambda lane, word: unpack_template(image[(lane, word)]),
                                            Config(), lanes).word)
            self.assertEqual(len(words), 1)


class MaskTest(unittest.TestCase):
    def test_masked_lane_slot_never_read(self):
        residuals = residuals_with(500, {}) + [0]
        _, pair = select(residuals, 5)
        self.assertEqual(pair.hypothesis, arithmetic.SINGLES)

    def test_poison_at_masked_lane_slot(self):
        library = templates.library()
        image = templates.memory_image(library, 5)
        lookups = []
        for poisoned in (False, True):
            contents = dict(image)
            if poisoned:
                for group in range(30):
                    contents[(4, group * 5 + 4)] = pack_template(POISON)
            lookups.append(lambda lane, word, contents=contents: unpack_template(contents[(lane, word)]))
        energies = tuple(900 if crystal == 12 else 40 for crystal in range(25))
        window = arithmetic.normalize(energies, Config())
        self.assertEqual(arithmetic.residual(window, POISON, 0), 0)
        clean, poisoned = (arithmetic.decide(Cluster(energies), lookup, Config(), 5) for lookup in lookups)
        self.assertEqual(clean.word, poisoned.word)
        self.assertGreater(clean.pair.residual, 0)


class TieRuleTest(unittest.TestCase):
    def test_lower_hypothesis_wins_within_a_slot(self):
        for lanes in LANE_COUNTS:
            single, pair = select(residuals_with(900, {9: 100, 10: 100, 1: 50, 2: 50}), lanes)
            self.assertEqual(pair.hypothesis, 9)
            self.assertEqual(single.hypothesis, 1)

    def test_lower_hypothesis_wins_across_slots(self):
        for lanes in LANE_COUNTS:
            single, pair = select(residuals_with(900, {4: 100, 23: 100, 0: 7, 3: 7}), lanes)
            self.assertEqual((single.hypothesis, pair.hypothesis), (0, 4))

    def test_later_slot_replaces_only_when_strictly_less(self):
        for lanes in LANE_COUNTS:
            self.assertEqual(select(residuals_with(900, {4: 100, 23: 99}), lanes)[1].hypothesis, 23)
            self.assertEqual(select(residuals_with(900, {4: 100, 23: 100}), lanes)[1].hypothesis, 4)

    def test_eco_a_wider_separation_wins(self):
        for lanes in LANE_COUNTS:
            ties = {4: 100, 20: 100, 13: 100}
            self.assertEqual(select(residuals_with(900, ties), lanes, BASE)[1].hypothesis, 4)
            self.assertEqual(select(residuals_with(900, ties), lanes, ECO_A)[1].hypothesis, 20)

    def test_eco_a_lower_axis_at_equal_separation(self):
        for lanes in LANE_COUNTS:
            self.assertEqual(select(residuals_with(900, {11: 100, 9: 100}), lanes, ECO_A)[1].hypothesis, 9)
            self.assertEqual(select(residuals_with(900, {19: 100, 16: 100, 18: 100}), lanes, ECO_A)[1].hypothesis,
                             16)

    def test_eco_a_in_the_lane_stage(self):
        # At 3 lanes, slot 2 holds t2, t3 (separation 0) and t4 (separation 1).
        residuals = residuals_with(900, {6: 100, 8: 100})
        self.assertEqual(select(residuals, 3, BASE)[1].hypothesis, 6)
        self.assertEqual(select(residuals, 3, ECO_A)[1].hypothesis, 8)

    def test_eco_a_leaves_single_showers(self):
        for lanes in LANE_COUNTS:
            self.assertEqual(select(residuals_with(900, {3: 10, 1: 10}), lanes, ECO_A)[0].hypothesis, 1)

    def test_tracks_stay_apart(self):
        for lanes in LANE_COUNTS:
            residuals = [0] * 4 + [10 + h for h in range(20)]
            single, pair = select(residuals, lanes)
            self.assertEqual((single.hypothesis, pair.hypothesis), (0, 4))
            residuals = [50] * 4 + [0] * 20
            single, pair = select(residuals, lanes)
            self.assertEqual((single.residual, pair.hypothesis), (50, 4))

    def test_rules_match_a_total_order(self):
        generator = random.Random(3)
        for _ in range(2000):
            residuals = [generator.randrange(4) for _ in range(arithmetic.HYPOTHESES)]
            for lanes in LANE_COUNTS:
                for tie_rule in (BASE, ECO_A):
                    single, pair = select(residuals, lanes, tie_rule)
                    self.assertEqual(single.hypothesis, best_by_order(residuals, SINGLE, tie_rule))
                    self.assertEqual(pair.hypothesis, best_by_order(residuals, PAIR, tie_rule))

    def test_unknown_rule(self):
        with self.assertRaises(ValueError):
            select([0] * 24, 4, "eco_z")


if __name__ == "__main__":
    unittest.main()
