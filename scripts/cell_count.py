#!/usr/bin/env python3
"""Cell counts of two synthesized netlists, and the flops that only one of them has."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+((?:sg13g2|RM_IHPSG13)\w*)\s+(\S+)\s*\(")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

CLASSES = (
    ("buffers", re.compile(r"^sg13g2_(buf_|dlygate)")),
    ("ties", re.compile(r"^sg13g2_tie")),
    ("macros", re.compile(r"^RM_IHPSG13")),
    ("flops", re.compile(r"^sg13g2_s?df")),
    ("latches", re.compile(r"^sg13g2_dl[lh]")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("inverters", re.compile(r"^sg13g2_inv_")),
)


def read_netlist(path):
    counts = Counter()
    flops = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.groups()
            counts["all cells"] += 1
            for label, pattern in CLASSES:
                if pattern.match(cell):
                    counts[label] += 1
                    break
            else:
                counts["gates"] += 1
            if CLASSES[3][1].match(cell):
                flops.add(FLOP_SUFFIX.sub("", name.lstrip("\\")))
    if counts["all cells"] == 0:
        raise SystemExit("no cells in %s" % path)
    counts["logic cells"] = counts["all cells"] - counts["buffers"] - counts["ties"] - counts["macros"]
    return counts, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base, base_flops = read_netlist(args.base)
    changed, changed_flops = read_netlist(args.changed)

    rows = ["all cells", "buffers", "ties", "macros", "logic cells", "gates", "inverters", "flops",
            "latches", "clock gates"]
    print("%-12s %9s %9s %7s" % ("", "base", "changed", "delta"))
    for row in rows:
        print("%-12s %9d %9d %+7d" % (row, base[row], changed[row], changed[row] - base[row]))

    added = sorted(changed_flops - base_flops)
    removed = sorted(base_flops - changed_flops)
    print("flops only in the changed netlist (%d): %s" % (len(added), " ".join(added) or "none"))
    print("flops only in the base netlist (%d): %s" % (len(removed), " ".join(removed) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
