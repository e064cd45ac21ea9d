#!/usr/bin/env python3
"""Cells and flops of each unit of a flat netlist, unnamed cells counted with their neighbours' unit."""

import collections
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.\w+\s*\(([^()]*)\)")


def unit_of(name):
    match = re.match(r"^([^./]+)[./]", name)
    return re.sub(r"\[.*", "", match.group(1)) if match else None


def main():
    text = open(sys.argv[1]).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("wire", "input", "output", "module"):
            continue
        cells.append((master, name.lstrip("\\"), [net.strip() for net in PIN.findall(body)]))

    # Units seen on each net
    net_units = collections.defaultdict(collections.Counter)
    for master, name, nets in cells:
        unit = unit_of(name)
        if unit:
            for net in nets:
                net_units[net][unit] += 1

    # Cells that synthesis made across module boundaries take the unit that
    # most of their nets reach, in rounds, so that chains of them resolve too.
    units = {}
    pending = [cell for cell in cells if not unit_of(cell[1])]
    for _ in range(6):
        left = []
        for master, name, nets in pending:
            votes = collections.Counter()
            for net in nets:
                votes.update(net_units.get(net, {}))
            if not votes:
                left.append((master, name, nets))
                continue
            unit = votes.most_common(1)[0][0]
            units[name] = unit
            for net in nets:
                net_units[net][unit] += 1
        pending = left

    own = collections.Counter()
    moved = collections.Counter()
    flops = collections.Counter()
    for master, name, nets in cells:
        unit = unit_of(name) or units.get(name, "(none)")
        if unit_of(name):
            own[unit] += 1
        else:
            moved[unit] += 1
        if master.startswith("DFF"):
            flops[unit] += 1

    print("%-26s %8s %8s %8s %8s %6s" % ("unit", "own", "moved", "cells", "flops", "ratio"))
    for unit in sorted(set(own) | set(moved), key=lambda u: -(own[u] + moved[u])):
        total = own[unit] + moved[unit]
        print("%-26s %8d %8d %8d %8d %6.2f" % (unit, own[unit], moved[unit], total, flops[unit],
                                               total / flops[unit] if flops[unit] else 0.0))
    print("%-26s %8d %8d %8d %8d" % ("total", sum(own.values()), sum(moved.values()), len(cells),
                                     sum(flops.values())))


if __name__ == "__main__":
    main()
