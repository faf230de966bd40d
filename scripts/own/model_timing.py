#!/usr/bin/env python3
"""The top's timing models against flat timing of the final netlists, port by port."""

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import LANES, SIGNOFF
from verdict import KIT, LIBERTY, PLATFORM, ROOT, CannotRun, Verdict, main_guard, need_tool, run

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
VIEWS = ROOT / "build" / "views"


def liberty(corner):
    if corner in LIBERTY:
        return LIBERTY[corner]
    return [PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
            KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
            KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]


def ports(netlist):
    """Port declarations of the netlist's module jinjar_ppp, as (direction, range, name)."""
    module = re.search(r"^module jinjar_ppp \((.*?)\);\n(.*?)^endmodule", netlist.read_text(), re.S | re.M)
    if not module:
        raise CannotRun(f"no module jinjar_ppp in {netlist}")
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:(\[\d+:\d+\])\s+)?(\S+)\s*;$", module.group(2), re.M)
    listed = [name.strip() for name in module.group(1).split(",")]
    if not declared or sorted(listed) != sorted(name for _, _, name in declared):
        raise CannotRun(f"the port list of {netlist} and its declarations differ")
    return declared


def write_wrapper(declared, path):
    names = ", ".join(name for _, _, name in declared)
    lines = [f"module jinjar_ppp_model ({names});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declared]
    lines.append("  jinjar_ppp u_model (" + ", ".join(f".{name}({name})" for _, _, name in declared) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_clocks(sdc):
    """Clock of each port's input or output delay in the hand-off SDC."""
    clocks = {}
    for clock, port in re.findall(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$",
                                  sdc.read_text(), re.M):
        clocks[port] = clock
    if not clocks:
        raise CannotRun(f"no port delays in {sdc}")
    return clocks


def write_sdc(path, clocks, declared, derate=True):
    """Both clocks at the port, every port at zero delay against its own clock, functional mode.

    Both sides take sign-off's derates, as the chip applies its own to the
    model's arcs. Without derate, neither side has them: write_timing_model
    writes its check arcs without the derates of its session, and a session
    that reads the model derates its delay arcs only
    (tests/cases/model_derate), so the two sides should then agree.
    """
    inputs = [port for port in clocks if port not in ("clk", "reg_clk")]
    lines = ["create_clock -name clk -period 8.333 [get_ports clk]",
             "create_clock -name reg_clk -period 40.0 [get_ports reg_clk]",
             "set_propagated_clock [all_clocks]",
             "set_case_analysis 0 [get_ports {test_mode scan_en}]",
             "set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]",
             "set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]",
             "set_load 0.020 [all_outputs]"]
    if derate:
        lines += ["set_timing_derate -early 0.95", "set_timing_derate -late 1.05"]
    outputs = {name for direction, _, name in declared if direction == "output"}
    for port in sorted(inputs):
        command = "set_output_delay" if port.split("[")[0] in outputs else "set_input_delay"
        if command == "set_input_delay":
            lines.append(f"set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {{{port}}}]")
        lines.append(f"{command} 0.0 -clock {clocks[port]} [get_ports {{{port}}}]")
    path.write_text("\n".join(lines) + "\n")


def session(arguments, corner, kind, folder, declared, clocks, derate):
    sdc = folder / f"{kind}.sdc"
    write_sdc(sdc, clocks, declared, derate)
    environment = {"PPP_MODE": "func", "FLAT_TOP": "jinjar_ppp", "FLAT_SDC": str(sdc),
                   "FLAT_LIBERTY": " ".join(str(path) for path in liberty(corner))}
    if kind == "flat":
        spef = [("-", SIGNOFF / "jinjar_ppp" / "parasitics" / f"{CORNER_NAMES[corner]}.spef")]
        spef += [(lane, SIGNOFF / "ppp_lane" / "parasitics" / f"{CORNER_NAMES[corner]}.spef") for lane in LANES]
        environment["FLAT_NETLISTS"] = f"{arguments.lane_netlist} {arguments.top_netlist}"
        environment["FLAT_SPEF"] = " ".join(f"{instance} {path}" for instance, path in spef)
        needed = [path for _, path in spef] + [arguments.lane_netlist, arguments.top_netlist]
    else:
        wrapper = folder / "wrapper.v"
        write_wrapper(declared, wrapper)
        environment["MODEL_LIBERTY"] = str(arguments.views / f"jinjar_ppp_{corner}.lib")
        environment["MODEL_WRAPPER"] = str(wrapper)
        needed = [Path(environment["MODEL_LIBERTY"])]
    missing = [str(path) for path in needed + liberty(corner) if not Path(path).exists()]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    log = folder / f"{kind}.log"
    text = run(["taskset", "-c", arguments.cpus, "sta", "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
                Path(__file__).with_name("model_timing.tcl")], log, arguments.timeout, env=dict(os.environ, **environment))
    if "model: done" not in text:
        raise CannotRun(f"sta stopped early, see {log}")
    figures = {}
    for port, check, value in re.findall(r"^model: (\S+) (setup|hold) (\S+)$", text, re.M):
        figures[(port, check)] = None if value == "none" else float(value)
    return figures


def write_table(path, rows):
    """The largest difference of each corner, with and without derates, as an RST table."""
    lines = [".. generated by scripts/own/model_timing.py from the models and flat timing of the final netlists,",
             "   not to be edited",
             "",
             ".. list-table:: Timing models against flat timing, largest difference (ns)",
             "   :header-rows: 1",
             "   :widths: 20 20 15 25 20",
             "",
             "   * - Corner",
             "     - Derates",
             "     - Arcs",
             "     - Largest difference",
             "     - Port and check"]
    for corner, derate, compared, (difference, where) in rows:
        lines += [f"   * - {corner}",
                  f"     - {'0.95, 1.05' if derate else 'none'}",
                  f"     - {compared}",
                  f"     - {difference:+.3f}",
                  f"     - ``{where.split()[0]}`` {where.split()[-1]}" if where != "-" else "     - -"]
    Path(path).write_text("\n".join(lines) + "\n")


def compare(arguments, verdict):
    need_tool("sta")
    need_tool("taskset")
    declared = ports(arguments.top_netlist)
    clocks = port_clocks(arguments.views / "jinjar_ppp_func.sdc")
    jobs = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner in arguments.corners:
            for derate in (True, False):
                folder = arguments.out / (corner if derate else f"{corner}_underated")
                for kind in ("model", "flat"):
                    (folder / kind).mkdir(parents=True, exist_ok=True)
                    jobs[(corner, derate, kind)] = pool.submit(session, arguments, corner, kind, folder / kind,
                                                               declared, clocks, derate)
        results = {key: job.result() for key, job in jobs.items()}

    report = []
    rows = []
    for corner, derate in [(corner, derate) for corner in arguments.corners for derate in (True, False)]:
        model, flat = results[(corner, derate, "model")], results[(corner, derate, "flat")]
        name = corner if derate else f"{corner} without derates"
        report.append(f"{name}: port, check, model slack, flat slack, difference (ns)")
        largest = (0.0, "-")
        compared = 0
        one_sided = []
        for key in sorted(set(model) | set(flat)):
            a, b = model.get(key), flat.get(key)
            if a is None and b is None:
                continue
            if a is None or b is None:
                one_sided.append(f"{key[0]}/{key[1]}")
                report.append(f"  {key[0]:22} {key[1]:5} {str(a):>9} {str(b):>9}")
                continue
            compared += 1
            difference = a - b
            report.append(f"  {key[0]:22} {key[1]:5} {a:9.3f} {b:9.3f} {difference:9.3f}")
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{key[0]} {key[1]}")
        summary = f"{compared} arcs compared, largest difference {largest[0]:+.3f} ns at {largest[1]}, " \
                  f"{len(one_sided)} timed on one side only {one_sided[:4]}"
        report.append(f"{name}: {summary}")
        rows.append((corner, derate, compared, largest))
        item = f"model/{corner}" if derate else f"model/{corner}/underated"
        if arguments.limit is None:
            verdict.item(item, compared > 0, summary)
        else:
            verdict.item(item, compared > 0 and abs(largest[0]) <= arguments.limit,
                         f"{summary} (within {arguments.limit} ns)")
    (arguments.out / "arcs.txt").write_text("\n".join(report) + "\n")
    if arguments.table:
        write_table(arguments.table, rows)
    print("\n".join(line for line in report if not line.startswith("  ")))
    print(f"arcs side by side in {arguments.out / 'arcs.txt'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=VIEWS)
    parser.add_argument("--lane-netlist", type=Path, default=SIGNOFF / "ppp_lane" / "layout" / "final.v")
    parser.add_argument("--top-netlist", type=Path, default=SIGNOFF / "jinjar_ppp" / "layout" / "final.v")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--limit", type=float, help="largest difference allowed in ns; without it the figures are only reported")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "flow" / "jinjar_ppp" / "views" / "model_check")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--cpus", default="0-3")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--table", type=Path, help="RST table of the largest differences to write")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    main_guard(Verdict("model against flat"), lambda verdict: compare(arguments, verdict))


if __name__ == "__main__":
    main()
