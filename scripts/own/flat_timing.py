#!/usr/bin/env python3
"""Flat timing of jinjar_ppp with its four lanes, and the flat clock tree."""

import argparse
import json
import os
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import BUILD, CORNER_NAMES, LIBERTY, ROOT, CannotRun, Verdict, main_guard, need_tool, run

MODES = ["func", "shift", "bist", "flow"]
# The flow's own mode leaves test_mode and scan_en free. Only the paths from
# those two ports are judged there, since the sign-off modes hold them.
TEST_PORTS_MODE = "flow"
CORNERS = ["slow", "fast"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
INSERTION_MAX_NS = 5.1
SKEW_MAX_NS = 0.7
SIGNOFF = ROOT / "build" / "signoff"


def corner_files(values, level):
    """CORNER=FILE pairs, or signoff's own parasitics of the level."""
    files = {corner: SIGNOFF / level / "parasitics" / f"{CORNER_NAMES[corner]}.spef" for corner in CORNERS}
    for value in values or []:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            raise ValueError(f"expected slow=FILE or fast=FILE, got {value!r}")
        files[corner] = Path(path)
    return files


def fingerprint(paths):
    return [[str(path), path.stat().st_size, path.stat().st_mtime_ns] for path in paths if path.exists()]


def scope(pin):
    for lane in LANES:
        if pin.startswith(lane + "/"):
            return lane
    return "top"


def split_partial(text, count, log):
    """Partially annotated drivers, as those whose missing part lies across a lane boundary and the rest."""
    drivers = {}
    for line in text.splitlines():
        if line.startswith("  ") and drivers:
            drivers[list(drivers)[-1]].append(line.strip())
        elif line.startswith(" ") and line.strip():
            drivers[line.strip()] = []
        else:
            break
    if len(drivers) != count:
        raise CannotRun(f"{len(drivers)} of {count} partially annotated drivers listed in {log}")
    boundary = [driver for driver, pins in drivers.items() if pins and all(scope(pin) != scope(driver) for pin in pins)]
    inner = [driver for driver in drivers if driver not in boundary]
    return boundary, inner


def session(arguments, mode, corner, spef, folder):
    """One sta session; its figures, or CannotRun."""
    sinks = folder / f"{mode}_{corner}.sinks"
    environment = dict(os.environ, PPP_MODE=mode, FLAT_TOP="jinjar_ppp",
                       FLAT_LIBERTY=" ".join(str(path) for path in LIBERTY[corner]),
                       FLAT_NETLISTS=f"{arguments.lane_netlist} {arguments.top_netlist}",
                       FLAT_SPEF=" ".join(f"{instance} {path}" for instance, path in spef),
                       FLAT_SDC=str(arguments.sdc))
    if mode == "func":
        environment["FLAT_SINKS"] = str(sinks)
    log = folder / f"{mode}_{corner}.log"
    text = run(["sta", "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
                Path(__file__).with_name("flat_timing.tcl")], log, arguments.timeout, env=environment)
    if "flat: done" not in text:
        raise CannotRun(f"sta stopped early in {mode} at {corner}, see {log}")
    figures = {"log": str(log)}
    for check in ("setup", "hold"):
        found = re.search(rf"^flat: {check} (\S+) (\S+)$", text, re.M)
        if not found:
            raise CannotRun(f"no {check} slack in {log}")
        figures[check] = [float(found.group(1)), float(found.group(2))]
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not unannotated or not partial:
        raise CannotRun(f"no annotation report in {log}")
    loaded = re.search(r"^flat: unannotated (\d+) loaded (\d+)$", text, re.M)
    if not loaded or int(loaded.group(1)) != int(unannotated.group(1)):
        raise CannotRun(f"the unannotated drivers in {log} were not all read")
    figures["unannotated"] = int(loaded.group(2))
    figures["unloaded"] = int(loaded.group(1)) - int(loaded.group(2))
    figures["partial"] = int(partial.group(1))
    figures["boundary"], figures["inner"] = split_partial(text[partial.end():].split("\n", 1)[-1], figures["partial"], log)
    figures["spef_warnings"] = len(re.findall(r"^Warning: .*\.spef.*$", text, re.M))
    figures["errors"] = re.findall(r"^Error: .*$", text, re.M)[:5]
    if mode == TEST_PORTS_MODE:
        for check in ("setup", "hold"):
            found = re.search(rf"^flat: test ports {check} (\S+) paths (\d+)$", text, re.M)
            if not found or int(found.group(2)) == 0:
                raise CannotRun(f"no {check} path from test_mode or scan_en in {log}")
            figures[f"test_ports_{check}"] = float(found.group(1))
    if mode == "func":
        figures["sinks"] = []
        for line in sinks.read_text().splitlines():
            clocks, kind, arrival, pin = line.split(" ", 3)
            figures["sinks"].append([clocks, kind, arrival, pin])
    return figures


def measure(arguments, verdict):
    folder = arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    lane_spef = corner_files(arguments.lane_spef, "ppp_lane")
    top_spef = corner_files(arguments.top_spef, "jinjar_ppp")
    inputs = [arguments.lane_netlist, arguments.top_netlist, *lane_spef.values(), *top_spef.values(),
              arguments.sdc, Path(__file__), Path(__file__).with_name("flat_timing.tcl"),
              *[path for corner in CORNERS for path in LIBERTY[corner]]]
    absent = [path for path in inputs if not path.exists()]
    for path in absent:
        verdict.lack(path)
    if arguments.lane_netlist in absent or arguments.top_netlist in absent:
        raise CannotRun("a netlist is missing, so nothing was timed")
    if any(path in absent for corner in CORNERS for path in LIBERTY[corner]):
        raise CannotRun("a Liberty file is missing")
    need_tool("sta")

    stamp = {"inputs": fingerprint(inputs), "modes": arguments.modes, "absent": [str(path) for path in absent]}
    cache = folder / "figures.json"
    if cache.exists():
        old = json.loads(cache.read_text())
        if old.get("stamp") == stamp:
            print(f"flat figures of {cache} are current")
            return old

    figures = {"stamp": stamp, "sessions": {}}
    for corner in CORNERS:
        spef = [("-", top_spef[corner])] + [(lane, lane_spef[corner]) for lane in LANES]
        spef = [(instance, path) for instance, path in spef if path.exists()]
        for mode in arguments.modes:
            print(f"timing {mode} at {corner} ...", flush=True)
            figures["sessions"][f"{mode}/{corner}"] = session(arguments, mode, corner, spef, folder)
    cache.write_text(json.dumps(figures))
    return figures


def judge_timing(figures, verdict):
    print(f"{'mode/corner':14} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'unannotated':>12}")
    for name, session in figures["sessions"].items():
        setup, hold = session["setup"], session["hold"]
        print(f"{name:14} {setup[0]:10.3f} {setup[1]:10.3f} {hold[0]:10.3f} {hold[1]:10.3f} {session['unannotated']:12d}")
    for name, session in figures["sessions"].items():
        if name.startswith(TEST_PORTS_MODE + "/"):
            for check in ("setup", "hold"):
                slack = session[f"test_ports_{check}"]
                verdict.item(f"{check}/test_ports/{name}", slack >= 0.0,
                             f"{slack:.3f} ns from test_mode and scan_en, at the shift period "
                             f"(the mode's other paths are not judged)")
            continue
        for check in ("setup", "hold"):
            worst, total = session[check]
            verdict.item(f"{check}/{name}", worst >= 0.0, f"WNS {worst:.3f} ns, TNS {total:.3f} ns")
        partial = session["inner"] + session["boundary"]
        verdict.item(f"parasitics/{name}",
                     session["unannotated"] == 0 and not partial and session["spef_warnings"] == 0,
                     f"{session['unannotated']} unannotated loaded drivers ({session.get('unloaded', 0)} unloaded ones left out) and "
                     f"{len(partial)} partially annotated drivers "
                     f"({len(session['boundary'])} across a lane boundary) {partial[:3]}, "
                     f"{session['spef_warnings']} SPEF warnings (see {session['log']})")
        if session["errors"]:
            verdict.item(f"errors/{name}", False, "; ".join(session["errors"]))


def judge_clocks(figures, verdict):
    for corner in CORNERS:
        session = figures["sessions"][f"func/{corner}"]
        unclocked = [pin for clocks, kind, arrival, pin in session["sinks"]
                     if clocks == "-" or not re.fullmatch(r"-?[\d.]+(e-?\d+)?", arrival)]
        verdict.item(f"clocked/{corner}", not unclocked and session["sinks"],
                     f"{len(unclocked)} of {len(session['sinks'])} clock pins without a clock arrival: {unclocked[:5]}")
        by_clock = {}
        for clocks, kind, arrival, pin in session["sinks"]:
            if pin in unclocked:
                continue
            for clock in clocks.split(","):
                by_clock.setdefault(clock, []).append((float(arrival), kind, pin))
        for clock, sinks in sorted(by_clock.items()):
            latest = max(sinks)
            earliest = min(sinks)
            flops = [arrival for arrival, kind, _ in sinks if kind == "flop"]
            macros = [(arrival, pin) for arrival, kind, pin in sinks if kind == "macro"]
            verdict.item(f"insertion/{clock}/{corner}", latest[0] <= INSERTION_MAX_NS,
                         f"{latest[0]:.3f} ns at {latest[2]} (at most {INSERTION_MAX_NS} ns), "
                         f"{len(flops)} flop and {len(macros)} macro clock pins")
            verdict.item(f"skew/{clock}/{corner}", latest[0] - earliest[0] <= SKEW_MAX_NS,
                         f"{latest[0] - earliest[0]:.3f} ns from {earliest[2]} to {latest[2]} (within {SKEW_MAX_NS} ns)")
            if flops:
                mean = statistics.fmean(flops)
                print(f"{clock} at {corner}: flops {min(flops):.3f} to {max(flops):.3f} ns, mean {mean:.3f} ns")
                by_macro = {}
                for arrival, pin in macros:
                    by_macro.setdefault(pin.rsplit("/", 1)[0], []).append(arrival)
                for macro, arrivals in sorted(by_macro.items()):
                    print(f"  macro lead {mean - max(arrivals):6.3f} to {mean - min(arrivals):6.3f} ns  {macro}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("judge", choices=["timing", "clocks", "all"])
    parser.add_argument("--lane-netlist", type=Path, default=SIGNOFF / "ppp_lane" / "layout" / "final.v")
    parser.add_argument("--top-netlist", type=Path, default=SIGNOFF / "jinjar_ppp" / "layout" / "final.v")
    parser.add_argument("--lane-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "jinjar_ppp.sdc")
    parser.add_argument("--modes", nargs="+", default=MODES, help="the values of PPP_MODE; func gives the clock figures")
    parser.add_argument("--out", type=Path, default=BUILD / "flat")
    parser.add_argument("--threads", default="3")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    def body(verdict):
        figures = measure(arguments, verdict)
        if arguments.judge in ("timing", "all"):
            judge_timing(figures, verdict)
        if arguments.judge in ("clocks", "all"):
            judge_clocks(figures, verdict)

    main_guard(Verdict(f"flat {arguments.judge}"), body)


if __name__ == "__main__":
    main()
