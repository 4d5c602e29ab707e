import os

import pya

source = os.environ["FILL_INPUT"]
output = os.environ["FILL_OUTPUT"]
top_name = os.environ["FILL_TOP"]

# Activ and GatPoly fill, outside every cell. The kit's filler takes the metal
# layers. Its Activ step reads the wells of the whole die and does not end in
# reasonable time at this size, and fill must never lie over a cell anyway, so
# the cell outlines are the only keep-out here.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
CELL_MARGIN = 1.1          # um, AFil.c and GFil.d
TILE = (10.0, 5.0)         # um, one Activ square and one GatPoly bar
ACTIV_BOX = (0.8, 0.8, 4.2, 4.2)
GATPOLY_BOX = (5.3, 0.5, 8.8, 4.5)   # GFil.c: 1.0 um to the next tile's bar

layout = pya.Layout()
layout.read(source)
top = layout.cell(top_name)
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

# The kit's metal filler places its fill as cell instances. They are drawn
# into the top cell, so that the top cell holds the design's cells alone.
fill_cells = {}
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.endswith("_FILL_CELL"):
        continue
    fill_cells[cell.cell_index()] = cell
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            top.shapes(layer).insert(shapes, transformation)
layout.delete_cells(list(fill_cells))

# FILLABLE AREA
# Inside the seal ring, whose innermost Activ ring lies on its edge, by the
# fill margin, less every cell's outline with the same margin. Vias hold no
# device layer and do not count.
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise SystemExit("fill_gds: no seal ring in the layout")
inside = seal.holes().merged()
keep_out = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.lower().startswith("sealring") and not name.startswith("VIA_"):
        keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(um(CELL_MARGIN))
fillable = (inside.sized(-um(CELL_MARGIN)) - keep_out).merged()

# TILES
# A grid of tiles over the die, and of those the ones that lie wholly in the
# fillable area, each with its two shapes drawn in the top cell itself.
box = fillable.bbox()
step_x = um(TILE[0])
step_y = um(TILE[1])
grid = pya.Region()
grid.merged_semantics = False
for y in range(box.bottom, box.top - step_y + 1, step_y):
    for x in range(box.left, box.right - step_x + 1, step_x):
        grid.insert(pya.Box(x, y, x + step_x, y + step_y))
tiles = grid.inside(fillable)

activ = top.shapes(layout.layer(*ACTIV_FILL))
gatpoly = top.shapes(layout.layer(*GATPOLY_FILL))
count = 0
for polygon in tiles.each():
    origin = polygon.bbox().p1
    activ.insert(pya.Box(*[um(value) for value in ACTIV_BOX]).moved(origin.x, origin.y))
    gatpoly.insert(pya.Box(*[um(value) for value in GATPOLY_BOX]).moved(origin.x, origin.y))
    count += 1

area = fillable.area() * dbu * dbu
print(f"fill_gds: {count} tiles over {area / 1e6:.3f} mm2 of fillable area", flush=True)

# SECOND METAL FILL
# The kit's metal filler keeps 2 um between its squares, which leaves the
# routed middle of the core at 17 to 24% in 800 um windows on Metal2 to
# Metal5 (MxFil.h asks for 25%). Squares of 1 um at the rules' least spacing,
# 0.42 um to each other, to wires and to the first fill (MxFil.a1, MxFil.b),
# go into what is left, in three passes that each take the remains of the
# last. Each pass puts its squares on one lattice of 1.42 um from a fixed
# origin on the 5 nm grid, so that squares of neighbouring free areas keep
# their spacing and every edge stays on the grid; the later passes' origins
# are offset by half a pitch. TRANS, the no-fill and slit layers and
# NoMetFiller keep them out as they do the kit's filler; keep-outs are sized
# with square corners, so that no corner comes nearer than the spacing.
# (Run E: with an origin chosen by each free area, 2,000 Metal2 to Metal5
# squares broke MxFil.b and 4.9 million edges lay off the grid.)
EXTRA_METALS = (10, 30, 50, 67)     # Metal2 to Metal5
SQUARE = 1.0
SPACE = 0.42
PASS_ORIGINS = ((0.0, 0.0), (0.71, 0.71), (0.71, 0.0))   # um, multiples of 5 nm
SQUARE_CORNERS = 4         # Region.sized mode: corners kept square
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
trans = pya.Region(top.begin_shapes_rec(layout.layer(*TRANS)))
no_metal_fill = pya.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
square_box = pya.Box(0, 0, um(SQUARE), um(SQUARE))
row_step = pya.Vector(um(SQUARE + SPACE), 0)
column_step = pya.Vector(0, um(SQUARE + SPACE))
margin = pya.Vector(um(SPACE), um(SPACE))
for number in EXTRA_METALS:
    fill_layer = layout.layer(number, 22)
    keep = (pya.Region(top.begin_shapes_rec(layout.layer(number, 0))).sized(um(SPACE), um(SPACE), SQUARE_CORNERS)
            + pya.Region(top.begin_shapes_rec(fill_layer)).sized(um(SPACE), um(SPACE), SQUARE_CORNERS)
            + pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))
            + pya.Region(top.begin_shapes_rec(layout.layer(number, 24)))
            + trans.sized(um(1.0), um(1.0), SQUARE_CORNERS) + no_metal_fill)
    free = inside - keep
    square = layout.create_cell(f"METAL_FILL_SQUARE_{number}")
    square.shapes(fill_layer).insert(square_box)
    holder = layout.create_cell(f"METAL_FILL_HOLDER_{number}")
    for origin in PASS_ORIGINS:
        remains = pya.Region()
        holder.fill_region(free, square.cell_index(), square_box, row_step, column_step,
                           pya.Point(um(origin[0]), um(origin[1])), remains, margin, None, pya.Box())
        free = remains
    # Drawn into the top cell, like the kit's fill above; flattening with
    # pruning also removes the square cell.
    holder.flatten(-1, True)
    added = holder.shapes(fill_layer).size()
    top.shapes(fill_layer).insert(holder.shapes(fill_layer))
    layout.delete_cell(holder.cell_index())
    print(f"fill_gds: {added} squares of second fill on layer {number}", flush=True)
layout.write(output)
