#!/usr/bin/env python3
"""Copy of stepping B's routed netlist with the override flag's gate turned from NAND2 into NOR2."""
import re
import sys

# The gate is found by the nets that flow/eco_b.tcl creates, since the spare
# that it takes changes with every build of the base.
OUTPUT_NET = "eco_b_override_flag_d"
INPUT_NETS = {"A": "eco_b_ring_reset_n", "B": "eco_b_override_next"}
MASTER = re.compile(r"NAND2x1_ASAP7_75t_(\w+)")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()

    # The one cell that drives the flag's D net
    drivers = [match for match in INSTANCE.finditer(text)
               if dict(PIN.findall(match.group(3))).get("Y") == OUTPUT_NET]
    if len(drivers) != 1:
        sys.exit(f"{len(drivers)} cells drive {OUTPUT_NET} in {source}, expected one")
    match = drivers[0]
    master, name, pins = match.groups()
    flavour = MASTER.fullmatch(master)
    if not flavour:
        sys.exit(f"{name} on {OUTPUT_NET} is a {master}, expected a NAND2x1")
    connections = dict(PIN.findall(pins))
    for pin, net in INPUT_NETS.items():
        if connections.get(pin) != net:
            sys.exit(f"{name}/{pin} is on {connections.get(pin)}, expected {net}")

    # NOR2x1 has the same pins, so only the master's name changes
    replacement = f"NOR2x1_ASAP7_75t_{flavour.group(1)}"
    start = match.start(1)
    text = text[:start] + replacement + text[start + len(master):]
    with open(target, "w") as file:
        file.write(text)
    print(f"{name}: {master} -> {replacement}, Y={OUTPUT_NET}, A={INPUT_NETS['A']}, B={INPUT_NETS['B']}")


if __name__ == "__main__":
    main()
