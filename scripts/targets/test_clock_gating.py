import json
import os
import pathlib
import subprocess
import sys
import unittest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCRATCH = pathlib.Path(os.environ.get("CLOCK_GATING_SCRATCH", ROOT / "build/targets/tests/clock_gating"))

sys.path.insert(0, str(HERE))
from clock_gating import judge, lane_problems  # noqa: E402

PASSING_IDLE = """FIGURE idle_start_ns 8227.4
FIGURE idle_end_ns 11056.4
BENCH PASS
GATING checked 4631 idle cycles, longest stretch 3020 cycles from 8217.1 to 11056.4 ns
GATING PASS
"""

# Each mutant is switched on by a plusarg of its own, so that one build serves every case.
TOP_EDITS = [
    ("  localparam int SLOTS = (24 + LANES - 1) / LANES;\n",
     "  localparam int SLOTS = (24 + LANES - 1) / LANES;\n"
     "  logic mutant_norm_open;\n  logic mutant_fifo_test;\n  logic mutant_lane_shut;\n"
     "  initial begin\n"
     "    mutant_norm_open = $test$plusargs(\"mutant_norm_open\");\n"
     "    mutant_fifo_test = $test$plusargs(\"mutant_fifo_test\");\n"
     "    mutant_lane_shut = $test$plusargs(\"mutant_lane_shut\");\n"
     "  end\n"),
    ("    .enable      (norm_active | core_reset),\n",
     "    .enable      (norm_active | core_reset | mutant_norm_open),\n"),
    ("    .enable      (fifo_active | core_reset),\n    .test_enable (scan_en),\n",
     "    .enable      (fifo_active | core_reset),\n    .test_enable (scan_en ^ mutant_fifo_test),\n"),
    ("      .enable      (lane_active[l] | core_reset),\n",
     "      .enable      ((lane_active[l] & ~(mutant_lane_shut && l == 2)) | core_reset),\n"),
]
LANE_EDITS = [
    ("  localparam int STAGES = 10;",
     "  logic mutant_macro_on;\n  initial mutant_macro_on = $test$plusargs(\"mutant_macro_on\");\n"
     "  localparam int STAGES = 10;"),
    ("      .chip_enable  (chip_enable_q),\n",
     "      .chip_enable  (chip_enable_q | (mutant_macro_on && LANE == 1)),\n"),
]


def edit(name, edits):
    text = (ROOT / "rtl" / name).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise AssertionError(f"{name}: the text to mutate is not found exactly once: {old!r}")
        text = text.replace(old, new)
    path = SCRATCH / "rtl" / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def run(*arguments):
    return subprocess.run([sys.executable, str(HERE / "clock_gating.py"), "--work", str(SCRATCH / "work"),
                           *arguments], capture_output=True, text=True, timeout=1800)


class Verdict(unittest.TestCase):
    def test_passing_idle_log(self):
        self.assertEqual(judge("test=idle", PASSING_IDLE), [])

    def test_monitor_missing(self):
        log = PASSING_IDLE.replace("GATING PASS\n", "")
        self.assertIn("no monitor verdict", judge("test=idle", log))

    def test_idle_window_outside_stretch(self):
        log = PASSING_IDLE.replace("to 11056.4 ns", "to 11000.0 ns")
        self.assertTrue(any("not inside" in problem for problem in judge("test=idle", log)))

    def test_idle_window_missing(self):
        log = PASSING_IDLE.replace("FIGURE idle_end_ns 11056.4\n", "")
        self.assertIn("no idle window or no checked stretch printed", judge("test=idle", log))

    def test_bench_failure(self):
        log = PASSING_IDLE.replace("BENCH PASS", "BENCH FAIL: 1 errors in test idle")
        self.assertIn("the testbench did not pass", judge("test=idle", log))

    def test_idle_run_with_vector_folder(self):
        log = PASSING_IDLE.replace("to 11056.4 ns", "to 11000.0 ns")
        problems = judge("test=idle,cases=tests/cases/lanes4/", log)
        self.assertTrue(any("not inside" in problem for problem in problems))


class Lanes(unittest.TestCase):
    def test_same_count_passes(self):
        self.assertEqual(lane_problems("GATING lanes 3\nGATING watches 3 lanes\n" + PASSING_IDLE), [])

    def test_unwatched_lane_fails(self):
        problems = lane_problems("GATING lanes 4\nGATING watches 3 lanes\n" + PASSING_IDLE)
        self.assertEqual(len(problems), 1)
        self.assertIn("4 lanes and the monitor watches 3", problems[0])

    def test_missing_count_fails(self):
        self.assertEqual(lane_problems("GATING lanes 3\n" + PASSING_IDLE),
                         ["no lane count printed by the block or the monitor"])


