#!/usr/bin/env python3
"""Spare groups of a placed or final DEF: area share, reach over the core, clock and scan of their flops."""

import argparse
import re
import sys
from collections import defaultdict

import numpy

from check_floorplan import read_def, read_lef

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")


def delete_spares(source, target):
    """Copy of a DEF without its spare cells and their connections."""
    text = open(source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components, removed = re.subn(r"^\s*- spare_\S+ .*?;[ \t]*\n", "", text[start:end], flags=re.M | re.S)
    count = len(re.findall(r"^\s*- ", components, re.M))
    components = re.sub(r"^(\nCOMPONENTS) \d+ ;", r"\1 %d ;" % count, components)
    rest = re.sub(r" \( spare_\S+ \S+ \)", "", text[end:])
    open(target, "w").write(text[:start] + components + rest)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", default="ring_clk clu_clk cfg_clk")
    parser.add_argument("--area-pct", type=float, default=2.0, help="planned share of the standard-cell area")
    parser.add_argument("--area-tolerance", type=float, default=0.5, help="in percent points")
    parser.add_argument("--reach", type=float, default=15.0, help="largest distance to a group, um")
    parser.add_argument("--step", type=float, default=1.0, help="sample pitch over the core, um")
    parser.add_argument("--delete-spares", metavar="COPY", help="write a copy without spare cells and check that")
    args = parser.parse_args()

    layout = args.layout
    try:
        if args.delete_spares:
            print("%d spare cells deleted in %s" % (delete_spares(layout, args.delete_spares), args.delete_spares))
            layout = args.delete_spares
        masters = read_lef(args.lef)
        design = read_def(layout)
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL spares: cannot read the layout (%s)" % error)
        return 1
    components = design["components"]
    failures = []

    # Area share
    def size(name):
        return masters[components[name]["master"]]["size"]

    cells = [name for name, c in components.items()
             if not masters[c["master"]]["class"].startswith("BLOCK") and not c["master"].startswith(PHYSICAL_ONLY)]
    spares = [name for name in cells if name.startswith("spare_")]
    cell_area = sum(numpy.prod(size(name)) for name in cells)
    spare_area = sum(numpy.prod(size(name)) for name in spares)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print("spare cells: %d, %.1f um2 of %.1f um2 of standard cells (%.2f%%), tap, fill and decap cells excluded"
          % (len(spares), spare_area, cell_area, share))
    if abs(share - args.area_pct) > args.area_tolerance:
        failures.append("area %.2f%% outside %.1f +- %.1f%%" % (share, args.area_pct, args.area_tolerance))

    # Reach: every point of the core, memories included, to the nearest group's centre
    groups = defaultdict(list)
    for name in spares:
        x, y, orient = components[name]["place"]
        width, height = size(name)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        groups[re.match(r"spare_[^_]+", name).group(0)].append((x + width / 2, y + height / 2))
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    farthest = 0.0
    if groups:
        centres = numpy.array([numpy.mean(points, axis=0) for points in groups.values()])
        spread = max(numpy.max(numpy.hypot(*(numpy.array(points) - centre).T))
                     for points, centre in zip(groups.values(), centres))
        xs = numpy.linspace(core[0], core[2], int(numpy.ceil((core[2] - core[0]) / args.step)) + 1)
        ys = numpy.linspace(core[1], core[3], int(numpy.ceil((core[3] - core[1]) / args.step)) + 1)
        grid = numpy.stack(numpy.meshgrid(xs, ys), axis=-1).reshape(-1, 2)
        nearest = numpy.full(len(grid), numpy.inf)
        for centre in centres:
            nearest = numpy.minimum(nearest, numpy.hypot(*(grid - centre).T))
        farthest = float(nearest.max())
        place = grid[int(nearest.argmax())]
        print("groups: %d, farthest core point (%.1f, %.1f) is %.1f um from a group centre, "
              "widest group %.1f um from its centre" % (len(groups), place[0], place[1], farthest, spread))
        if farthest > args.reach:
            failures.append("a core point %.1f um from the nearest group, over %.0f um" % (farthest, args.reach))
    else:
        failures.append("no spare group")

    # Clock and scan of the spare flops
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin)

    def outputs(inst):
        return [net_of[(inst, p)] for p, d in masters[components[inst]["master"]]["pins"].items()
                if d == "OUTPUT" and (inst, p) in net_of]

    def source(net):
        """Port or cell pin behind a net, past buffers and inverters."""
        for _ in range(64):
            drivers = [(i, p) for i, p in design["nets"].get(net, [])
                       if (i == "PIN" and p in design["pins"]) or (i != "PIN" and direction(i, p) == "OUTPUT")]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst == "PIN" or not PASS_THROUGH.match(components[inst]["master"]):
                return drivers[0]
            net = next((net_of[(inst, p)] for p, d in masters[components[inst]["master"]]["pins"].items()
                        if d == "INPUT" and (inst, p) in net_of), None)
        return None

    clock_nets = set()
    frontier = [design["pins"][port]["net"] for port in args.clocks.split() if port in design["pins"]]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and CLOCK_CELL.match(components[inst]["master"]) and direction(inst, pin) == "INPUT":
                frontier += outputs(inst)

    flops = [name for name in spares if components[name]["master"].startswith("SDF")]
    unclocked, unchained, unenabled = [], [], []
    for name in flops:
        if net_of.get((name, "CLK")) not in clock_nets:
            unclocked.append(name)
        chain = source(net_of.get((name, "SI")))
        if not chain or not (chain[0] == "PIN" and chain[1].startswith("scan_in")
                             or chain[0] != "PIN" and re.match(r"(SDF|DLL)", components[chain[0]]["master"])):
            unchained.append(name)
        if source(net_of.get((name, "SE"))) != ("PIN", "scan_en"):
            unenabled.append(name)
    print("spare flops: %d, %d clocked, %d on a chain, %d with SE on scan_en"
          % (len(flops), len(flops) - len(unclocked), len(flops) - len(unchained), len(flops) - len(unenabled)))
    for what, names in (("unclocked", unclocked), ("off the chains", unchained), ("SE not on scan_en", unenabled)):
        if names:
            failures.append("%d spare flops %s, such as %s" % (len(names), what, names[0]))
    if not flops:
        failures.append("no spare flops")

    for failure in failures:
        print("FAIL " + failure)
    reach = "every core point within %.1f um" % farthest if groups else "no group"
    ready = len(set(flops) - set(unclocked) - set(unchained) - set(unenabled))
    print("%s spares: %.2f%% of standard-cell area in %d groups, %s, %d of %d flops clocked and chained"
          % ("FAIL" if failures else "PASS", share, len(groups), reach, ready, len(flops)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
