import contextlib
import filecmp
import io
import pathlib
import shutil
import tempfile
import unittest

from model import arithmetic, generate, vectors
from model.arithmetic import CENTER, CORNER, EDGE, SINGLES, Config

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
COMMITTED = REPOSITORY / "tests" / "cases"


def run_generator(directory, lanes):
    with contextlib.redirect_stdout(io.StringIO()) as output:
        generate.main(["--out", str(directory), "--lanes", str(lanes)])
    return output.getvalue()


class VectorFilesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.TemporaryDirectory()
        cls.root = pathlib.Path(cls.scratch.name)
        cls.summary = {}
        for lanes in (3, 4, 5):
            cls.summary[lanes] = run_generator(cls.root / f"lanes{lanes}", lanes)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def test_committed_vectors_match_the_generator(self):
        self.assertTrue(COMMITTED.is_dir(), f"{COMMITTED} is missing")
        fresh = self.root / "lanes3"
        names = ["README.rst"] + [f"{name}/{file}" for name in generate.SET_NAMES for file in vectors.FILES]
        for name in names:
            self.assertTrue((COMMITTED / name).is_file(), f"{name} is not committed")
            self.assertTrue(filecmp.cmp(COMMITTED / name, fresh / name, shallow=False), f"{name} differs")

    def test_generator_is_deterministic(self):
        again = self.root / "again"
        run_generator(again, 3)
        for name in generate.SET_NAMES:
            for file in vectors.FILES:
                self.assertTrue(filecmp.cmp(again / name / file, self.root / "lanes3" / name / file, shallow=False))

    def test_stored_decisions_match_the_model(self):
        for lanes in (3, 4, 5):
            for name in generate.SET_NAMES:
                self.assertEqual(vectors.check_set(self.root / f"lanes{lanes}" / name, lanes), [], (lanes, name))

    def test_check_fails_on_a_wrong_decision(self):
        copy = self.root / "broken"
        shutil.copytree(self.root / "lanes4" / "physics", copy)
        lines = (copy / "decisions.mem").read_text().splitlines()
        lines[3] = f"{int(lines[3], 16) ^ (1 << 31):08x}"
        (copy / "decisions.mem").write_text("\n".join(lines) + "\n")
        mismatches = vectors.check_set(copy, 4)
        self.assertEqual(len(mismatches), 1)
        self.assertIn("line 4", mismatches[0])

    def test_check_fails_on_a_bad_line(self):
        copy = self.root / "bad_line"
        shutil.copytree(self.root / "lanes4" / "regmap", copy)
        with (copy / "clusters.mem").open("a") as handle:
            handle.write("// comment\n")
        with self.assertRaises(vectors.FormatError):
            vectors.check_set(copy, 4)

    def test_check_fails_on_a_missing_template(self):
        copy = self.root / "missing"
        shutil.copytree(self.root / "lanes4" / "regmap", copy)
        lines = (copy / "templates.mem").read_text().splitlines()
        (copy / "templates.mem").write_text("\n".join(lines[1:]) + "\n")
        (copy / "sizes.mem").write_text(f"{len(lines) - 1:08x}\n00000006\n00000006\n")
        with self.assertRaises(vectors.FormatError):
            vectors.check_set(copy, 4)

    def test_decisions_do_not_depend_on_lanes(self):
        for name in ("workload", "physics", "edges", "regmap"):
            words = {(self.root / f"lanes{lanes}" / name / "decisions.mem").read_text() for lanes in (3, 4, 5)}
            self.assertEqual(len(words), 1, name)

    def test_masked_lane_slot_words_written(self):
        stored = vectors.read_set(self.root / "lanes5" / "workload")
        masked = [key for key in stored.memory if key[0] == 4 and key[1] % 5 == 4]
        self.assertTrue(masked)
        for key in masked:
            self.assertEqual(stored.memory[key], generate.pack_template(generate.POISON))

    def test_sizes(self):
        for name in generate.SET_NAMES:
            stored = vectors.read_set(self.root / "lanes4" / name)
            self.assertEqual(len(stored.clusters), len(stored.decisions))
        self.assertEqual(len(vectors.read_set(self.root / "lanes4" / "workload").clusters), 300)


class SetContentsTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.sets = {vector_set.name: vector_set for vector_set in generate.build_sets(4)}

    def results(self, name):
        vector_set = self.sets[name]
        image = generate.memory(vector_set, 4)
        return vector_set, generate.decisions(vector_set, image, 4, arithmetic.BASE)

    def test_workload_covers_bins_classes_and_geometries(self):
        vector_set, results = self.results("workload")
        self.assertEqual(vector_set.config, Config())
        self.assertEqual({result.window.energy_bin for result in results}, set(range(10)))
        self.assertEqual({result.window.position_class for result in results}, {CENTER, EDGE, CORNER})
        self.assertGreater(sum(result.flag for result in results), 0)
        self.assertLess(sum(result.flag for result in results), len(results))

    def test_physics_expectations(self):
        vector_set, results = self.results("physics")
        by_label = {}
        for label, result in zip(vector_set.labels, results):
            by_label.setdefault(label.split()[0], []).append(result)
        self.assertTrue(all(not result.flag for result in by_label["single"]))
        self.assertTrue(all(result.flag for result in by_label["pair"]))
        self.assertEqual({result.window.position_class for result in by_label["single"]}, {CENTER, EDGE, CORNER})
        norm, = by_label["norm"]
        self.assertEqual((norm.single.residual, norm.pair.residual, norm.flag), (1, 48, False))
        scaling, = by_label["scaling"]
        self.assertEqual(scaling.window.residual_shift, 0)
        self.assertLess(scaling.single.residual, 16)
        first, second = by_label["mirror"]
        self.assertEqual(first.residuals, second.residuals)
        self.assertEqual(first.word & 0x800007FF, second.word & 0x800007FF)

    def test_physics_pairs_cover_every_geometry(self):
        vector_set, _ = self.results("physics")
        seen = {tuple(label.split()[1:]) for label in vector_set.labels if label.startswith("pair")}
        expected = {(f"h{hypothesis}", side) for hypothesis in range(SINGLES, 24) for side in "+-"}
        self.assertEqual(seen, expected)

    def test_ties(self):
        vector_set, results = self.results("ties")
        labels = vector_set.labels
        ratio = vector_set.config.ratio
        margins = {label: 256 * result.single.residual - ratio * result.pair.residual
                   for label, result in zip(labels, results) if label.startswith("ratio")}
        self.assertEqual(margins["ratio tie"], 0)
        self.assertGreater(margins["ratio above"], 0)
        self.assertLess(margins["ratio below"], 0)
        flags = {label: result.flag for label, result in zip(labels, results) if label.startswith("ratio")}
        self.assertEqual(flags, {"ratio above": True, "ratio tie": False, "ratio below": False})

        natural = results[labels.index("natural")]
        self.assertEqual(len(set(natural.residuals[:SINGLES])), 1)
        cross = 0
        within = 0
        for label, result in zip(labels, results):
            if not label.startswith("tie pair"):
                continue
            tied = [h for h in range(SINGLES, 24) if result.residuals[h] == result.pair.residual]
            slots = {h // 4 for h in tied}
            if len(tied) > 1:
                within += len(slots) == 1
                cross += len(slots) > 1
        self.assertGreater(within, 0)
        self.assertGreater(cross, 0)

    def test_ties_separate_the_rules(self):
        vector_set = self.sets["ties"]
        image = generate.memory(vector_set, 4)
        base = generate.decisions(vector_set, image, 4, arithmetic.BASE)
        eco = generate.decisions(vector_set, image, 4, arithmetic.ECO_A)
        self.assertTrue(any(first.word != second.word for first, second in zip(base, eco)))

    def test_edges(self):
        vector_set, results = self.results("edges")
        by_label = dict(zip(vector_set.labels, results))
        config = vector_set.config
        for edge in config.bin_edges:
            self.assertEqual(by_label[f"E {edge}"].window.energy_sum, edge)
            self.assertEqual(by_label[f"E {edge - 1}"].window.energy_sum, edge - 1)
        for target in (131071, 131072, 262143, 262144, 524288, 1048576):
            window = by_label[f"S {target}"].window
            self.assertEqual(window.sum_squares, target)
            self.assertEqual(window.residual_shift, max(target.bit_length() - 17, 0))
        zero = by_label["all zero"]
        self.assertEqual((zero.flag, zero.pair.hypothesis, zero.window.sum_squares), (False, SINGLES, 0))
        full = by_label["all full scale"]
        self.assertEqual(full.window.sum_squares, 1625625)
        saturated = (1625625 - ((((65535 * 65535) >> 11) * generate.SATURATING.g) >> 15)) >> 4
        self.assertEqual(full.single.residual, saturated)
        self.assertEqual(full.pair.residual, 0)
        self.assertTrue(full.flag)
        checked = 0
        for cluster, label in zip(vector_set.clusters, vector_set.labels):
            if "boundary" not in label:
                continue
            fraction = config.frac_center if label.startswith("center") else config.frac_edge
            window = arithmetic.normalize(cluster.energies, config)
            difference = int(label.split()[-1])
            self.assertEqual(256 * cluster.energies[12] - fraction * window.energy_3x3, difference)
            if label.startswith("center"):
                self.assertEqual(window.position_class, CENTER if difference >= 0 else EDGE)
            else:
                self.assertEqual(window.position_class, EDGE if difference >= 0 else CORNER)
            checked += 1
        self.assertEqual(checked, 18)
        self.assertEqual(by_label["seed 4095 alone"].window.values[12], 255)
        self.assertEqual(by_label["seed 0 beside a photon"].window.shift, 0)
        self.assertEqual(by_label["neighbor above seed, saturated"].window.values[13], 255)

    def test_sides(self):
        vector_set, results = self.results("sides")
        counts = {}
        targets = set()
        for cluster, label, result in zip(vector_set.clusters, vector_set.labels, results):
            axis, target = (int(field) for field in label.split()[2:])
            self.assertEqual(generate.side_difference(result.window.values, axis), target)
            self.assertEqual(result.window.flips[axis], target > 0)
            self.assertLess(abs(target), max(generate.SIDES_MARGINS) + 1)
            flips = list(result.window.flips)
            flips[axis] = not flips[axis]
            self.assertNotEqual(vector_set.fit(cluster.energies, 4, flips=flips).word, result.word, label)
            counts[axis] = counts.get(axis, 0) + 1
            targets.add(target)
        self.assertEqual(counts, {axis: generate.SIDES_PER_AXIS for axis in range(4)})
        self.assertTrue({-2, -1, 0, 1} <= targets)
        self.assertEqual({(result.window.energy_bin, result.window.position_class) for result in results},
                         set(generate.SIDES_GROUPS))

    def test_overfit(self):
        vector_set, results = self.results("overfit")
        hypotheses = set()
        for cluster, label, result in zip(vector_set.clusters, vector_set.labels, results):
            hypothesis = int(label.split()[1][1:])
            window = result.window
            group = (window.energy_bin, window.position_class)
            template = vector_set.templates[(*group, hypothesis)]
            fitted = arithmetic.fitted_energy(window, template, arithmetic.axis_of(hypothesis))
            self.assertGreater(fitted, window.sum_squares, label)
            self.assertEqual(result.residuals[hypothesis], 0)
            best = result.single if hypothesis < SINGLES else result.pair
            self.assertEqual(best.hypothesis, hypothesis)
            self.assertTrue(generate.overfits(vector_set, cluster.energies, group, hypothesis, 4))
            hypotheses.add(hypothesis)
        for lanes in (3, 4, 5):
            self.assertEqual({hypothesis % lanes for hypothesis in hypotheses}, set(range(lanes)))

    def test_rounding(self):
        vector_set, results = self.results("rounding")
        ratio = vector_set.config.ratio
        seen = set()
        for cluster, label, result in zip(vector_set.clusters, vector_set.labels, results):
            target = int(label.split()[1][1:])
            below = label.endswith("below")
            window = result.window
            self.assertEqual(window.residual_shift, 0)
            margin = 256 * result.single.residual - ratio * result.pair.residual
            self.assertEqual(margin, 128 if below else 0, label)
            best = result.single if target < SINGLES else result.pair
            self.assertEqual(best.hypothesis, target)
            template = vector_set.templates[(window.energy_bin, window.position_class, target)]
            correlation = arithmetic.correlation(window.values, template.weights)
            fraction = (((correlation * correlation) >> 11) * template.g) % (1 << 15)
            if (target < SINGLES) != below:
                self.assertEqual(fraction, 0, label)
            else:
                self.assertGreaterEqual(fraction, (1 << 15) - generate.ROUNDING_SLACK, label)
            seen.add((target % 4, below))
        self.assertEqual(seen, {(lane, below) for lane in range(4) for below in (False, True)})


if __name__ == "__main__":
    unittest.main()
