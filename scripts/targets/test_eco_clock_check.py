import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
NETS = "box 10.000 20.000 50.000 90.000\nclock clknet_leaf_1_clk_core\nclock clk_core\nspecial VDD\n"
START = """violation type: Metal Spacing
	srcs: net:_000101_ net:_000102_
	bbox = (12.0000, 30.0000) - (12.0180, 30.0360) on Layer M2
violation type: Lef58EolKeepOut
	srcs: net:_000103_
	bbox = (10.0000, 40.0000) - (10.0180, 40.0360) on Layer M3
"""
CLOCK_MARKER = """violation type: Corner_Spacing
	srcs: net:_000201_ net:clknet_leaf_1_clk_core
	bbox = (30.0000, 60.0000) - (30.0150, 60.0150) on Layer M3
"""
EDGE_MARKER = """violation type: Metal Spacing
	srcs: net:_000202_
	bbox = (49.9800, 70.0000) - (50.0000, 70.0180) on Layer M2
"""


class EcoClockCheck(unittest.TestCase):
    def run_check(self, start, result, result_nets=NETS, extra=()):
        folder = pathlib.Path(self.folder.name)
        (folder / "start.rpt").write_text(start)
        (folder / "start.rpt.nets").write_text(NETS)
        (folder / "result.rpt").write_text(result)
        (folder / "result.rpt.nets").write_text(result_nets)
        return subprocess.run([sys.executable, str(ROOT / "scripts/eco_clock_check.py"), str(folder / "start.rpt"),
                               str(folder / "result.rpt"), *extra], capture_output=True, text=True, timeout=60)

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def test_same_markers_pass(self):
        done = self.run_check(START, START)
        self.assertEqual(done.returncode, 0, done.stdout)
        self.assertIn("0 new off the tiles' edges", done.stdout)

    def test_marker_at_clock_net_fails(self):
        done = self.run_check(START, START + CLOCK_MARKER)
        self.assertEqual(done.returncode, 1, done.stdout)
        self.assertIn("1 of them at a clock net", done.stdout)
        self.assertIn("Corner_Spacing", done.stdout)

    def test_repair_lists_the_nets(self):
        repair = pathlib.Path(self.folder.name) / "repair.txt"
        rail = CLOCK_MARKER.replace("net:_000201_", "net:VDD")
        done = self.run_check(START, START + CLOCK_MARKER + rail, extra=["--repair", str(repair)])
        self.assertEqual(done.returncode, 1, done.stdout)
        self.assertEqual(repair.read_text(), "signal _000201_\nclock clknet_leaf_1_clk_core\n"
                         "keepout M3 30.0000 60.0000 30.0150 60.0150\n")

    def test_new_signal_marker_is_listed_not_judged(self):
        signal = CLOCK_MARKER.replace("net:clknet_leaf_1_clk_core", "net:_000202_")
        done = self.run_check(START, START + signal)
        self.assertEqual(done.returncode, 0, done.stdout)
        self.assertIn("1 new off the tiles' edges, 0 of them at a clock net", done.stdout)
        self.assertIn("not judged", done.stdout)

    def test_marker_on_tile_edge_is_left_out(self):
        nets = NETS + "tile 10.000 20.000 30.000 90.000\ntile 30.000 20.000 50.000 90.000\n"
        self.run_check(START, START + CLOCK_MARKER, result_nets=nets)
        (pathlib.Path(self.folder.name) / "start.rpt.nets").write_text(nets)
        done = subprocess.run([sys.executable, str(ROOT / "scripts/eco_clock_check.py"),
                               str(pathlib.Path(self.folder.name) / "start.rpt"),
                               str(pathlib.Path(self.folder.name) / "result.rpt")],
                              capture_output=True, text=True, timeout=60)
        self.assertEqual(done.returncode, 0, done.stdout)

    def test_marker_on_box_edge_is_left_out(self):
        done = self.run_check(START, START + EDGE_MARKER)
        self.assertEqual(done.returncode, 0, done.stdout)

    def test_unread_marker_fails(self):
        done = self.run_check(START, START + "violation type: Short\n\tsrcs: net:a\n")
        self.assertEqual(done.returncode, 1, done.stdout)
        self.assertIn("not read", done.stdout)

    def test_other_box_fails(self):
        done = self.run_check(START, START, NETS.replace("90.000", "95.000"))
        self.assertEqual(done.returncode, 1, done.stdout)


if __name__ == "__main__":
    unittest.main()
