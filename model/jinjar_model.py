import argparse
import math
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
U32_MAX = (1 << 32) - 1
S32_MIN = -(1 << 31)
S32_MAX = (1 << 31) - 1
COUNT_MAX = 1023
BINS = 256
MIN_SAMPLE_SPACING = 4
MIN_PULSE_GAP = 64
MAX_DWELL_PULSES = 1023

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
LOG_TABLE = (0, 182, 358, 530, 696, 858, 1016, 1169, 1319, 1465, 1607, 1746,
             1882, 2015, 2145, 2272, 2396, 2518, 2637, 2754, 2869, 2982, 3092,
             3200, 3307, 3412, 3514, 3615, 3715, 3812, 3908, 4003, 4096)
CORDIC_GAIN_LOG = 2948
POWER_SCALE = 24660


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# phase code

SINE_QUARTER = tuple(round_half_away(32767 * math.sin(2 * math.pi * k / 256)) for k in range(65))


def _sine(k):
    k &= 255
    if k <= 64:
        return SINE_QUARTER[k]
    if k <= 128:
        return SINE_QUARTER[128 - k]
    if k <= 192:
        return -SINE_QUARTER[k - 128]
    return -SINE_QUARTER[256 - k]


PHASORS = tuple((_sine(k + 64), _sine(k)) for k in range(256))


def phasor(k):
    return PHASORS[k & 255]


def code_step(n_code, n):
    return (2 * n_code * n * n) & 255


def code_phase(n_code, n):
    phase = 0
    for pulse in range(1, n + 1):
        phase = (phase + code_step(n_code, pulse)) & 255
    return phase


def code_phasors(n_code, pulses):
    """(p1, p2) of pulses 0 .. pulses-1 of a dwell."""
    result = []
    phase = 0
    for n in range(pulses):
        step = code_step(n_code, n)
        phase = (phase + step) & 255
        result.append((phasor(-phase), phasor(step)))
    return result


