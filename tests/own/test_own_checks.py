#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "own"
CASES = ROOT / "tests" / "cases" / "own"


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


class FlatTimingTest(unittest.TestCase):
    def test_tight_clock_fails(self):
        case = CASES / "flat"
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(
                "flat_timing.py", "all", "--modes", "func", "--sdc", case / "tight.sdc",
                "--lane-netlist", case / "ppp_lane.v", "--top-netlist", case / "jinjar_ppp.v",
                "--lane-spef", f"slow={case / 'ppp_lane.spef'}", "--lane-spef", f"fast={case / 'ppp_lane.spef'}",
                "--top-spef", f"slow={case / 'jinjar_ppp.spef'}", "--top-spef", f"fast={case / 'jinjar_ppp.spef'}",
                "--out", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL setup/func/slow", output)
        self.assertIn("FAIL insertion/clk/slow", output)
        self.assertIn("PASS parasitics/func/slow: 0 unannotated loaded drivers", output)

    def test_unannotated_loaded_driver_fails(self):
        case = CASES / "flat"
        with tempfile.TemporaryDirectory() as folder:
            text = (case / "ppp_lane.spef").read_text()
            start = text.index("*D_NET middle ")
            end = text.index("*END", start) + len("*END")
            spef = Path(folder) / "ppp_lane.spef"
            spef.write_text(text[:start] + text[end:])
            code, output = run_check(
                "flat_timing.py", "timing", "--modes", "func", "--sdc", case / "tight.sdc",
                "--lane-netlist", case / "ppp_lane.v", "--top-netlist", case / "jinjar_ppp.v",
                "--lane-spef", f"slow={spef}", "--lane-spef", f"fast={spef}",
                "--top-spef", f"slow={case / 'jinjar_ppp.spef'}", "--top-spef", f"fast={case / 'jinjar_ppp.spef'}",
                "--out", Path(folder) / "out")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL parasitics/func/slow: 4 unannotated loaded drivers", output)

    def test_missing_netlist_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check("flat_timing.py", "timing", "--lane-netlist", CASES / "no_such.v",
                                     "--out", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("could not run", output)


class ChecklistTest(unittest.TestCase):
    def test_bad_figures_fail(self):
        case = CASES / "checklist"
        code, output = run_check("check_checklist.py", "--figures", case / "ppp_lane.json",
                                 "--figures", case / "jinjar_ppp.json",
                                 "--lane-chains", case / "scan_chains_long.json",
                                 "--top-chains", case / "scan_chains_long.json")
        self.assertEqual(code, 1, output)
        for name in ("decap/ppp_lane", "spare_inputs/ppp_lane", "spare_reach/ppp_lane", "routing_layers/ppp_lane",
                     "routing_layers/jinjar_ppp", "channels/jinjar_ppp", "taps/VSS/north", "scan_chains/ppp_lane"):
            self.assertIn(f"FAIL {name}:", output)
        self.assertIn("PASS taps/VDD/north", output)


class IrTest(unittest.TestCase):
    def test_combined_drop_fails(self):
        case = CASES / "ir"
        code, output = run_check("check_ir.py", "--ppp-lane", case / "ppp_lane_report.json",
                                 "--jinjar-ppp", case / "jinjar_ppp_report.json")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL drop/VDD: 2.062%", output)
        self.assertIn("PASS drop/VSS: 1.625%", output)

    def test_missing_rail_fails(self):
        case = CASES / "ir"
        code, output = run_check("check_ir.py", "--ppp-lane", case / "ppp_lane_report.json",
                                 "--jinjar-ppp", case / "jinjar_ppp_no_vss.json")
        self.assertEqual(code, 1, output)
        self.assertIn("has no drop for VSS", output)


class ScanShiftTest(unittest.TestCase):
    def test_short_chain_fails(self):
        case = CASES / "scan"
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check("scan_shift.py", "--netlist", case / "scan_case.v", "--top", "scan_case",
                                     "--chains", case / "scan_chains.json", "--out", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("PASS chain/scan_out[0]", output)
        self.assertIn("FAIL chain/scan_out[1]", output)


class XpropTest(unittest.TestCase):
    def test_unreset_valid_fails(self):
        case = CASES / "xprop"
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check("xprop.py", "--skip-rtl", "--netlist", case / "ppp_lane.sv",
                                     "--netlist", case / "jinjar_ppp.sv", "--out", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL netlist/rec_valid", output)
        self.assertIn("PASS netlist/rp_ack", output)


class AntennaStrictTest(unittest.TestCase):
    """A gate with a 300 um Metal2 wire: a diode that only Metal3 joins does
    not count, one joined through Metal1 beside the gate does."""

    def run_case(self, name, folder):
        subprocess.run([sys.executable, str(CASES / "antenna" / "make_cases.py"), folder], check=True, timeout=120)
        return run_check("antenna_strict.py", "--gds", Path(folder) / f"{name}.gds", "--top", "TOP",
                         "--out", Path(folder) / name, "--threads", "2")

    def test_diode_joined_above_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.run_case("high", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("ratio 301.8, first reported by Ant.b_Metal2", output)
        self.assertIn("FAIL gates: 1 gate polygons", output)

    def test_diode_beside_gate_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.run_case("low", folder)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS gates: 0 gate polygons", output)


class DeckWindowsTest(unittest.TestCase):
    """A top wire 0.3 um from a macro's Metal1 filler and two 6 um TopMetal2
    straps 3.6 um apart fail; 0.6 um and 5.0 um pass."""

    def run_case(self, name, folder):
        subprocess.run([sys.executable, str(CASES / "deck_windows" / "make_cases.py"), folder], check=True,
                       timeout=120)
        return run_check("deck_windows.py", "--gds", Path(folder) / f"{name}.gds", "--top", "TOP", "--macro", "MACRO",
                         "--margin", "40", "--band", "5", "--out", Path(folder) / name, "--threads", "2")

    def test_filler_and_straps_too_close_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.run_case("bad", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("main M1Fil.c: 1 at (10.500, 1.350)", output)
        self.assertIn("FAIL TM2.bR: 1 places", output)

    def test_spaced_wire_and_straps_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.run_case("good", folder)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS main: 0 markers", output)
        self.assertIn("PASS maximal: 0 markers", output)
        self.assertIn("PASS TM2.bR: 0 places", output)


if __name__ == "__main__":
    unittest.main()
