#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "own" / "views_agree.py"

LEF = """VERSION 5.8 ;
MACRO jinjar_ppp
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 99 10.2 100 ;
    END
  END clk
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99 10 100 10.2 ;
    END
  END rec_data[0]
  PIN rec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99 11 100 11.2 ;
    END
  END rec_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 20 0 26 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 40 0 46 20 ;
    END
  END VSS
END jinjar_ppp
END LIBRARY
"""

NETLIST = """module jinjar_ppp (clk,
    rec_data);
 input clk;
 output [1:0] rec_data;

endmodule
"""

SUPPLIED = """module jinjar_ppp (VDD,
    VSS,
    clk,
    rec_data);
 inout VDD;
 inout VSS;
 input clk;
 output [1:0] rec_data;

endmodule
"""

LIBERTY = """library (jinjar_ppp_CORNER) {
  type ("rec_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("jinjar_ppp") {
    pin("clk") {
      direction : input;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.2");
        }
      }
    }
    bus("rec_data") {
      bus_type : rec_data;
      direction : output;
    }
  }
}
"""

SDC = """create_clock -name clk -period 8.333 [get_ports {clk}]
set_output_delay 1.0 -clock [get_clocks {clk}] [get_ports {rec_data[0]}]
set_output_delay 1.0 -clock [get_clocks {clk}] [get_ports {rec_data[1]}]
"""


def write_views(folder):
    (folder / "jinjar_ppp.lef").write_text(LEF)
    (folder / "jinjar_ppp.v").write_text(NETLIST)
    (folder / "jinjar_ppp_pg.v").write_text(SUPPLIED)
    for corner in ("slow", "typ", "fast"):
        (folder / f"jinjar_ppp_{corner}.lib").write_text(LIBERTY.replace("CORNER", corner))
    for mode in ("func", "shift", "bist"):
        (folder / f"jinjar_ppp_{mode}.sdc").write_text(SDC)


def run_check(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


class ViewsAgreeTest(unittest.TestCase):
    def test_agreeing_views_pass(self):
        with tempfile.TemporaryDirectory() as name:
            write_views(Path(name))
            code, output = run_check(name)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS insertion/fast", output)

    def test_renamed_lef_pin_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            write_views(folder)
            (folder / "jinjar_ppp.lef").write_text(LEF.replace("rec_data[1]", "rec_data[2]"))
            code, output = run_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL lef/netlist", output)

    def test_turned_liberty_pin_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            write_views(folder)
            (folder / "jinjar_ppp_typ.lib").write_text(LIBERTY.replace("direction : output", "direction : input"))
            code, output = run_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL liberty/typ", output)

    def test_unknown_sdc_port_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            write_views(folder)
            (folder / "jinjar_ppp_shift.sdc").write_text(SDC.replace("rec_data[1]", "rec_valid"))
            code, output = run_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL sdc/shift", output)

    def test_missing_view_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            write_views(folder)
            (folder / "jinjar_ppp_fast.lib").unlink()
            code, output = run_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("could not run", output)


if __name__ == "__main__":
    unittest.main()
