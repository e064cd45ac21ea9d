#!/usr/bin/env python3
"""Holds the placed bayamo_rs and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

NORTH_ORDER = ["ring_in", "clu", "ring_out"]
SOUTH_PREFIXES = ("cfg_", "scan_", "ring_clk", "clu_clk", "cfg_clk", "ring_rst_n", "clu_rst_n", "cfg_rst_n")
PIN_LAYERS = {"M5", "M7"}
FIFO_PIN_ROWS_UM = 4.0
BACK_ROWS_UM = 2.0


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def section(text, name):
    start = re.search(r"^%s\s" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        return ""
    return text[start.end():end.start()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = m.groups()
        rows.append((int(x) / units, int(y) / units, int(nx) * int(sx) / units, site))
    components = {}
    for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = m.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }
    pins = {}
    for m in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, net, rest = m.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }
    nets = {}
    wire_layers = set()
    for m in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, rest = m.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers}


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def __call__(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    eps = 1e-6
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def row_cover(rows, x0, x1, y0, y1):
    """Share of the rows between y0 and y1 whose segments cover x0 to x1."""
    heights = sorted({row[1] for row in rows if y0 <= row[1] < y1})
    if not heights:
        return 0.0
    covered = 0
    for y in heights:
        if any(row[1] == y and row[0] <= x0 + 1e-6 and row[0] + row[2] >= x1 - 1e-6 for row in rows):
            covered += 1
    return covered / len(heights)


def chains(design, masters):
    """Trace each chain from scan_in[i] through buffers, flops and lockup latches."""
    pins_of = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            pins_of[(inst, pin)].append(net)
    net_of = {key: nets[0] for key, nets in pins_of.items()}
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def output_of(inst):
        master = masters[design["components"][inst]["master"]]
        for pin, direction in master["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    found = {}
    for port in design["pins"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        net = port_net[port]
        flops = 0
        end = None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            step = None
            queue = [net]
            while queue and step is None:
                current = queue.pop(0)
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            step = ("port", pin)
                        continue
                    master = design["components"][inst]["master"]
                    if master.startswith("SDF") and pin == "SI":
                        step = ("flop", inst)
                    elif master.startswith("DLL") and pin == "D":
                        step = ("latch", inst)
                    elif re.match(r"(BUF|INV|HB)", master) and masters[master]["pins"].get(pin) == "INPUT":
                        queue.append(output_of(inst))
                    if step:
                        break
            if step is None:
                break
            kind, name = step
            if kind == "port":
                end = name
                break
            if kind == "flop":
                flops += 1
            net = output_of(name)
        found[int(match.group(1))] = (flops, end)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF, or routed with --routed")
    parser.add_argument("--routed", action="store_true", help="the DEF is the final routed layout")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the stage before placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="planned, in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed miss, in percent points")
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    parser.add_argument("--die-band", type=float, nargs=2, required=True, metavar=("MIN", "MAX"),
                        help="outline band of the die, in um2")
    parser.add_argument("--layout-growth", type=float, required=True,
                        help="cell area that layout adds beside the spares, in percent of the synthesized")
    parser.add_argument("--scan-chains", type=int, required=True)
    parser.add_argument("--routing-layers", required=True, help="flow setting, such as M2-M7")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.placed)
    check = Check()
    components = design["components"]
    rows = design["rows"]

    # Outline
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = core_width / core_height
    target = 1.0 / args.aspect
    check(abs(ratio - target) <= 0.05 * target,
          "outline %.1f x %.1f um, ratio %.2f:1 (%.1f:1 within 5%%)" % (core_width, core_height, ratio, target))
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check(args.die_band[0] <= die_area <= args.die_band[1],
          "die %.0f um2 (%.0f to %.0f)" % (die_area, args.die_band[0], args.die_band[1]))

    # Utilization
    # A placed layout is counted with the area that later stages still add.
    # Fill and decaps hold no logic and are left out.
    def is_macro(component):
        return masters[component["master"]]["class"].startswith("BLOCK")

    def area(component):
        width, height = masters[component["master"]]["size"]
        return width * height

    def kind(name, component):
        master_class = masters[component["master"]]["class"]
        if master_class.startswith("BLOCK"):
            return "macro"
        if master_class == "CORE SPACER":
            return "fill"
        if master_class == "CORE WELLTAP":
            return "tap"
        if name.startswith("spare_"):
            return "spare"
        return "logic"

    macros = {n: c for n, c in components.items() if is_macro(c)}
    cells = {n: c for n, c in components.items() if n not in macros}
    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, component in components.items():
        totals[kind(name, component)] += area(component)
        counts[kind(name, component)] += 1
    floorplan = read_def(args.floorplan_def)["components"]
    synthesized = [area(c) for n, c in floorplan.items() if kind(n, c) == "logic"]
    added = counts["logic"] - len(synthesized)
    added_area = totals["logic"] - sum(synthesized)
    core_area = core_width * core_height
    used = totals["logic"] + totals["spare"] + totals["tap"] + totals["macro"]
    if args.routed:
        utilization = 100.0 * used / core_area
        check(abs(utilization - args.utilization) <= args.tolerance,
              "routed utilization %.2f%% (%.0f%% +- %.0f), core %.0f um2" % (
                  utilization, args.utilization, args.tolerance, core_area))
        print("layout added %d cells of %.0f um2 beside the spares, %.1f%% of the synthesized %.0f um2, "
              "and the taps take %.2f%% of the core" % (added, added_area, 100.0 * added_area / sum(synthesized),
                                                       sum(synthesized), 100.0 * totals["tap"] / core_area))
        # The rest holds the placed layout to the floorplan; the router's own
        # checks cover the routed one.
        print("%d passed, %d failed" % (check.passes, check.failures))
        return 1 if check.failures else 0
    later = max(0.0, sum(synthesized) * args.layout_growth / 100.0 - added_area)
    utilization = 100.0 * (used + later) / core_area
    check(abs(utilization - args.utilization) <= args.tolerance,
          "utilization %.1f%% (%.0f%% +- %.0f) with %d cells added so far and %.0f um2 still to come"
          % (utilization, args.utilization, args.tolerance, added, later))

    # Memories: orientation, keep-outs, rows at their edges
    check(len(macros) == 14, "%d memories" % len(macros))
    for name, macro in sorted(macros.items()):
        x0, y0, x1, y1 = box = box_of(macro, masters)
        orient = macro["place"][2]
        check(orient in ("N", "FN"), "%s orientation %s is R0 or MY" % (name, orient))
        halo = macro["halo"] or [0.0] * 4
        check(min(halo) >= 0.5, "%s has a keep-out of %.2f um" % (name, min(halo)))
        keep_out = (x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3])
        intruders = [n for n, c in cells.items() if c["place"] and overlaps(box_of(c, masters), keep_out)]
        check(not intruders, "%s keep-out holds no cell%s" % (name, (": " + intruders[0]) if intruders else ""))
        pin_west = orient == "N"
        for side, edge in (("west", x0 - halo[0]), ("east", x1 + halo[2])):
            pin_side = (side == "west") == pin_west
            depth = FIFO_PIN_ROWS_UM if pin_side else BACK_ROWS_UM
            # Rows start on the next site past the keep-out
            site = 0.054
            span = (edge - depth, edge - site) if side == "west" else (edge + site, edge + depth)
            if not pin_side and (span[0] < core[0] or span[1] > core[2]):
                continue
            cover = row_cover(rows, span[0], span[1], y0, y1)
            check(cover >= 0.99, "%s %s edge%s has %.0f um of rows beside it (%.0f%% of its height)"
                  % (name, side, " (pins)" if pin_side else "", depth, 100 * cover))

    # Pins
    placed = {n: p for n, p in design["pins"].items() if p["place"]}
    check(len(placed) == len(design["pins"]), "%d of %d pins placed" % (len(placed), len(design["pins"])))
    north = sorted((p["place"][0], n) for n, p in placed.items() if abs(p["place"][1] - die[3]) < 1.0)
    south = {n for n, p in placed.items() if abs(p["place"][1] - die[1]) < 1.0}
    link_ports = [n for n in design["pins"] if n.startswith(("ring_in_", "ring_out_", "clu_in_", "clu_out_"))]
    misplaced = sorted(set(link_ports) - {n for _, n in north})
    check(not misplaced, "every ring and cluster pin on the north edge%s"
          % (" (not " + ", ".join(misplaced[:3]) + ")" if misplaced else ""))
    others = sorted(n for n in design["pins"] if n.startswith(SOUTH_PREFIXES) and n not in south)
    check(not others, "configuration, test, clock and reset pins on the south edge%s"
          % (" (not " + ", ".join(others[:3]) + ")" if others else ""))
    layers = sorted({placed[n]["layer"] for _, n in north} - PIN_LAYERS)
    check(not layers, "north pins on M5 and M7%s" % (" (also " + ", ".join(layers) + ")" if layers else ""))
    sections = []
    channels = []
    for _, name in north:
        match = re.match(r"(ring_in|ring_out|clu_in|clu_out)_([a-z]+)_", name)
        if not match:
            continue
        group = "clu" if match.group(1).startswith("clu") else match.group(1)
        if not sections or sections[-1] != group:
            sections.append(group)
        channel = match.group(0)
        if not channels or channels[-1] != channel:
            channels.append(channel)
    check(sections == NORTH_ORDER, "north pins west to east: %s" % " ".join(sections))
    check(len(channels) == len(set(channels)), "each channel's pins together (%d channels)" % len(set(channels)))

    # Scan chains
    found = chains(design, masters)
    lengths = [found[i][0] for i in sorted(found)]
    check(len(found) == args.scan_chains and all(found[i][1] == "scan_out[%d]" % i for i in found),
          "%d chains, each from scan_in[i] to scan_out[i]" % len(found))
    if lengths and min(lengths) > 0:
        check(max(lengths) <= 1.1 * min(lengths),
              "chain lengths %d to %d flops, within 10%%" % (min(lengths), max(lengths)))
    else:
        check(False, "chain lengths %s" % lengths)
    flops = len([c for c in cells.values() if c["master"].startswith("SDF")])
    check(sum(lengths) == flops, "%d of %d scan flops on the chains" % (sum(lengths), flops))

    # Routing layers
    check(args.routing_layers == "M2-M7", "flow routes signals on %s" % args.routing_layers)
    low, high = (int(layer[1:]) for layer in args.routing_layers.split("-"))
    used = {l for l in design["wire_layers"] | {p["layer"] for p in placed.values()} if l}
    outside = sorted(l for l in used if not low <= int(l[1:]) <= high)
    check(not outside, "signal wires and pins within %s%s" % (args.routing_layers,
                                                            (" (also " + ", ".join(outside) + ")") if outside else ""))

    print("%d passed, %d failed" % (check.passes, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
