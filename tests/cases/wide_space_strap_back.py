"""Spoils a copy of the chip's GDS for the wide-line spacing check: the two
VDD pad straps on TopMetal2 go back to where they lay with 2 um of
clearance, 3 um nearer the VSS strap of the next pad.

    python3 tests/cases/wide_space_strap_back.py IN.gds OUT.gds

The straps are the 20 um wide paths of the top cell that cover x 281.50 to
350.08, y 1900 to 1920 (u_pad_vdd_w) and x 2013.92 to 2082.50, y 1925 to
1945 (u_pad_vdd_e); each moves 3 um down with the via cells inside it. The
script fails when either strap is not found, so that a changed layout
cannot pass the case unspoiled.
tests/wide_space.py must then fail with markers at (325.04, 1896.00) and
(2038.96, 1921.00).
"""

import sys

import klayout.db as db

STRAPS = [db.DBox(281.50, 1900.0, 350.08, 1920.0), db.DBox(2013.92, 1925.0, 2082.50, 1945.0)]
SHIFT = -3.0


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell("lbs_chip")
    layer = layout.find_layer(134, 0)
    if top is None or layer is None:
        print("FAIL strap_back: no top cell lbs_chip or no TopMetal2 in the GDS")
        return 1
    moved = 0
    for strap in STRAPS:
        box = strap.to_itype(layout.dbu)
        found = [shape for shape in top.shapes(layer).each() if shape.bbox() == box]
        if len(found) != 1:
            print(f"FAIL strap_back: {len(found)} shapes at {strap}")
            return 1
        shift = db.Trans(0, round(SHIFT / layout.dbu))
        found[0].transform(shift)
        for inst in list(top.each_overlapping_inst(box)):
            if inst.bbox().inside(box):
                inst.transform(shift)
        moved += 1
    layout.write(target)
    print(f"strap_back: moved {moved} straps by {SHIFT} um into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
