import os
import pathlib
import re
import subprocess
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
FIXTURES = HERE.parents[1] / "tests/fixtures/targets"
TREE = (FIXTURES / "clock_tree.def").read_text()

# Parasitics for the data net d alone, so that every clock net is left without any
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


def early_macro(text, master):
    """Put the macro on the buffered clock ahead of the gates, with a delay cell of the given master after it."""
    text = text.replace("macro_delay HB4xp67_ASAP7_75t_R", f"macro_delay {master}")
    text = text.replace("( clock_buffer Y ) ( u_gate_norm.u_icg CLK ) ( u_gate_min.u_icg CLK )",
                        "( clock_buffer Y ) ( macro_delay A ) ( u_ram clk ) ;\n"
                        "- clk_delayed ( macro_delay Y ) ( u_gate_norm.u_icg CLK ) ( u_gate_min.u_icg CLK )")
    text = text.replace("( norm_0 CLK ) ( macro_delay A )", "( norm_0 CLK )")
    return text.replace("- clk_macro ( macro_delay Y ) ( u_ram clk ) + USE CLOCK ;\n", "")


def late_register(text):
    """Add a register behind a hold buffer on the gated clock of u_gate_min."""
    text = text.replace("COMPONENTS 11 ;", "COMPONENTS 13 ;\n"
                        "- late_delay HB4xp67_ASAP7_75t_R + PLACED ( 12960 5400 ) N ;\n"
                        "- late_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 5400 ) N ;")
    text = text.replace("( min_0 CLK )", "( min_0 CLK ) ( late_delay A ) ;\n- clk_late ( late_delay Y ) ( late_0 CLK )")
    text = text.replace("( reg_0 D ) ;", "( reg_0 D ) ( late_0 D ) ;")
    return text.replace("NETS 14 ;", "NETS 15 ;")


GOOD = early_macro(TREE, "BUFx2_ASAP7_75t_R")


def run(database, **settings):
    environment = dict(os.environ, SKEW_DB=str(database), SKEW_SDC=str(FIXTURES / "clock_tree.sdc"))
    environment.update(settings)
    command = ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", str(HERE / "clock_skew.tcl")]
    return subprocess.run(command, capture_output=True, text=True, timeout=600, env=environment)


def figure(pattern, text):
    match = re.search(pattern, text, re.MULTILINE)
    if match is None:
        raise AssertionError(f"no line matches {pattern!r} in\n{text}")
    return float(match.group(1))


