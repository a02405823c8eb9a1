"""Metal1 of each cell input against its gate area, from a cell LEF.

The antenna margin of antenna_margin.tcl leaves 10% of the kit's ratio of
200 for metal that check_antennas does not count, among it a cell's own
Metal1. This prints, for the input pins with an ANTENNAGATEAREA, the
Metal1 area of the pin's ports divided by that gate area, largest first, and
fails if a LEF has no such pin or a port shape that it cannot read.

python3 flow/scripts/pin_metal1_ratio.py CELL_LEF [COUNT]
"""
import re
import sys


def polygon_area(points):
    xs, ys = points[0::2], points[1::2]
    twice = sum(xs[i] * ys[(i + 1) % len(xs)] - xs[(i + 1) % len(xs)] * ys[i]
                for i in range(len(xs)))
    return abs(twice) / 2


def main():
    text = open(sys.argv[1]).read()
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    ratios = []
    for macro in re.finditer(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
        cell, body = macro.group(1), macro.group(2)
        for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.S | re.M):
            name, pin_body = pin.group(1), pin.group(2)
            gate = re.search(r"ANTENNAGATEAREA ([0-9.]+)", pin_body)
            if not gate or float(gate.group(1)) <= 0:
                continue
            area = 0.0
            layer = None
            for line in pin_body[pin_body.find("PORT"):].splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif layer == "Metal1" and words[0] == "RECT":
                    x1, y1, x2, y2 = map(float, words[1:5])
                    area += (x2 - x1) * (y2 - y1)
                elif layer == "Metal1" and words[0] == "POLYGON":
                    area += polygon_area(list(map(float, words[1:])))
                elif words[0] not in ("PORT", "END", "CLASS", "RECT", "POLYGON"):
                    sys.exit(f"pin_metal1_ratio: {cell}/{name}: unread port line: {line.strip()}")
            ratios.append((area / float(gate.group(1)), cell, name, float(gate.group(1)), area))
    if not ratios:
        sys.exit(f"pin_metal1_ratio: no pin with a gate area in {sys.argv[1]}")
    ratios.sort(reverse=True)
    print(f"{len(ratios)} input pins with a gate area")
    for ratio, cell, name, gate, area in ratios[:count]:
        print(f"{ratio:6.2f}  {cell}/{name}  gate {gate:.4f} um2, Metal1 {area:.3f} um2")


main()
