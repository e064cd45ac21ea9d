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
    with open(os.path.join(inputs, "net.v"), "w") as file:
        file.write(netlist)

    # An x in the reference may take any value only where the RTL leaves one
    with open(os.path.join(inputs, "ref.found")) as file:
        kinds = {line.split()[0] for line in file if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    if loose:
        print(f"note: the reference holds {', '.join(loose)}, so x is taken as don't care", file=sys.stderr)

    # Job
    hints = []
    if options.stages:
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]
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
