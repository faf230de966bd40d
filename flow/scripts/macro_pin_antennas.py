#!/usr/bin/env python3
"""Macro input pins, and gates behind the block's input ports, that need a
protection diode beside them, layer by layer.

The router's antenna check counts the diffusion of a net's driver for every
layer. While a metal layer is etched, only a driver or diode that the layers
up to it already join protects a gate; the project's stricter antenna check
(the kit's deck with a diode counted only below the layer checked) found a
lane SRAM address input at a ratio of 232.4 in release-13, whose route
reaches the driver through one Metal4 jog.

For each input pin of a macro, and each metal layer from the pin's layer up,
this takes the part of the pin's net that the layers up to that one join to
the pin. When that part holds no output pin and no diode cell, its
cumulative metal area over its gate area is the ratio that the layer's etch
sees: wires from the DEF at each layer's width, vias as their cut's landing
squares, and the macro pins' own metal (ANTENNAPARTIALMETALAREA) from their
LEF; the gate area is that of every input pin in the part (ANTENNAGATEAREA).
A pin whose ratio exceeds the limit is printed, one line a pin: instance,
pin, net, layer and ratio.

A net with rows of master PORT in the pin table is a net of one of the
block's input ports, whose wire outside the block a parent level routes. On
such a net every input pin but a diode's is judged, standard cells' too.
When the part joined to a pin up to a layer reaches a PORT row's shape and
holds no output pin and no diode, the parent's wire on the layers up to that
one counts in full, whatever its length, so the pin is printed with the
ratio 'port' at the first such layer.

Inputs: the DEF of the routed block, the table of pins that the stage
writes (net, instance, pin, master, direction, 1 for a macro, layer and box
in DBU, for every pin of every net that reaches a macro input or comes from a
judged input port; a port's row has instance PIN and master PORT), and the
LEFs of the macros and the
standard cells. Exit 0 with the list (empty or not), 2 when an input cannot
be read or a line of it is not understood.
"""

import argparse
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# master of a block port's rows in the pin table
PORT = "PORT"
CUT_BELOW = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4", "TopVia1": "Metal5"}


class Unreadable(Exception):
    pass


def read_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"^LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s+WIDTH\s+([0-9.]+)\s*;", line)
        if match and layer in METALS and layer not in widths:
            widths[layer] = float(match.group(1))
    missing = [layer for layer in METALS if layer not in widths]
    if missing:
        raise Unreadable(f"no WIDTH for {missing} in {tech_lef}")
    return widths


def read_pin_antennas(lef_files):
    """{(master, pin): (gate area, partial metal area)} from LEF pins."""
    table = {}
    for path in lef_files:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            for pin in re.finditer(r"^\s+PIN (\S+)\n(.*?)^\s+END \1", macro.group(2), re.S | re.M):
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([0-9.]+)", pin.group(2)))
                metal = sum(float(value) for value in re.findall(r"ANTENNAPARTIALMETALAREA\s+([0-9.]+)", pin.group(2)))
                table[(macro.group(1), pin.group(1))] = (gate, metal)
    if not table:
        raise Unreadable("no pin in the LEF files")
    return table


def parse_pins(path):
    nets = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 11:
            raise Unreadable(f"{path}:{number}: {line.strip()!r}")
        net, instance, pin, master, direction, is_block, layer = fields[:7]
        net, instance = unescape(net), unescape(instance)
        try:
            box = tuple(int(value) for value in fields[7:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line.strip()!r}")
        if direction not in ("INPUT", "OUTPUT", "INOUT") or is_block not in ("0", "1"):
            raise Unreadable(f"{path}:{number}: {line.strip()!r}")
        nets.setdefault(net, []).append((instance, pin, master, direction, is_block == "1", layer, box))
    return nets


def unescape(name):
    return name.replace("\\", "")


def read_routes(def_path, wanted, widths):
    """{net: (rects, links)}: rects are (layer, box) in DBU, links are the
    via points (x, y, lower metal) of every via on the net."""
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Unreadable(f"no NETS section in {def_path}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"no UNITS in {def_path}")
    dbu = int(units.group(1))
    vias = {}
    for via in re.finditer(r"^\s+- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", text, re.M):
        vias[via.group(1)] = via.group(2)
    routes = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = unescape(entry.split()[0])
        if name not in wanted:
            continue
        rects = []
        links = []
        for statement in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \d+)?)((?: \( [^)]*\))+)((?: [^\s;]+)?)", entry):
            layer = statement.group(1)
            points = []
            x = y = None
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.group(3)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            if layer in widths:
                half = int(round(widths[layer] * dbu / 2))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    rects.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
            via = statement.group(4).strip()
            if via and via != "RECT" and points:
                lower = vias.get(via)
                if lower is None:
                    match = re.match(r"(?i)(top)?via(\d)", via)
                    if not match:
                        raise Unreadable(f"net {name}: unknown via {via}")
                    if match.group(1):
                        lower = "Metal5" if match.group(2) == "1" else "TopMetal1"
                    else:
                        lower = f"Metal{match.group(2)}"
                if lower not in METALS[:-1]:
                    raise Unreadable(f"net {name}: via {via} has lower layer {lower}")
                x, y = points[-1]
                links.append((x, y, lower))
        routes[name] = (rects, links, dbu)
    return routes


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def above(layer):
    return METALS[METALS.index(layer) + 1]