class Mutants(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.overrides = ["--override", str(edit("pi0_rejector.sv", TOP_EDITS)),
                         "--override", str(edit("hyp_lane.sv", LANE_EDITS))]

    def mutant(self, plusarg, run):
        arguments = [*self.overrides, "--run", run]
        if plusarg:
            arguments += ["--plusarg", f"+{plusarg}"]
        return run_checked(arguments)

    def test_copy_passes(self):
        result = self.mutant(None, "test=idle")
        self.assertEqual(result.returncode, 0, result.stdout)
        result = self.mutant(None, "test=workload")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_gate_held_open(self):
        result = self.mutant("mutant_norm_open", "test=idle")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("u_gate_norm enable high on the idle block", result.stdout)
        self.assertIn("BENCH PASS", (SCRATCH / "work/run.test=idle.log").read_text())

    def test_test_enable_inverted(self):
        result = self.mutant("mutant_fifo_test", "test=idle")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("u_gate_fifo clock ran on the idle block", result.stdout)
        self.assertNotIn("u_gate_fifo enable high", result.stdout)

    def test_macro_enabled(self):
        result = self.mutant("mutant_macro_on", "test=idle")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("g_lane[1].u_lane.g_part[0] chip enable high on the idle block", result.stdout)
        self.assertNotIn("u_gate_lane", result.stdout)

    def test_gate_never_opens(self):
        result = self.mutant("mutant_lane_shut", "test=workload")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("g_lane[2].u_gate_lane never opened in the workload", result.stdout)


class Design(unittest.TestCase):
    """Descriptions other than design.json, named from the checkout's root."""

    def describe(self, name, change):
        design = json.loads((ROOT / "design.json").read_text())
        change(design)
        path = SCRATCH / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(json.dumps(design))
        return os.path.relpath(path, ROOT)

    def test_plusargs_of_the_description(self):
        copies = {"pi0_rejector.sv": edit("pi0_rejector.sv", TOP_EDITS), "hyp_lane.sv": edit("hyp_lane.sv", LANE_EDITS)}

        def change(design):
            design["files"] = [os.path.relpath(copies[pathlib.Path(name).name], ROOT)
                               if pathlib.Path(name).name in copies else name for name in design["files"]]
            design["bench"]["plusargs"] = ["+test=idle +cases=tests/cases/ +mutant_norm_open", "+test=workload"]

        description = self.describe("plusargs/design.json", change)
        result = run_checked(["--design", description, "--work", str(SCRATCH / "plusargs/work"), "--run", "test=idle"])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("clock_gating: test=idle,cases=tests/cases/,mutant_norm_open: ", result.stdout)
        self.assertIn("u_gate_norm enable high on the idle block", result.stdout)
        self.assertIn("0 of 1 runs", result.stdout)
        log = SCRATCH / "plusargs/work/run.test=idle,cases=tests_cases_,mutant_norm_open.log"
        self.assertIn("BENCH PASS", log.read_text())

    def test_defines_of_the_description(self):
        def change(design):
            design["defines"] = {"PI0_LANES": 4}
            design["bench"]["plusargs"] = ["+test=idle"]

        description = self.describe("defines/design.json", change)
        run_checked(["--design", description, "--work", str(SCRATCH / "defines/work")])
        log = (SCRATCH / "defines/work/run.test=idle.log").read_text()
        self.assertIn("GATING lanes 4", log)
        self.assertIn("GATING watches 4 lanes", log)

    def test_unknown_run_fails(self):
        result = run("--run", "test=none")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no run named test=none in design.json", result.stdout)


class Build(unittest.TestCase):
    def test_compile_error_fails(self):
        copy = SCRATCH / "broken" / "reset_sync.sv"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text("module reset_sync (\nendmodule\n")
        result = subprocess.run([sys.executable, str(HERE / "clock_gating.py"), "--work", str(SCRATCH / "broken/work"),
                                 "--override", str(copy)], capture_output=True, text=True, timeout=1800)
        self.assertEqual(result.returncode, 1)
        self.assertIn("verilator failed", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"))


def run_checked(arguments):
    result = run(*arguments)
    if "verilator failed" in result.stdout or "did not finish" in result.stdout:
        raise AssertionError(result.stdout)
    return result


if __name__ == "__main__":
    unittest.main()
