"""Spacing beside wide lines, on a GDS.

A rule of this kind reads: the space between two lines of a layer, where at
least one of them is wider than W and the two run side by side for more
than L, is at least S. The kit's KLayout deck writes such rules as a
separation check between the layer and the part of it wider than W, and a
separation check in KLayout skips the edges of the first layer that lie on
the second layer's edges; so two lines that are both wider than W are never
checked against each other, and the deck passes them at any space.

This check takes the layer's space pairs closer than S whose projection on
each other is longer than L, and keeps a pair where the edge on one side is,
over more than L, an edge of the part of the layer wider than W: that part
is what is left of the merged layer after shrinking it by W/2 and growing it
back. Widths and runs equal to W and L do not count, and a space of S meets
the rule, as in the kit's rule text.

Each rule is given as NAME:LAYER/DATATYPE:W:L:S in um. The check fails when
the GDS does not read, the top cell or a rule's layer is missing or empty,
or a rule has a marker; each marker is printed with its place.
"""

import argparse
import sys

import klayout.db as db


def parse_rule(text):
    try:
        name, layer, width, run, space = text.split(":")
        number, datatype = layer.split("/")
        return {"name": name, "layer": int(number), "datatype": int(datatype),
                "width": float(width), "run": float(run), "space": float(space)}
    except ValueError:
        raise argparse.ArgumentTypeError(f"rule '{text}' is not NAME:LAYER/DATATYPE:W:L:S")


def edge_length_on(edge, edges):
    """Longest piece of edge that lies on edges, in database units."""
    common = (db.Edges([edge]) & edges).merged()
    return max((piece.length() for piece in common.each()), default=0)


def check_rule(layout, top, rule, out):
    dbu = layout.dbu
    index = layout.find_layer(rule["layer"], rule["datatype"])
    if index is None:
        out.append(f"FAIL {rule['name']}: layer {rule['layer']}/{rule['datatype']} is not in the GDS")
        return None
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        out.append(f"FAIL {rule['name']}: layer {rule['layer']}/{rule['datatype']} has no shape")
        return None

    half = round(rule["width"] / 2 / dbu)
    run = round(rule["run"] / dbu)
    space = round(rule["space"] / dbu)
    wide = region.sized(-half).sized(half) & region
    wide_edges = wide.edges()

    # Pairs closer than the space, projected on each other over more than the run
    pairs = region.space_check(space, False, db.Region.Projection, None, run + 1, None)
    markers = []
    for pair in pairs.each():
        for side, other in ((pair.first, pair.second), (pair.second, pair.first)):
            if edge_length_on(side, wide_edges) > run:
                box = pair.bbox()
                markers.append((box.center().x * dbu, box.center().y * dbu,
                                pair.distance() * dbu, min(side.length(), other.length()) * dbu))
                break
    out.append(f"{rule['name']}: {region.count()} merged shapes, {wide.count()} wider than "
               f"{rule['width']:g} um, {pairs.count()} pairs under {rule['space']:g} um over "
               f"more than {rule['run']:g} um, {len(markers)} markers")
    for x, y, gap, length in sorted(markers):
        out.append(f"  marker {rule['name']} at ({x:.2f}, {y:.2f}): space {gap:.3f} um, run {length:.2f} um")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--rule", type=parse_rule, action="append", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL wide_space: {args.gds} does not read: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL wide_space: no cell {args.top} in {args.gds}")
        return 1

    out = [f"wide_space: {args.gds}, top cell {args.top}"]
    failed = []
    for rule in args.rule:
        markers = check_rule(layout, top, rule, out)
        if markers is None or markers:
            failed.append(rule["name"])
    print("\n".join(out))
    if failed:
        print(f"FAIL wide_space: {', '.join(failed)}")
        return 1
    print(f"PASS wide_space: {', '.join(rule['name'] for rule in args.rule)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
