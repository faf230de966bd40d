import cmath
import math
import unittest

from model.jinjar_model import (
    ATAN_TABLE, LOG_TABLE, SINE_QUARTER, U32_MAX, S32_MIN, S32_MAX,
    Config, Distributor, Lane, LaneSums, code_phase, code_step, cohere,
    MASK64, cordic, decode_record, dump_records, encode_record, engine_record, isqrt, lg,
    log_magnitude, normalise,
    phasor, rnd, sat16)


def stagger_times(pulses, m):
    """pulse times in units of u and parities, pulse 0 after a long PRT."""
    times = [0]
    parities = [1]
    for n in range(1, pulses):
        parity = 0 if n % 2 else 1
        times.append(times[-1] + (m if parity == 0 else m + 1))
        parities.append(parity)
    return times, parities


def code_value(cfg, n):
    return cmath.exp(2j * math.pi * code_phase(cfg.code, max(n, 0)) / 256)


def quantise(value):
    return (round(value.real), round(value.imag))


def power_word(total, count_power, count_t1, count_t2):
    return total | count_power << 32 | count_t1 << 42 | count_t2 << 52


def lag_word(real, imag):
    return (real & U32_MAX) << 32 | (imag & U32_MAX)


def stream(pulses, gates, start=0, spacing=4, gap=64, dwell_tags=(), parities=None):
    """samples of consecutive pulses, gate 0 of pulse k tagged when k is in dwell_tags."""
    samples = []
    cycle = start
    for k in range(pulses):
        if k:
            cycle += gap
        parity = parities[k] if parities else k % 2
        for g in range(gates):
            if g:
                cycle += spacing
            samples.append((cycle, k, g, int(g == 0), parity, int(g == 0 and k in dwell_tags)))
    return samples


class PhaseCodeTest(unittest.TestCase):

    def test_quarter_table(self):
        self.assertEqual(len(SINE_QUARTER), 65)
        self.assertEqual(SINE_QUARTER[0], 0)
        self.assertEqual(SINE_QUARTER[32], 23170)
        self.assertEqual(SINE_QUARTER[64], 32767)
        for k in range(256):
            angle = 2 * math.pi * k / 256
            expected = tuple(int(math.copysign(math.floor(abs(32767 * v) + 0.5), v))
                             for v in (math.cos(angle), math.sin(angle)))
            self.assertEqual(phasor(k), expected, k)

    def test_symmetry_and_magnitude(self):
        for k in range(256):
            wi, wq = phasor(k)
            self.assertEqual(phasor(-k), (wi, -wq))
            self.assertEqual(phasor(k + 64), (-wq, wi))
            self.assertEqual(phasor(k + 128), (-wi, -wq))
            self.assertLessEqual(abs(math.hypot(wi, wq) - 32767), 1.0)

    def test_code_sequence(self):
        self.assertEqual([code_phase(8, n) for n in range(6)], [0, 16, 80, 224, 224, 112])
        self.assertEqual([code_step(8, n) for n in range(4)], [0, 16, 64, 144])
        for code in (0, 1, 8, 37, 255):
            for n in range(1, 300):
                step = (code_phase(code, n) - code_phase(code, n - 1)) & 255
                self.assertEqual(step, code_step(code, n))
                self.assertEqual(step, (2 * code * n * n) % 256)
        self.assertEqual({code_phase(0, n) for n in range(100)}, {0})

    def test_cohere_range(self):
        corners = (-32768, -32767, 0, 32767)
        largest = 0
        for k in range(256):
            w = phasor(k)
            for xi in corners:
                for xq in corners:
                    largest = max(largest, *map(abs, cohere((xi, xq), w)))
        self.assertEqual(largest, 23170)
        self.assertEqual(cohere((-32768, -32768), phasor(32)), (0, -23170))


