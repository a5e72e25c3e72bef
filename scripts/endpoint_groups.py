#!/usr/bin/env python3
"""Groups the endpoints that scripts/failing_endpoints.tcl lists by the cause of their path."""
import argparse
import collections
import re
import sys

# first match wins
GROUPS = [
    ("recovery", lambda start, end: end.endswith("/RESET_B")),
    ("SRAM read", lambda start, end: re.search(r"u_macro/[AB]_DOUT", start)),
    ("BIST read multiplexer", lambda start, end: "bist" in start.lower() or "bist" in end.lower()),
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("lane accumulator", lambda start, end: "u_lane.product_" in start and "u_lane.acc_" in end),
    ("history to lane", lambda start, end: re.search(r"\.hist[01]_q", start) and "u_lane." in end),
    ("coefficient to lane", lambda start, end: re.search(r"\.coef[01]_q|lane_set", start) and "u_lane." in end),
    ("frequency shift", lambda start, end: ".u_shift." in end),
    ("transform", lambda start, end: "u_idft" in end),
    ("saturation flag", lambda start, end: ".saturated" in end),
]


def group_of(start, end):
    for name, test in GROUPS:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--examples", type=int, default=2)
    args = parser.parse_args()

    failing = collections.defaultdict(list)
    near = collections.Counter()
    lines = 0
    for line in open(args.endpoints):
        fields = line.split()
        try:
            slack, start, end = float(fields[0]), fields[1], fields[2]
        except (IndexError, ValueError):
            sys.exit(f"unparsed line: {line.rstrip()}")
        if len(fields) != 3:
            sys.exit(f"unparsed line: {line.rstrip()}")
        lines += 1
        group = group_of(start, end)
        if slack < 0:
            failing[group].append((slack, start, end))
        else:
            near[group] += 1
    if lines == 0:
        sys.exit(f"no endpoint in {args.endpoints}")

    print(f"{'group':24} {'failing':>7} {'worst':>8} {'total':>8}  near (0 to bound)")
    for group, paths in sorted(failing.items(), key=lambda item: min(item[1])[0]):
        paths.sort()
        print(f"{group:24} {len(paths):7d} {paths[0][0]:8.3f} {sum(p[0] for p in paths):8.3f}  {near.pop(group, 0)}")
    for group, count in sorted(near.items()):
        print(f"{group:24} {0:7d} {'':8} {'':8}  {count}")
    for group, paths in sorted(failing.items(), key=lambda item: min(item[1])[0]):
        print(f"\n{group}:")
        for slack, start, end in paths[:args.examples]:
            print(f"  {slack:.3f} {start} -> {end}")


if __name__ == "__main__":
    main()
