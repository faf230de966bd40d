#!/usr/bin/env python3
"""Four-state simulation of jinjar_ppp: no control output is unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from simcells import cell_models, sram_models
from verdict import BUILD, ROOT, CannotRun, Verdict, main_guard, need_tool, run

BENCH = Path(__file__).with_name("xprop_tb.sv")
CONTROL_COUNT = 18


def simulate(name, sources, folder, timeout, verdict):
    folder.mkdir(parents=True, exist_ok=True)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", folder / "xprop.vvp", "-s", "xprop_tb", *sources],
        folder / "compile.log", timeout)
    log = run(["vvp", "-n", folder / "xprop.vvp"], folder / "simulate.log", timeout)
    if "xprop: done" not in log:
        raise CannotRun(f"the {name} run stopped early, see {folder / 'simulate.log'}")
    outputs = re.findall(r"^xprop: control (\S+) unknown in (\d+) of (\d+) cycles$", log, re.M)
    if len(outputs) != CONTROL_COUNT:
        raise CannotRun(f"{len(outputs)} of {CONTROL_COUNT} control outputs reported in {folder / 'simulate.log'}")
    for output, unknown, checked in outputs:
        if int(checked) == 0:
            raise CannotRun(f"no cycle was checked in the {name} run")
        verdict.item(f"{name}/{output}", int(unknown) == 0, f"unknown in {unknown} of {checked} clk cycles after reset")
    for line in re.findall(r"^xprop: (register read .*|rec_data .*|rp_rdata .*)$", log, re.M):
        verdict.note(f"{name}: {line}")


def main():
    flow = ROOT / "build" / "flow"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, action="append", metavar="FILE",
                        help="netlists of the lane and the top (default: both synthesised netlists)")
    parser.add_argument("--skip-rtl", action="store_true")
    parser.add_argument("--out", type=Path, default=BUILD / "xprop")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    netlists = arguments.netlist or [flow / "ppp_lane" / "1_synth.v", flow / "jinjar_ppp" / "1_synth.v"]

    def body(verdict):
        need_tool("iverilog")
        need_tool("vvp")
        arguments.out.mkdir(parents=True, exist_ok=True)
        models = [cell_models(arguments.out), *sram_models()]
        if not arguments.skip_rtl:
            rtl = sorted((ROOT / "rtl").glob("*/*.sv"))
            if not rtl:
                raise CannotRun("no RTL under rtl/")
            simulate("rtl", [*models, *rtl, BENCH], arguments.out / "rtl", arguments.timeout, verdict)
        absent = [path for path in netlists if not path.exists()]
        for path in absent:
            verdict.lack(path)
        if not absent:
            simulate("netlist", [*models, *netlists, BENCH], arguments.out / "netlist", arguments.timeout, verdict)

    main_guard(Verdict("four-state simulation"), body)


if __name__ == "__main__":
    main()