def part(rects, links, top, start):
    """Indices of the rects that layers up to top join to start (layer, box)."""
    allowed = METALS[: METALS.index(top) + 1]
    landing = 100
    nodes = [(layer, box) for layer, box in rects if layer in allowed]
    for x, y, lower in links:
        if above(lower) in allowed:
            square = (x - landing, y - landing, x + landing, y + landing)
            nodes.append((lower, square))
            nodes.append((above(lower), square))
    via_pairs = {}
    for index, (layer, box) in enumerate(nodes):
        via_pairs.setdefault(box, []).append(index)
    seen = set()
    frontier = []
    for index, (layer, box) in enumerate(nodes):
        if layer == start[0] and overlap(box, start[1]):
            seen.add(index)
            frontier.append(index)
    while frontier:
        index = frontier.pop()
        layer, box = nodes[index]
        for other, (layer2, box2) in enumerate(nodes):
            if other in seen:
                continue
            same_via = box2 == box and layer2 != layer and other in via_pairs.get(box, [])
            if (layer2 == layer and overlap(box, box2)) or same_via:
                seen.add(other)
                frontier.append(other)
    return [nodes[index] for index in seen]


def judge(nets, routes, antennas, limit, diodes):
    found = []
    for net, pins in sorted(nets.items()):
        if net not in routes:
            raise Unreadable(f"net {net} has no route in the DEF")
        rects, links, dbu = routes[net]
        from_port = any(other[2] == PORT for other in pins)
        for instance, pin, master, direction, is_block, layer, box in pins:
            if direction != "INPUT" or master == PORT or master in diodes:
                continue
            if not is_block and not from_port:
                continue
            if (master, pin) not in antennas:
                raise Unreadable(f"no LEF pin {master} {pin}")
            worst = None
            for top in METALS[METALS.index(layer):]:
                joined = part(rects, links, top, (layer, box))
                if not joined:
                    continue
                touched = []
                for other in pins:
                    o_layer, o_box = other[5], other[6]
                    if any(n_layer == o_layer and overlap(n_box, o_box) for n_layer, n_box in joined):
                        touched.append(other)
                if not any(other == (instance, pin, master, direction, is_block, layer, box) for other in touched):
                    touched.append((instance, pin, master, direction, is_block, layer, box))
                if any(other[3] != "INPUT" or other[2] in diodes for other in touched):
                    break
                if any(other[2] == PORT for other in touched):
                    worst = (top, float("inf"))
                    break
                gate = 0.0
                metal = 0.0
                for other in touched:
                    key = (other[2], other[1])
                    if key not in antennas:
                        raise Unreadable(f"no LEF pin {other[2]} {other[1]}")
                    gate += antennas[key][0]
                    metal += antennas[key][1] if other[4] else 0.0
                if gate <= 0:
                    raise Unreadable(f"{instance}/{pin}: no gate area in the part")
                area = metal + sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in joined) / dbu / dbu
                ratio = area / gate
                if worst is None or ratio > worst[1]:
                    worst = (top, ratio)
            if worst and worst[1] > limit:
                found.append((instance, pin, net, worst[0], worst[1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--diode", action="append", default=[], help="master of a protection diode cell")
    arguments = parser.parse_args()
    try:
        widths = read_widths(arguments.tech_lef)
        antennas = read_pin_antennas(arguments.lef)
        nets = parse_pins(arguments.pins)
        routes = read_routes(arguments.def_path, set(nets), widths)
        found = judge(nets, routes, antennas, arguments.limit, set(arguments.diode))
    except (OSError, Unreadable) as error:
        print(f"macro_pin_antennas: {error}", file=sys.stderr)
        return 2
    for instance, pin, net, layer, ratio in found:
        print(f"{instance} {pin} {net} {layer} {'port' if ratio == float('inf') else f'{ratio:.1f}'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
