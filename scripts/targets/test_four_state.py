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

    def test_compile_error_fails(self):
        SCRATCH.mkdir(parents=True, exist_ok=True)
        copy = SCRATCH / "reset_sync.sv"
        copy.write_text("module reset_sync (\nendmodule\n")
        result = run("--work", str(SCRATCH / "broken"), "--override", str(copy))
        self.assertEqual(result.returncode, 1)
        self.assertIn("iverilog failed", result.stdout)


if __name__ == "__main__":
    unittest.main()
