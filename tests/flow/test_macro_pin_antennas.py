"""Test of macro_pin_antennas.py, which finds the macro input pins that the
lane's macro antenna stage gives a diode.

The case, tests/cases/macro_antenna, has a macro input pin (gate 0.2 um2, 5
um2 of its own Metal2) whose net runs 190 um on Metal3 to a Metal4 jog, and
reaches its driver only beyond it. While Metal3 is etched the gate sees
(5 + 1.07 + 38.0) / 0.2, about 221, which must be reported at Metal3. The
net 'guarded' is the same with a diode cell joined on Metal1 beside the pin,
which must leave nothing to report. The net 'port_far' comes from an input
port of the block on Metal3 to a standard cell's input, with a diode joined
only through a Metal4 jog 100 um away: the parent's wire on Metal3 then
counts in full, and the gate must be reported at Metal3 with the ratio
'port'. Without the port's row in the table the same net must leave nothing
to report, since only nets from ports have their standard cells judged. The
net 'port_guarded' has a diode joined to the gate on Metal2 beside it and
must leave nothing to report. A pin table with a short line must stop the
script with exit 2. Exits 1 on any miss, also when the platform's LEFs
are missing.
"""
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "macro_antenna"
SCRIPT = ROOT / "flow" / "scripts" / "macro_pin_antennas.py"


def fail(text):
    print(f"FAIL macro_pin_antennas: {text}")
    sys.exit(1)


def run(pins, lef):
    command = [sys.executable, str(SCRIPT), "--def", str(CASE / "block.def"), "--pins", str(pins),
               "--tech-lef", str(lef / "sg13g2_tech.lef"), "--lef", str(lef / "sg13g2_stdcell.lef"),
               "--lef", str(CASE / "macro.lef"), "--limit", "160", "--diode", "sg13g2_antennanp"]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def main():
    lef = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lef"
    if not (lef / "sg13g2_tech.lef").is_file():
        fail(f"no platform LEFs in {lef}")
    far = run(CASE / "far.pins", lef)
    lines = far.stdout.split()
    if far.returncode != 0 or len(lines) != 5 or lines[:4] != ["u_macro", "A", "far", "Metal3"]:
        fail(f"far: exit {far.returncode}, output {far.stdout!r} {far.stderr!r}")
    if not 215 <= float(lines[4]) <= 225:
        fail(f"far: ratio {lines[4]}, not about 221")
    guarded = run(CASE / "diode.pins", lef)
    if guarded.returncode != 0 or guarded.stdout.strip():
        fail(f"guarded: exit {guarded.returncode}, output {guarded.stdout!r} {guarded.stderr!r}")
    port_far = run(CASE / "port_far.pins", lef)
    if port_far.returncode != 0 or port_far.stdout.split() != ["u_gate", "A", "port_far", "Metal3", "port"]:
        fail(f"port_far: exit {port_far.returncode}, output {port_far.stdout!r} {port_far.stderr!r}")
    port_guarded = run(CASE / "port_guarded.pins", lef)
    if port_guarded.returncode != 0 or port_guarded.stdout.strip():
        fail(f"port_guarded: exit {port_guarded.returncode}, output {port_guarded.stdout!r} {port_guarded.stderr!r}")
    with tempfile.TemporaryDirectory() as folder:
        no_port = Path(folder) / "no_port.pins"
        no_port.write_text("".join(line + "\n" for line in (CASE / "port_far.pins").read_text().splitlines()
                                   if " PORT " not in line))
        unjudged = run(no_port, lef)
        if unjudged.returncode != 0 or unjudged.stdout.strip():
            fail(f"port_far without its port row: exit {unjudged.returncode}, output {unjudged.stdout!r}")
        broken = Path(folder) / "broken.pins"
        broken.write_text((CASE / "far.pins").read_text().replace(" 50260", ""))
        bad = run(broken, lef)
        if bad.returncode != 2:
            fail(f"a short pin line gave exit {bad.returncode}, not 2")
    print(f"PASS macro_pin_antennas: far at Metal3 {lines[4]}, guarded none, port_far at Metal3 port, "
          "port_far without its port row none, port_guarded none, short line refused")


if __name__ == "__main__":
    main()
