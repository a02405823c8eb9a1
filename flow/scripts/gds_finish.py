# Seal ring and fill of the merged chip GDS

import os
import sys
import time

import pya


def fail(message):
    print(f"[ERROR] gds_finish: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"[INFO] gds_finish: {message}", flush=True)


for name in ("in_gds", "out_gds", "design_name"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
if os.path.abspath(in_gds) == os.path.abspath(out_gds):
    fail("the output must not overwrite the input")
threads = int(globals().get("threads", os.cpu_count() or 1))
start = time.time()

layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(design_name)
if top is None:
    fail(f"no cell {design_name} in {in_gds}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype, cell=top):
    region = pya.Region(cell.begin_shapes_rec(layer(number, datatype)))
    region.merge()
    return region


# Die from the DEF DIEAREA, which the flow streams to 189/4
die_shapes = [shape for shape in top.shapes(layer(189, 4)).each() if shape.is_box() or shape.is_polygon()]
if len(die_shapes) != 1 or not pya.Polygon(die_shapes[0].polygon).is_box():
    fail("expected exactly one die box on 189/4 in the top cell")
die = die_shapes[0].bbox()
note(f"die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um")

# Seal ring
#
# The kit's PCell draws its EdgeSeal.boundary edgeBox outside the ring, so the
# ring is sized to put that boundary on the die edge. Seal.l then holds every
# shape inside the die.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("PCell library SG13_dev not loaded (klayout -n sg13g2 -zz, KLAYOUT_PATH at the kit's klayout folder)")
declaration = library.layout().pcell_declaration("sealring")
defaults = {spec.name: spec.default for spec in declaration.get_parameters()}
edge_box = float(str(defaults["edgeBox"]).rstrip("u"))
ring_params = {
    "l": f"{die.width() * dbu - 2 * edge_box:.3f}u",
    "w": f"{die.height() * dbu - 2 * edge_box:.3f}u",
}
proxy = layout.add_pcell_variant(library, declaration.id(), ring_params)
seal_index = layout.convert_cell_to_static(proxy)
layout.delete_cell(proxy)
seal = layout.cell(seal_index)
seal.name = f"{design_name}_sealring"

seal_boundary = flat(39, 4, seal)
if seal_boundary.bbox() != pya.Box(0, 0, die.width(), die.height()):
    fail(f"seal ring boundary {seal_boundary.bbox()} does not match the die")
seal_ring = flat(39, 0, seal)
seal_transform = pya.Trans(die.left, die.bottom)
seal_ring.transform(seal_transform)
inside_ring = seal_ring.holes()
if inside_ring.count() != 1:
    fail("seal ring has no single inner opening")

# Placed objects
#
# Row cells keep only the front-end fill away. Anything larger than a row
# cell (pads, pad fillers, bond pads, macros) keeps out every fill.
front_end_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
block_size = um(25.0)
blocks = pya.Region()
memories = pya.Region()
row_cells = pya.Region()
others = pya.Region()
kinds = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in kinds:
        box = cell.bbox()
        if max(box.width(), box.height()) > block_size:
            kinds[cell.cell_index()] = "block"
        elif any(not cell.bbox(layer(*pair)).empty() for pair in front_end_layers):
            kinds[cell.cell_index()] = "row"
        else:
            kinds[cell.cell_index()] = "metal"
    kind = kinds[cell.cell_index()]
    if kind == "block" and cell.name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
    if kind == "block":
        blocks.insert(instance.bbox())
    elif kind == "row":
        row_cells.insert(instance.bbox())
    else:
        others.insert(instance.bbox())
for index in layout.layer_indexes():
    if layout.get_info(index) != pya.LayerInfo(189, 4):
        others.insert(top.shapes(index))
blocks.merge()
row_cells.merge()
note(f"{blocks.count()} block outlines, {row_cells.count()} row cell outlines merged")

clearance = um(4.9)
placed = blocks + row_cells + others
if not (placed - pya.Region(die)).is_empty():
    fail("shapes lie outside the die")
if not (placed & seal_ring.sized(clearance)).is_empty():
    fail("placed cells come within 4.9 um of the seal ring")

top.insert(pya.CellInstArray(seal_index, seal_transform))

# Fill areas
#
# Fill keeps 4.9 um inside the seal ring (Seal.b for Activ) and 2 um off
# every block outline, so it never enters a pad or a macro.
fill_space = inside_ring.sized(-clearance) - blocks.sized(um(2.0))
fill_space.merge()

# The SRAMs draw nothing above Metal4 but their pins, so Metal5 and the top
# metals are filled over them too, clear of their own shapes; without it the
# 800 um windows over the line buffers fall below 25% on Metal5 (M5Fil.h).
upper_fill_space = inside_ring.sized(-clearance) - (blocks - memories).sized(um(2.0))
upper_fill_space.merge()


def front_end_keepout():
    keepout = row_cells.sized(um(1.2))
    for number, datatype in front_end_layers:
        keepout += pya.Region(top.shapes(layer(number, datatype))).sized(um(1.2))
    for number, datatype, distance in [(26, 0, 1.1), (46, 21, 1.5), (32, 0, 1.1), (1, 23, 0.0), (5, 23, 0.0)]:
        keepout += flat(number, datatype).sized(um(distance))
    return keepout


def metal_space(number, distance, avoid_trans, base=None):
    """Area of one metal layer clear of its shapes by distance, found in tiles.

    A tile whose free area is already half covered by the layer gets no fill,
    which keeps dense routing below the 60% maximum.
    """
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(250.0, 250.0)
    processor.tile_border(distance + 1.0, distance + 1.0)
    processor.input("base", fill_space if base is None else base)
    terms = []
    for datatype in (0, 2, 22, 23, 24):
        name = f"layer{datatype}"
        processor.input(name, top.begin_shapes_rec(layer(number, datatype)))
        terms.append(name)
    processor.input("trans", top.begin_shapes_rec(layer(26, 0)))
    processor.input("nofill", top.begin_shapes_rec(layer(160, 0)))
    processor.var("space", um(distance))
    processor.var("trans_space", um(avoid_trans))
    processor.var("limit", 0.5)
    result = pya.Region()
    processor.output("result", result)
    processor.queue(
        "var existing = " + " + ".join(terms) + ";"
        "var room = base & _tile;"
        "var ratio = room.area > 0 ? (existing & room).area * 1.0 / room.area : 1.0;"
        "var keep = existing.sized(space) + trans.sized(trans_space) + nofill;"
        "ratio < limit && _output(result, room - keep);"
    )
    processor.execute(f"space on {number}")
    result.merge()
    return result


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.DBox(*box))
    return cell


container = layout.create_cell(f"{design_name}_fill")
top.insert(pya.CellInstArray(container.cell_index(), pya.Trans()))


def fill(region, cell, size, pitch, remaining=None):
    """Places cell wherever its size fits, on a grid aligned to each polygon of region."""
    before = sum(instance.size() for instance in container.each_inst())
    container.fill_region(
        region,
        cell.cell_index(),
        pya.Box(0, 0, um(size[0]), um(size[1])),
        pya.Vector(um(pitch[0]), 0),
        pya.Vector(0, um(pitch[1])),
        None,
        remaining,
        pya.Vector(um(pitch[0] - size[0]), um(pitch[1] - size[1])),
        None,
    )
    return sum(instance.size() for instance in container.each_inst()) - before


# Activ and GatPoly
#
# One cell carries both: the GatPoly filler covers the Activ filler with a
# 0.2 um end cap (GFil.j), so 4.6 um Activ squares stay within the 5 um
# GatPoly width limit. Row cells are taken as solid, because the filler
# cells between them carry Activ ties and GatPoly.
tick = time.time()
front_end = fill_space - front_end_keepout()
large = fill_cell("FILL_ACTIV_GATPOLY_L", [((5, 22), (0, 0, 5.0, 5.0)), ((1, 22), (0.2, 0.2, 4.8, 4.8))])
small = fill_cell("FILL_ACTIV_GATPOLY_S", [((5, 22), (0, 0, 2.4, 2.4)), ((1, 22), (0.2, 0.2, 2.2, 2.2))])
remaining = pya.Region()
count = fill(front_end, large, (5.0, 5.0), (5.8, 5.8), remaining)
count += fill(remaining, small, (2.4, 2.4), (3.2, 3.2))
note(f"Activ and GatPoly: {count} fill cells in {time.time() - tick:.0f} s")

# Metal1 to Metal5
#
# Fill keeps 0.6 um from drawn metal, so that the small squares fit between
# the Metal1 rails over filler cells and between routes. Metal1 and Metal2
# take a denser pitch, because the design alone leaves them far below the
# 35% minimum, while pads and macros already bring Metal3 and Metal4 near
# the 60% maximum.
metals = [("Metal1", 8, 3.8), ("Metal2", 10, 3.8), ("Metal3", 30, 4.6), ("Metal4", 50, 4.6), ("Metal5", 67, 4.2)]
for name, number, pitch in metals:
    tick = time.time()
    space = metal_space(number, 0.6, 1.0, upper_fill_space if number == 67 else None)
    large = fill_cell(f"FILL_{name.upper()}_L", [((number, 22), (0, 0, 3.0, 3.0))])
    small = fill_cell(f"FILL_{name.upper()}_S", [((number, 22), (0, 0, 1.6, 1.6))])
    remaining = pya.Region()
    count = fill(space, large, (3.0, 3.0), (pitch, pitch), remaining)
    count += fill(remaining, small, (1.6, 1.6), (2.2, 2.2))
    note(f"{name}: {count} fill cells in {time.time() - tick:.0f} s")

# TopMetal1 and TopMetal2, in the kit's own size and pitch
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    tick = time.time()
    space = metal_space(number, 3.05, 4.9, upper_fill_space)
    cell = fill_cell(f"FILL_{name.upper()}", [((number, 22), (0, 0, 5.0, 10.0))])
    count = fill(space, cell, (5.0, 10.0), (8.05, 13.05))
    note(f"{name}: {count} fill cells in {time.time() - tick:.0f} s")

# Fill goes into the top cell as plain shapes. Under a cell of its own, which
# overlaps every placed cell, the kit's density deck runs ten times longer.
container.flatten(True)
for index in layout.layer_indexes():
    top.shapes(index).insert(container.shapes(index))
layout.delete_cell(container.cell_index())

# Fill squares closer than the filler space (0.42 um on Metal1 to Metal5,
# MxFil.b, and 3.00 um on the top metals, TMxFil.b) come out, both of each
# pair. They are left where two polygons of the fill space lie closer than
# the fill's own pitch, each filled on a grid of its own.
fill_spaces = [(name, number, 0.42) for name, number, pitch in metals]
fill_spaces += [("TopMetal1", 126, 3.0), ("TopMetal2", 134, 3.0)]
for name, number, fill_space_um in fill_spaces:
    fill_layer = layer(number, 22)
    squares = pya.Region(top.shapes(fill_layer))
    close = squares.space_check(um(fill_space_um)).polygons(1)
    if close.is_empty():
        continue
    kept = squares.not_interacting(close)
    removed = squares.count() - kept.count()
    top.shapes(fill_layer).clear()
    top.shapes(fill_layer).insert(kept)
    note(f"{name}: {removed} fill squares closer than {fill_space_um} um removed")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(out_gds, options)
note(f"wrote {out_gds} in {time.time() - start:.0f} s")
