#!/usr/bin/env python3
"""Combined static IR drop of the lane and the top at 1.25 times the workload power."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import ROOT, CannotRun, Verdict, main_guard

LEVELS = ["ppp_lane", "jinjar_ppp"]
RAILS = ["VDD", "VSS"]
POWER_SCALE = 1.25
LIMIT_PCT = 2.0


def level_drops(level, report):
    """{rail: drop in % of the supply} from one sign-off report."""
    data = json.loads(report.read_text())
    if data.get("name") != level:
        raise CannotRun(f"{report} is the report of {data.get('name')!r}, not of {level}")
    check = data.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{report} has no ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not value:
            raise CannotRun(f"{report}: no drop in {item.get('name')}: {item.get('text')!r}")
        drops[found.group(1)] = float(value.group(1))
    figure = data.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if figure is None:
        raise CannotRun(f"{report} has no ir_drop_pct; its ir check is {check.get('status')}")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun(f"{report} has no drop for {', '.join(missing)}")
    if abs(max(drops.values()) - float(figure)) > 1e-3:
        raise CannotRun(f"{report}: ir_drop_pct {figure} is not the worst rail's drop {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in LEVELS:
        parser.add_argument(f"--{level.replace('_', '-')}", type=Path, metavar="REPORT",
                            default=ROOT / "build" / "signoff" / level / "report.json")
    arguments = parser.parse_args()

    def body(verdict):
        drops = {}
        for level in LEVELS:
            report = getattr(arguments, level)
            if not report.exists():
                verdict.lack(report)
                continue
            drops[level] = level_drops(level, report)
        if len(drops) != len(LEVELS):
            raise CannotRun("the drop of every level is needed")
        print(f"{'rail':6} {'lane %':>8} {'top %':>8} {'sum %':>8} {'x1.25 %':>8}")
        for rail in RAILS:
            lane, top = drops["ppp_lane"][rail], drops["jinjar_ppp"][rail]
            combined = POWER_SCALE * (lane + top)
            print(f"{rail:6} {lane:8.3f} {top:8.3f} {lane + top:8.3f} {combined:8.3f}")
            verdict.item(f"drop/{rail}", combined <= LIMIT_PCT,
                         f"{combined:.3f}% of the supply at {POWER_SCALE} times the workload power "
                         f"(lane {lane:.3f}% and top {top:.3f}% at the workload; at most {LIMIT_PCT}%)")

    main_guard(Verdict("combined IR drop"), body)


if __name__ == "__main__":
    main()
