"""Cases of the wide-line spacing check, for the TopMetal2 rule TM2.bR
(lines wider than 5 um, runs of more than 50 um, 5 um of space).

Writes OUT_DIR/wide_space.gds, whose top cell TOP holds one pair of lines
on TopMetal2 (134/0) for each case below, and OUT_DIR/expected.txt, the
marker lines that tests/wide_space.py must print for it. Each pair is
built from two rectangles of width a and b, x0 to x1 long, the second
placed space above the first; pairs lie 200 um apart.

Cases that must give a marker:
  both_wide   two 20 um straps 2 um apart over 50.08 um, as the VDD pad
              strap lay beside the next pad's VSS strap
  one_wide    a 20 um strap beside a 2 um line, 3 um apart over 60 um
Cases that must not:
  space_met   two 20 um straps 5 um apart over 100 um
  short_run   two 20 um straps 2 um apart over exactly 50 um
  not_wide    two 5 um lines 2 um apart over 100 um
"""

import os
import sys

import klayout.db as db

CASES = [
    # name, first width, second width, space, run, marker expected
    ("both_wide", 20.0, 20.0, 2.0, 50.08, True),
    ("one_wide", 20.0, 2.0, 3.0, 60.0, True),
    ("space_met", 20.0, 20.0, 5.0, 100.0, False),
    ("short_run", 20.0, 20.0, 2.0, 50.0, False),
    ("not_wide", 5.0, 5.0, 2.0, 100.0, False),
]


def main(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layer = layout.layer(134, 0)
    expected = []
    for number, (name, first, second, space, run, marker) in enumerate(CASES):
        y0 = 200.0 * number
        top.shapes(layer).insert(db.DBox(0.0, y0, run, y0 + first))
        top.shapes(layer).insert(db.DBox(0.0, y0 + first + space, run, y0 + first + space + second))
        if marker:
            expected.append(f"  marker TM2.bR at ({run / 2:.2f}, {y0 + first + space / 2:.2f}): "
                            f"space {space:.3f} um, run {run:.2f} um")
    layout.write(os.path.join(out_dir, "wide_space.gds"))
    with open(os.path.join(out_dir, "expected.txt"), "w") as out:
        out.write("\n".join(sorted(expected)) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
