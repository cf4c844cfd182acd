#!/usr/bin/env python3
"""Slack of the worst endpoints after routing against earlier stages.

Reads the endpoint slack files that the flow writes (scripts/endpoint_slacks.tcl)
and prints, for the COUNT worst setup and hold endpoints on the routed
extraction, how far each earlier stage read from it.
"""
import argparse
import csv
import statistics
import sys


def load(path):
    table = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["endpoint", "setup_slow", "hold_slow", "hold_fast"]:
            sys.exit(f"slack_correlation: {path} has the columns {reader.fieldnames}")
        for row in reader:
            values = {}
            for key in ("setup_slow", "hold_slow", "hold_fast"):
                values[key] = float(row[key]) if row[key] else None
            holds = [value for value in (values["hold_slow"], values["hold_fast"]) if value is not None]
            values["hold"] = min(holds) if holds else None
            table[row["endpoint"]] = values
    if len(table) < 1000:
        sys.exit(f"slack_correlation: {path} holds only {len(table)} endpoints")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="endpoint slacks on the routed extraction")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=FILE",
                        help="an earlier stage's endpoint slacks")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--within", type=float, default=0.1, help="ns")
    args = parser.parse_args()

    routed = load(args.routed)
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"slack_correlation: --stage {item} is not NAME=FILE")
        stages.append((name, load(path)))

    print(f"{'check':6} {'stage':8} {'endpoints':>9} {'within':>7} {'mean':>7} {'p10':>7} {'p50':>7} {'p90':>7}  (stage minus routed, ns)")
    for check in ("setup_slow", "hold"):
        worst = sorted((values[check], name) for name, values in routed.items() if values[check] is not None)
        chosen = [name for _, name in worst[: args.count]]
        for stage_name, table in stages:
            deltas = [table[name][check] - routed[name][check] for name in chosen
                      if name in table and table[name][check] is not None]
            missing = len(chosen) - len(deltas)
            if not deltas:
                sys.exit(f"slack_correlation: no endpoint of the routed set is in {stage_name}")
            within = sum(abs(delta) <= args.within for delta in deltas) / len(chosen)
            deciles = statistics.quantiles(deltas, n=10)
            label = "setup" if check == "setup_slow" else "hold"
            print(f"{label:6} {stage_name:8} {len(deltas):9d} {within:7.0%} {statistics.mean(deltas):+7.3f}"
                  f" {deciles[0]:+7.3f} {statistics.median(deltas):+7.3f} {deciles[-1]:+7.3f}"
                  + (f"  ({missing} not timed there)" if missing else ""))
        print(f"{'':6} {'routed':8} worst {worst[0][0]:+.3f} ns, {args.count}th {worst[min(args.count, len(worst)) - 1][0]:+.3f} ns")


if __name__ == "__main__":
    main()
