import cmath
import math
import unittest

from model.jinjar_model import Config, Lane, code_phase, decode_record, engine_record


# stagger m and a PRT pair in range gates with the ratio m / (m + 1)
PRT_PAIRS = ((2, 200, 300), (3, 300, 400), (4, 200, 250))
RULE_TAPS = (8192, -8192, 0)
DEFAULT_TAPS = (4096, -8192, 4096)


def code_value(n_code, n):
    return cmath.exp(2j * math.pi * code_phase(n_code, max(n, 0)) / 256)


def trip_two_velocity(cfg, frequency, pulses=64, target_gate=20):
    # a still first trip in every gate 8 dB above one second-trip target
    target_range = target_gate + cfg.prt_long
    parity = 1
    time = 0
    previous_time = -(cfg.stagger + 1)
    dwell = []
    for n in range(pulses):
        if n:
            parity ^= 1
            previous_time = time
            time += cfg.stagger + parity
        reach = cfg.prt_long if parity else cfg.prt_short
        echo = 8000 * cmath.exp(2j * math.pi * frequency * previous_time) * code_value(cfg.code, n - 1)
        clutter = 20000 * code_value(cfg.code, n)
        samples = []
        for g in range(cfg.gates):
            value = clutter + (echo if g + reach == target_range else 0)
            samples.append((round(value.real), round(value.imag)))
        dwell.append((parity, samples))
    sums = Lane(cfg).accumulate(dwell)
    target_bin = target_range - cfg.trip2_base
    fields = decode_record(engine_record(cfg, 0, target_bin, 2, *sums.words(target_bin, 2)))
    return fields, frequency * cfg.stagger * 4096


def wrapped(value, period):
    return (value + period // 2) % period - period // 2


class FilterTapsTest(unittest.TestCase):

    def configs(self, taps, n_code):
        for m, short, long in PRT_PAIRS:
            yield Config(gates=128, prt_short=short, prt_long=long, trip2_base=short, code=n_code,
                         stagger=m, filt0=taps, filt1=taps)

    def test_rule_taps_unbiased(self):
        for n_code in (3, 8):
            for cfg in self.configs(RULE_TAPS, n_code):
                for frequency in (0.1, -0.3):
                    fields, expected = trip_two_velocity(cfg, frequency)
                    self.assertEqual(fields["velocity_invalid"], 0)
                    period = (cfg.stagger + 1) * 4096
                    self.assertLessEqual(abs(wrapped(fields["velocity"] - expected, period)), 4,
                                         (cfg.stagger, n_code, frequency))

    def test_default_taps_bias(self):
        # the third tap repeats the echo of two pulses earlier with the code's phase
        # 8N / 256 turn added to its lag, so the lag sum turns by half of that
        for n_code in (3, 8):
            for cfg in self.configs(DEFAULT_TAPS, n_code):
                fields, expected = trip_two_velocity(cfg, 0.1)
                period = (cfg.stagger + 1) * 4096
                bias = wrapped(fields["velocity"] - expected, period)
                self.assertLessEqual(abs(bias - 64 * n_code), 4, (cfg.stagger, n_code))


if __name__ == "__main__":
    unittest.main()
