#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import jinjar_model as model  # noqa: E402

MASK32 = (1 << 32) - 1

# lane, stagger, phase, trigger dump, trigger kind (0 at the 100th grant, 1 after the last grant)
PLAN = (
    (0, 2, 0, -1, 0),
    (1, 2, 0, -1, 0),
    (2, 2, 0, -1, 0),
    (3, 2, 0, -1, 0),
    (2, 3, 1, -1, 0),
    (3, 3, 1, 4, 0),
    (0, 3, 1, 4, 0),
    (1, 3, 1, 4, 0),
    (1, 4, 2, -1, 0),
    (1, 4, 2, 8, 1),
    (0, 4, 2, 9, 0),
)


def count(rng):
    pick = rng.random()
    if pick < 0.08:
        return 0
    if pick < 0.16:
        return 1
    if pick < 0.24:
        return 1023
    return rng.randrange(1024)


def power_sum(rng):
    pick = rng.random()
    if pick < 0.05:
        return 0
    if pick < 0.10:
        return MASK32
    if pick < 0.15:
        return rng.randrange(1, 16)
    if pick < 0.25:
        bit = rng.randrange(32)
        return (1 << bit) + rng.choice((-1, 0, 1)) & MASK32
    return rng.getrandbits(rng.randrange(1, 33))


def component(rng):
    pick = rng.random()
    if pick < 0.08:
        return 0
    if pick < 0.12:
        return -(1 << 31)
    if pick < 0.16:
        return (1 << 31) - 1
    if pick < 0.22:
        return rng.choice((-1, 1, -2, 2))
    if pick < 0.30:
        bit = rng.randrange(31)
        return rng.choice((-1, 1)) * (1 << bit) + rng.choice((-1, 0, 1))
    value = rng.getrandbits(rng.randrange(1, 32))
    return -value if rng.random() < 0.5 else value


def lag_word(rng):
    if rng.random() < 0.06:
        return 0
    re, im = component(rng), component(rng)
    return (re & MASK32) << 32 | (im & MASK32)


def power_word(rng):
    return count(rng) << 52 | count(rng) << 42 | count(rng) << 32 | power_sum(rng)


def record_words(rng, index):
    if index == 0:
        return (1023 << 52 | 1023 << 42 | 1 << 32 | MASK32, 1 << 32, 0)
    if index == 1:
        return (0, 0, 0)
    if index == 2:
        return (1 << 52 | 1 << 42 | 1 << 32 | 1, 0x7fffffff_80000000, 0x80000000_7fffffff)
    return (power_word(rng), lag_word(rng), lag_word(rng))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "plan.hex"), "w") as plan:
        for lane, stagger, phase, trigger, kind in PLAN:
            plan.write(f"{lane:x} {stagger:x} {phase:x} {trigger & 0xff:02x} {kind:x}\n")

    with open(os.path.join(args.out, "words.hex"), "w") as words:
        for lane, stagger, _, _, _ in PLAN:
            cfg = model.Config(stagger=stagger, cordic_stages=args.stages)
            for index in range(512):
                power, lag1, lag2 = record_words(rng, index)
                expected = model.engine_record(cfg, lane, index >> 1, (index & 1) + 1, power, lag1, lag2)
                words.write(f"{power:016x}\n{lag1:016x}\n{lag2:016x}\n{expected:016x}\n")

    print(f"{len(PLAN)} dumps, {512 * len(PLAN)} records for CORDIC_STAGES = {args.stages}")


if __name__ == "__main__":
    main()
