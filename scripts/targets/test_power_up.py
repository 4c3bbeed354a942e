import os
import pathlib
import subprocess
import sys
import unittest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCRATCH = pathlib.Path(os.environ.get("POWER_UP_SCRATCH", ROOT / "build/targets/tests/power_up"))

# The two faults that the power-up runs were written for, put back into a copy of the register port.
UNGATED_REQUEST = ("  assign request_level = request_q & port_ready;\n", "  assign request_level = request_q;\n")
ACKNOWLEDGE_RESET = ("    if (~request_sync) begin\n      acknowledge_q <= 1'b0;\n",
                     "    if (~request_sync | core_reset) begin\n      acknowledge_q <= 1'b0;\n")


def broken(name, change):
    text = (ROOT / "rtl/reg_port.sv").read_text()
    old, new = change
    if text.count(old) != 1:
        raise AssertionError(f"the text to break is not found exactly once: {old!r}")
    path = SCRATCH / name / "reg_port.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(old, new))
    return path


def run(name, *arguments):
    return subprocess.run([sys.executable, str(HERE / "power_up.py"), "--work", str(SCRATCH / name / "work"),
                           *arguments], capture_output=True, text=True, timeout=1800)


class Faults(unittest.TestCase):
    def test_request_before_the_reg_reset_is_caught(self):
        # With the request level ungated, seed 44 of this build powers up with a write pending and lets the core run
        # it after a core-first release.
        copy = broken("ungated", UNGATED_REQUEST)
        result = run("ungated", "--override", str(copy), "--seeds", "50")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"test=reset_reg: \d+ of 51 starts pass")
        self.assertIn("power-up with the core pin released first", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"))

    def test_acknowledge_cleared_by_a_core_reset_is_caught(self):
        copy = broken("acknowledge", ACKNOWLEDGE_RESET)
        result = run("acknowledge", "--override", str(copy), "--seeds", "1")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("test=reset_core: 0 of 2 starts pass", result.stdout)
        self.assertIn("reg_port.sv", result.stdout)

    def test_unknown_override(self):
        result = run("unknown", "--override", str(SCRATCH / "nothing.sv"), "--seeds", "1")
        self.assertEqual(result.returncode, 1)
        self.assertIn("override names no RTL file", result.stdout)


if __name__ == "__main__":
    unittest.main()
