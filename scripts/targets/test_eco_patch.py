import os
import pathlib
import subprocess
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
FIXTURES = ROOT / "tests/fixtures/eco"
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARIES = ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]
NEW = (FIXTURES / "patch_new.v").read_text()

# The start's own logic: y takes a in place of the new register z, which is absent.
SAME = NEW.replace(".B(z_q),", ".B(a),")
SAME = SAME[:SAME.index("  DFFHQNx1_ASAP7_75t_L \\r_z")] + SAME[SAME.index("  NAND2x1_ASAP7_75t_L _301_"):]
SAME = SAME[:SAME.index("  AND2x2_ASAP7_75t_L _302_")] + SAME[SAME.index("  NOR2x1_ASAP7_75t_L _303_"):]

# Without y: q follows x directly.
REMOVED = SAME[:SAME.index("  DFFHQNx1_ASAP7_75t_L \\r_y")] + SAME[SAME.index("  NAND2x1_ASAP7_75t_L _301_"):]
REMOVED = REMOVED[:REMOVED.index("  NOR2x1_ASAP7_75t_L _303_")] + REMOVED[REMOVED.index("  BUFx2_ASAP7_75t_L _304_"):]
REMOVED = REMOVED.replace(".A(y_q),", ".A(x_q),")

NEW_GATE = NEW.replace("  NAND2x1_ASAP7_75t_L _301_", """  ICGx2_ASAP7_75t_R \\u_gate_new.u_icg  (
    .CLK(clk_core),
    .ENA(a),
    .GCLK(clk_new),
    .SE(scan_en)
  );
  NAND2x1_ASAP7_75t_L _301_""").replace("  DFFHQNx1_ASAP7_75t_L \\r_z$_DFF_P_  (\n    .CLK(clk_gated),",
                                         "  DFFHQNx1_ASAP7_75t_L \\r_z$_DFF_P_  (\n    .CLK(clk_new),")


class EcoPatch(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def run_patch(self, netlist, *options):
        path = self.work / "new.v"
        path.write_text(netlist)
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(ROOT / "flow/eco_patch.py"),
                   "--start", str(FIXTURES / "patch_start.def"), "--netlist", str(path), "--prefix", "eco_test",
                   "--patch", str(self.work / "patch.tcl"), "--report", str(self.work / "report.txt"),
                   "--work", str(self.work / "sweep"), "--liberty", *[str(LIBERTY / name) for name in LIBRARIES],
                   *options]
        return subprocess.run(command, capture_output=True, text=True, timeout=300)

    def test_patch_copies_the_cone_and_stitches_the_new_register(self):
        result = self.run_patch(NEW)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("endpoints: 7 compared, 1 changed", result.stdout)
        self.assertIn("changed r_y/D", result.stdout)
        self.assertIn("added register r_z", result.stdout)
        self.assertIn("clock clk_core, leaf clk_leaf", result.stdout)
        self.assertIn("scan chain 0 after r_y$_DFF_P_", result.stdout)
        self.assertIn("check: the patched netlist equals the new one at all 7 endpoints", result.stdout)
        self.assertIn("cells: 3 added (1 registers), 1 removed", result.stdout)
        patch = (self.work / "patch.tcl").read_text()
        self.assertIn("eco_cell {r_z$_DFF_P_} SDFHx1_ASAP7_75t_L", patch)
        self.assertIn("eco_connect {r_z$_DFF_P_} {SI} {y_q}", patch)
        self.assertIn("eco_port {scan_out[0]} {eco_test_net1}", patch)
        self.assertIn("eco_remove {_102_}", patch)

    def test_removed_register_leaves_the_chain(self):
        result = self.run_patch(REMOVED)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("0 added, 1 removed", result.stdout)
        self.assertIn("removed register r_y", result.stdout)
        self.assertIn("cells: 0 added (0 registers), 2 removed", result.stdout)
        patch = (self.work / "patch.tcl").read_text()
        self.assertIn("eco_port {scan_out[0]} {x_q}", patch)
        self.assertIn("eco_connect {_103_} {A} {x_q}", patch)
        self.assertIn("eco_remove {r_y$_DFF_P_}", patch)
        self.assertIn("eco_remove {_102_}", patch)

    def test_new_clock_gate_fails(self):
        result = self.run_patch(NEW_GATE)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("u_gate_new.u_icg (ICGx2_ASAP7_75t_R) is new", result.stdout)

    def test_too_many_cells_fail(self):
        result = self.run_patch(NEW, "--max-cells", "3")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("4 cells added or removed, over the limit of 3", result.stdout)

    def test_check_finds_a_changed_netlist(self):
        result = self.run_patch(NEW, "--check-only")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("differs from the new netlist at 2 endpoints, first r_y/D", result.stdout)

    def test_check_passes_an_equal_netlist(self):
        result = self.run_patch(SAME, "--check-only")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("at all 6 endpoints", result.stdout)

    def test_missing_start_fails(self):
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(ROOT / "flow/eco_patch.py"),
                   "--start", str(self.work / "absent.odb"), "--netlist", str(FIXTURES / "patch_new.v"),
                   "--prefix", "eco_test", "--work", str(self.work), "--liberty", str(LIBERTY / LIBRARIES[0])]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("missing database", result.stdout)


if __name__ == "__main__":
    unittest.main()
