#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, from its floorplan.json."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MAX_CHAIN = 400
ROW_HEIGHT = 3.78

# plan values that the settings must not drift from
# The SRAMs' pin pitch is no multiple of the track pitch, so only the lane and
# the turned FIFO macros, whose pins share one track column, must be on track.
PLAN = {
    "ppp_lane": {"max_signal_layer": "Metal5", "supply_pin_layer": "TopMetal1",
                 "utilisation": (0.50, 0.54), "track_masters": []},
    "jinjar_ppp": {"max_signal_layer": "TopMetal1", "supply_pin_layer": "TopMetal2",
                   "lane_channel_max": 40.0,
                   "track_masters": ["ppp_lane", "RM_IHPSG13_2P_512x32_c2_bm_bist"]},
}
SIGNAL_LAYERS = LAYERS[:5]


def parse_tcl_value(text, known=None):
    """A number, a word or a brace list, as Python values."""
    match = re.fullmatch(r"\$(\w+)", text.strip())
    if match and known is not None and match.group(1) in known:
        return known[match.group(1)]
    tokens = re.findall(r"\{|\}|[^\s{}]+", text)
    stack = [[]]
    for token in tokens:
        if token == "{":
            stack.append([])
        elif token == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced braces in {text!r}")
            done = stack.pop()
            stack[-1].append(done)
        else:
            # Tcl substitutes nothing inside braces
            if len(stack) == 1 and ("$" in token or "[" in token):
                raise ValueError(f"substitution in {text!r}")
            try:
                stack[-1].append(float(token))
            except ValueError:
                stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError(f"not one value: {text!r}")
    return stack[0][0]


def read_settings(path):
    settings = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.+)$", stripped)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        try:
            settings[match.group(1)] = parse_tcl_value(match.group(2), settings)
        except ValueError as error:
            raise ValueError(f"{path}:{number}: {error}") from error
    return settings


def layer_index(name):
    if name not in LAYERS:
        raise ValueError(f"unknown layer {name}")
    return LAYERS.index(name)


def pairs(values):
    """A flat Tcl list {key value key value} as a dict."""
    if len(values) % 2:
        raise ValueError(f"odd list {values}")
    return dict(zip(values[0::2], values[1::2]))


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def skip(self, name, detail):
        print(f"SKIP {name}: {detail}")


def find_macro(macros, prefix):
    found = [m for m in macros if m["name"].startswith(prefix)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} macros match {prefix}")
    return found[0]


def check_lane(data, settings, report):
    low, high = PLAN["ppp_lane"]["utilisation"]
    utilisation = data["utilisation"]
    report.item("utilisation", low <= utilisation <= high,
                f"{100 * utilisation:.1f}% (cells with {settings['decap_share']:.0%} decap and "
                f"{settings['spare_share']:.0%} spares, plus macros, over the core; plan {100 * low:.0f} to {100 * high:.0f}%)")

    macros = [find_macro(data["macros"], name) for name in settings["macro_order"]]
    wrong = []
    for macro, orientation in zip(macros, settings["macro_orientations"]):
        if macro["orientation"] != orientation:
            wrong.append(f"{macro['name']} {macro['orientation']} (plan {orientation})")
    report.item("macro orientations", not wrong, ", ".join(wrong) or
                ", ".join(f"{m['name']} {m['orientation']}" for m in macros))

    # each pair faces one channel with its pins, and the channel holds its planned width
    channels = []
    problems = []
    for upper, lower in zip(macros[0::2], macros[1::2]):
        if upper["pin_edge"] != "south" or lower["pin_edge"] != "north":
            problems.append(f"{upper['name']} pins {upper['pin_edge']}, {lower['name']} pins {lower['pin_edge']}")
        width = upper["bbox"][1] - lower["bbox"][3]
        channels.append(width)
        if not settings["macro_channel"] <= width <= settings["macro_channel"] + ROW_HEIGHT:
            problems.append(f"channel {width:.2f} um (plan {settings['macro_channel']:.0f} um)")
    report.item("macro channels", not problems,
                "; ".join(problems) or ", ".join(f"{width:.2f} um" for width in channels))

    west = min(m["bbox"][0] for m in macros)
    report.item("macro column", west - data["core"][0] <= 1.0,
                f"west edge of the column {west - data['core'][0]:.2f} um from the core")

    sides = {pin["side"] for pin in data["pins"]}
    plan_side = settings["pin_side"]
    span_top = 10.0 + settings["pin_span"]
    stray = [pin["name"] for pin in data["pins"] if pin["side"] != plan_side or pin["y"] > span_top]
    report.item("pin sides", not stray,
                f"{len(stray)} pins off the {plan_side} edge below {span_top:.0f} um: {stray[:5]}"
                if stray else f"all {len(data['pins'])} on the {plan_side} edge below {span_top:.0f} um ({sorted(sides)})")


