"""Test of write_spef_without (flow/scripts/extract.tcl), the SPEF copy that
the routed ECO stages and the top's clock taps stage read.

The case, tests/cases/spef_without, couples the kept net n1 to n2, which the
copy leaves out, to n3, a net that the design does not have, and to a pin of
u9, an instance that the design does not have. Read as it is, the case gives
the reader's warning for n3 and u9. The copy must leave out n2's section,
keep n1's capacitance whole as capacitors to ground, and be read without a
warning. Exits 1 on any miss, also when openroad is missing or its log
lacks a line that the test reads.
"""
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "spef_without"


def fail(text):
    print(f"FAIL spef_without: {text}")
    sys.exit(1)


def main():
    if not shutil.which("openroad"):
        fail("no openroad on the path")
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
    if not (platform / "lef" / "sg13g2_tech.lef").is_file():
        fail(f"no platform at {platform}")
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        copy = work / "copy.spef"
        script = work / "run.tcl"
        script.write_text(f"""
read_lef {platform}/lef/sg13g2_tech.lef
read_lef {platform}/lef/sg13g2_stdcell.lef
read_liberty {platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog {CASE}/block.v
link_design blk
source {ROOT}/flow/scripts/extract.tcl
puts "== input"
read_spef {CASE}/block.spef
puts "== copy"
puts "dropped [write_spef_without {CASE}/block.spef {copy} {{n2 1}}]"
read_spef {copy}
puts "== end"
""")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                                capture_output=True, text=True, timeout=120)
        log = result.stdout + result.stderr
        if result.returncode != 0 or "== end" not in log:
            fail(f"openroad exited {result.returncode}: {log[-400:]}")
        before, _, rest = log.partition("== input")[2].partition("== copy")
        after = rest.partition("== end")[0]
        warned = re.findall(r"WARNING STA-\d+\].*not found", before)
        if len(warned) != 2:
            fail(f"the case read as it is should warn of n3 and u9, got {warned}")
        late = re.findall(r"WARNING STA-\d+\].*", after)
        if late:
            fail(f"the copy is read with warnings: {late}")
        if "dropped 1" not in after:
            fail("the copy did not report one section left out")
        text = copy.read_text()
        sections = re.findall(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.S | re.M)
        if [index for index, _, _ in sections] != ["*1"]:
            fail(f"sections in the copy {[index for index, _, _ in sections]}, expected *1 alone")
        _, total, body = sections[0]
        cap = body.partition("*CAP\n")[2].partition("*RES")[0].split("\n")
        cap = [line.split() for line in cap if line.strip()]
        coupled = [line for line in cap if len(line) != 3]
        if coupled:
            fail(f"coupling capacitors left in n1: {coupled}")
        if any(not line[1].startswith("*1:") for line in cap):
            fail(f"a capacitor of n1 on another net's node: {cap}")
        grounded = sum(float(line[2]) for line in cap)
        if abs(grounded - float(total)) > 1e-9:
            fail(f"n1 keeps {grounded} pF of its {total} pF")
    print(f"PASS spef_without: n2 left out, n1 keeps {grounded:.4f} pF to ground, the copy reads without warnings")


if __name__ == "__main__":
    main()
