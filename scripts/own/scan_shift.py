#!/usr/bin/env python3
"""Scan shift simulation: a pattern flushed through every chain of a final netlist."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chains import read_chains
from simcells import cell_models, module_ports, sram_models
from verdict import BUILD, CannotRun, Verdict, main_guard, need_tool, run

SHIFT_PERIOD_NS = 40
FLUSH = [0, 0, 1, 1] * 8
RANDOM_BITS = 32
HELD = {"test_mode": 1, "scan_en": 1}


def expected_lengths(arguments, verdict):
    """{scan_out bit of the top: chain length} from the chain reports."""
    lengths = {}
    for entry in arguments.chains:
        path, _, offset = entry.partition("@")
        path = Path(path)
        if not path.exists():
            verdict.lack(path)
            continue
        for scan_in, scan_out, length, _ in read_chains(path):
            found = re.fullmatch(r"scan_out\[(\d+)\]", scan_out)
            if not found or scan_in != f"scan_in[{found.group(1)}]":
                raise CannotRun(f"{path}: chain {scan_in} to {scan_out} is not on matching scan ports")
            bit = int(found.group(1)) + int(offset or 0)
            if bit in lengths:
                raise CannotRun(f"scan_out[{bit}] is given twice")
            lengths[bit] = length
    return lengths


def testbench(top, ports, lengths, clocks, resets, seed):
    width = {name: size for _, name, size in ports}
    for name in ("scan_in", "scan_out", *HELD, *clocks, *resets):
        if name not in width:
            raise CannotRun(f"{top} has no port {name}")
    chains = width["scan_in"]
    missing = sorted(set(range(chains)) - set(lengths))
    if missing:
        raise CannotRun(f"no chain report covers scan_out{missing}")
    # Every chain gets the flush pattern 0011 first and random bits after it.
    # The run is long enough for the longest chain to return all of them.
    cycles = max(lengths.values()) - 1 + len(FLUSH) + RANDOM_BITS
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    for index, value in enumerate(FLUSH):
        pattern[index] = [value] * chains

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  reg [{chains - 1}:0] scan_in;")
    lines.append(f"  wire [{chains - 1}:0] scan_out;")
    lines.append("  reg shift_clock = 1'b0;")
    lines.append("  reg reset_n = 1'b0;")
    lines.append("  integer cycle;")
    lines.append("  integer errors = 0;")
    lines.append(f"  integer first_error [0:{chains - 1}];")
    lines.append(f"  always #{SHIFT_PERIOD_NS // 2} shift_clock = ~shift_clock;")
    connections = []
    for direction, name, size in ports:
        if name in clocks:
            value = "shift_clock"
        elif name in resets:
            value = "reset_n"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in HELD:
            value = f"1'b{HELD[name]}"
        elif direction == "input":
            value = f"{size}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  initial begin")
    for bit in range(chains):
        lines.append(f"    first_error[{bit}] = -1;")
    for cycle, bits in enumerate(pattern):
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    pattern[{cycle}] = {chains}'b{value};")
    lines.append("    scan_in = 0;")
    lines.append("    repeat (2) @(negedge shift_clock);")
    lines.append("    reset_n = 1'b1;")
    lines.append("    @(negedge shift_clock);")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(posedge shift_clock);")
    lines.append(f"      #{SHIFT_PERIOD_NS // 4};")
    for bit in range(chains):
        length = lengths[bit]
        lines.append(f"      if (cycle >= {length - 1} && scan_out[{bit}] !== pattern[cycle - {length - 1}][{bit}]) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        if (first_error[{bit}] < 0) first_error[{bit}] = cycle;")
        lines.append("      end")
    lines.append("    end")
    for bit in range(chains):
        lines.append(f"    $display(\"chain %0d: length {lengths[bit]}, first mismatch at cycle %0d\", {bit}, first_error[{bit}]);")
    lines.append(f"    $display(\"scan shift: %0d mismatches in {cycles} cycles\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="final netlist; a hardened block's before the top that instantiates it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, metavar="REPORT[@OFFSET]",
                        help="chain report; OFFSET is added to its scan port numbers")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--resets", nargs="+", default=["rst_n"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=BUILD / "scan")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    def body(verdict):
        folder = arguments.out / arguments.top
        folder.mkdir(parents=True, exist_ok=True)
        absent = [path for path in arguments.netlist if not path.exists()]
        for path in absent:
            verdict.lack(path)
        lengths = expected_lengths(arguments, verdict)
        if absent or verdict.missing:
            raise CannotRun("inputs are missing, so nothing was simulated")
        need_tool("iverilog")
        need_tool("vvp")
        ports = module_ports(arguments.netlist[-1], arguments.top)
        text, cycles = testbench(arguments.top, ports, lengths, arguments.clocks, arguments.resets, arguments.seed)
        bench = folder / "scan_shift_tb.v"
        bench.write_text(text)
        models = cell_models(folder)
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", folder / "scan_shift.vvp", "-s", "scan_shift_tb",
             models, *sram_models(), *arguments.netlist, bench], folder / "compile.log", arguments.timeout)
        log = run(["vvp", "-n", folder / "scan_shift.vvp"], folder / "simulate.log", arguments.timeout)
        summary = re.search(r"scan shift: (\d+) mismatches in (\d+) cycles", log)
        if not summary:
            raise CannotRun(f"no result line in {folder / 'simulate.log'}")
        for line in re.findall(r"^chain .*$", log, re.M):
            print(line)
        for bit, length in sorted(lengths.items()):
            found = re.search(rf"^chain {bit}: length {length}, first mismatch at cycle (-?\d+)$", log, re.M)
            if not found:
                raise CannotRun(f"no line for chain {bit} in {folder / 'simulate.log'}")
            first = int(found.group(1))
            verdict.item(f"chain/scan_out[{bit}]", first < 0,
                         f"{length} flops, {cycles - length + 1} bits compared"
                         + (f", first mismatch at cycle {first}" if first >= 0 else ", all as shifted in"))

    main_guard(Verdict(f"scan shift of {arguments.top}"), body)


if __name__ == "__main__":
    main()
