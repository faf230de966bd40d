"""Tell whether a routed ECO pass left anything to repair.

Reads the block that route_eco.tcl prints after routing ("eco after routing
at ...:", worst slack, total negative slack and the slew, capacitance and
fanout violators) from the stage's log. Exit 0 when setup and hold are met
and no pin is listed as violated, 1 when something is left, 2 when the block
is missing or a line of it cannot be read.
"""
import re
import sys


def verdict(text):
    start = text.rfind("eco after routing at ")
    if start < 0:
        return 2, "no 'eco after routing' block"
    block = text[start:]
    slacks = {}
    for kind in ("max", "min"):
        match = re.search(r"^worst slack %s (\S+)$" % kind, block, re.M)
        if not match:
            return 2, "no worst %s slack in the block" % kind
        try:
            slacks[kind] = float(match.group(1))
        except ValueError:
            return 2, "unreadable worst %s slack: %s" % (kind, match.group(1))
    violated = block.count("(VIOLATED)")
    left = []
    if slacks["max"] < 0:
        left.append("setup %.2f ns" % slacks["max"])
    if slacks["min"] < 0:
        left.append("hold %.2f ns" % slacks["min"])
    if violated:
        left.append("%d limit violations" % violated)
    if left:
        return 1, "left after routing: " + ", ".join(left)
    return 0, "setup %.2f ns, hold %.2f ns, no limit violation after routing" % (slacks["max"], slacks["min"])


def main():
    if len(sys.argv) != 2:
        print("usage: route_eco_clean.py ROUTE_ECO_LOG")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print("route_eco_clean: %s" % error)
        return 2
    code, message = verdict(text)
    print("route_eco_clean: %s" % message)
    return code


if __name__ == "__main__":
    sys.exit(main())
