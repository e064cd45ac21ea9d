#!/usr/bin/env python3
"""Share of standard cells by threshold flavour, from a netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    """Master of every instance: COMPONENTS of a DEF, or cell instances of a netlist."""
    text = open(path).read()
    if re.search(r"^COMPONENTS \d+", text, re.M):
        section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        return re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF")
    parser.add_argument("--flavour", default="SLVT", choices=sorted(FLAVOURS.values()))
    parser.add_argument("--max-pct", type=float, default=28.0, help="largest share of the flavour, percent of cells")
    args = parser.parse_args()

    try:
        found = masters(args.layout)
    except (OSError, ValueError) as error:
        print("FAIL threshold share: cannot read %s (%s)" % (args.layout, error))
        return 1
    counts = Counter()
    for master in found:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match and not master.startswith(PHYSICAL_ONLY):
            counts[FLAVOURS.get(match.group(1), match.group(1))] += 1
    total = sum(counts.values())
    if not total:
        print("FAIL threshold share: no standard cells in %s" % args.layout)
        return 1
    shares = "  ".join("%s %d (%.1f%%)" % (flavour, n, 100.0 * n / total) for flavour, n in sorted(counts.items()))
    print("%d standard cells, memories and tap, fill and decap cells excluded: %s" % (total, shares))
    share = 100.0 * counts[args.flavour] / total
    print("%s threshold share: %s %.1f%% of cells, limit %.0f%%"
          % ("PASS" if share <= args.max_pct else "FAIL", args.flavour, share, args.max_pct))
    return 0 if share <= args.max_pct else 1


if __name__ == "__main__":
    sys.exit(main())
