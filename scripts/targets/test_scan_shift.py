import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
FIXTURES = HERE.parents[1] / "tests/fixtures/targets"
GOOD = (FIXTURES / "scan_chains.v").read_text()


def replace(text, old, new):
    if old not in text:
        raise AssertionError(f"fixture no longer contains {old!r}")
    return text.replace(old, new, 1)


class ScanShift(unittest.TestCase):
    def run_check(self, text=None, environment=None):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        netlist = pathlib.Path(folder.name) / "netlist.v"
        if text is not None:
            netlist.write_text(text)
        return subprocess.run([sys.executable, str(HERE / "scan_shift.py"), str(netlist), "--work",
                               str(pathlib.Path(folder.name) / "work")], capture_output=True, text=True,
                              timeout=900, env=environment)

    def assertFails(self, result, message):
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(message, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"), result.stdout)

    def test_good_chains_pass(self):
        result = self.run_check(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("    0        0      4       1       1         0     true        4", result.stdout)
        self.assertIn("    1        1      3       0       0         0 inverted        3", result.stdout)
        self.assertIn("    2        2      3       0       1         1     true        3", result.stdout)
        self.assertIn("4 of 4 chains shift their own pattern in the traced length and polarity: PASS",
                      result.stdout)

    def test_broken_chain_fails(self):
        text = replace(GOOD, ".SI(lane_0_inverted));", ".SI(next_0));")
        result = self.run_check(text)
        self.assertFails(result, "chain 2 is broken, net lane_0_qn after 1 flops reaches no scan flop")
        self.assertIn("2 of 12 scan flops are on no chain", result.stdout)

    def test_swapped_chains_fail(self):
        text = replace(GOOD, ".QN(scan_out[0]),", ".QN(swap),")
        text = replace(text, ".QN(scan_out[3]),", ".QN(scan_out[0]),")
        text = replace(text, ".QN(swap),", ".QN(scan_out[3]),")
        result = self.run_check(text)
        self.assertFails(result, "chain 0 runs from scan_in[0] to scan_out[3], and its pattern is seen at "
                                 "scan_out[3] after 4 cycles")
        self.assertIn("chain 3 runs from scan_in[3] to scan_out[0]", result.stdout)

    def test_missing_lockup_latch_shortens_chain(self):
        text = replace(GOOD, " DLLx1_ASAP7_75t_L scan_lockup (.CLK(clk_reg_port),\n    .D(reg_1_qn),\n"
                             "    .Q(scan_lockup_q));\n", "")
        text = replace(text, ".SI(scan_lockup_q));", ".SI(reg_1_qn));")
        result = self.run_check(text)
        self.assertFails(result, "chain 0 is traced as 4 flops true, and its pattern is seen at scan_out[0] after "
                                 "3 cycles\n")

    def test_clock_gate_without_scan_enable_fails(self):
        text = replace(GOOD, "    .GCLK(clk_fifo),\n    .SE(scan_en));", "    .GCLK(clk_fifo),\n    .SE(fifo_enable));")
        result = self.run_check(text)
        self.assertFails(result, "chain 1 is traced as 3 flops inverted, and its pattern is seen at no scan-out port")

    def test_unparsed_netlist_fails(self):
        result = self.run_check(replace(GOOD, ".Y(clk_core_buffered));", ".Y(clk_core_buffered)) garbage;"))
        self.assertFails(result, "unparsed statement")

    def test_missing_netlist_fails(self):
        result = self.run_check()
        self.assertFails(result, "missing netlist")

    def test_missing_simulator_fails(self):
        environment = dict(os.environ, PATH="")
        result = self.run_check(GOOD, environment)
        self.assertFails(result, "missing tool")


if __name__ == "__main__":
    unittest.main()
