"""Cell models, port lists and simulator runs shared by the scan and reset checks."""

import glob
import os
import re
import shlex
import subprocess
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CELL_NAME = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+\S+\s*\(", re.M)


def kit_model_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def cell_models(netlists, work):
    """Kit cell models for every threshold flavour the netlists use.

    The kit ships Verilog for RVT only. The other flavours share its
    functions, so copies with renamed modules are written under work.
    """
    flavours = {"R"}
    used = set()
    for netlist in netlists:
        for cell, flavour in CELL_NAME.findall(Path(netlist).read_text()):
            flavours.add(flavour)
            used.add(cell)
    files = [str(kit_model_dir() / name) for name in KIT_MODELS]
    cells_dir = Path(work) / "cells"
    cells_dir.mkdir(parents=True, exist_ok=True)
    for flavour in sorted(flavours - {"R"}):
        for name in KIT_MODELS:
            text = (kit_model_dir() / name).read_text()
            copy = cells_dir / name.replace("_RVT_", "_%sVT_" % flavour)
            copy.write_text(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
            files.append(str(copy))
    defined = set()
    for path in files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    missing = sorted(used - defined)
    if missing:
        raise RuntimeError("no model for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
    return files


def macro_models(pattern="rtl/mem/*.sv"):
    files = sorted(glob.glob(pattern))
    if not files:
        raise RuntimeError("no macro models match " + pattern)
    return files


def ports(path, top):
    """Names and directions of the ports of module top, in port order."""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise RuntimeError("module %s not found in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for direction, name in re.findall(r"^\s*(input|output|inout)\b[^;,()]*?\\?([\w$]+)\s*(?=[,;)\n])", body, re.M):
        if name not in [n for _, n in found]:
            found.append((direction, name))
    return found


def simulate(command, files, top, work, timeout=3600):
    """Runs the simulator command template on a file list; returns the exit code and the log."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(os.path.abspath(f) + "\n" for f in files))
    words = [word.format(files=file_list, top=top) for word in shlex.split(command)]
    log = work / "sim.log"
    try:
        run = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("timed out after %d s\n" % timeout)
        return 124, log.read_text()
    except OSError as error:
        log.write_text(str(error) + "\n")
        return 127, log.read_text()
    log.write_text(run.stdout)
    return run.returncode, run.stdout
