import os
import re

from verdict import KIT, PLATFORM, CannotRun, need_tool, run

SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

# Liberty gives the clock gates as a statetable, which read_liberty leaves out.
CLOCK_GATES = """
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @*
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


# The cells are modelled from their Liberty functions, because the kit's own
# models update Q in the active region. In Icarus a flop behind a few clock
# buffers can then sample the new value of the flop before it.
def cell_models(folder):
    need_tool("yosys")
    liberty = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.exists():
        raise CannotRun(f"missing {liberty}")
    models = folder / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {folder / 'liberty_cells.v'}"],
        folder / "cells.log", 300, env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    text = (folder / "liberty_cells.v").read_text()
    if len(re.findall(r"^module sg13g2_", text, re.M)) < 50:
        raise CannotRun(f"read_liberty gave too few cell models, see {folder / 'cells.log'}")
    models.write_text(text + CLOCK_GATES)
    return models


def sram_models():
    missing = [str(path) for path in SRAM_MODELS if not path.exists()]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    return SRAM_MODELS


def module_ports(netlist, module):
    """[(direction, name, width)] of a module in a netlist written by OpenROAD or Yosys."""
    text = netlist.read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise CannotRun(f"no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((direction, name, width))
    if not ports:
        raise CannotRun(f"no ports found for {module} in {netlist}")
    return ports
