import json
import pathlib
import subprocess
import sys
import unittest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCRATCH = ROOT / "build/targets/tests/four_state"
VALID_RESET = "      dec_valid_q <= 1'b0;\n"


def run(*arguments):
    return subprocess.run([sys.executable, str(HERE / "four_state.py"), *arguments], capture_output=True, text=True,
                          timeout=900)


class FourState(unittest.TestCase):
    def test_lost_reset_is_caught(self):
        SCRATCH.mkdir(parents=True, exist_ok=True)
        source = (ROOT / "rtl/decision.sv").read_text()
        self.assertIn(VALID_RESET, source)
        copy = SCRATCH / "decision.sv"
        copy.write_text(source.replace(VALID_RESET, "`ifndef DROP_VALID_RESET\n" + VALID_RESET + "`endif\n", 1))

        kept = run("--work", str(SCRATCH / "kept"), "--override", str(copy))
        self.assertIn("FOUR_STATE_RESULT", kept.stdout)
        self.assertNotIn("FOUR_STATE_SIGNAL dec_valid", kept.stdout)

        dropped = run("--work", str(SCRATCH / "dropped"), "--override", str(copy), "--define", "DROP_VALID_RESET")
        self.assertEqual(dropped.returncode, 1)
        self.assertIn("FOUR_STATE_SIGNAL dec_valid", dropped.stdout)
        self.assertTrue(dropped.stdout.rstrip().endswith("FAIL"))

    def test_design_description_and_defines(self):
        SCRATCH.mkdir(parents=True, exist_ok=True)
        source = (ROOT / "rtl/decision.sv").read_text()
        copy = SCRATCH / "decision.sv"
        copy.write_text(source.replace(VALID_RESET, "`ifndef DROP_VALID_RESET\n" + VALID_RESET + "`endif\n", 1))
        design = json.loads((ROOT / "design.json").read_text())
        design["files"] = [str(copy.relative_to(ROOT)) if name == "rtl/decision.sv" else name
                           for name in design["files"]]
        design["defines"] = {"DROP_VALID_RESET": 1}
        description = SCRATCH / "design.json"
        description.write_text(json.dumps(design))

        dropped = run("--work", str(SCRATCH / "described"), "--design", str(description.relative_to(ROOT)))
        self.assertEqual(dropped.returncode, 1)
        self.assertIn("FOUR_STATE_SIGNAL dec_valid", dropped.stdout)

        missing = run("--work", str(SCRATCH / "missing"), "--design", str(SCRATCH.relative_to(ROOT) / "none.json"))
        self.assertEqual(missing.returncode, 1)
        self.assertIn("cannot read build/targets/tests/four_state/none.json", missing.stdout)

    def test_compile_error_fails(self):
        SCRATCH.mkdir(parents=True, exist_ok=True)
        copy = SCRATCH / "reset_sync.sv"
        copy.write_text("module reset_sync (\nendmodule\n")
        result = run("--work", str(SCRATCH / "broken"), "--override", str(copy))
        self.assertEqual(result.returncode, 1)
        self.assertIn("iverilog failed", result.stdout)


if __name__ == "__main__":
    unittest.main()
