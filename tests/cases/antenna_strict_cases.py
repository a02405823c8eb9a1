"""Writes the cases of the strict antenna check (tests/antenna_strict.py).

    klayout -b -r tests/cases/antenna_strict_cases.py -rd out_dir=DIR

Each case is one NMOS gate of 0.13 um2 whose poly is joined by Metal1 and
Via1 to a Metal2 line of 400 um by 0.3 um (a ratio of about 920 on Metal2).
  no_diode     nothing else on the net: both the kit's deck and the strict
               check must fail it
  diode_on_m3  a 1 um2 diffusion that only Metal3 joins to the line: the
               kit's deck passes it, the strict check must fail it, since
               the gate is unprotected while Metal2 is etched
  diode_on_m1  the same diffusion joined on Metal1: the strict check must
               pass it
"""

import os
import pya

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Metal2": (10, 0), "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


def gate_and_line(cell, layout):
    # transistor: Activ 0.6 x 1.0, poly 0.13 wide across it
    box(cell, layout, "Activ", 0.0, 0.0, 0.6, 1.0)
    box(cell, layout, "GatPoly", 0.235, -0.3, 0.365, 1.3)
    # poly landing, contact, Metal1, Via1, then the long Metal2 line
    box(cell, layout, "GatPoly", 0.05, 1.3, 0.55, 1.8)
    box(cell, layout, "Cont", 0.22, 1.47, 0.38, 1.63)
    box(cell, layout, "Metal1", 0.05, 1.3, 0.55, 1.8)
    box(cell, layout, "Via1", 0.205, 1.455, 0.395, 1.645)
    box(cell, layout, "Metal2", 0.05, 1.4, 400.05, 1.7)


def diode(cell, layout, x, y):
    # a 1 um2 n diffusion with a contact and a Metal1 landing
    box(cell, layout, "Activ", x, y, x + 1.0, y + 1.0)
    box(cell, layout, "Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, "Metal1", x + 0.2, y + 0.2, x + 0.8, y + 0.8)


def write(out_dir, name, build):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")
    gate_and_line(cell, layout)
    build(cell, layout)
    layout.write(os.path.join(out_dir, name + ".gds"))


def no_diode(cell, layout):
    pass


def diode_on_m3(cell, layout):
    diode(cell, layout, 50.0, 10.0)
    # Via1 and a Metal2 stub on the diode, apart from the line
    box(cell, layout, "Via1", 50.405, 10.405, 50.595, 10.595)
    box(cell, layout, "Metal2", 50.2, 10.2, 50.8, 10.8)
    # Via2 on the stub and on the line, joined by Metal3
    box(cell, layout, "Via2", 50.405, 10.405, 50.595, 10.595)
    box(cell, layout, "Via2", 50.405, 1.455, 50.595, 1.645)
    box(cell, layout, "Metal3", 50.2, 1.3, 50.8, 10.8)


def diode_on_m1(cell, layout):
    diode(cell, layout, 2.0, 1.3)
    # Metal1 from the gate's landing to the diode
    box(cell, layout, "Metal1", 0.05, 1.3, 2.8, 1.8)


out = globals().get("out_dir") or os.environ.get("out_dir")
if not out:
    raise SystemExit("antenna_strict_cases.py: give -rd out_dir=DIR")
os.makedirs(out, exist_ok=True)
for case_name, builder in [("no_diode", no_diode), ("diode_on_m3", diode_on_m3),
                           ("diode_on_m1", diode_on_m1)]:
    write(out, case_name, builder)
    print("antenna_strict_cases: wrote " + os.path.join(out, case_name + ".gds"))
