#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in the simulator."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

import sim_support

PERIOD_NS = 10.0


def read_chains(path):
    """Chain file of the stitch: port number to flop count and inversion."""
    chains = {}
    header = None
    for line in Path(path).read_text().splitlines():
        words = line.lstrip("# ").split()
        if line.startswith("#"):
            header = words
            continue
        if not words:
            continue
        row = dict(zip(header, words))
        port = int(re.search(r"\[(\d+)\]", row["scan_in"]).group(1))
        flops = int(row["flops"])
        inverting = row.get("inverting", "yes" if flops % 2 else "no") == "yes"
        chains[port] = (flops, inverting, row["scan_out"])
    return chains


def cut_scan_input(netlist, index, copy):
    """Copy of the netlist with the SI pin of its index-th scan flop tied low."""
    text = Path(netlist).read_text()
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    flop = flops[index]
    ports, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", flop.group(2))
    if count != 1:
        raise RuntimeError("scan flop %s has no SI connection" % flop.group(1))
    Path(copy).write_text(text[:flop.start(2)] + ports + text[flop.end(2):])
    return flop.group(1)


def testbench(top, ports, clocks, resets, patterns, cycles):
    """Shift mode: scan_en at 1, every clock from one 100 MHz source, resets high."""
    width = len(patterns)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             "  logic clock = 1'b0;",
             "  logic [%d:0] scan_in = '0;" % (width - 1),
             "  wire [%d:0] scan_out;" % (width - 1),
             "  logic [%d:0] pattern [%d];" % (cycles - 1, width),
             "  logic [%d:0] seen [%d];" % (cycles - 1, width), ""]
    connections = []
    for direction, name in ports:
        if name in clocks:
            value = "clock"
        elif name in resets:
            value = "1'b1"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (name, value))
    lines += ["  %s dut (" % top, ",\n".join(connections), "  );", ""]
    lines.append("  always #%g clock = ~clock;" % (PERIOD_NS / 2))
    lines += ["", "  initial begin"]
    for chain, bits in enumerate(patterns):
        lines.append("    pattern[%d] = %d'b%s;" % (chain, cycles, "".join(str(b) for b in reversed(bits))))
    lines += ["    for (int shift = 0; shift < %d; shift++) begin" % cycles,
              "      for (int chain = 0; chain < %d; chain++) begin" % width,
              "        seen[chain][shift] = scan_out[chain];",
              "        scan_in[chain] = pattern[chain][shift];",
              "      end",
              "      @(negedge clock);",
              "    end",
              "    for (int chain = 0; chain < %d; chain++) begin" % width,
              "      $display(\"chain %0d %b\", chain, seen[chain]);",
              "    end",
              "    $finish;",
              "  end", "endmodule", ""]
    return "\n".join(lines)


def judge(seen, sent, flops, inverting, extra):
    """Empty when the chain passes, else what was seen instead."""
    expected = [bit ^ inverting for bit in sent]
    if all(seen[k] == str(expected[k - flops]) for k in range(flops, len(seen))):
        return ""
    unknown = [k for k in range(flops, len(seen)) if seen[k] not in "01"]
    if unknown:
        return "unknown from shift %d" % unknown[0]
    for delay in range(len(seen) - extra + 1):
        for invert in (0, 1):
            if all(seen[k] == str(sent[k - delay] ^ invert) for k in range(delay, len(seen))):
                return "pattern after %d shifts, %s" % (delay, "inverted" if invert else "not inverted")
    return "pattern not seen"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file written by the stitch")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-scan-input", type=int, metavar="N",
                        help="simulate a copy with the SI pin of the netlist's N-th scan flop tied low")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]

    try:
        chains = read_chains(args.chains)
        netlist = args.netlist
        if args.cut_scan_input is not None:
            netlist = str(work / "cut_scan_input.v")
            print("scan input of %s cut in %s" % (cut_scan_input(args.netlist, args.cut_scan_input, netlist), netlist))
        ports = sim_support.ports(netlist, top)
        files = sim_support.cell_models([netlist], work) + sim_support.macro_models() + [netlist]
        text = Path(netlist).read_text()
        scan_width = int(re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M).group(1)) + 1
    except (OSError, RuntimeError, KeyError, ValueError, IndexError, AttributeError) as error:
        print("FAIL scan shift: cannot run (%s)" % error)
        return 2

    # Every scan flop of the netlist must sit on a listed chain, and every port pair carry one
    scan_flops = len(re.findall(r"^\s*SDF\w+\s", text, re.M))
    listed = sum(flops for flops, _, _ in chains.values())
    problems = []
    if sorted(chains) != list(range(scan_width)):
        problems.append("chain file lists ports %s, the netlist has %d" % (sorted(chains), scan_width))
    if listed != scan_flops:
        problems.append("%d scan flops in the netlist, %d on the listed chains" % (scan_flops, listed))

    cycles = max(flops for flops, _, _ in chains.values()) + args.extra
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(scan_width)]
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(top, ports, clocks, resets, patterns, cycles))
    code, log = sim_support.simulate(args.sim, files + [str(bench)], "scan_shift_tb", work)
    seen = {int(chain): bits[::-1] for chain, bits in re.findall(r"^chain (\d+) ([01xzXZ]+)$", log, re.M)}
    if code != 0 or len(seen) != scan_width:
        print("\n".join(log.splitlines()[-15:]))
        print("FAIL scan shift: simulation ended with code %d, %d of %d chains read (%s)"
              % (code, len(seen), scan_width, work / "sim.log"))
        return 2

    failed = 0
    for port in sorted(chains):
        flops, inverting, out = chains[port]
        verdict = judge(seen[port], patterns[port], flops, inverting, args.extra) if port in seen else "no such port"
        failed += bool(verdict)
        print("chain %2d  scan_in[%d] to %s  %5d flops  %s  %s"
              % (port, port, out, flops, "inverting" if inverting else "straight ",
                 "FAIL " + verdict if verdict else "pass"))
    for problem in problems:
        print("FAIL " + problem)
    summary = "%d of %d chains shift, %d flops, %d cycles at %g MHz" % (
        len(chains) - failed, len(chains), listed, cycles, 1000.0 / PERIOD_NS)
    print(("FAIL" if failed or problems else "PASS") + " scan shift: " + summary)
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
