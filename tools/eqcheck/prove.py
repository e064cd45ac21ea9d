#!/usr/bin/env python3
"""Proof of a bayamo_rs netlist against the RTL."""
import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "bayamo_rs"
CLOCKS = ["ring_clk", "clu_clk", "cfg_clk"]
SCAN_OUTPUTS = ["scan_out"]
MEMORIES = ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_32x46"]


def kit_libraries():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        files += [
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    files += [f"{memory}.lib" for memory in MEMORIES]
    return [os.path.join(kit, name) for name in files]


def without_ports(text, ports):
    """The netlist with these outputs turned into plain wires."""
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\)\s*;", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declared = re.search(rf"^\s*wire\s+(\[[^\]]*\]\s*)?{port}\s*;", text, re.M)
        replacement = "" if declared else r"wire \1" + port + ";"
        text = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;", replacement, text, count=1, flags=re.M)
    return text


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def merged_gate_copies(text):
    """The netlist with the clock tree's copies of a clock gate merged into it.

    The tree builder splits a clock gate into copies named GATE_copyN, each on
    the same enable and test enable and on a leaf of the same clock. The
    checker finds no partner for registers behind a copy, so every copy that
    matches its gate on all three inputs hands its loads back to the gate and
    goes. A copy that differs stops the proof.
    """
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        instances[name] = (master, connections, match)
        for pin in ("Y", "GCLK"):
            if pin in connections:
                driver[connections[pin]] = name

    def source(net):
        while net in driver and re.match(r"(BUF|HB)", instances[driver[net]][0]):
            net = instances[driver[net]][1]["A"]
        return net

    renamed = {}
    removed = []
    for name, (master, connections, match) in instances.items():
        copy = re.fullmatch(r"(.*)_copy\d+", name)
        if not master.startswith("ICG") or not copy:
            continue
        gate = copy.group(1)
        if gate not in instances:
            sys.exit(f"clock gate copy {name} has no gate {gate}")
        original = instances[gate][1]
        for pin in ("CLK", "ENA", "SE"):
            if source(connections[pin]) != source(original[pin]):
                sys.exit(f"clock gate copy {name} differs from {gate} at {pin}")
        renamed[connections["GCLK"]] = original["GCLK"]
        removed.append(match)
    for match in sorted(removed, key=lambda item: -item.start()):
        text = text[:match.start()] + text[match.end():]
    # An escaped name ends at white space, so one is kept before the bracket
    def reconnect(pin):
        net = pin.group(2)
        if net not in renamed:
            return pin.group(0)
        return f".{pin.group(1)}({renamed[net]} )"
    text = PIN.sub(reconnect, text)
    return text, len(removed)


def register_on_net(text, net):
    """The flop of the netlist whose data pin is on this net, as the stages name it."""
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if re.match(r"S?DFF?H", master) and dict(PIN.findall(pins)).get("D") == net:
            return name.lstrip("\\").replace(".", "/")
    sys.exit(f"no flop has its data pin on {net}")


def guided(ladder, register, instance):
    """The synthesis ladder with this RTL register found at another instance."""
    lines = ladder.split("\n")
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == register and len(fields) == 6:
            fields[2] = instance
            lines[number] = "\t".join(fields)
            return "\n".join(lines)
    sys.exit(f"the stages do not list the register {register}")


def job_value(value):
    """A value in the job's own notation: quoted names, [lists] and {maps}."""
    if isinstance(value, list):
        return "[" + ", ".join(job_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{key}: {job_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (bool, int)):
        return str(value).lower()
    if re.fullmatch(r"\d+|true|false|[a-z_]+", value):
        return value
    return "'" + value + "'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--stages")
    parser.add_argument("--tracker-depth", default="32")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--register", action="append", default=[], metavar="NAME=NET",
                        help="the RTL register NAME is the netlist's flop whose data pin is on NET")
    options = parser.parse_args()

    # eqcheck refuses symbolic links on the way and inputs in its own folder
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    libraries = kit_libraries()

    # Reference without the scan outputs
    command = ["gatesyn", "ref", "--top", TOP, "-G", f"TRACKER_DEPTH={options.tracker_depth}",
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.found")]
    for library in libraries:
        command += ["--lib", library]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    subprocess.run(command + options.sources, check=True)

    # Netlist copy without the scan outputs
    with open(options.netlist) as file:
        netlist = without_ports(file.read(), SCAN_OUTPUTS)
    netlist, copies = merged_gate_copies(netlist)
    if copies:
        print(f"note: {copies} copies of clock gates merged into their gates", file=sys.stderr)
    with open(os.path.join(inputs, "net.v"), "w") as file:
        file.write(netlist)

    # An x in the reference may take any value only where the RTL leaves one
    with open(os.path.join(inputs, "ref.found")) as file:
        kinds = {line.split()[0] for line in file if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    if loose:
        print(f"note: the reference holds {', '.join(loose)}, so x is taken as don't care", file=sys.stderr)

    # Job
    # Hints are only a guide, since the checker believes nothing in them. A
    # register that a metal-only change put into a spare flop is named in the
    # ladder at that flop, or the search looks for its partner in vain.
    hints = []
    if options.stages:
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]
        ladder_file = os.path.join(inputs, "stages", "ladder.txt")
        with open(ladder_file) as file:
            ladder = file.read()
        for item in options.register:
            register, net = item.split("=", 1)
            instance = register_on_net(netlist, net)
            ladder = guided(ladder, register, instance)
            print(f"note: the stages take {register} to be {instance}", file=sys.stderr)
        with open(ladder_file, "w") as file:
            file.write(ladder)
    job = {
        "input_paths": [["in/ref.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"]],
        "verilog_design1_top": TOP,
        "verilog_design2_top": TOP,
        "liberty_files": libraries,
        "mode": "replace",
        "golden_x": "dont_care" if loose else "free",
        "coarse_cells": True,
        "clock": CLOCKS,
        "control_rule": "off",
        "constants": {"scan_en": 0},
        "hints": hints,
        "threads": options.threads,
        "budget_wall_s": options.wall,
        "report_json": "report.json",
        "log_file": "eqcheck.log",
        "trace_vcd": "difference.vcd",
    }
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        for key, value in job.items():
            if isinstance(value, list) and value and isinstance(value[0], list):
                file.write(f"{key}:\n" + "".join(f"  - {job_value(item)}\n" for item in value))
            else:
                file.write(f"{key}: {job_value(value)}\n")

    # Only 0 passes: a real fault can also end as 2, no answer
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
