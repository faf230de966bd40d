#!/usr/bin/env python3
import json
import subprocess
import sys
import tempfile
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


def top_case(lane1_y):
    """A placed top with two pins on each macro, u_lane1's origin at lane1_y."""
    lane_width, lane_height = 1530.72, 1353.24
    origins = {"u_lane0": (60.0, 1432.62, "R0"), "u_lane1": (60.0, lane1_y, "MX"),
               "u_lane2": (2093.28, 1432.62, "MY"), "u_lane3": (2093.28, 39.90, "R180")}
    macros = []
    macro_pins = []
    for name, (x, y, orientation) in origins.items():
        macros.append({"name": name, "master": "ppp_lane", "orientation": orientation, "status": "FIRM",
                       "bbox": [x, y, x + lane_width, y + lane_height], "halo": [4, 4, 4, 4], "pin_edge": "east"})
        for offset in (10.08, 370.02):
            pin_y = y + offset if orientation in ("R0", "MY") else y + lane_height - offset
            macro_pins.append({"macro": name, "master": "ppp_lane", "pin": f"p{offset}", "layer": "Metal3",
                               "x": x + lane_width, "y": round(pin_y, 3)})
    for name, y in (("u_fifo/u_fifo_lo/u_macro", 1866.06), ("u_fifo/u_fifo_hi/u_macro", 275.94)):
        macros.append({"name": name, "master": "RM_IHPSG13_2P_512x32_c2_bm_bist", "orientation": "R270",
                       "status": "FIRM", "bbox": [1865.15, y, 2084.92, y + 685.49], "halo": [4, 4, 4, 4],
                       "pin_edge": "west"})
        for index in range(2):
            macro_pins.append({"macro": name, "master": "RM_IHPSG13_2P_512x32_c2_bm_bist", "pin": f"A_DIN[{index}]",
                               "layer": "Metal2", "x": 1865.28, "y": y + 2.32 + index})
    tracks = {layer: {"direction": direction, "offset": 0.0, "pitch": 0.42 if direction == "horizontal" else 0.48}
              for layer, direction in (("Metal1", "horizontal"), ("Metal2", "vertical"), ("Metal3", "horizontal"),
                                       ("Metal4", "vertical"), ("Metal5", "horizontal"))}
    return {
        "level": "jinjar_ppp", "die": [0, 0, 3674.42, 2826.48], "core": [4.8, 37.8, 3669.6, 2785.86],
        "cells": {"count": 1, "area_um2": 1.0, "flops": 0, "scan_flops": 0, "buffers": 0},
        "utilisation": 0.9, "placement_clean": True, "macros": macros,
        "pins": [{"name": "clk", "side": "north", "layer": "Metal4", "x": 1800.0, "y": 2826.0}],
        "tracks": tracks, "macro_pins": macro_pins,
        "supplies": {"VDD": {"open_pins": 0, "grid_connected": True, "pin_layers": ["TopMetal2"]},
                     "VSS": {"open_pins": 0, "grid_connected": True, "pin_layers": ["TopMetal2"]}},
        "scan": {"stitched_inputs": False, "chains": []},
        "routing": {"min_signal_layer": "Metal1", "max_signal_layer": "TopMetal1"},
        "unconstrained_endpoints": 0, "open_scan_inputs": 0,
    }


class PinTrackTest(unittest.TestCase):
    def run_top(self, lane1_y):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "floorplan.json"
            path.write_text(json.dumps(top_case(lane1_y)))
            return run_check("jinjar_ppp", "--before-scan-stitching", "--json", str(path))

    def test_on_track_origins_pass(self):
        code, output = self.run_top(39.90)
        self.assertIn("PASS pins on tracks: ports off track 0 of 1", output)

    def test_off_track_origin_fails(self):
        code, output = self.run_top(39.905)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL pins on tracks", output)
        self.assertIn("u_lane1 2 of 2", output)


if __name__ == "__main__":
    unittest.main()
