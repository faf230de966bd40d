#!/usr/bin/env python3
"""Checklist figures of the final lane and top databases."""

import argparse
import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chains import read_chains
from verdict import BUILD, ROOT, CannotRun, Verdict, main_guard, need_tool, run

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LANE_UTILISATION = (51.0, 53.0)
CHANNEL_MAX_UM = 40.0
DECAP_MIN_PCT = 3.0
SPARE_MIN_PCT = 2.0
SPARE_REACH_UM = 150.0
CHAIN_MAX = 400
TAPS_PER_EDGE = 5
PLAN = {
    "ppp_lane": {"signal_top": "Metal5", "supply_top": "TopMetal1"},
    "jinjar_ppp": {"signal_top": "TopMetal1", "supply_top": "TopMetal2"},
}


def measure(level, database, folder, arguments):
    figures = folder / f"{level}.json"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, CHECKLIST_DB=str(database), CHECKLIST_JSON=str(figures),
                       CHECKLIST_SPARES=arguments.spare_pattern)
    run(["openroad", "-exit", "-no_init", "-threads", "1", Path(__file__).with_name("checklist.tcl")],
        folder / f"{level}.log", arguments.timeout, env=environment)
    return json.loads(figures.read_text())


def core_area(data):
    x0, y0, x1, y1 = data["core"]
    return (x1 - x0) * (y1 - y0)


def judge_cells(level, data, verdict):
    area = data["area"]
    logic = area["standard"] - area["decap"] - area["spare"]
    if logic <= 0:
        raise CannotRun(f"{level} has no logic cells in {data['database']}")
    decap = 100.0 * area["decap"] / logic
    verdict.item(f"decap/{level}", decap >= DECAP_MIN_PCT,
                 f"{area['decap']:.0f} um2, {decap:.4f}% of {logic:.0f} um2 of logic cells (at least {DECAP_MIN_PCT}%)")
    spare = 100.0 * area["spare"] / logic
    verdict.item(f"spares/{level}", spare >= SPARE_MIN_PCT and data["spare_cells"] > 0,
                 f"{data['spare_cells']} cells, {area['spare']:.0f} um2, {spare:.4f}% of the logic cells "
                 f"(at least {SPARE_MIN_PCT}%)")
    untied = data["untied_spare_inputs"]
    verdict.item(f"spare_inputs/{level}", not untied and data["spare_cells"] > 0,
                 f"{len(untied)} spare inputs not driven by a tie cell: {untied[:5]}")
    farthest = data["farthest_flop_from_spare"]
    if data["flops"] == 0:
        verdict.item(f"spare_reach/{level}", False, "no flop found")
    elif farthest is None:
        verdict.item(f"spare_reach/{level}", False, f"{data['flops']} flops and no spare cell")
    else:
        verdict.item(f"spare_reach/{level}", farthest <= SPARE_REACH_UM,
                     f"{farthest:.1f} um from {data['farthest_flop']} to the nearest spare, "
                     f"{data['flops']} flops (at most {SPARE_REACH_UM:.0f} um)")


def judge_layers(level, data, verdict):
    plan = PLAN[level]
    supply_top = LAYERS.index(plan["supply_top"])
    high = [layer for layer in data["supply_layers"] if layer not in LAYERS or LAYERS.index(layer) > supply_top]
    verdict.item(f"supply_layers/{level}", not high,
                 f"supply wires {data['supply_layers']} (up to {plan['supply_top']})")

    if data["routed_nets"] == 0:
        verdict.item(f"routing_layers/{level}", False,
                     f"none of {data['signal_nets']} signal nets is routed in {data['database']}")
        return
    signal_top = LAYERS.index(plan["signal_top"])
    high = {layer: count for layer, count in {**data["signal_layers"], **data["port_layers"]}.items()
            if layer not in LAYERS or LAYERS.index(layer) > signal_top}
    verdict.item(f"routing_layers/{level}", not high,
                 f"signal wires {data['signal_layers']}, ports {data['port_layers']}, "
                 f"{data['routed_nets']} of {data['signal_nets']} nets routed (up to {plan['signal_top']})")


