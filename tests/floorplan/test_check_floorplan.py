#!/usr/bin/env python3
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), *arguments],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


class CheckFloorplanTest(unittest.TestCase):
    def test_wrong_orientation_fails(self):
        code, output = run_check("ppp_lane", "--before-scan-stitching",
                                 "--json", str(CASES / "floorplan_lane_wrong_orientation.json"),
                                 "--settings", str(ROOT / "flow" / "ppp_lane" / "settings.tcl"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL macro orientations: u_acc_a/u_macro R0 (plan MX)", output)
        self.assertIn("PASS keep-outs", output)

    def test_unstitched_chains_fail_without_stage_flag(self):
        code, output = run_check("ppp_lane",
                                 "--json", str(CASES / "floorplan_lane_wrong_orientation.json"),
                                 "--settings", str(ROOT / "flow" / "ppp_lane" / "settings.tcl"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL scan chains: not yet stitched", output)

    def test_missing_report_fails(self):
        code, output = run_check("ppp_lane", "--json", str(CASES / "no_such_floorplan.json"))
        self.assertEqual(code, 1, output)
        self.assertIn("could not run", output)


if __name__ == "__main__":
    unittest.main()