@dataclass
class Config:
    gates: int = 256
    prt_short: int = 200
    prt_long: int = 300
    trip2_base: int = 200
    code: int = 8
    stagger: int = 2
    filt0: tuple = (4096, -8192, 4096)
    filt1: tuple = (4096, -8192, 4096)
    cordic_stages: int = 12

    def __post_init__(self):
        limits = (
            ("gates", self.gates, 1, 256),
            ("prt_short", self.prt_short, 1, 2047),
            ("prt_long", self.prt_long, 1, 2047),
            ("trip2_base", self.trip2_base, 0, 2047),
            ("code", self.code, 0, 255),
            ("stagger", self.stagger, 2, 4),
            ("cordic_stages", self.cordic_stages, 6, 16),
        )
        for name, value, low, high in limits:
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} outside {low} to {high}")
        self.filt0 = tuple(self.filt0)
        self.filt1 = tuple(self.filt1)
        for taps in (self.filt0, self.filt1):
            if len(taps) != 3 or any(not -32768 <= c <= 32767 for c in taps):
                raise ValueError(f"filter taps {taps} must be three signed 16-bit values")

    @property
    def cordic_iterations(self):
        return self.cordic_stages * -(-12 // self.cordic_stages)


# distributor

@dataclass
class StreamResult:
    dwells: list = field(default_factory=list)
    dwell_cycles: list = field(default_factory=list)
    samples_dropped: int = 0
    tag_errors: int = 0
    tag_error_cycles: list = field(default_factory=list)
    dwells_abandoned: int = 0

    @property
    def dwell_first_cycles(self):
        return [first for first, _ in self.dwell_cycles]

    @property
    def dwell_last_cycles(self):
        return [last for _, last in self.dwell_cycles]


class Distributor:
    def __init__(self, cfg):
        self.cfg = cfg

    def process(self, samples):
        gates = self.cfg.gates
        result = StreamResult()
        synced = False
        armed = False
        pulses = []
        dwell_first = None
        last_cycle = None
        gate_count = 0
        tagged = False

        def tag_error(cycle, pulse_flag, dwell_flag):
            nonlocal synced, armed, pulses
            result.tag_errors += 1
            result.tag_error_cycles.append(cycle)
            result.samples_dropped += 1
            if pulses:
                result.dwells_abandoned += 1
            pulses = []
            synced = False
            # the tag of a rejected gate 0 still arms the resync, so the next dwell is not lost
            armed = bool(pulse_flag and dwell_flag)

        for cycle, i, q, pulse_flag, parity, dwell_flag in samples:
            if not synced:
                if pulse_flag and armed:
                    synced = True
                    armed = False
                    pulses = []
                    gate_count = 0
                else:
                    result.samples_dropped += 1
                    if pulse_flag and dwell_flag:
                        armed = True
                    continue

            elif pulse_flag:
                incomplete = bool(pulses) and gate_count < gates
                if incomplete or cycle - last_cycle < MIN_PULSE_GAP or len(pulses) >= MAX_DWELL_PULSES:
                    tag_error(cycle, pulse_flag, dwell_flag)
                    continue

            else:
                if not pulses or gate_count >= gates or cycle - last_cycle < MIN_SAMPLE_SPACING:
                    tag_error(cycle, pulse_flag, dwell_flag)
                    continue

            if pulse_flag:
                if not pulses:
                    dwell_first = cycle
                pulses.append((parity & 1, []))
                tagged = bool(dwell_flag)
                gate_count = 0
            pulses[-1][1].append((i, q))
            gate_count += 1
            last_cycle = cycle

            if tagged and gate_count == gates:
                result.dwells.append(pulses)
                result.dwell_cycles.append((dwell_first, cycle))
                pulses = []
                tagged = False

        return result


# lane

def _acc_unsigned(total, term):
    if total == U32_MAX:
        return total
    total += term
    return U32_MAX if total > U32_MAX else total


def _acc_signed(total, term):
    if total == S32_MIN or total == S32_MAX:
        return total
    total += term
    return S32_MIN if total < S32_MIN else S32_MAX if total > S32_MAX else total


class TripSums:
    def __init__(self):
        self.power = [0] * BINS
        self.count_power = [0] * BINS
        self.count_t1 = [0] * BINS
        self.count_t2 = [0] * BINS
        self.lag_t1 = [[0, 0] for _ in range(BINS)]
        self.lag_t2 = [[0, 0] for _ in range(BINS)]

    def add(self, b, power, lag, lag_parity):
        self.power[b] = _acc_unsigned(self.power[b], power)
        if self.count_power[b] < COUNT_MAX:
            self.count_power[b] += 1
        if lag is None:
            return
        if lag_parity == 0:
            target = self.lag_t1[b]
            if self.count_t1[b] < COUNT_MAX:
                self.count_t1[b] += 1
        else:
            target = self.lag_t2[b]
            if self.count_t2[b] < COUNT_MAX:
                self.count_t2[b] += 1
        target[0] = _acc_signed(target[0], lag[0])
        target[1] = _acc_signed(target[1], lag[1])


def _lag_word(lag):
    return (to_unsigned(lag[0], 32) << 32) | to_unsigned(lag[1], 32)


class LaneSums:
    def __init__(self):
        self.trips = {1: TripSums(), 2: TripSums()}
        self.range_dropped = 0

    def words(self, b, trip):
        if trip not in (1, 2):
            raise ValueError("trip is 1 or 2")
        sums = self.trips[trip]
        power_word = (sums.power[b]
                      | sums.count_power[b] << 32
                      | sums.count_t1[b] << 42
                      | sums.count_t2[b] << 52)
        return power_word, _lag_word(sums.lag_t1[b]), _lag_word(sums.lag_t2[b])


def cohere(x, w):
    return rnd(x[0] * w[0] - x[1] * w[1], 16), rnd(x[0] * w[1] + x[1] * w[0], 16)


def power_term(s):
    return rnd(s[0] * s[0] + s[1] * s[1], 7)


def lag_term(a, b):
    return (rnd(a[0] * b[0] + a[1] * b[1], 7), rnd(a[1] * b[0] - a[0] * b[1], 7))


class Lane:
    def __init__(self, cfg):
        self.cfg = cfg

    def accumulate(self, dwell):
        if len(dwell) > MAX_DWELL_PULSES:
            raise ValueError(f"a dwell has at most {MAX_DWELL_PULSES} pulses")
        cfg = self.cfg
        gates = cfg.gates
        sums = LaneSums()
        trip1 = sums.trips[1]
        trip2 = sums.trips[2]
        phasors = code_phasors(cfg.code, len(dwell))
        s1_last = [None] * gates
        s1_before = [None] * gates
        s2_history = [None] * BINS
        previous_parity = None

        for n, (parity, samples) in enumerate(dwell):
            if len(samples) != gates:
                raise ValueError(f"pulse {n} has {len(samples)} samples, GATES is {gates}")
            p1, p2 = phasors[n]
            c0, c1, c2 = cfg.filt1 if parity else cfg.filt0
            offset = (cfg.prt_long if parity else cfg.prt_short) - cfg.trip2_base

            for g, sample in enumerate(samples):

                s1 = cohere(sample, p1)
                lag = lag_term(s1, s1_last[g]) if n >= 1 else None
                trip1.add(g, power_term(s1), lag, parity)

                if n >= 2:
                    # filter and re-cohere
                    last = s1_last[g]
                    before = s1_before[g]
                    y = (sat16(rnd(c0 * s1[0] + c1 * last[0] + c2 * before[0], 14)),
                         sat16(rnd(c0 * s1[1] + c1 * last[1] + c2 * before[1], 14)))
                    s2 = cohere(y, p2)

                    # trip-2 products
                    g2 = g + offset
                    if 0 <= g2 < BINS:
                        history = s2_history[g2]
                        lag = None
                        if history is not None and history[1] == n - 1:
                            lag = lag_term(s2, history[0])
                        trip2.add(g2, power_term(s2), lag, previous_parity)
                        s2_history[g2] = (s2, n)
                    else:
                        sums.range_dropped += 1

                s1_before[g] = s1_last[g]
                s1_last[g] = s1

            previous_parity = parity

        return sums


# moment engine

def isqrt(value):
    return math.isqrt(value)


def lg(value):
    if value <= 0:
        raise ValueError("lg needs a positive value")
    exponent = value.bit_length() - 1
    if exponent >= 10:
        fraction = (value >> (exponent - 10)) & 1023
    else:
        fraction = (value << (10 - exponent)) & 1023
    j = fraction >> 5
    r = fraction & 31
    return 4096 * exponent + LOG_TABLE[j] + (((LOG_TABLE[j + 1] - LOG_TABLE[j]) * r) >> 5)


def normalise(x, y):
    magnitude = max(abs(x), abs(y))
    if magnitude == 0:
        return 0, 0, None
    shift = magnitude.bit_length() - 18
    if shift > 0:
        return x >> shift, y >> shift, shift
    return x << -shift, y << -shift, shift


def atan_entry(i):
    return ATAN_TABLE[i] if i < len(ATAN_TABLE) else 0


def cordic_core(x, y, iterations):
    if x < 0:
        big_x, big_y, z = wrap(-x, 21), wrap(-y, 21), -32768
    else:
        big_x, big_y, z = x, y, 0
    for i in range(iterations):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + atan_entry(i)
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - atan_entry(i)
        big_x = wrap(big_x, 21)
        big_y = wrap(big_y, 21)
        z = wrap(z, 16)
    return big_x, z


def cordic(x, y, iterations):
    """normalise and vector (x, y); s is None for a zero pair."""
    xn, yn, shift = normalise(x, y)
    if shift is None:
        return 0, 0, None
    magnitude, phase = cordic_core(xn, yn, iterations)
    return magnitude, phase, shift


def log_magnitude(magnitude, shift):
    return lg(magnitude) + 4096 * shift - CORDIC_GAIN_LOG


def _split_lag(word):
    return wrap(word >> 32, 32), wrap(word, 32)


def moments(cfg, power_word, lag1_word, lag2_word):
    total = power_word & U32_MAX
    count_power = (power_word >> 32) & 1023
    count_t1 = (power_word >> 42) & 1023
    count_t2 = (power_word >> 52) & 1023
    r1 = _split_lag(lag1_word)
    r2 = _split_lag(lag2_word)
    iterations = cfg.cordic_iterations

    x_s, _, shift_s = cordic(total, 0, iterations)
    x_1, z_1, shift_1 = cordic(r1[0], r1[1], iterations)
    x_2, z_2, shift_2 = cordic(r2[0], r2[1], iterations)

    fields = dict(sat=0, power_invalid=0, velocity_invalid=0, width_invalid=0,
                  power=0, velocity=0, width=0, count=count_power)

    limits = (S32_MIN, S32_MAX)
    if total == U32_MAX or any(c in limits for c in r1 + r2):
        fields["sat"] = 1

    mean_power = None
    if count_power == 0 or total == 0:
        fields["power_invalid"] = 1
    else:
        mean_power = log_magnitude(x_s, shift_s) - lg(count_power)
        fields["power"] = min(max(rnd(POWER_SCALE * mean_power, 20), 0), 4095)

    if count_t1 == 0 or count_t2 == 0 or shift_1 is None or shift_2 is None:
        fields["velocity_invalid"] = 1
    else:
        difference = wrap(z_2 - z_1, 16)
        fold = (cfg.stagger * difference - z_1 + 32768) >> 16
        phase = z_1 + 65536 * fold
        fields["velocity"] = (phase + 8) >> 4

    if mean_power is None or count_t1 == 0 or shift_1 is None:
        fields["width_invalid"] = 1
    else:
        excess = mean_power - (log_magnitude(x_1, shift_1) - lg(count_t1))
        fields["width"] = min(isqrt(4 * max(excess, 0)), 2047)

    return fields


def encode_record(lane, trip_bit, b, fields):
    return ((lane & 3) << 62
            | (trip_bit & 1) << 61
            | (b & 255) << 53
            | fields["sat"] << 52
            | fields["power_invalid"] << 51
            | fields["velocity_invalid"] << 50
            | fields["width_invalid"] << 49
            | (fields["power"] & 0xFFF) << 37
            | to_unsigned(fields["velocity"], 16) << 21
            | (fields["width"] & 0x7FF) << 10
            | (fields["count"] & 1023))


def engine_record(cfg, lane, b, trip, power_word, lag1_word, lag2_word):
    if trip not in (1, 2):
        raise ValueError("trip is 1 or 2")
    fields = moments(cfg, power_word, lag1_word, lag2_word)
    return encode_record(lane, trip - 1, b, fields)


def dump_records(cfg, lane_index, sums):
    records = []
    for b in range(BINS):
        for trip in (1, 2):
            records.append(engine_record(cfg, lane_index, b, trip, *sums.words(b, trip)))
    return records


def decode_record(record):
    return dict(
        lane=(record >> 62) & 3,
        trip=(record >> 61) & 1,
        bin=(record >> 53) & 255,
        sat=(record >> 52) & 1,
        power_invalid=(record >> 51) & 1,
        velocity_invalid=(record >> 50) & 1,
        width_invalid=(record >> 49) & 1,
        power=(record >> 37) & 0xFFF,
        velocity=wrap(record >> 21, 16),
        width=(record >> 10) & 0x7FF,
        count=record & 1023,
    )


def run_stream(cfg, lane_index, samples, dropped_dwells=()):
    """records of every clean dwell of one stream, skipping the dwell indices the caller names."""
    stream = Distributor(cfg).process(samples)
    lane = Lane(cfg)
    dumps = []
    range_dropped = 0
    for index, dwell in enumerate(stream.dwells):
        if index in dropped_dwells:
            continue
        sums = lane.accumulate(dwell)
        range_dropped += sums.range_dropped
        dumps.append(dump_records(cfg, lane_index, sums))
    return stream, dumps, range_dropped


# command line

def _read_samples(path):
    samples = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            values = text.split()
            if len(values) != 6:
                raise SystemExit(f"{path}:{number}: expected 6 fields, got {len(values)}")
            samples.append(tuple(int(v, 0) for v in values))
    return samples


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.jinjar_model",
        description="Run one stream through the Jinjar-PPP reference model and print its records.")
    parser.add_argument("samples", help="text file, one sample a line: cycle i q pulse parity dwell")
    parser.add_argument("--lane", type=int, default=0)
    for name, default in (("gates", 256), ("prt-short", 200), ("prt-long", 300),
                          ("trip2-base", 200), ("code", 8), ("stagger", 2),
                          ("cordic-stages", 12)):
        parser.add_argument(f"--{name}", type=int, default=default)
    parser.add_argument("--filt0", type=int, nargs=3, default=(4096, -8192, 4096))
    parser.add_argument("--filt1", type=int, nargs=3, default=(4096, -8192, 4096))
    parser.add_argument("--decode", action="store_true", help="print the record fields as well")
    args = parser.parse_args(argv)

    cfg = Config(gates=args.gates, prt_short=args.prt_short, prt_long=args.prt_long,
                 trip2_base=args.trip2_base, code=args.code, stagger=args.stagger,
                 filt0=tuple(args.filt0), filt1=tuple(args.filt1),
                 cordic_stages=args.cordic_stages)
    stream, dumps, range_dropped = run_stream(cfg, args.lane, _read_samples(args.samples))
    print(f"# dwells {len(stream.dwells)} samples_dropped {stream.samples_dropped} "
          f"tag_errors {stream.tag_errors} range_dropped {range_dropped}")
    for records in dumps:
        for record in records:
            if args.decode:
                print(f"{record:016x} {decode_record(record)}")
            else:
                print(f"{record:016x}")


if __name__ == "__main__":
    main()
