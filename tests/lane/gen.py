#!/usr/bin/env python3
"""Stimulus and expected dump words of the lane testbench cases."""
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.jinjar_model import Config, Lane, code_phase, code_phasors  # noqa: E402

BINS = 256
PULSE_GAP = 64


def to16(value):
    return max(-32768, min(32767, int(round(value))))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.lines = []
        self.words = []
        self.cfg = None

    def command(self, *fields):
        self.lines.append(" ".join(str(f) for f in fields))

    def wait(self, cycles):
        if cycles > 0:
            self.command("wait", cycles)

    def configure(self, cfg):
        self.cfg = cfg
        self.command("cfg", cfg.gates, cfg.prt_short, cfg.prt_long, cfg.trip2_base,
                     *cfg.filt0, *cfg.filt1)

    def expect_dump(self, dwell):
        sums = Lane(self.cfg).accumulate(dwell)
        for b in range(BINS):
            for trip in (1, 2):
                self.words.extend(sums.words(b, trip))
        return sums

    def send(self, dwell, spacing=(4, 7), abandon_after=None):
        """drive a dwell; with abandon_after=(pulse, gate) stop there and strobe in_abandon"""
        phasors = code_phasors(self.cfg.code, len(dwell))
        for n, (parity, samples) in enumerate(dwell):
            p1, p2 = phasors[n]
            for g, (i, q) in enumerate(samples):
                if abandon_after == (n, g):
                    self.wait(3)
                    self.command("abandon")
                    return
                assert -32768 <= i <= 32767 and -32768 <= q <= 32767
                pulse = 1 if g == 0 else 0
                first = 1 if (pulse and n == 0) else 0
                last = 1 if (pulse and n == len(dwell) - 1) else 0
                self.command("sample", i, q, pulse, parity, first, last,
                             p1[0], p1[1], p2[0], p2[1])
                if g < len(samples) - 1:
                    self.wait(self.random.randint(*spacing) - 1)
            self.wait(PULSE_GAP - 1 + self.random.randint(0, 6))

    def dump_words(self):
        self.command("words", len(self.words))
        self.wait(20)

    def write(self, folder):
        self.command("end")
        (folder / f"{self.name}.stim").write_text("\n".join(self.lines) + "\n")
        (folder / f"{self.name}.expect").write_text(
            "".join(f"{word:016x}\n" for word in self.words))


def radar_dwell(cfg, pulses, rng, first_parity=0, trip1=(), trip2=(), noise=200.0,
                clutter=0.0):
    """echoes of point targets, coded with the SZ(N/64) phase of the lighting pulse.

    trip1 and trip2 are lists of (range, amplitude, phase step per pulse in turns).
    """
    gates = cfg.gates
    dwell = []
    for n in range(pulses):
        parity = (first_parity + n) & 1
        previous_gates = cfg.prt_long if parity else cfg.prt_short
        code_now = 2 * math.pi * code_phase(cfg.code, n) / 256
        code_before = 2 * math.pi * code_phase(cfg.code, n - 1) / 256 if n else 0.0
        samples = []
        for g in range(gates):
            value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            value += clutter * cmath.exp(1j * code_now)
            for where, amplitude, step in trip1:
                if abs(g - where) <= 1:
                    value += amplitude * cmath.exp(1j * (code_now + 2 * math.pi * step * n))
            for where, amplitude, step in trip2:
                if n and abs(g + previous_gates - where) <= 1:
                    value += amplitude * cmath.exp(1j * (code_before + 2 * math.pi * step * n))
            samples.append((to16(value.real), to16(value.imag)))
        dwell.append((parity, samples))
    return dwell


def random_dwell(cfg, pulses, rng, scale=32767):
    return [((n & 1), [(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale))
                       for _ in range(cfg.gates)]) for n in range(pulses)]


def case_staggered(folder):
    case = Case("staggered", 1)
    cfg = Config(gates=96, prt_short=200, prt_long=250, trip2_base=200, code=8,
                 filt0=(4096, -8192, 4096), filt1=(5000, -9000, 3900))
    case.configure(cfg)
    case.command("grantgap", 3, 3)
    case.wait(600)
    dwell = radar_dwell(cfg, 12, case.random, trip1=[(10, 9000, 0.05), (60, 3000, -0.12)],
                        trip2=[(230, 6000, 0.2), (280, 8000, -0.07)], clutter=4000.0)
    sums = case.expect_dump(dwell)
    case.send(dwell)
    case.dump_words()
    dwell = radar_dwell(cfg, 9, case.random, first_parity=1, trip1=[(40, 12000, 0.3)],
                        trip2=[(290, 12000, 0.11)], noise=3000.0)
    more = case.expect_dump(dwell)
    case.command("grantgap", 3, 9)
    case.send(dwell, spacing=(4, 5))
    case.dump_words()
    case.command("stats", 0, sums.range_dropped + more.range_dropped)
    case.write(folder)


