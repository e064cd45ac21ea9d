#!/usr/bin/env python3
"""Copies a placed DEF with ring_in_req_valid moved to the south edge, which the floorplan check must fail."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

south_y = re.search(r"- ring_clk \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)", text, re.S).group(1)
pin = re.compile(r"(- ring_in_req_valid \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))", re.S)
text, count = pin.subn(lambda m: m.group(1) + south_y + m.group(3), text, count=1)
if count != 1:
    sys.exit("ring_in_req_valid is not in " + source)
open(target, "w").write(text)
