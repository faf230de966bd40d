import argparse
import math

from model.jinjar_model import ATAN_TABLE, LOG_TABLE, SINE_QUARTER


def sine_entries():
    return [(k, SINE_QUARTER[k]) for k in range(65)]


def atan_entries(count):
    return [(i, round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))) for i in range(count)]


def log_entries():
    return [(k, round(4096 * math.log2(1 + k / 32))) for k in range(33)]


def check():
    computed_sine = [math.floor(32767 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(65)]
    if computed_sine != list(SINE_QUARTER):
        raise SystemExit("sine table differs from round(32767 sin(2 pi k / 256))")
    if [value for _, value in atan_entries(15)] != list(ATAN_TABLE):
        raise SystemExit("atan table differs from the model constants")
    if [value for _, value in log_entries()] != list(LOG_TABLE):
        raise SystemExit("log table differs from the model constants")


def print_table(title, entries, bits):
    print(f"# {title}")
    for index, value in entries:
        literal = value & ((1 << bits) - 1)
        print(f"{index:3d}  {value:6d}  {bits}'h{literal:0{(bits + 3) // 4}x}")
    print()


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.tables",
        description="Print the constant tables of the phase-code generator and the moment engine.")
    parser.add_argument("--atan-entries", type=int, default=16,
                        help="number of atan entries to print (0 from entry 15 on)")
    args = parser.parse_args(argv)

    check()
    print_table("quarter-wave sine, round(32767 sin(2 pi k / 256)), k = 0 to 64", sine_entries(), 16)
    print_table("cordic angle A[i] = round(2^16 atan(2^-i) / (2 pi)), 2^-16 turn",
                atan_entries(args.atan_entries), 16)
    print_table("log table T[k] = round(4096 log2(1 + k / 32))", log_entries(), 13)


if __name__ == "__main__":
    main()
