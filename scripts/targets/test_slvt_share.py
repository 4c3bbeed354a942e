import pathlib
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
FIXTURES = HERE.parents[1] / "tests/fixtures/targets"


def run(path):
    return subprocess.run([sys.executable, str(HERE / "slvt_share.py"), str(path)], capture_output=True, text=True,
                          timeout=300)


class SlvtShare(unittest.TestCase):
    def test_high_share_fails(self):
        result = run(FIXTURES / "slvt_high.def")
        self.assertEqual(result.returncode, 1)
        self.assertIn("4 standard cells: 1 LVT, 1 RVT, 2 SLVT", result.stdout)
        self.assertIn("not counted: 2 fill and decap, 1 taps", result.stdout)
        self.assertIn("SLVT share 50.0%", result.stdout)

    def test_low_share_passes(self):
        text = (FIXTURES / "slvt_high.def").read_text().replace("NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R")
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "slvt_low.def"
            path.write_text(text)
            result = run(path)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("SLVT share 25.0%", result.stdout)

    def test_missing_database_fails(self):
        result = run(FIXTURES / "absent.odb")
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing database", result.stdout)


if __name__ == "__main__":
    unittest.main()
