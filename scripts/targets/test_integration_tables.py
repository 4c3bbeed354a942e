import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]

DESIGN = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN integration ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
PINS 7 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20000 0 ) N ;
- data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( 0 -16 ) ( 70 16 ) + PLACED ( 0 12000 ) N ;
- data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( 0 -16 ) ( 70 16 ) + PLACED ( 0 8000 ) N ;
- ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 40000 20000 ) N ;
- result + NET result + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 10000 40000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -800 0 ) ( 800 38000 ) + FIXED ( 10000 1000 ) N
  + PORT + LAYER M9 ( -800 0 ) ( 800 38000 ) + FIXED ( 30000 1000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M9 ( -800 0 ) ( 800 38000 ) + FIXED ( 20000 1000 ) N ;
END PINS
NETS 5 ;
- clk_core ( PIN clk_core ) ;
- data[0] ( PIN data[0] ) ;
- data[1] ( PIN data[1] ) ;
- ready ( PIN ready ) ;
- result ( PIN result ) ;
END NETS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER ;
- VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
"""

SOURCES = """[power.sources]
VDD = [["M9", 10.0, 14.0], ["M9", 10.0, 20.0], ["M9", 30.0, 26.0]]
VSS = [["M9", 20.0, 20.0]]
"""

SKEW = """clock_skew: clk_core at {corner}, 30 registers, 2 gates, 4 tree buffers
clock_skew: clk_core earliest {early} ps at first/CLK
clock_skew: clk_core latest {late} ps at second/CLK
clock_skew: clk_core skew 20.0 ps over registers, limit 80 ps: PASS

clock      root gate                        registers   mean ps    min ps    max ps
clk_core   u_gate_one.u_icg                        10     {one}     {early}     {one}
clk_core   u_gate_two.u_icg                        20     {two}     {two}     {late}

macro                                            clock      arrival ps registers   register ps  lead ps
u_ram.u_macro                                    clk_core        {macro}         4         {two}    +40.0

clock_skew: 1 macro clock pins at {corner} lead their input registers by 40.0 to 40.0 ps (not judged)
clock_skew: clk_core skew 55.0 ps over 31 sinks with macros 35 ps later, from u_ram/clk to b/CLK (not judged)
clock_skew: PASS
"""


class IntegrationTables(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = pathlib.Path(self.folder.name)
        self.design = DESIGN
        self.sources = SOURCES
        self.skew = {
            "slow": SKEW.format(corner="slow", early="300.0", late="320.0", one="305.0", two="315.0", macro="275.0"),
            "fast": SKEW.format(corner="fast", early="200.0", late="220.0", one="205.0", two="215.0", macro="175.0"),
        }

    def tearDown(self):
        self.folder.cleanup()

    def run_tables(self):
        (self.path / "design.def").write_text(self.design)
        (self.path / "sources.toml").write_text(self.sources)
        reports = self.path / "reports"
        reports.mkdir(exist_ok=True)
        for corner, text in self.skew.items():
            (reports / f"final_skew_{corner}.txt").write_text(text)
        command = [sys.executable, str(ROOT / "scripts/integration_tables.py"), str(self.path / "design.def"),
                   str(reports), "--run", "run 99", "--sources", str(self.path / "sources.toml"),
                   "--out", str(self.path / "pins.rst")]
        return subprocess.run(command, capture_output=True, text=True, timeout=300)

    def rows(self, part):
        """Table rows of one generated part, each a list of cells."""
        text = (self.path / "pins.rst").read_text()
        section = text.split(f".. begin {part}")[1].split(f".. end {part}")[0]
        rows = []
        for line in section.splitlines():
            if line.startswith("   * - "):
                rows.append([line[7:]])
            elif line.startswith("     - "):
                rows[-1].append(line[7:])
        return rows[1:]

    def test_tables_of_a_small_block(self):
        result = self.run_tables()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("5 signal pins on west, north, east, south; 3 supply straps; 4 feed points", result.stdout)
        self.assertEqual(self.rows("pin-list"), [
            ["``data[1]``", "in", "west", "M6", "0.000", "8.000"],
            ["``data[0]``", "in", "west", "M6", "0.000", "12.000"],
            ["``result``", "out", "north", "M5", "10.000", "40.000"],
            ["``ready``", "out", "east", "M4", "40.000", "20.000"],
            ["``clk_core``", "in", "south", "M5", "20.000", "0.000"],
        ])
        self.assertEqual(self.rows("ports")[0], ["``data``", "in", "2", "west", "M6", "8.000", "12.000",
                                                 "0.070 x 0.032"])
        self.assertEqual(self.rows("supply-pins"), [
            ["VDD", "M9", "2", "1.600", "20.000", "10.000", "30.000", "1.000 to 39.000"],
            ["VSS", "M9", "1", "1.600", "none", "20.000", "20.000", "1.000 to 39.000"],
        ])
        self.assertEqual(self.rows("feed-points"), [
            ["VDD", "M9", "10.000", "2", "14, 20"],
            ["VDD", "M9", "30.000", "1", "26"],
            ["VSS", "M9", "20.000", "1", "20"],
        ])
        self.assertEqual(self.rows("clock-ports"), [
            ["``clk_core``", "SS", "30", "300.0", "311.7", "320.0", "20.0", "1", "275.0 to 275.0", "+40.0 to +40.0"],
            ["``clk_core``", "FF", "30", "200.0", "211.7", "220.0", "20.0", "1", "175.0 to 175.0", "+40.0 to +40.0"],
        ])
        self.assertIn("run 99", (self.path / "pins.rst").read_text().splitlines()[0])

    def test_feed_point_off_its_rail_fails(self):
        self.sources = SOURCES.replace('VSS = [["M9", 20.0, 20.0]]', 'VSS = [["M9", 10.0, 20.0]]')
        result = self.run_tables()
        self.assertEqual(result.returncode, 1)
        self.assertIn("VSS feed point (10.000, 20.000) on M9 lies on no VSS pin", result.stdout)
        self.assertFalse((self.path / "pins.rst").exists())

    def test_rail_without_feed_points_fails(self):
        self.sources = SOURCES.replace('VSS = [["M9", 20.0, 20.0]]\n', "")
        result = self.run_tables()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no feed point on VSS", result.stdout)

    def test_feed_point_past_the_strap_end_fails(self):
        self.sources = SOURCES.replace('["M9", 30.0, 26.0]', '["M9", 30.0, 39.5]')
        result = self.run_tables()
        self.assertEqual(result.returncode, 1)
        self.assertIn("VDD feed point (30.000, 39.500)", result.stdout)

    def test_pin_inside_the_die_fails(self):
        self.design = DESIGN.replace("PLACED ( 40000 20000 )", "PLACED ( 39000 20000 )")
        result = self.run_tables()
        self.assertEqual(result.returncode, 1)
        self.assertIn("pin ready", result.stdout)
        self.assertIn("does not sit on exactly one die edge", result.stdout)

    def test_skew_report_cut_short_fails(self):
        self.skew["fast"] = self.skew["fast"].replace("clock_skew: PASS\n", "")
        result = self.run_tables()
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no verdict line", result.stdout)

    def test_group_table_that_misses_registers_fails(self):
        self.skew["slow"] = self.skew["slow"].replace("u_gate_two.u_icg                        20",
                                                      "u_gate_two.u_icg                        19")
        result = self.run_tables()
        self.assertEqual(result.returncode, 1)
        self.assertIn("the groups of clk_core hold 29 registers, not 30", result.stdout)

    def test_missing_skew_report_fails(self):
        del self.skew["fast"]
        result = self.run_tables()
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot read the clock report", result.stdout)

    def test_missing_database_fails(self):
        self.run_tables()
        command = [sys.executable, str(ROOT / "scripts/integration_tables.py"), str(self.path / "absent"),
                   str(self.path / "reports"), "--run", "run 99", "--out", str(self.path / "other.rst")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing database", result.stdout)


if __name__ == "__main__":
    unittest.main()