def check_top(data, settings, report):
    utilisation = data["utilisation"]
    report.skip("utilisation", f"{100 * utilisation:.1f}% at the top, which has no planned figure")

    wrong = []
    macros = data["macros"]
    for name, orientation in pairs(settings["lane_orientations"]).items():
        macro = find_macro(macros, name)
        if macro["orientation"] != orientation:
            wrong.append(f"{name} {macro['orientation']} (plan {orientation})")
    for name in (settings["fifo_north"], settings["fifo_south"]):
        macro = find_macro(macros, name)
        if macro["orientation"] != settings["fifo_orientation"] or macro["pin_edge"] != "west":
            wrong.append(f"{name} {macro['orientation']}, pins {macro['pin_edge']} "
                         f"(plan {settings['fifo_orientation']}, pins west)")
    report.item("macro orientations", not wrong, ", ".join(wrong) or "lanes and FIFO macros as planned")

    limit = PLAN["jinjar_ppp"]["lane_channel_max"]
    problems = []
    widths = []
    for north, south in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        width = find_macro(macros, north)["bbox"][1] - find_macro(macros, south)["bbox"][3]
        widths.append(width)
        if not 0.0 < width <= limit:
            problems.append(f"{north}/{south} {width:.2f} um")
    report.item("channel widths", not problems,
                "; ".join(problems) or ", ".join(f"{width:.2f} um" for width in widths) + f" (at most {limit:.0f} um)")

    stray = []
    plan = pairs(settings["pin_sides"])
    for pin in data["pins"]:
        sides = [side for side, patterns in plan.items()
                 if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        if len(sides) != 1 or pin["side"] != sides[0]:
            stray.append(f"{pin['name']} {pin['side']}")
    report.item("pin sides", not stray, ", ".join(stray[:5]) or f"all {len(data['pins'])} as planned")


def check_common(level, data, settings, report, before_stitching):
    halos = [m["name"] for m in data["macros"] if len(m["halo"]) != 4 or min(m["halo"]) <= 0]
    report.item("keep-outs", not halos and data["macros"],
                f"no halo on {halos}" if halos else f"{len(data['macros'])} macros with halos")

    loose = [m["name"] for m in data["macros"] if m["status"] not in ("FIRM", "LOCKED")]
    outside = [m["name"] for m in data["macros"]
               if m["bbox"][0] < data["die"][0] or m["bbox"][1] < data["die"][1]
               or m["bbox"][2] > data["die"][2] or m["bbox"][3] > data["die"][3]]
    report.item("macros legal", not loose and not outside and data["placement_clean"],
                f"unfixed {loose}, outside {outside}, check_placement "
                f"{'clean' if data['placement_clean'] else 'failed'}")

    open_supplies = [f"{net} ({supply['open_pins']} open pins)"
                     for net, supply in data["supplies"].items()
                     if supply["open_pins"] or not supply["grid_connected"]]
    report.item("supplies", not open_supplies, ", ".join(open_supplies) or "VDD and VSS connected")

    report.item("unconstrained endpoints", data["unconstrained_endpoints"] == 0,
                f"{data['unconstrained_endpoints']}, besides {data['open_scan_inputs']} open scan inputs")

    plan = PLAN[level]
    max_signal = settings["max_signal_layer"]
    high_pins = [pin["name"] for pin in data["pins"]
                 if layer_index(pin["layer"]) > layer_index(max_signal)]
    supply_pins = {layer for supply in data["supplies"].values() for layer in supply["pin_layers"]}
    problems = []
    if max_signal != plan["max_signal_layer"]:
        problems.append(f"signals up to {max_signal} (plan {plan['max_signal_layer']})")
    if data["routing"]["max_signal_layer"] != max_signal:
        problems.append(f"the run routed up to {data['routing']['max_signal_layer']}")
    if high_pins:
        problems.append(f"pins above {max_signal}: {high_pins[:5]}")
    if supply_pins != {plan["supply_pin_layer"]}:
        problems.append(f"supply pins on {sorted(supply_pins)} (plan {plan['supply_pin_layer']})")
    report.item("routing layers", not problems,
                "; ".join(problems) or f"signals up to {max_signal}, supply pins on {plan['supply_pin_layer']}")

    chains = data["scan"]["chains"]
    if not data["scan"]["stitched_inputs"]:
        if before_stitching:
            report.skip("scan chains", f"not yet stitched ({data['cells']['scan_flops']} scan flops), "
                        "checked before stitching on request")
        else:
            report.item("scan chains", False, f"not yet stitched ({data['cells']['scan_flops']} scan flops)")
    else:
        long_chains = [f"{chain['port']} {chain['flops']}" for chain in chains if chain["flops"] > MAX_CHAIN]
        counted = sum(chain["flops"] for chain in chains)
        report.item("scan chains", chains and not long_chains and counted == data["cells"]["scan_flops"],
                    f"{len(chains)} chains, longest {max((c['flops'] for c in chains), default=0)}, "
                    f"{counted} of {data['cells']['scan_flops']} scan flops; over {MAX_CHAIN}: {long_chains}")


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def on_track(pin, tracks):
    grid = tracks[pin["layer"]]
    value = pin["y"] if grid["direction"] == "horizontal" else pin["x"]
    return on_grid(value, grid["offset"], grid["pitch"])


def check_tracks(level, data, report):
    tracks = data["tracks"]
    ports = [pin["name"] for pin in data["pins"] if not on_track(pin, tracks)]
    counts = {}
    for pin in data["macro_pins"]:
        total, off = counts.get(pin["macro"], (0, 0))
        counts[pin["macro"]] = (total + 1, off + (not on_track(pin, tracks)))
    masters = {pin["macro"]: pin["master"] for pin in data["macro_pins"]}
    judged = [name for name in counts if masters[name] in PLAN[level]["track_masters"]]
    off_judged = [f"{name} {counts[name][1]} of {counts[name][0]}" for name in sorted(judged) if counts[name][1]]
    others = sum(off for name, (_, off) in counts.items() if name not in judged)
    report.item("pins on tracks", not ports and not off_judged,
                f"ports off track {len(ports)} of {len(data['pins'])} {ports[:3]}; "
                f"macro pins off track: {'; '.join(off_judged) or 'none'} in {len(judged)} macros judged; "
                f"{others} pins of other macros off track, not judged")

    # a mirrored copy keeps its pins on track only if the outline spans whole tracks
    if level == "ppp_lane":
        vertical = [tracks[layer] for layer in SIGNAL_LAYERS if tracks[layer]["direction"] == "vertical"]
        horizontal = [tracks[layer] for layer in SIGNAL_LAYERS if tracks[layer]["direction"] == "horizontal"]
        x0, y0, x1, y1 = data["die"]
        wrong = [f"width {x1 - x0:.2f} um against {grid['pitch']} um" for grid in vertical
                 if not on_grid(x1 - x0, 0.0, grid["pitch"])]
        wrong += [f"height {y1 - y0:.2f} um against {grid['pitch']} um" for grid in horizontal
                  if not on_grid(y1 - y0, 0.0, grid["pitch"])]
        report.item("outline on tracks", not wrong,
                    "; ".join(wrong) or f"{x1 - x0:.2f} x {y1 - y0:.2f} um, whole tracks of every signal layer")


def check_logs(folder, report):
    logs = sorted(folder.glob("*.log"))
    unmatched = [f"{log.name}: {line.strip()}" for log in logs
                 for line in log.read_text(errors="replace").splitlines()
                 if re.search(r"\[WARNING STA-\d+\].*not found", line)]
    if not logs:
        report.item("constraints match", False, f"no stage logs in {folder}")
    else:
        report.item("constraints match", not unmatched,
                    "; ".join(unmatched[:3]) or f"no unmatched name in {len(logs)} stage logs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("--json", type=Path, help="default: build/flow/LEVEL/floorplan.json")
    parser.add_argument("--settings", type=Path, help="default: flow/LEVEL/settings.tcl")
    parser.add_argument("--before-scan-stitching", action="store_true",
                        help="report unstitched chains as skipped instead of failed")
    args = parser.parse_args()
    json_path = args.json or ROOT / "build" / "flow" / args.level / "floorplan.json"
    settings_path = args.settings or ROOT / "flow" / args.level / "settings.tcl"

    report = Report()
    try:
        data = json.loads(json_path.read_text())
        settings = read_settings(settings_path)
        if data["level"] != args.level:
            raise ValueError(f"{json_path} is of {data['level']}")
        if args.level == "ppp_lane":
            check_lane(data, settings, report)
        else:
            check_top(data, settings, report)
        check_common(args.level, data, settings, report, args.before_scan_stitching)
        check_tracks(args.level, data, report)
        check_logs(json_path.parent / "logs", report)
    except (OSError, ValueError, KeyError, IndexError, TypeError, json.JSONDecodeError) as error:
        print(f"FAIL check_floorplan could not run: {error!r}")
        return 1
    print(f"{args.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