def judge_lane(data, verdict):
    used = data["area"]["standard"] + data["area"]["macro"]
    utilisation = 100.0 * used / core_area(data)
    low, high = LANE_UTILISATION
    verdict.item("utilisation/ppp_lane", low <= utilisation <= high,
                 f"{utilisation:.1f}% ({data['area']['standard']:.0f} um2 of cells with decap and spares "
                 f"and {data['area']['macro']:.0f} um2 of macros over {core_area(data):.0f} um2 of core; "
                 f"{low:.0f} to {high:.0f}%)")


def judge_top(data, verdict):
    lanes = [macro for macro in data["macros"] if macro["master"] == "ppp_lane"]
    if len(lanes) != 4:
        raise CannotRun(f"{len(lanes)} ppp_lane instances in {data['database']}, not 4")
    # Channels run between lanes that face each other north to south. The
    # gap between the west and east pairs holds the spine and is no channel.
    widths = []
    for index, first in enumerate(lanes):
        for second in lanes[index + 1:]:
            a, b = first["box"], second["box"]
            if min(a[2], b[2]) - max(a[0], b[0]) <= 0:
                continue
            widths.append((max(a[1], b[1]) - min(a[3], b[3]), f"{first['name']}/{second['name']}"))
    verdict.item("channels/jinjar_ppp", len(widths) == 2 and all(0 < width <= CHANNEL_MAX_UM for width, _ in widths),
                 ", ".join(f"{names} {width:.2f} um" for width, names in widths) + f" (at most {CHANNEL_MAX_UM:.0f} um)")

    for net in ("VDD", "VSS"):
        for edge in ("north", "south"):
            taps = [pin for pin in data["supply_pins"]
                    if pin["net"] == net and pin["layer"] == "TopMetal2" and edge in pin["edges"]]
            verdict.item(f"taps/{net}/{edge}", len(taps) == TAPS_PER_EDGE,
                         f"{len(taps)} TopMetal2 pins on the {edge} edge ({TAPS_PER_EDGE} planned)")


def judge_chains(level, report, verdict):
    if not report.exists():
        verdict.lack(report)
        return
    chains = read_chains(report)
    longest = max(chains, key=lambda chain: chain[2])
    verdict.item(f"scan_chains/{level}", longest[2] <= CHAIN_MAX,
                 f"{len(chains)} chains of {min(chain[2] for chain in chains)} to {longest[2]} flops, "
                 f"{sum(chain[2] for chain in chains)} in all (at most {CHAIN_MAX})")


def main():
    flow = ROOT / "build" / "flow"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-db", type=Path, default=flow / "ppp_lane" / "6_final.odb")
    parser.add_argument("--top-db", type=Path, default=flow / "jinjar_ppp" / "6_final.odb")
    parser.add_argument("--lane-chains", type=Path, default=flow / "ppp_lane" / "scan_chains.json")
    parser.add_argument("--top-chains", type=Path, default=flow / "jinjar_ppp" / "scan_chains.json")
    parser.add_argument("--figures", type=Path, action="append", metavar="LEVEL.json",
                        help="judge figures written before, in place of the databases")
    parser.add_argument("--spare-pattern", default="spare_*")
    parser.add_argument("--out", type=Path, default=BUILD / "checklist")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    def body(verdict):
        arguments.out.mkdir(parents=True, exist_ok=True)
        figures = {}
        if arguments.figures:
            for path in arguments.figures:
                data = json.loads(path.read_text())
                figures[data["block"]] = data
        else:
            need_tool("openroad")
            for level, database in (("ppp_lane", arguments.lane_db), ("jinjar_ppp", arguments.top_db)):
                if database.exists():
                    figures[level] = measure(level, database, arguments.out, arguments)
                else:
                    verdict.lack(database)
        for level, data in figures.items():
            if level not in PLAN:
                raise CannotRun(f"figures of an unknown block {level}")
            print(f"{level}: {data['database']}")
            judge_cells(level, data, verdict)
            judge_layers(level, data, verdict)
            if level == "ppp_lane":
                judge_lane(data, verdict)
            else:
                judge_top(data, verdict)
        for level in PLAN:
            if level not in figures and arguments.figures:
                verdict.item(f"figures/{level}", False, "no figures given")
        judge_chains("ppp_lane", arguments.lane_chains, verdict)
        judge_chains("jinjar_ppp", arguments.top_chains, verdict)

    main_guard(Verdict("checklist"), body)


if __name__ == "__main__":
    main()
