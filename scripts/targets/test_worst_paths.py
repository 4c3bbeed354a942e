import os
import pathlib
import re
import subprocess
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
FIXTURES = ROOT / "tests/fixtures/targets"
TREE = FIXTURES / "clock_tree.def"
SDC = FIXTURES / "clock_tree.sdc"

# Budgets on the two data ports, so that the worst setup path starts at a port and ends at one
PORTS = """set_input_delay 700 -clock clk_core [get_ports d]
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [get_ports d]
set_output_delay 600 -clock clk_core [get_ports q]
"""

# Parasitics for the data net d alone
PARTIAL_SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "clock_tree"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET d 1.0
*CONN
*P d I
*I norm_0:D I
*CAP
1 d 0.5
2 norm_0:D 0.5
*RES
1 d norm_0:D 0.1
*END
"""


def run(database, report=None, **settings):
    environment = dict(os.environ, PATHS_DB=str(database), PATHS_SDC=str(SDC))
    if report is not None:
        environment["PATHS_REPORT"] = str(report)
    environment.update(settings)
    command = ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", str(ROOT / "flow/worst_paths.tcl")]
    return subprocess.run(command, capture_output=True, text=True, timeout=600, env=environment)


def section(text, title):
    match = re.search(rf"(?ms)^{title}\n(.*?)(?:\n\n|\Z)", text)
    if match is None:
        raise AssertionError(f"no section {title!r} in\n{text}")
    return match.group(1)


def figure(pattern, text):
    match = re.search(pattern, text)
    if match is None:
        raise AssertionError(f"no match for {pattern!r} in\n{text}")
    return float(match.group(1))


class WorstPaths(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        folder = pathlib.Path(cls.folder.name)
        cls.report = folder / "paths.txt"
        cls.slow = run(TREE, cls.report)
        cls.fast = run(TREE, PATHS_CORNER="fast")
        ports = folder / "ports.sdc"
        ports.write_text(SDC.read_text() + PORTS)
        cls.ports = run(TREE, PATHS_SDC=str(ports))

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def scratch(self, name, text):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = pathlib.Path(folder.name) / name
        path.write_text(text)
        return path

    def test_fixture_passes_and_writes_report(self):
        self.assertEqual(self.slow.returncode, 0, self.slow.stdout)
        text = self.report.read_text()
        self.assertTrue(text.startswith("slow corner, clock_tree.def, "), text)
        self.assertIn("placement estimate wires, propagated clocks", text)
        self.assertIn(text.strip(), self.slow.stdout)

    def test_three_distinct_setup_endpoints_worst_first(self):
        # The port budgets give six constrained endpoints
        text = self.ports.stdout
        endpoints = [re.search(r"(?m)^  to   (\S+)", section(text, f"setup {rank}")).group(1) for rank in (1, 2, 3)]
        self.assertEqual(len(set(endpoints)), 3, endpoints)
        slacks = [figure(r"slack (-?\d+\.\d) ps", section(text, f"setup {rank}")) for rank in (1, 2, 3)]
        self.assertEqual(slacks, sorted(slacks))
        self.assertNotIn("setup 4", text)

    def test_register_path_fields(self):
        # reg_0 launches on the delayed clk_reg into the macro, whose clock arrives late through macro_delay
        worst = section(self.slow.stdout, "setup 1")
        self.assertIn("  from reg_0/QN (clk_reg)", worst)
        self.assertIn("  to   u_ram/ce_in (clk_core)", worst)
        self.assertRegex(worst, r"launch clock \d+\.\d ps, capture clock \d+\.\d ps")
        self.assertRegex(worst, r"data path \d+\.\d ps: 1 cells \d+\.\d ps, wires \d+\.\d ps")
        self.assertRegex(worst, r"largest: cell reg_0/QN rise \(DFFHQNx1_ASAP7_75t_R, fanout 1\), \d+\.\d ps, "
                                r"\d+% of the data path, output slew \d+\.\d ps")
        launch = figure(r"launch clock (\d+\.\d) ps", worst)
        capture = figure(r"capture clock (\d+\.\d) ps", worst)
        self.assertGreater(launch, 200)
        self.assertGreater(capture, launch)

        # The clock-to-output delay and the wire to the macro make up the data path
        arrival = figure(r"data arrival (\d+\.\d) ps", worst)
        path = figure(r"data path (\d+\.\d) ps", worst)
        cells = figure(r" cells (\d+\.\d) ps", worst)
        wires = figure(r"wires (\d+\.\d) ps", worst)
        self.assertAlmostEqual(path, arrival - launch, delta=0.15)
        self.assertAlmostEqual(path, cells + wires, delta=0.15)
        delay = figure(r"\), (\d+\.\d) ps, \d+% of", worst)
        self.assertAlmostEqual(delay, cells, delta=0.15)
        share = figure(r"ps, (\d+)% of the data path", worst)
        self.assertAlmostEqual(share, round(100 * delay / path), delta=1)

    def test_fanout_counts_every_load(self):
        self.assertRegex(section(self.slow.stdout, "setup 2"), r"largest: cell norm_0/QN rise \(DFFHQNx1_ASAP7_75t_R, "
                                                                r"fanout 2\)")

    def test_hold_reports_the_late_macro_clock(self):
        hold = section(self.slow.stdout, "hold 1")
        self.assertIn("  to   u_ram/addr_in[0] (clk_core)", hold)
        self.assertLess(figure(r"slack (-?\d+\.\d) ps", hold), -100)
        self.assertNotIn("hold 2", self.slow.stdout)

    def test_fast_corner_is_faster(self):
        self.assertEqual(self.fast.returncode, 0, self.fast.stdout)
        self.assertRegex(self.fast.stdout, r"(?m)^fast corner, clock_tree\.def, ")
        slow = figure(r"data arrival (\d+\.\d) ps", section(self.slow.stdout, "setup 1"))
        fast = figure(r"data arrival (\d+\.\d) ps", section(self.fast.stdout, "setup 1"))
        self.assertLess(fast, slow)

    def test_port_paths(self):
        self.assertEqual(self.ports.returncode, 0, self.ports.stdout)
        text = self.ports.stdout
        worst = section(text, "setup 1")
        self.assertIn("  from d (clk_core)", worst)
        self.assertRegex(worst, r"start arrival 700\.0 ps")
        self.assertRegex(worst, r"data path \d+\.\d ps: 0 cells 0\.0 ps, wires \d+\.\d ps")
        self.assertRegex(worst, r"largest: wire d -> \S+/D rise \(input port drive, fanout 2\), \d+\.\d ps, "
                                r"100% of the data path, slew \d+\.\d ps at the driver and \d+\.\d ps at the load")
        self.assertRegex(text, r"(?m)^  to   q \(clk_core\)$")

    def test_missing_database_fails(self):
        result = run(FIXTURES / "absent.odb")
        self.assertEqual(result.returncode, 1)
        self.assertIn("worst_paths: missing database", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("worst_paths: FAIL"), result.stdout)

    def test_missing_constraints_fail(self):
        result = run(TREE, PATHS_SDC=str(FIXTURES / "absent.sdc"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("worst_paths: missing constraints", result.stdout)

    def test_unparsed_constraints_fail(self):
        sdc = self.scratch("bad.sdc", SDC.read_text() + "set_clock_skew_target 80\n")
        result = run(TREE, PATHS_SDC=str(sdc))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("cannot read", result.stdout)

    def test_constraints_without_clocks_fail(self):
        result = run(TREE, PATHS_SDC=str(self.scratch("empty.sdc", "set_load 5 [all_outputs]\n")))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("defines no clock", result.stdout)

    def test_unknown_corner_fails(self):
        result = run(TREE, PATHS_CORNER="typical")
        self.assertEqual(result.returncode, 1)
        self.assertIn("corner 'typical' is neither slow nor fast", result.stdout)

    def test_parasitics_missing_on_a_path_fail(self):
        result = run(TREE, PATHS_SPEF=str(self.scratch("partial.spef", PARTIAL_SPEF)))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"crosses \d+ nets without parasitics")


if __name__ == "__main__":
    unittest.main()
