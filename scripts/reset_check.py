#!/usr/bin/env python3
"""Four-state power-up simulation: no valid, ready or acknowledge output is unknown after reset."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import sim_support

HOLD_CYCLES = 20
CLUSTER_DELAY_CYCLES = 6
SAMPLE_NS = 0.1


def control_outputs(ports):
    return [name for direction, name in ports
            if direction == "output" and (name.endswith(("_valid", "_ready")) or name == "cfg_ack")]


def testbench(top, ports, design, run_cycles):
    """Power-up from an all-unknown start: ring reset released first, then cluster, then configuration."""
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
    ring_period = design["clocks"][0]["period_ns"]
    hold = HOLD_CYCLES * max(clocks.values())
    release = {resets[0]: hold + 0.25 * ring_period,
               resets[1]: hold + (CLUSTER_DELAY_CYCLES + 0.25) * ring_period,
               resets[2]: hold + (CLUSTER_DELAY_CYCLES + 2.25) * ring_period}
    watched = control_outputs(ports)

    lines = ["`timescale 1ns/1ps", "module reset_check_tb;"]
    lines += ["  logic %s;" % name for name in list(clocks) + resets]
    lines += ["  wire %s;" % name for name in watched]
    lines += ["  bit flagged [%d];" % len(watched), "  int samples = 0;", ""]
    connections = []
    for direction, name in ports:
        if name in clocks or name in resets or name in watched:
            value = name
        elif direction == "input" and name.endswith("_ready"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (name, value))
    lines += ["  %s dut (" % top, ",\n".join(connections), "  );", ""]

    # Clocks start at different phases, as they are asynchronous
    for index, (name, period) in enumerate(clocks.items()):
        lines.append("  initial begin %s = 1'b0; #%.3f; forever #%.3f %s = ~%s; end"
                     % (name, 0.37 * index, period / 2, name, name))
    for name in resets:
        lines.append("  initial begin %s = 1'b0; #%.3f %s = 1'b1; end" % (name, release[name], name))

    end = hold + run_cycles * ring_period
    lines += ["", "  initial begin", "    #1;", "    while ($realtime < %.3f) begin" % end]
    for index, name in enumerate(watched):
        lines += ["      if ($isunknown(%s) && !flagged[%d]) begin" % (name, index),
                  "        flagged[%d] = 1'b1;" % index,
                  "        $display(\"UNKNOWN %s %%b at %%0.1f ns\", %s, $realtime);" % (name, name),
                  "      end"]
    lines += ["      samples++;", "      #%g;" % SAMPLE_NS, "    end"]
    lines += ["    $display(\"FINAL %s %%b\", %s);" % (name, name) for name in watched]
    lines += ["    $display(\"SAMPLED %%0d times, %d outputs\", samples);" % len(watched),
              "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines), watched, release


def apply_patch(patch, files, work):
    """Copies of the files that the patch touches, patched under work."""
    root = Path(work) / "patched"
    shutil.rmtree(root, ignore_errors=True)
    targets = re.findall(r"^\+\+\+ b/(\S+)", Path(patch).read_text(), re.M)
    if not targets:
        raise RuntimeError("no file in " + patch)
    for target in targets:
        (root / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(target, root / target)
    run = subprocess.run(["patch", "-p1", "-s", "-d", str(root), "-i", str(Path(patch).resolve())],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode:
        raise RuntimeError("patch does not apply: " + run.stdout.strip())
    return [str(root / f) if f in targets else f for f in files]


def check(label, command, sources, design, work, cycles):
    """One simulation; returns the failures it found."""
    try:
        top_file = next(f for f in sources if re.search(r"^\s*module\s+%s\b" % design["top"],
                                                        Path(f).read_text(), re.M))
        ports = sim_support.ports(top_file, design["top"])
        files = sim_support.cell_models(sources, work) + sim_support.macro_models() + sources
    except (OSError, RuntimeError, StopIteration) as error:
        print("FAIL %s: cannot run (%s)" % (label, error))
        return 1
    bench, watched, release = testbench(design["top"], ports, design, cycles)
    Path(work, "reset_check_tb.sv").write_text(bench)
    code, log = sim_support.simulate(command, files + [str(Path(work, "reset_check_tb.sv"))],
                                     "reset_check_tb", work)
    if code != 0 or not re.search(r"^SAMPLED \d+ times", log, re.M):
        print("\n".join(log.splitlines()[-15:]))
        print("FAIL %s: simulation ended with code %d (%s)" % (label, code, Path(work, "sim.log")))
        return 1
    unknown = re.findall(r"^UNKNOWN (\S+) (\S+) at (\S+) ns$", log, re.M)
    order = ", ".join("%s at %.2f ns" % (name, time) for name, time in release.items())
    print("%s: %d control outputs watched every %g ns for %d ring cycles, released %s"
          % (label, len(watched), SAMPLE_NS, cycles, order))
    high = [name for name, value in re.findall(r"^FINAL (\S+) (\S+)$", log, re.M) if value == "1"]
    print("  high at the end: " + (" ".join(high) or "none"))
    for name, value, time in unknown:
        print("  %s is %s at %s ns" % (name, value, time))
    return len(unknown)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-sim", required=True, help="simulator command for RTL, with {files} and {top}")
    parser.add_argument("--netlist", help="also simulate this netlist, if it exists")
    parser.add_argument("--gate-sim", help="simulator command for netlists")
    parser.add_argument("--patch", help="simulate the RTL with this patch applied to a copy")
    parser.add_argument("--cycles", type=int, default=600, help="ring cycles after the ring reset")
    parser.add_argument("--work", default="build/checks/reset_check")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    rtl = list(design["files"])
    runs = []
    if args.patch:
        try:
            rtl = apply_patch(args.patch, rtl, Path(args.work) / "rtl")
        except (OSError, RuntimeError) as error:
            print("FAIL reset check: cannot run (%s)" % error)
            return 2
        runs.append(("RTL with " + args.patch, args.rtl_sim, rtl))
    else:
        runs.append(("RTL", args.rtl_sim, rtl))
        if args.netlist and Path(args.netlist).exists() and not args.gate_sim:
            parser.error("--gate-sim is needed for a netlist")
        if args.netlist and Path(args.netlist).exists():
            runs.append(("netlist " + args.netlist, args.gate_sim, [args.netlist]))
        elif args.netlist:
            print("netlist %s not present, RTL only" % args.netlist)

    failures = 0
    for index, (label, command, sources) in enumerate(runs):
        work = Path(args.work) / ("rtl" if index == 0 else "netlist")
        failures += check(label, command, sources, design, work, args.cycles)
    names = " and ".join(label.split(" ")[0] for label, _, _ in runs)
    print("%s reset check: %d unknown control outputs after reset (%s)"
          % ("FAIL" if failures else "PASS", failures, names))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
