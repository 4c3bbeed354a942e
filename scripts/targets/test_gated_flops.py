import pathlib
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
FIXTURES = HERE.parents[1] / "tests/fixtures/targets"
GOOD = (FIXTURES / "gated_flops.v").read_text()


def run(netlist):
    return subprocess.run([sys.executable, str(HERE / "gated_flops.py"), str(netlist)], capture_output=True,
                          text=True, timeout=300)


class GatedFlops(unittest.TestCase):
    def variant(self, text):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = pathlib.Path(folder.name) / "netlist.v"
        path.write_text(text)
        return run(path)

    def test_one_gate_level_passes(self):
        result = run(FIXTURES / "gated_flops.v")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("12 of 14 flops behind a functional gate, 85.7%", result.stdout)

    def test_two_gate_levels_fail(self):
        result = run(FIXTURES / "gated_two_levels.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("flop lane_0 reaches clk_core through 2 gates", result.stdout)

    def test_ungated_flop_fails(self):
        result = self.variant(GOOD.replace("regs_0 (.CLK(clk_regs)", "regs_0 (.CLK(clk_core)"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("flop regs_0 reaches clk_core through 0 gates", result.stdout)

    def test_low_share_fails(self):
        result = self.variant(GOOD.replace(".CLK(clk_min)", ".CLK(clk_always)"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("10 of 14 flops behind a functional gate, 71.4%", result.stdout)

    def test_unknown_clock_driver_fails(self):
        text = GOOD.replace("BUFx2_ASAP7_75t_R lane_buffer", "AND2x2_ASAP7_75t_R lane_buffer")
        result = self.variant(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no port, gate, buffer or inverter driver", result.stdout)

    def test_unparsed_statement_fails(self):
        result = self.variant(GOOD.replace("endmodule", "  assign ;\nendmodule"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed", result.stdout)

    def test_missing_netlist_fails(self):
        result = run(FIXTURES / "absent.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing netlist", result.stdout)


if __name__ == "__main__":
    unittest.main()
