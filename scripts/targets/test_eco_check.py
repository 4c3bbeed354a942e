import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
START = ROOT / "tests/fixtures/eco/start.def"


def run(start, final):
    return subprocess.run([sys.executable, str(ROOT / "scripts/eco_check.py"), str(start), str(final)],
                          capture_output=True, text=True, timeout=300)


def with_cells(text, count, prefix):
    """The same design with extra inverters placed along the first row."""
    lines = [f"- {prefix}_{index} INVx1_ASAP7_75t_L + PLACED ( {1080 + 216 * index} 5400 ) N ;"
             for index in range(count)]
    text = text.replace("COMPONENTS 9 ;", f"COMPONENTS {9 + count} ;")
    return text.replace("END COMPONENTS", "\n".join(lines + ["END COMPONENTS"]))


class EcoCheck(unittest.TestCase):
    def final(self, text):
        path = pathlib.Path(self.folder.name) / "final.def"
        path.write_text(text)
        return run(START, path)

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.text = START.read_text()

    def tearDown(self):
        self.folder.cleanup()

    def test_small_patch_passes(self):
        text = with_cells(self.text, 2, "eco_cell")
        text = text.replace("logic_1 INVx1_ASAP7_75t_L + PLACED ( 15120 1080 )",
                            "logic_1 INVx2_ASAP7_75t_L + PLACED ( 15336 1080 )")
        text = text.replace("fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 17280 1080 )",
                            "fill_9 FILLERxp5_ASAP7_75t_L + PLACED ( 19440 1080 )")
        result = self.final(text)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("2 added, 0 removed, 1 moved, 1 resized", result.stdout)
        self.assertIn("1 macros, 4 pins, 4 grid shapes, 2 clock tree cells compared", result.stdout)

    def test_rerouted_signal_net_is_counted(self):
        result = self.final(self.text)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("0 nets with other wires than at the start, 0 of them with other pins; 0 new nets routed",
                      result.stdout)
        result = self.final(self.text.replace("( 8064 1080 ) ( * 3240 )", "( 8280 1080 ) ( * 3240 )"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("1 nets with other wires than at the start, 0 of them with other pins", result.stdout)
        self.assertIn("signal net link has another wire and the same pins", result.stdout)

    def test_moved_clock_wire_fails(self):
        result = self.final(self.text.replace("( 6048 1215 ) ( 9072 * )", "( 6048 1215 ) ( 9288 * )"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("clock net clk_gated keeps 0 of its 1 shapes and has 1 others", result.stdout)

    def test_branch_to_new_sink_passes(self):
        text = self.branch(self.text, "( 6048 1215 ) ( 9072 * ) NEW M2 ( 9072 1215 ) ( 12096 * )")
        result = self.final(text)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("clock net clk_gated keeps its 1 shapes and gains 1 to eco_flop/CLK", result.stdout)
        self.assertIn("1 clock nets compared shape by shape, 1 with a branch to new sinks", result.stdout)

    def test_branch_that_moves_the_tree_fails(self):
        text = self.branch(self.text, "( 6048 1215 ) ( 9288 * ) NEW M2 ( 9288 1215 ) ( 12096 * )")
        result = self.final(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("clock net clk_gated keeps 0 of its 1 shapes and has 2 others", result.stdout)

    @staticmethod
    def branch(text, route):
        """A new flop on the gated clock net, with the given route."""
        text = text.replace("COMPONENTS 9 ;", "COMPONENTS 10 ;")
        text = text.replace("END COMPONENTS",
                            "- eco_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;\nEND COMPONENTS")
        text = text.replace("( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK", "( flop_0 CLK ) ( flop_1 CLK ) ( eco_flop CLK ) + USE CLOCK")
        return text.replace("( 6048 1215 ) ( 9072 * )", route)

    def test_moved_macro_fails(self):
        result = self.final(self.text.replace("u_ram fakeram_256x64 + FIXED ( 21600 10800 )",
                                              "u_ram fakeram_256x64 + FIXED ( 21600 12960 )"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("macro u_ram changed", result.stdout)

    def test_changed_grid_shape_fails(self):
        result = self.final(self.text.replace("( 20160 0 ) ( 20160 54000 )", "( 20160 0 ) ( 20160 50000 )"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("grid shape ('VSS', 'M5'", result.stdout)

    def test_moved_pin_fails(self):
        result = self.final(self.text.replace("+ PLACED ( 0 6480 ) E", "+ PLACED ( 0 8640 ) E"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("pin d changed", result.stdout)

    def test_clock_tree_cell_fails(self):
        result = self.final(self.text.replace("clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 5400 1080 )",
                                              "clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 5616 1080 )"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("clock tree cell clock_buffer changed", result.stdout)

    def test_too_many_cells_fail(self):
        result = self.final(with_cells(self.text, 301, "eco_cell"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("301 added", result.stdout)
        self.assertIn("301 cells added or moved, limit 300", result.stdout)

    def test_limit_itself_passes(self):
        result = self.final(with_cells(self.text, 300, "eco_cell"))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_missing_database_fails(self):
        result = run(START, pathlib.Path(self.folder.name) / "absent.odb")
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing database", result.stdout)


if __name__ == "__main__":
    unittest.main()
