#!/usr/bin/env python3
"""design.json of a patched copy of the sources, with its paths moved there."""
import json
import sys

TREES = ("rtl/", "tb/", "model/", "models/")


def moved(path, folder):
    inside = path.startswith(TREES) or f"{path}/" in TREES
    return f"{folder}/{path}" if inside else path


def main():
    source, folder, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, folder) for path in bench[key]]
    if design.get("model"):
        design["model"] = moved(design["model"], folder)
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
