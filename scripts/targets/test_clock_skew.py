import os
import pathlib
import subprocess
import unittest

HERE = pathlib.Path(__file__).resolve().parent
FIXTURES = HERE.parents[1] / "tests/fixtures/targets"


def run(database, **settings):
    environment = dict(os.environ, SKEW_DB=str(database), SKEW_SDC=str(FIXTURES / "clock_tree.sdc"), **settings)
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "clock_skew.tcl")],
                          capture_output=True, text=True, timeout=600, env=environment)


class ClockSkew(unittest.TestCase):
    def test_database_without_tree_fails_plainly(self):
        result = run(FIXTURES / "clock_no_tree.def")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no clock tree", result.stdout)

    def test_tree_is_measured(self):
        result = run(FIXTURES / "clock_tree.def")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("2 register and macro clock pins of clk_core at slow, 2 gates, 1 tree buffers", result.stdout)
        self.assertRegex(result.stdout, r"clock_skew: skew \d+\.\d ps, limit 80 ps: PASS")

    def test_missing_database_fails(self):
        result = run(FIXTURES / "absent.odb")
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing database", result.stdout)


if __name__ == "__main__":
    unittest.main()