class CordicTest(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(ATAN_TABLE, tuple(round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                                           for i in range(15)))
        self.assertEqual(round(65536 * math.atan(2.0 ** -15) / (2 * math.pi)), 0)
        self.assertEqual(LOG_TABLE, tuple(round(4096 * math.log2(1 + k / 32)) for k in range(33)))
        self.assertEqual(round(4096 * math.log2(1.6467602)), 2948)

    def test_iterations(self):
        expected = {6: 12, 7: 14, 8: 16, 9: 18, 11: 22, 12: 12, 13: 13, 16: 16}
        for stages, iterations in expected.items():
            self.assertEqual(Config(cordic_stages=stages).cordic_iterations, iterations)
        for stages in (5, 17):
            with self.assertRaises(ValueError):
                Config(cordic_stages=stages)

    def test_normaliser(self):
        self.assertEqual(normalise(0, 0), (0, 0, None))
        self.assertEqual(normalise(1, -1), (1 << 17, -(1 << 17), -17))
        self.assertEqual(normalise(U32_MAX, 0), ((1 << 18) - 1, 0, 14))
        self.assertEqual(normalise(-5, S32_MIN), (-1, -(1 << 17), 14))
        for value in (3, 1000, (1 << 18) - 1, 1 << 18, 123456789, -(1 << 32)):
            x, y, shift = normalise(value, value // 3)
            self.assertTrue((1 << 17) <= max(abs(x), abs(y)) < (1 << 18))

    def test_sweep(self):
        for stages in (6, 12, 16):
            iterations = Config(cordic_stages=stages).cordic_iterations
            for radius in (1.0, 77.7, 131072.3, 3.0e9):
                for step in range(720):
                    angle = 2 * math.pi * step / 720
                    x = round(radius * math.cos(angle))
                    y = round(radius * math.sin(angle))
                    if x == 0 and y == 0:
                        continue
                    magnitude, phase, shift = cordic(x, y, iterations)
                    exact = math.atan2(y, x) * 65536 / (2 * math.pi)
                    error = (phase - exact + 32768) % 65536 - 32768
                    self.assertLessEqual(abs(error), 16, (stages, x, y, phase))
                    gain = magnitude * 2.0 ** shift / math.hypot(x, y)
                    self.assertAlmostEqual(gain, 1.6468, delta=2e-4)

    def test_zero(self):
        self.assertEqual(cordic(0, 0, 12), (0, 0, None))


class LogTest(unittest.TestCase):

    def test_lg(self):
        self.assertEqual(lg(1), 0)
        self.assertEqual(lg(2), 4096)
        self.assertEqual(lg(3), 4096 + 2396)
        values = list(range(1, 1 << 14)) + [(1 << 32) - k for k in range(1, 3000)]
        values += [k * 999983 for k in range(1, 3000)]
        for v in values:
            exponent = v.bit_length() - 1
            kept = v if exponent <= 10 else (v >> (exponent - 10)) << (exponent - 10)
            self.assertLess(abs(lg(v) / 4096 - math.log2(kept)), 4e-4, v)
            self.assertLess(abs(lg(v) / 4096 - math.log2(v)), 4e-4 + math.log2(1 + 2 ** -10), v)
        with self.assertRaises(ValueError):
            lg(0)

    def test_isqrt(self):
        for v in range(20000):
            root = isqrt(v)
            self.assertTrue(root * root <= v < (root + 1) * (root + 1))
        self.assertEqual(isqrt(4 * 4095 * 4096), 8190)


class EngineTest(unittest.TestCase):
    cfg = Config()

    def record(self, power, lag1=(0, 0), lag2=(0, 0), cfg=None, lane=1, b=7, trip=1):
        return decode_record(engine_record(cfg or self.cfg, lane, b, trip, power,
                                           lag_word(*lag1), lag_word(*lag2)))

    def test_header_fields(self):
        fields = self.record(power_word(1000, 10, 5, 4), (10, 0), (10, 0), lane=3, b=255, trip=2)
        self.assertEqual((fields["lane"], fields["trip"], fields["bin"], fields["count"]),
                         (3, 1, 255, 10))
        fields = self.record(power_word(1000, 10, 5, 4), lane=0, b=0, trip=1)
        self.assertEqual((fields["lane"], fields["trip"], fields["bin"]), (0, 0, 0))

    def test_hand_worked_operation(self):
        self.assertEqual(cordic(1 << 17, 0, 12), (215846, -3, 0))
        self.assertEqual(cordic(1 << 19, 0, 12), (215846, -3, 2))
        self.assertEqual(lg(215846), 72578)
        self.assertEqual(log_magnitude(215846, 0), 69630)
        fields = self.record(power_word(1 << 17, 3, 1, 1), (1 << 17, 0), (1 << 17, 0))
        self.assertEqual((fields["power"], fields["velocity"], fields["width"], fields["count"]),
                         (1485, 0, 0, 3))
        fields = self.record(power_word(1 << 19, 1, 1, 1), (1 << 17, 0), (1 << 17, 0))
        self.assertEqual((fields["power"], fields["velocity"], fields["width"], fields["count"]),
                         (1830, 0, 181, 1))

    def test_record_layout(self):
        fields = dict(sat=1, power_invalid=1, velocity_invalid=1, width_invalid=1,
                      power=4095, velocity=-1, width=2047, count=1023)
        self.assertEqual(encode_record(3, 1, 255, fields), MASK64)
        single = dict.fromkeys(fields, 0)
        positions = dict(sat=52, power_invalid=51, velocity_invalid=50, width_invalid=49,
                         power=37, velocity=21, width=10, count=0)
        for name, position in positions.items():
            record = encode_record(0, 0, 0, dict(single, **{name: 1}))
            self.assertEqual(record, 1 << position, name)
            self.assertEqual(decode_record(record)[name], 1)
        self.assertEqual(encode_record(2, 0, 0, single), 2 << 62)
        self.assertEqual(encode_record(0, 1, 0, single), 1 << 61)
        self.assertEqual(encode_record(0, 0, 129, single), 129 << 53)
        self.assertEqual(decode_record(encode_record(1, 0, 3, dict(single, velocity=-4096)))["velocity"], -4096)

    def test_power(self):
        for decibels in (-3.0, 0.5, 12.3, 40.0, 85.0, 100.0, 148.0):
            for count in (1, 7, 128, 1023):
                total = round(count * 10 ** (decibels / 10))
                if not 0 < total <= U32_MAX:
                    continue
                fields = self.record(power_word(total, count, 0, 0))
                expected = min(max(10 * math.log10(total / count), 0), 4095 / 32)
                self.assertEqual(fields["power_invalid"], 0)
                self.assertAlmostEqual(fields["power"] / 32, expected, delta=0.05)

    def test_invalid_flags(self):
        fields = self.record(power_word(0, 5, 4, 4), (100, 0), (100, 0))
        self.assertEqual((fields["power_invalid"], fields["width_invalid"], fields["power"]), (1, 1, 0))
        self.assertEqual(fields["velocity_invalid"], 0)
        fields = self.record(power_word(50, 0, 0, 0))
        self.assertEqual((fields["power_invalid"], fields["velocity_invalid"], fields["width_invalid"]),
                         (1, 1, 1))
        fields = self.record(power_word(5000, 8, 4, 0), (100, 0), (100, 0))
        self.assertEqual((fields["velocity_invalid"], fields["velocity"], fields["width_invalid"]), (1, 0, 0))
        fields = self.record(power_word(5000, 8, 4, 3), (100, 0), (0, 0))
        self.assertEqual(fields["velocity_invalid"], 1)
        fields = self.record(power_word(5000, 8, 4, 3), (0, 0), (100, 0))
        self.assertEqual((fields["velocity_invalid"], fields["width_invalid"], fields["width"]), (1, 1, 0))
        fields = self.record(power_word(5000, 8, 0, 3), (100, 0), (100, 0))
        self.assertEqual((fields["velocity_invalid"], fields["width_invalid"]), (1, 1))

    def test_sat(self):
        self.assertEqual(self.record(power_word(U32_MAX, 1023, 0, 0))["sat"], 1)
        self.assertEqual(self.record(power_word(U32_MAX - 1, 1023, 0, 0))["sat"], 0)
        for lag1, lag2 in (((S32_MAX, 0), (1, 1)), ((1, S32_MIN), (1, 1)),
                           ((1, 1), (S32_MIN, 0)), ((1, 1), (0, S32_MAX))):
            self.assertEqual(self.record(power_word(100, 2, 1, 1), lag1, lag2)["sat"], 1)
        self.assertEqual(self.record(power_word(100, 2, 1, 1), (S32_MAX - 1, 0), (S32_MIN + 1, 0))["sat"], 0)

    def test_velocity_unfolding(self):
        for m in (2, 3, 4):
            cfg = Config(stagger=m)
            for step in range(-49, 50):
                theta = step / 100
                lag1 = quantise(1e6 * cmath.exp(2j * math.pi * m * theta))
                lag2 = quantise(1e6 * cmath.exp(2j * math.pi * (m + 1) * theta))
                fields = self.record(power_word(10 ** 6, 64, 32, 31), lag1, lag2, cfg=cfg)
                self.assertEqual(fields["velocity_invalid"], 0)
                self.assertLessEqual(abs(fields["velocity"] - m * theta * 4096), 2, (m, theta))

    def test_width(self):
        for ratio in (1.0, 0.9, 0.5, 0.1, 0.01):
            lag1 = (round(ratio * 32 * 10 ** 6), 0)
            fields = self.record(power_word(64 * 10 ** 6, 64, 32, 32), lag1, lag1)
            expected = 128 * math.sqrt(max(math.log2(1 / ratio), 0))
            self.assertEqual(fields["width_invalid"], 0)
            self.assertLessEqual(abs(fields["width"] - expected), 2, ratio)
        fields = self.record(power_word(10, 1, 1, 0), (S32_MAX - 1, 0))
        self.assertEqual(fields["width"], 0)


class LaneTest(unittest.TestCase):

    def target_dwell(self, cfg, pulses, frequency, amplitude, gate):
        times, parities = stagger_times(pulses, cfg.stagger)
        dwell = []
        for n in range(pulses):
            samples = [(0, 0)] * cfg.gates
            echo = amplitude * cmath.exp(2j * math.pi * frequency * times[n]) * code_value(cfg, n)
            samples[gate] = quantise(echo)
            dwell.append((parities[n], samples))
        return dwell

    def test_words_by_hand(self):
        cfg = Config(gates=1, code=0)
        sums = Lane(cfg).accumulate([(1, [(200, 0)]), (0, [(0, -200)])])
        power, lag_t1, lag_t2 = sums.words(0, 1)
        self.assertEqual(power, 156 | 2 << 32 | 1 << 42)
        self.assertEqual(lag_t1, (1 << 32) - 78)
        self.assertEqual(lag_t2, 0)
        self.assertEqual(sums.words(0, 2), (0, 0, 0))
        with self.assertRaises(ValueError):
            sums.words(0, 0)

    def test_first_trip_target(self):
        cfg = Config(gates=32)
        amplitude = 20000
        for frequency in (0.0, 0.1, 0.37, -0.3, -0.45):
            sums = Lane(cfg).accumulate(self.target_dwell(cfg, 128, frequency, amplitude, 10))
            fields = decode_record(engine_record(cfg, 0, 10, 1, *sums.words(10, 1)))
            self.assertEqual((fields["power_invalid"], fields["velocity_invalid"],
                              fields["width_invalid"], fields["sat"]), (0, 0, 0, 0))
            self.assertEqual(fields["count"], 128)
            self.assertLessEqual(abs(fields["velocity"] - frequency * cfg.stagger * 4096), 2, frequency)
            self.assertAlmostEqual(fields["power"] / 32 + 21.07,
                                   20 * math.log10(amplitude / 2), delta=0.1)
            self.assertLessEqual(fields["width"], 2)
            self.assertEqual(sums.words(10, 1)[0] >> 42 & 1023, 64)
            self.assertEqual(sums.words(10, 1)[0] >> 52 & 1023, 63)

    def test_second_trip_target(self):
        # taps of 1/2 and -1/2 cancel the still first trip and pass a second trip that sits in
        # another gate on the pulse before
        cfg = Config(filt0=(8192, -8192, 0), filt1=(8192, -8192, 0))
        target_range = 420
        pulses = 128
        times, parities = stagger_times(pulses, cfg.stagger)
        for frequency in (0.1, -0.3, 0.45):
            dwell = []
            for n in range(pulses):
                previous = cfg.prt_long if parities[n] else cfg.prt_short
                earlier = times[n - 1] if n else -(cfg.stagger + 1)
                echo = 8000 * cmath.exp(2j * math.pi * frequency * earlier) * code_value(cfg, n - 1)
                clutter = 20000 * code_value(cfg, n)
                samples = [quantise(clutter + (echo if g + previous == target_range else 0))
                           for g in range(cfg.gates)]
                dwell.append((parities[n], samples))
            sums = Lane(cfg).accumulate(dwell)

            target_bin = target_range - cfg.trip2_base
            words = sums.words(target_bin, 2)
            fields = decode_record(engine_record(cfg, 2, target_bin, 2, *words))
            self.assertEqual((fields["power_invalid"], fields["velocity_invalid"]), (0, 0))
            self.assertEqual(fields["count"], pulses - 2)
            self.assertEqual((words[0] >> 42 & 1023, words[0] >> 52 & 1023), (62, 63))
            self.assertLessEqual(abs(fields["velocity"] - frequency * cfg.stagger * 4096), 2, frequency)
            self.assertLessEqual(fields["width"], 4)

            quiet = decode_record(engine_record(cfg, 2, 100, 2, *sums.words(100, 2)))
            self.assertGreater(fields["power"] - quiet["power"], 30 * 32)
            clutter_fields = decode_record(engine_record(cfg, 2, 100, 1, *sums.words(100, 1)))
            self.assertLessEqual(abs(clutter_fields["velocity"]), 2)
            self.assertEqual(sums.range_dropped, 100 * (pulses // 2 - 1))

    def test_full_scale_no_sat(self):
        cfg = Config(gates=8)
        for value in ((32767, 32767), (-32768, -32768), (-32768, 32767)):
            dwell = [(n % 2, [value] * 8) for n in range(128)]
            sums = Lane(cfg).accumulate(dwell)
            for record in dump_records(cfg, 0, sums):
                fields = decode_record(record)
                self.assertEqual(fields["sat"], 0, fields)
                if fields["trip"] == 0 and fields["bin"] < 8:
                    self.assertEqual(fields["count"], 128)

    def test_overdriven_sat(self):
        # a term is at most 2^22, so only a lag sum fed by one parity can reach its limit
        cfg = Config(gates=1, code=0)
        sums = Lane(cfg).accumulate([(0, [(-32768, -32768)]) for n in range(600)])
        power, lag_t1, lag_t2 = sums.words(0, 1)
        self.assertEqual(power >> 32 & 1023, 600)
        self.assertEqual(power >> 42 & 1023, 599)
        self.assertEqual(lag_t1 >> 32, S32_MAX)
        fields = decode_record(dump_records(cfg, 0, sums)[0])
        self.assertEqual((fields["sat"], fields["count"]), (1, 600))

        turning = [(0, [(-32768, -32768)]) for n in range(600)]
        turning += [(0, [(32767, 32767) if n % 2 else (-32768, -32768)]) for n in range(20)]
        self.assertEqual(Lane(cfg).accumulate(turning).words(0, 1)[1] >> 32, S32_MAX)

        sums = Lane(cfg).accumulate([(n % 2, [(-32768, -32768)]) for n in range(1023)])
        fields = decode_record(dump_records(cfg, 0, sums)[0])
        self.assertEqual((fields["sat"], fields["count"]), (0, 1023))
        self.assertEqual(sums.words(0, 1)[0] & U32_MAX, 1023 * ((2 * 16383 * 16383 + 64) >> 7))

    def test_count_saturates(self):
        cfg = Config(gates=1)
        sums = Lane(cfg).accumulate([(n % 2, [(5, 5)]) for n in range(1023)])
        power = sums.words(0, 1)[0]
        self.assertEqual(power >> 32 & 1023, 1023)
        self.assertEqual(power >> 42 & 1023, 511)
        with self.assertRaises(ValueError):
            Lane(cfg).accumulate([(n % 2, [(5, 5)]) for n in range(1024)])

    def test_one_parity_bins(self):
        cfg = Config(prt_short=500, prt_long=540, trip2_base=500)
        pulses = 16
        dwell = [(n % 2, [(3000 + g, -2000) for g in range(256)]) for n in range(pulses)]
        sums = Lane(cfg).accumulate(dwell)
        records = dump_records(cfg, 1, sums)
        short_pulses = sum(1 for n in range(2, pulses) if n % 2 == 0)
        long_pulses = pulses - 2 - short_pulses
        for b in range(256):
            fields = decode_record(records[2 * b + 1])
            self.assertEqual((fields["bin"], fields["trip"], fields["lane"]), (b, 1, 1))
            if b < 40:
                power, lag_t1, lag_t2 = sums.words(b, 2)
                self.assertEqual((power >> 42, lag_t1, lag_t2), (0, 0, 0))
                self.assertEqual(fields["count"], short_pulses)
                self.assertEqual((fields["velocity_invalid"], fields["width_invalid"]), (1, 1))
                self.assertEqual(fields["power_invalid"], 0)
            else:
                self.assertEqual(fields["count"], pulses - 2)
                self.assertEqual(fields["velocity_invalid"], 0)
        self.assertEqual(sums.range_dropped, 40 * long_pulses)

    def test_trip_two_lag_start(self):
        cfg = Config(gates=4, prt_short=100, prt_long=100, trip2_base=100, code=3)
        dwell = [(n % 2, [(1000 * (n + 1), 500 * g) for g in range(4)]) for n in range(3)]
        sums = Lane(cfg).accumulate(dwell)
        power, lag_t1, lag_t2 = sums.words(2, 2)
        self.assertEqual((power >> 32 & 1023, power >> 42 & 1023, power >> 52 & 1023), (1, 0, 0))
        self.assertEqual((lag_t1, lag_t2), (0, 0))
        sums = Lane(cfg).accumulate(dwell + [(1, [(7000, 0)] * 4)])
        power = sums.words(2, 2)[0]
        self.assertEqual((power >> 32 & 1023, power >> 42 & 1023, power >> 52 & 1023), (2, 1, 0))

    def test_filter_by_parity(self):
        cfg = Config(gates=1, code=0, prt_short=1, prt_long=1, trip2_base=1,
                     filt0=(16384, 0, 0), filt1=(0, 0, 8192))
        dwell = [(n % 2, [(1000 * (n + 1), 0)]) for n in range(5)]
        power = Lane(cfg).accumulate(dwell).words(0, 2)[0]
        s1 = [rnd(1000 * (n + 1) * 32767, 16) for n in range(5)]
        terms = [s1[2], s1[1] // 2, s1[4]]
        expected = sum(rnd(rnd(y * 32767, 16) ** 2, 7) for y in terms)
        self.assertEqual(power & U32_MAX, expected)

    def test_dwells_start_clear(self):
        cfg = Config(gates=16)
        lane = Lane(cfg)
        dwell = self.target_dwell(cfg, 20, 0.2, 15000, 3)
        first = dump_records(cfg, 0, lane.accumulate(dwell))
        lane.accumulate(self.target_dwell(cfg, 20, -0.3, 30000, 3))
        self.assertEqual(dump_records(cfg, 0, lane.accumulate(dwell)), first)

    def test_dump_order(self):
        cfg = Config(gates=2)
        records = dump_records(cfg, 3, Lane(cfg).accumulate([(0, [(1, 1)] * 2)]))
        self.assertEqual(len(records), 512)
        order = [(decode_record(r)["bin"], decode_record(r)["trip"]) for r in records]
        self.assertEqual(order, [(b, t) for b in range(256) for t in (0, 1)])
        self.assertTrue(all(decode_record(r)["lane"] == 3 for r in records))

    def test_filter_saturates(self):
        self.assertEqual((sat16(40000), sat16(-40000), sat16(-32768)), (32767, -32768, -32768))
        cfg = Config(gates=1, code=0, filt0=(32767, 32767, 32767), filt1=(32767, 32767, 32767),
                     prt_short=1, prt_long=1, trip2_base=1)
        sums = Lane(cfg).accumulate([(n % 2, [(32767, 0)]) for n in range(3)])
        self.assertEqual(sums.words(0, 2)[0] & U32_MAX, (16383 * 16383 + 64) >> 7)


class DistributorTest(unittest.TestCase):

    def run_stream(self, samples, gates):
        return Distributor(Config(gates=gates)).process(samples)

    def test_synchronises_after_dwell_tag(self):
        samples = stream(7, 3, dwell_tags=(2, 6))
        result = self.run_stream(samples, 3)
        self.assertEqual(len(result.dwells), 1)
        self.assertEqual(result.samples_dropped, 9)
        self.assertEqual(result.tag_errors, 0)
        dwell = result.dwells[0]
        self.assertEqual(len(dwell), 4)
        self.assertEqual(dwell[0][1], [(3, 0), (3, 1), (3, 2)])
        self.assertEqual([parity for parity, _ in dwell], [1, 0, 1, 0])
        self.assertEqual(result.dwell_cycles, [(samples[9][0], samples[20][0])])

    def test_sample_spacing(self):
        good = stream(4, 3, dwell_tags=(0, 3))
        self.assertEqual(self.run_stream(good, 3).tag_errors, 0)
        bad = list(good)
        bad[5] = (bad[4][0] + 3,) + bad[5][1:]
        result = self.run_stream(bad, 3)
        self.assertEqual((result.tag_errors, len(result.dwells)), (1, 0))
        self.assertEqual(result.tag_error_cycles, [bad[5][0]])
        self.assertEqual(result.samples_dropped, 3 + 4 + 3)

    def test_pulse_gap(self):
        for gap, errors in ((63, 1), (64, 0)):
            result = self.run_stream(stream(4, 2, gap=gap, dwell_tags=(0, 3)), 2)
            self.assertEqual((result.tag_errors, len(result.dwells)), (errors, 1 - errors), gap)

    def test_gap_counts_from_last_accepted_sample(self):
        samples = stream(3, 2, dwell_tags=(0, 2))
        extra_cycle = samples[3][0] + 10
        samples.insert(4, (extra_cycle, 9, 9, 0, 0, 0))
        samples = samples[:5] + [(s[0] + 10,) + s[1:] for s in samples[5:]]
        result = self.run_stream(samples, 2)
        self.assertEqual(result.tag_errors, 1)
        self.assertEqual(result.tag_error_cycles, [extra_cycle])
        self.assertEqual(result.samples_dropped, 2 + 1 + 2)

    def test_short_and_long_pulses(self):
        samples = stream(4, 3, dwell_tags=(0, 3))
        short = samples[:8] + samples[9:]
        result = self.run_stream(short, 3)
        self.assertEqual(result.tag_errors, 1)
        self.assertEqual(result.tag_error_cycles, [samples[9][0]])
        self.assertEqual(len(result.dwells), 0)

        extra = (samples[8][0] + 4, 0, 0, 0, 0, 0)
        long_pulse = samples[:9] + [extra] + [(s[0] + 60,) + s[1:] for s in samples[9:]]
        result = self.run_stream(long_pulse, 3)
        self.assertEqual(result.tag_error_cycles, [extra[0]])
        self.assertEqual(len(result.dwells), 0)

    def test_error_after_complete_dwell(self):
        samples = stream(3, 2, dwell_tags=(0, 2))
        samples.append((samples[-1][0] + 4, 0, 0, 0, 0, 0))
        result = self.run_stream(samples, 2)
        self.assertEqual((result.tag_errors, len(result.dwells)), (1, 1))
        self.assertEqual(len(result.dwells[0]), 2)

    def test_long_dwells(self):
        result = self.run_stream(stream(1025, 1, dwell_tags=(0, 1023)), 1)
        self.assertEqual((result.tag_errors, len(result.dwells)), (0, 1))
        self.assertEqual(len(result.dwells[0]), 1023)
        result = self.run_stream(stream(1026, 1, dwell_tags=(0, 1024)), 1)
        self.assertEqual((result.tag_errors, len(result.dwells)), (1, 0))
        self.assertEqual(result.tag_error_cycles, [64 * 1024])

    def test_resynchronises_after_error(self):
        samples = stream(12, 2, dwell_tags=(0, 5, 8, 11))
        samples[7] = (samples[6][0] + 2,) + samples[7][1:]
        result = self.run_stream(samples, 2)
        self.assertEqual((result.tag_errors, result.dwells_abandoned), (1, 1))
        self.assertEqual([[g[0][0] for _, g in dwell] for dwell in result.dwells],
                         [[6, 7, 8], [9, 10, 11]])
        self.assertEqual(result.samples_dropped, 2 + 1 + 4)

    def test_rejected_gate_zero_arms_resync(self):
        samples = stream(6, 2, dwell_tags=(0, 2, 5))
        samples = samples[:3] + samples[4:]
        result = self.run_stream(samples, 2)
        self.assertEqual(result.tag_errors, 1)
        self.assertEqual(len(result.dwells), 1)
        self.assertEqual([g[0][0] for _, g in result.dwells[0]], [3, 4, 5])


if __name__ == "__main__":
    unittest.main()
