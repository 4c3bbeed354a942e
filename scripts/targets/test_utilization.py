import pathlib
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
FIXTURES = HERE.parents[1] / "tests/fixtures/targets"
LOW = FIXTURES / "utilization_low.def"


def run(database, synthesized):
    return subprocess.run([sys.executable, str(HERE / "utilization.py"), str(database), "--synth", str(synthesized)],
                          capture_output=True, text=True, timeout=300)


class Utilization(unittest.TestCase):
    def test_low_utilization_fails(self):
        result = run(LOW, LOW)
        self.assertEqual(result.returncode, 1)
        self.assertIn("= 16.00%", result.stdout)

    def test_target_utilization_passes(self):
        added = "".join(f"- inverter_{index} INVx2_ASAP7_75t_R + UNPLACED ;\n" for index in range(2, 5))
        added += "- inverter_5 INVx1_ASAP7_75t_R + UNPLACED ;\n"
        text = LOW.read_text().replace("COMPONENTS 2 ;", "COMPONENTS 6 ;").replace("END COMPONENTS",
                                                                                  added + "END COMPONENTS")
        with tempfile.TemporaryDirectory() as folder:
            synthesized = pathlib.Path(folder) / "synthesized.def"
            synthesized.write_text(text)
            result = run(LOW, synthesized)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("= 46.00%", result.stdout)

    def test_missing_synthesis_database_fails(self):
        result = run(LOW, FIXTURES / "absent.odb")
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing database", result.stdout)


if __name__ == "__main__":
    unittest.main()
