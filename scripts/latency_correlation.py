#!/usr/bin/env python3
"""Register clock latencies of one database's estimate against another's extraction.

Reads two files that scripts/clock_report.tcl writes with XPIC_LATENCY_CSV set and prints,
for each clock and corner, the skew of each and the spread of the estimate's error over
the registers that both hold.
"""
import argparse
import csv
import statistics
import sys


def load(path):
    table = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["pin", "clock", "slow", "fast"]:
            sys.exit(f"latency_correlation: {path} has the columns {reader.fieldnames}")
        for row in reader:
            try:
                table[(row["clock"], row["pin"])] = {corner: float(row[corner]) for corner in ("slow", "fast")}
            except ValueError:
                sys.exit(f"latency_correlation: {path} has a line that is no latency: {row}")
    if len(table) < 100:
        sys.exit(f"latency_correlation: {path} holds only {len(table)} registers")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True, help="latencies on an earlier stage's estimate")
    parser.add_argument("--extracted", required=True, help="latencies on the routed extraction")
    args = parser.parse_args()
    estimated = load(args.estimated)
    extracted = load(args.extracted)
    common = sorted(set(estimated) & set(extracted))
    if len(common) < 0.9 * len(extracted):
        sys.exit(f"latency_correlation: only {len(common)} of {len(extracted)} registers are in both files")

    print(f"{'clock':9} {'corner':6} {'registers':>9} {'skew est':>9} {'skew ext':>9} {'mean':>7} {'p5':>7} {'p95':>7} {'min':>7} {'max':>7}  (extracted minus estimated, ns)")
    for clock in sorted({key[0] for key in common}):
        for corner in ("slow", "fast"):
            keys = [key for key in common if key[0] == clock]
            first = [estimated[key][corner] for key in keys]
            second = [extracted[key][corner] for key in keys]
            deltas = sorted(b - a for a, b in zip(first, second))
            ends = statistics.quantiles(deltas, n=20)
            print(f"{clock:9} {corner:6} {len(keys):9d} {max(first) - min(first):9.3f} {max(second) - min(second):9.3f}"
                  f" {statistics.mean(deltas):+7.3f} {ends[0]:+7.3f} {ends[-1]:+7.3f} {deltas[0]:+7.3f} {deltas[-1]:+7.3f}")


if __name__ == "__main__":
    main()
