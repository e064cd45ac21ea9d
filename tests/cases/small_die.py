#!/usr/bin/env python3
"""Copies a routed DEF onto a die cut short at the north by the given microns, rows included."""

import re
import sys

source, target, cut = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4)) - round(cut * units)
text = text.replace(die.group(0), "DIEAREA ( %s %s ) ( %s %d )" % (die.group(1), die.group(2), die.group(3), top))

row_height = 0.27 * units
kept = []
for line in text.split("\n"):
    row = re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line)
    if row and int(row.group(1)) + row_height > top - 2.16 * units:
        continue
    kept.append(line)
open(target, "w").write("\n".join(kept))
