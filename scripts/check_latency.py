#!/usr/bin/env python3
import argparse
import re
import sys

CHANNELS = 42
TABLE_TITLE = ".. list-table:: Processing latency by channel"

# Timing checks may fail where a flop samples another clock domain or a reset pin. Before the bench
# releases its power-on resets (eight clk_reg periods) every flop is held, so nothing there counts.
ASYNCHRONOUS = re.compile(r"_sync\.stage1|_reset\.stage[12]")
RESET_RELEASE_PS = 300000


def specified_latency(path):
    lines = open(path).read().splitlines()
    start = lines.index(TABLE_TITLE)
    cells = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        match = re.match(r"\s+(?:\* )?- (.*)", line)
        if match:
            cells.append(match.group(1).strip())
    rows = [cells[k:k + 3] for k in range(0, len(cells), 3)]
    table = {}
    for channel, _, cycles in rows[1:]:
        table[int(channel)] = int(cycles)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--timing-checks", action="store_true")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failures = []
    table = specified_latency(args.spec)
    if sorted(table) != list(range(CHANNELS)):
        failures.append(f"the specification's table lists channels {sorted(table)}")

    # measured latency from every run
    measured = {}
    for log in args.logs:
        text = open(log).read()
        if not re.search(r"^BENCH PASS$", text, re.M) or not re.search(r"^exit 0$", text, re.M):
            failures.append(f"{log}: no BENCH PASS with exit 0")
        for channel, cycles, samples in re.findall(r"^LATENCY channel (\d+) cycles (\d+) samples (\d+)$", text, re.M):
            entry = measured.setdefault(int(channel), {"cycles": set(), "samples": 0, "runs": 0})
            entry["cycles"].add(int(cycles))
            entry["samples"] += int(samples)
            entry["runs"] += 1

    print(f"{'channel':>7} {'table':>5} {'measured':>8} {'samples':>7} {'runs':>4}")
    for channel in range(CHANNELS):
        wanted = table.get(channel)
        entry = measured.get(channel)
        if entry is None:
            print(f"{channel:7} {wanted:5} {'-':>8} {0:7} {0:4}")
            failures.append(f"channel {channel}: no carrier sample in any run")
            continue
        cycles = ",".join(str(c) for c in sorted(entry["cycles"]))
        print(f"{channel:7} {wanted:5} {cycles:>8} {entry['samples']:7} {entry['runs']:4}")
        if entry["cycles"] != {wanted}:
            failures.append(f"channel {channel}: measured {cycles} cycles, the table gives {wanted}")

    # timing checks of a run with delays
    for log in args.logs if args.timing_checks else []:
        report = log.removesuffix(".log") + ".tchk.txt"
        try:
            text = open(report).read()
        except OSError:
            failures.append(f"{report}: no report of timing checks")
            continue
        rows = [line.split("\t") for line in text.splitlines()[1:] if line]
        kept = [row for row in rows if int(row[0]) >= RESET_RELEASE_PS and not ASYNCHRONOUS.search(row[1])]
        print(f"{report}: {len(rows)} timing check violations, {len(rows) - len(kept)} of them at "
              f"synchronizer inputs or before the resets are released")
        for row in kept[:10]:
            failures.append(f"{report}: {row[3]} at {row[1]} ({row[2]}), {row[0]} ps, short by {row[7]} ps")
        if len(kept) > 10:
            failures.append(f"{report}: {len(kept) - 10} more violations")

    # clock to car_* of a run with delays, from the port's rising edge of clk_core
    for log in args.logs if args.timing_checks else []:
        text = open(log).read()
        figures = dict(re.findall(r"^FIGURE (clock_to_car_(?:min_)?ns) (\S+)$", text, re.M))
        if set(figures) != {"clock_to_car_ns", "clock_to_car_min_ns"}:
            failures.append(f"{log}: no clock-to-car_* figures")
            continue
        print(f"{log}: clock to car_* {figures['clock_to_car_min_ns']} to {figures['clock_to_car_ns']} ns")

    for failure in failures:
        print(f"ERROR {failure}")
    print("LATENCY FAIL" if failures else f"LATENCY PASS, {CHANNELS} channels")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