class ClockSkew(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        good = pathlib.Path(cls.folder.name) / "good.def"
        good.write_text(GOOD)
        cls.good = run(good)
        cls.tree = run(FIXTURES / "clock_tree.def")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def scratch(self, name, text):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = pathlib.Path(folder.name) / name
        path.write_text(text)
        return path

    def test_early_macro_within_window_passes(self):
        output = self.good.stdout
        self.assertEqual(self.good.returncode, 0, output)
        self.assertIn("clock_skew: clk_core at slow, 2 registers, 2 gates, 2 tree buffers", output)
        self.assertRegex(output, r"clock_skew: clk_core skew \d+\.\d ps over registers, limit 80 ps: PASS")
        self.assertRegex(output, r"(?m)^u_ram +clk_core +\d+\.\d +1 +\d+\.\d +\+\d+\.\d +PASS$")
        lead = figure(r"^clock_skew: 1 macro clock pins at slow lead their input registers by (\d+\.\d) to", output)
        self.assertTrue(30 <= lead <= 130, lead)
        self.assertRegex(output, r"window 30 to 130 ps, 0 outside: PASS")
        self.assertTrue(output.rstrip().endswith("clock_skew: PASS"), output)

    def test_skew_over_all_sinks_moves_macros_by_planned_lead(self):
        output = self.good.stdout
        earliest = figure(r"^clock_skew: clk_core earliest (\d+\.\d) ps", output)
        latest = figure(r"^clock_skew: clk_core latest (\d+\.\d) ps", output)
        macro = figure(r"(?m)^u_ram +clk_core +(\d+\.\d) ", output)
        spread = figure(r"^clock_skew: clk_core skew (\d+\.\d) ps over 3 sinks with macros 35 ps later", output)
        expected = max(latest, macro + 35) - min(earliest, macro + 35)
        self.assertAlmostEqual(spread, expected, delta=0.15)
        self.assertNotRegex(output, r"clock_skew: clk_reg skew .* sinks")

    def test_each_clock_is_judged_on_its_own_registers(self):
        output = self.tree.stdout
        self.assertIn("clock_skew: clk_core at slow, 2 registers, 2 gates, 2 tree buffers", output)
        self.assertIn("clock_skew: clk_reg at slow, 1 registers, 0 gates, 3 tree buffers", output)
        self.assertRegex(output, r"clock_skew: clk_core skew \d+\.\d ps over registers, limit 80 ps: PASS")
        self.assertRegex(output, r"clock_skew: clk_reg skew \d+\.\d ps over registers, limit 80 ps: PASS")

        # Taken together, the two clocks would miss the target
        core_latest = figure(r"^clock_skew: clk_core latest (\d+\.\d) ps", output)
        reg_earliest = figure(r"^clock_skew: clk_reg earliest (\d+\.\d) ps", output)
        self.assertGreater(reg_earliest - core_latest, 80)

    def test_late_macro_fails(self):
        output = self.tree.stdout
        self.assertEqual(self.tree.returncode, 1, output)
        self.assertRegex(output, r"(?m)^u_ram +clk_core +\d+\.\d +1 +\d+\.\d +-\d+\.\d +FAIL$")
        lead = figure(r"^clock_skew: 1 macro clock pins at slow lead their input registers by (-\d+\.\d) to", output)
        self.assertLess(lead, -80)
        self.assertRegex(output, r"window 30 to 130 ps, 1 outside: FAIL")
        self.assertTrue(output.rstrip().endswith("clock_skew: FAIL"), output)

    def test_macro_too_far_ahead_fails(self):
        result = run(self.scratch("early.def", early_macro(TREE, "HB4xp67_ASAP7_75t_R")))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"clock_skew: clk_core skew \d+\.\d ps over registers, limit 80 ps: PASS")
        lead = figure(r"^clock_skew: 1 macro clock pins at slow lead their input registers by (\d+\.\d) to",
                      result.stdout)
        self.assertGreater(lead, 130)
        self.assertRegex(result.stdout, r"(?m)^u_ram +clk_core .* FAIL$")
        self.assertTrue(result.stdout.rstrip().endswith("clock_skew: FAIL"), result.stdout)

    def test_group_latency_table(self):
        output = self.good.stdout
        for clock, gate in [("clk_core", "u_gate_min.u_icg"), ("clk_core", "u_gate_norm.u_icg"),
                            ("clk_reg", r"\(ungated\)")]:
            self.assertRegex(output, rf"(?m)^{clock} +{gate} +1 +\d+\.\d +\d+\.\d +\d+\.\d$")

    def test_late_register_fails(self):
        result = run(self.scratch("late.def", late_register(GOOD)))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"clock_skew: clk_core skew \d+\.\d ps over registers, limit 80 ps: FAIL")
        self.assertRegex(result.stdout, r"clock_skew: clk_reg skew \d+\.\d ps over registers, limit 80 ps: PASS")
        self.assertRegex(result.stdout, r"clock_skew: clk_core latest \d+\.\d ps at late_0/CLK")
        self.assertRegex(result.stdout, r"window 30 to 130 ps, 0 outside: PASS")
        self.assertTrue(result.stdout.rstrip().endswith("clock_skew: FAIL"), result.stdout)

    def test_database_without_tree_fails_plainly(self):
        result = run(FIXTURES / "clock_no_tree.def")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no clock tree for clk_core", result.stdout)

    def test_unclocked_register_fails(self):
        text = TREE.replace("( u_gate_min.u_icg GCLK ) ( min_0 CLK )", "( u_gate_min.u_icg GCLK )")
        result = run(self.scratch("unclocked.def", text))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 register or macro clock pins are on no clock, first min_0/CLK", result.stdout)

    def test_unparsed_constraints_fail(self):
        text = (FIXTURES / "clock_tree.sdc").read_text() + "set_clock_skew_target 80\n"
        result = run(FIXTURES / "clock_tree.def", SKEW_SDC=str(self.scratch("bad.sdc", text)))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("cannot read", result.stdout)

    def test_unparsed_parasitics_fail(self):
        result = run(FIXTURES / "clock_tree.def", SKEW_SPEF=str(self.scratch("bad.spef", "*SPEF\nnot a net\n")))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("cannot read", result.stdout)

    def test_parasitics_without_clock_nets_fail(self):
        result = run(FIXTURES / "clock_tree.def", SKEW_SPEF=str(self.scratch("partial.spef", PARTIAL_SPEF)))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"clock_skew: \d+ clock tree drivers have no parasitics")

    def test_missing_database_fails(self):
        result = run(FIXTURES / "absent.odb")
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing database", result.stdout)


if __name__ == "__main__":
    unittest.main()
