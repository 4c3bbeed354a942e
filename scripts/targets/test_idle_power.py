import json
import pathlib
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
FIXTURES = HERE.parents[1] / "tests/fixtures/targets"
FULL = FIXTURES / "power_full.rpt"
IDLE_HIGH = FIXTURES / "power_idle_high.rpt"


def run(idle, full_load):
    return subprocess.run([sys.executable, str(HERE / "idle_power.py"), str(idle), str(full_load)],
                          capture_output=True, text=True, timeout=60)


class IdlePower(unittest.TestCase):
    def write(self, name, text):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = pathlib.Path(folder.name) / name
        path.write_text(text)
        return path

    def test_high_idle_power_fails(self):
        result = run(IDLE_HIGH, FULL)
        self.assertEqual(result.returncode, 1)
        self.assertIn("idle 9.5 mW, full load 52.6 mW", result.stdout)
        self.assertIn("18.1%, limit at most 15%: FAIL", result.stdout)

    def test_signoff_figures_pass(self):
        idle = self.write("idle.json", json.dumps({"figures": {"power_mw": 17.0, "macro_power_mw": 9.4,
                                                               "pad_power_mw": 0.0}}))
        full_load = self.write("full.json", json.dumps({"figures": {"power_mw": 62.0, "macro_power_mw": 9.4,
                                                                    "pad_power_mw": 0.0}}))
        result = run(idle, full_load)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("idle 7.6 mW, full load 52.6 mW", result.stdout)
        self.assertIn("14.4%", result.stdout)

    def test_missing_group_fails(self):
        text = "".join(line for line in FULL.read_text().splitlines(keepends=True) if not line.startswith("Pad"))
        result = run(self.write("idle.rpt", text), FULL)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no row for Pad", result.stdout)

    def test_unparsed_row_fails(self):
        text = FULL.read_text().replace("Clock                  1.00e-03", "Clock                  n/a")
        result = run(self.write("idle.rpt", text), FULL)
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line", result.stdout)

    def test_figures_missing_fails(self):
        result = run(self.write("idle.json", json.dumps({"figures": {"power_mw": 17.0}})), FULL)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no power figures", result.stdout)


if __name__ == "__main__":
    unittest.main()
