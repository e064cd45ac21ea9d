#!/usr/bin/env python3
"""Copy of a bayamo_rs GDS with one standard cell moved by one site."""
import sys

import klayout.db as kdb

SITE_UM = 0.054


def main():
    source, target = sys.argv[1:3]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]

    # The westmost NAND2x1, one site further east
    placements = [inst for inst in top.each_inst() if inst.cell.name.startswith("NAND2x1_ASAP7_75t")]
    if not placements:
        sys.exit("no NAND2x1 in " + source)
    moved = min(placements, key=lambda inst: (inst.trans.disp.x, inst.trans.disp.y))
    before = moved.dcplx_trans.disp
    moved.transform(kdb.DTrans(SITE_UM, 0.0))
    print(f"moved {moved.cell.name} from ({before.x:.3f}, {before.y:.3f}) by {SITE_UM} um")
    layout.write(target)


if __name__ == "__main__":
    main()
