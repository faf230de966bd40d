#!/usr/bin/env python3
"""The top's hand-off views against each other: pins, ports and their directions."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import ROOT, CannotRun, Verdict, main_guard

CELL = "jinjar_ppp"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "bist"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def bits(name, width):
    """The bit names of a port with its Verilog range, or the name alone."""
    if not width:
        return [name]
    high, low = (int(value) for value in re.fullmatch(r"\[(\d+):(\d+)\]", width).groups())
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def lef_pins(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {CELL}\n(.*?)^END {CELL}$", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"no MACRO {CELL} in {path}")
    pins, supplies = {}, {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
        name, body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        if not direction or not use or direction.group(1) not in DIRECTIONS:
            raise CannotRun(f"pin {name} in {path} has no direction or use")
        if use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), len(re.findall(r"^    PORT$", body, re.M)))
        else:
            pins[name] = DIRECTIONS[direction.group(1)]
    if not pins:
        raise CannotRun(f"no signal pin in {path}")
    return pins, supplies


def liberty_pins(path):
    text = path.read_text()
    if not re.search(rf'^\s*cell\s*\(\s*"?{CELL}"?\s*\)', text, re.M):
        raise CannotRun(f"no cell {CELL} in {path}")
    widths = {}
    for kind, body in re.findall(r'type\s*\(\s*"?(\S+?)"?\s*\)\s*\{(.*?)\}', text, re.S):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not bit_from or not bit_to:
            raise CannotRun(f"type {kind} in {path} has no bit range")
        widths[kind] = f"[{bit_from.group(1)}:{bit_to.group(1)}]"
    pins, insertion = {}, {}
    pattern = r'^(\s*)(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\n(.*?)^\1\}'
    for indent, kind, name, body in re.findall(pattern, text, re.S | re.M):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if not direction:
            raise CannotRun(f"{kind} {name} in {path} has no direction")
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?\s*;', body)
            if not bus_type or bus_type.group(1) not in widths:
                raise CannotRun(f"bus {name} in {path} has no known bus_type")
            names = bits(name, widths[bus_type.group(1)])
        else:
            names = [name]
        for bit in names:
            pins[bit] = direction.group(1)
        for side in ("min", "max"):
            found = re.search(rf"timing_type\s*:\s*{side}_clock_tree_path\s*;.*?values\(\"([-\d.e]+)\"\)", body, re.S)
            if found:
                insertion.setdefault(name, {})[side] = float(found.group(1))
    if not pins:
        raise CannotRun(f"no pin in {path}")
    return pins, insertion


def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^module {CELL} \((.*?)\);\n(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CannotRun(f"no module {CELL} in {path}")
    listed = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for line in module.group(2).splitlines():
        found = re.fullmatch(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
        if found:
            declared[found.group(3)] = (found.group(1), (found.group(2) or "").strip())
    unknown = [name for name in listed if name not in declared]
    if unknown or not listed:
        raise CannotRun(f"ports of {path} without a declaration: {unknown[:5]}")
    return {bit: direction for name, (direction, width) in declared.items() for bit in bits(name, width)}


def sdc_ports(path):
    text = path.read_text()
    if re.search(r"\$::env|\bsource\b|\bgetenv\b", text):
        raise CannotRun(f"{path} reads the environment or another file")
    names = set()
    for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]\[{}]+))\]", text):
        names.update((braced or bare).split())
    if not names:
        raise CannotRun(f"no port in {path}")
    return names


def check(folder, verdict):
    paths = {"lef": folder / f"{CELL}.lef", "netlist": folder / f"{CELL}.v", "supplied": folder / f"{CELL}_pg.v"}
    paths.update({corner: folder / f"{CELL}_{corner}.lib" for corner in CORNERS})
    paths.update({mode: folder / f"{CELL}_{mode}.sdc" for mode in MODES})
    missing = [path for path in paths.values() if not path.exists()]
    for path in missing:
        verdict.lack(path)
    if missing:
        raise CannotRun("a view is missing")

    pins, supplies = lef_pins(paths["lef"])
    ports = netlist_ports(paths["netlist"])
    supplied = netlist_ports(paths["supplied"])

    def differ(one, other):
        names = sorted(set(one) ^ set(other))
        turned = sorted(name for name in set(one) & set(other) if one[name] != other[name])
        return names, turned

    names, turned = differ(pins, ports)
    verdict.item("lef/netlist", not names and not turned,
                 f"{len(pins)} LEF signal pins, {len(ports)} netlist ports; differ {names[:5]}, directions differ {turned[:5]}")
    for name, use in SUPPLIES.items():
        found = supplies.get(name)
        verdict.item(f"lef/{name}", found is not None and found[0] == use and name in supplied,
                     f"{found[1] if found else 0} {use} ports in the LEF, {'in' if name in supplied else 'not in'} the netlist with supplies")
    names, turned = differ({name: direction for name, direction in supplied.items() if name not in SUPPLIES}, ports)
    verdict.item("netlist/supplied", not names and not turned, f"signal ports differ {names[:5]}, directions differ {turned[:5]}")

    table = []
    for corner in CORNERS:
        library, insertion = liberty_pins(paths[corner])
        library = {name: direction for name, direction in library.items() if name not in SUPPLIES}
        names, turned = differ(library, ports)
        verdict.item(f"liberty/{corner}", not names and not turned,
                     f"{len(library)} pins; differ from the netlist {names[:5]}, directions differ {turned[:5]}")
        clocks = {name: sides for name, sides in insertion.items() if "min" in sides and "max" in sides}
        verdict.item(f"insertion/{corner}", bool(clocks), f"clock tree paths on {sorted(clocks)}")
        for name, sides in sorted(clocks.items()):
            table.append(f"| {corner} | {name} | {sides['min']:.3f} | {sides['max']:.3f} |")
    for mode in MODES:
        named = sdc_ports(paths[mode])
        known = set(ports) | {re.sub(r"\[\d+\]$", "", name) for name in ports}
        unknown = sorted(name for name in named if name not in known)
        verdict.item(f"sdc/{mode}", not unknown, f"{len(named)} ports named, unknown {unknown[:5]}")
    if table:
        (folder / f"{CELL}_insertion.md").write_text(
            "| corner | clock pin | min insertion (ns) | max insertion (ns) |\n| --- | --- | --- | --- |\n" + "\n".join(table) + "\n")
        print("\n".join(table))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, nargs="?", default=ROOT / "build" / "views")
    arguments = parser.parse_args()
    main_guard(Verdict("views agree"), lambda verdict: check(arguments.views, verdict))


if __name__ == "__main__":
    main()