def case_ranges(folder):
    case = Case("ranges", 2)
    case.command("grantgap", 3, 5)
    dropped = 0
    settings = ((250, 200, 300), (0, 200, 300), (60, 1, 2047))
    for index, (base, short, long_) in enumerate(settings):
        cfg = Config(gates=64, prt_short=short, prt_long=long_, trip2_base=base, code=5)
        case.configure(cfg)
        case.wait(4)
        if index == 0:
            # a dwell that starts in the clear sweep after reset and outlasts it
            case.send(random_dwell(cfg, 3, case.random))
            case.command("stats", 1, 0)
        dwell = random_dwell(cfg, 6, case.random, scale=20000)
        dropped += case.expect_dump(dwell).range_dropped
        case.send(dwell)
        case.dump_words()
    case.command("stats", 1, dropped)
    case.command("clear")
    case.wait(3)
    case.command("stats", 0, 0)
    case.write(folder)


def case_code_off(folder):
    case = Case("code_off", 3)
    cfg = Config(gates=256, prt_short=120, prt_long=180, trip2_base=100, code=0,
                 filt0=(-32768, 32767, -32768), filt1=(32767, -32768, 32767))
    case.configure(cfg)
    case.command("grantgap", 3, 4)
    case.wait(600)
    dwell = random_dwell(cfg, 5, case.random)
    case.expect_dump(dwell)
    case.send(dwell, spacing=(4, 4))
    case.dump_words()
    case.write(folder)


def case_during_dump(folder):
    case = Case("during_dump", 4)
    cfg = Config(gates=32, prt_short=20, prt_long=30, trip2_base=10, code=8)
    case.configure(cfg)
    case.command("grantgap", 12, 12)
    case.wait(600)
    first = random_dwell(cfg, 6, case.random, scale=15000)
    case.expect_dump(first)
    case.send(first)
    # a dump of 512 grants at 12 cycles lasts about 6,100 cycles
    case.wait(300)
    dropped = random_dwell(cfg, 30, case.random, scale=15000)
    case.send(dropped)
    case.dump_words()
    case.command("stats", 1, -1)
    third = random_dwell(cfg, 7, case.random, scale=15000)
    case.expect_dump(third)
    case.command("grantgap", 3, 3)
    case.send(third)
    case.dump_words()
    case.command("stats", 1, -1)
    case.write(folder)


def case_abandon(folder):
    case = Case("abandon", 5)
    cfg = Config(gates=48, prt_short=40, prt_long=50, trip2_base=30, code=8)
    case.configure(cfg)
    case.command("grantgap", 3, 6)
    case.wait(600)
    broken = random_dwell(cfg, 8, case.random, scale=25000)
    case.send(broken, abandon_after=(5, 17))
    case.wait(600)
    dwell = random_dwell(cfg, 8, case.random, scale=25000)
    case.expect_dump(dwell)
    case.send(dwell)
    case.dump_words()
    # abandon on the last sample of the dwell, while it drains
    dwell = random_dwell(cfg, 4, case.random, scale=25000)
    case.send(dwell, abandon_after=(3, 47))
    case.wait(600)
    dwell = random_dwell(cfg, 5, case.random, scale=25000)
    case.expect_dump(dwell)
    case.send(dwell)
    case.dump_words()
    case.command("stats", 0, -1)
    case.write(folder)


def case_bist(folder):
    case = Case("bist", 6)
    cfg = Config(gates=40, prt_short=30, prt_long=45, trip2_base=20, code=3)
    case.configure(cfg)
    case.command("grantgap", 3, 3)
    case.wait(600)
    dwell = random_dwell(cfg, 5, case.random, scale=30000)
    case.expect_dump(dwell)
    case.send(dwell)
    case.dump_words()
    # stuck-at bits forced on the read data of single macros must show in bist_fail
    case.command("bist", 0)
    case.command("bist", 1 << 3)
    case.command("bist", 1 << 0)
    case.command("bist", (1 << 1) | (1 << 2))
    case.command("bist", 0)
    case.wait(600)
    dwell = random_dwell(cfg, 5, case.random, scale=30000)
    case.expect_dump(dwell)
    case.send(dwell)
    case.dump_words()
    case.write(folder)


def case_saturate(folder):
    case = Case("saturate", 7)
    cfg = Config(gates=3, prt_short=100, prt_long=100, trip2_base=100, code=0,
                 filt0=(32767, 0, 0), filt1=(32767, 0, 0))
    case.configure(cfg)
    case.command("grantgap", 3, 3)
    case.wait(600)
    # all parity 0, so every lag goes to T1: gate 0 saturates high, gate 1 low,
    # gate 2 high and then turns round, which the sum must not follow
    dwell = []
    for n in range(700):
        sign = -1 if n & 1 else 1
        turn = sign if n >= 600 else 1
        dwell.append((0, [(32767, 32767), (sign * 32767, sign * 32767),
                          (turn * 32767, -turn * 32767)]))
    sums = case.expect_dump(dwell)
    assert sums.trips[1].lag_t1[0][0] == (1 << 31) - 1
    assert sums.trips[1].lag_t1[1][0] == -(1 << 31)
    assert sums.trips[2].lag_t1[2][0] == (1 << 31) - 1
    case.send(dwell)
    case.dump_words()
    case.write(folder)


CASES = {
    "staggered": case_staggered,
    "ranges": case_ranges,
    "code_off": case_code_off,
    "during_dump": case_during_dump,
    "abandon": case_abandon,
    "bist": case_bist,
    "saturate": case_saturate,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        CASES[name](args.folder)


if __name__ == "__main__":
    main()
