#!/usr/bin/env python3
"""Gate and diffusion areas behind each pin of the routed top, written into its abstract.

The chip's router repairs antennas on the nets that reach the block's pins
against these figures, so every pin must carry a gate or a diffusion area.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lane_pin_antennas import cell_gate_areas, layer_widths, section, wire_areas


def cell_diffusion_areas(lef_text):
    areas = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.S | re.M):
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
            total = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", pin.group(2)))
            if total > 0.0:
                areas[(macro.group(1), pin.group(1))] = total
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("lef_files", type=Path, nargs="+")
    parser.add_argument("--abstract", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.abstract, *arguments.lef_files]:
        if not path.exists():
            sys.exit(f"top_pin_antennas: missing input {path}")
    gates = {}
    diffusions = {}
    widths = {}
    for lef in arguments.lef_files:
        text = lef.read_text()
        gates.update(cell_gate_areas(text))
        diffusions.update(cell_diffusion_areas(text))
        widths.update(layer_widths(text))
    if not gates or not diffusions or not widths:
        sys.exit("top_pin_antennas: the LEF files give no gate area, diffusion area or routing layer")

    def_text = arguments.def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not units:
        sys.exit("top_pin_antennas: no UNITS DISTANCE MICRONS in the DEF")
    scale = float(units.group(1))
    masters = {}
    for statement in section(def_text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]

    figures = {}
    unknown = []
    open_pins = []
    for statement in section(def_text, "NETS").split(";"):
        head = statement.split("+", 1)[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ports = [pin for owner, pin in pairs if owner == "PIN"]
        if not ports:
            continue
        terminals = [(masters.get(owner), pin) for owner, pin in pairs if owner != "PIN"]
        if not terminals:
            open_pins += ports
            continue
        gate = sum(gates.get(terminal, 0.0) for terminal in terminals)
        diffusion = sum(diffusions.get(terminal, 0.0) for terminal in terminals)
        unknown += [f"{master}/{pin}" for master, pin in terminals if master is None]
        routing = statement.split("+ ROUTED", 1)
        wires = wire_areas("ROUTED" + routing[1], widths, scale) if len(routing) == 2 else {}
        for port in ports:
            figures[port] = (gate, diffusion, wires)
    if unknown:
        sys.exit(f"top_pin_antennas: {len(unknown)} net terminals on instances missing from COMPONENTS: {unknown[:5]}")

    annotated = set()

    def annotate(match):
        pin = match.group(1)
        if pin not in figures or re.search(r"USE (POWER|GROUND)", match.group(0)):
            return match.group(0)
        gate, diffusion, wires = figures[pin]
        if gate == 0.0 and diffusion == 0.0:
            return match.group(0)
        annotated.add(pin)
        statements = [f"    ANTENNAPARTIALMETALAREA {value:.4f} LAYER {layer} ;" for layer, value in sorted(wires.items())]
        if diffusion > 0.0:
            statements.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gate > 0.0:
            statements += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} ;"]
        return match.group(0).replace("    PORT", "\n".join(statements) + "\n    PORT", 1)

    abstract = arguments.abstract.read_text()
    signals = [pin for pin in re.findall(r"^  PIN (\S+)\n(?:(?!^  END).)*?USE SIGNAL", abstract, re.S | re.M)
               if pin not in open_pins]
    result = re.sub(r"^  PIN (\S+)\n.*?^  END \1$", annotate, abstract, flags=re.S | re.M)
    bare = sorted(set(signals) - annotated)
    if not signals or bare:
        sys.exit(f"top_pin_antennas: {len(bare)} of {len(signals)} signal pins reach no gate and no diffusion: {bare[:5]}")
    arguments.lef.write_text(result)
    gated = [figures[pin][0] for pin in annotated if figures[pin][0] > 0.0]
    diffused = [figures[pin][1] for pin in annotated if figures[pin][1] > 0.0]
    print(f"top_pin_antennas: {len(annotated)} signal pins, {len(open_pins)} reaching nothing, {len(gated)} with gates "
          f"({min(gated, default=0):.4f} to {max(gated, default=0):.4f} um2), {len(diffused)} with diffusion "
          f"({min(diffused, default=0):.4f} to {max(diffused, default=0):.4f} um2)")


if __name__ == "__main__":
    main()
