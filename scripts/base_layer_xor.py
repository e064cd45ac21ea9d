#!/usr/bin/env python3
"""XOR of two GDS files of bayamo_rs on every layer up to and including M1."""
import argparse
import sys

import klayout.db as kdb

# GDS layer numbers above M1 in the ASAP7 layer map: M2 to M9 and V1 to V9.
# Any other layer in either file is a base layer.
UPPER_LAYERS = {20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}
# Names as the kit's layer properties give them
NAMES = {1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
         13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 88: "SDT", 97: "SLVT", 98: "LVT",
         99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "Die Area"}


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    base, base_top = load(args.base)
    changed, changed_top = load(args.changed)
    if base.dbu != changed.dbu:
        sys.exit(f"FAIL database units differ: {base.dbu} and {changed.dbu}")

    layers = {(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()}
    layers = sorted(key for key in layers if key[0] not in UPPER_LAYERS)
    if not any(key[0] == 19 for key in layers):
        sys.exit("FAIL no M1 shapes in either file")

    # Both sides are read hierarchically, so that the cells that the two
    # files share are compared once rather than at every placement.
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    failed = 0
    print(f"{'layer':>10} {'name':10} {'base':>12} {'changed':>12} {'differences':>12}")
    for number, datatype in layers:
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        # Labels are not polygons, so they are compared as sets of string
        # and place.
        labels = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(number, datatype)
            found = set()
            if index is not None:
                for text in kdb.Texts(top.begin_shapes_rec(index)).each():
                    found.add((text.string, text.x, text.y))
            labels.append(found)
        count = difference.count() + len(labels[0] ^ labels[1])
        failed += count > 0
        name = NAMES.get(number, "")
        if datatype:
            name += f".{datatype}"
        print(f"{number:>6}/{datatype:<3} {name:10} {regions[0].count():>12} {regions[1].count():>12} {count:>12}")
        for polygon in list(difference.each())[:5]:
            box = polygon.bbox().to_dtype(base.dbu)
            print(f"{'':>12} at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")

    if failed:
        print(f"FAIL base layers: {failed} of {len(layers)} layers differ")
        return 1
    print(f"PASS base layers: {len(layers)} layers up to M1 identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
