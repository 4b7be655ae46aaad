import time

import pya

# KLayout reads input_file and output_file from -rd, and threads if given.
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
um = int(round(1.0 / layout.dbu))
thread_count = int(globals().get("threads", 4))


def microns(value):
    return int(round(value * um))


# FILL AREA
# The seal ring's inner edge bounds the fill. Macros and pads get no fill on any layer, so their outlines are
# taken out whole and their contents are never flattened.
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
inside = seal.holes().sized(-microns(5.0))

blocks = pya.Region()
cells = pya.Region()
block_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_IHPSG13_", "bondpad_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        blocks.insert(instance.bbox())
        block_cells.add(instance.cell_index)
    elif name.startswith("sg13g2_"):
        cells.insert(instance.bbox())
blocks.merge()
cells.merge()


class Pieces(pya.TileOutputReceiver):
    def __init__(self):
        self.pieces = []

    def put(self, ix, iy, tile, region, dbu, clip):
        if not region.is_empty():
            self.pieces.append(((iy, ix), region.dup()))


def free_pieces(area, layer=None, spacing=0.0):
    # Tiles of 100 um keep each polygon small for the fill, and the booleans run on several threads.
    processor = pya.TilingProcessor()
    processor.threads = thread_count
    processor.dbu = layout.dbu
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(100.0, 100.0)
    processor.tile_border(2 * spacing, 2 * spacing)
    processor.input("area", area)
    expression = "(area & _tile)"
    if layer is not None:
        for datatype in (0, 2):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells(list(block_cells))
                processor.input(f"drawn{datatype}", shapes)
                expression = f"({expression} - drawn{datatype}.sized({microns(spacing)}))"
    receiver = Pieces()
    processor.output("pieces", receiver)
    processor.queue(f"_output(pieces, {expression} & _tile)")
    processor.execute("fill area")
    return [region for _, region in sorted(receiver.pieces, key=lambda item: item[0])]


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), x0, y0, x1, y1 in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(microns(x0), microns(y0), microns(x1), microns(y1)))
    return cell


# Each pattern is placed in a scratch cell of its own and moved to the top cell at the end, because every
# placement slows down as the cell that takes it grows.
scratch_cells = []
gap_shapes = []


def fill(pieces, cell, pitch, border, origin=None):
    # A fixed origin lines the pattern up across tiles, and none lets each polygon choose its own. Each tile
    # claims half the fill spacing around its shapes, so that tiles of neighbouring polygons, pieces and
    # stages keep the full spacing between them.
    scratch = layout.create_cell(f"{cell.name}_scratch")
    scratch_cells.append(scratch)
    remaining = []
    for piece in pieces:
        left = pya.Region()
        scratch.fill_region(piece, cell.cell_index(), cell.bbox().enlarged(microns(border), microns(border)),
                            pya.Vector(microns(pitch[0]), 0), pya.Vector(0, microns(pitch[1])), origin, left)
        if not left.is_empty():
            remaining.append(left)
    return remaining


def fill_gaps(pieces, layer):
    # The last stage draws the gaps themselves: every part at least 1.0 um wide (MFil.a1), cut at a 5.0 um
    # pitch so that no shape exceeds 4.5 um (MFil.a2). A shape that still has a notch under 0.42 um or a
    # neck under 1.0 um, where two corners meet, is dropped.
    gaps = pya.Region()
    for piece in pieces:
        gaps.insert(piece.sized(-microns(0.21)))
    processor = pya.TilingProcessor()
    processor.threads = thread_count
    processor.dbu = layout.dbu
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(100.0, 100.0)
    processor.tile_border(2.0, 2.0)
    processor.input("gaps", gaps)
    processor.input("cuts", cuts)
    shapes = pya.Region()
    processor.output("shapes", shapes)
    half = microns(0.5)
    processor.queue(f"var wide = (gaps.sized({-half}).sized({half}) - cuts).sized({-half}).sized({half}); "
                    f"var narrow = wide.space_check({microns(0.42)}).polygons + "
                    f"wide.width_check({microns(1.0)}).polygons; "
                    f"_output(shapes, (wide - wide.interacting(narrow)) & _tile)")
    processor.execute("gap fill")
    gap_shapes.append((layer, shapes))


def filled_area(layer):
    region = pya.Region()
    for shapes_layer, shapes in gap_shapes:
        if shapes_layer == layer[0]:
            region.insert(shapes)
    for scratch in scratch_cells:
        region.insert(scratch.begin_shapes_rec(layout.layer(*layer)))
    return region.area() / um ** 2


# ACTIV AND GATPOLY
# Outlines stand in for the cells' own Activ, GatPoly and NWell, which would take far longer to flatten, and
# fill keeps 1.1 um from them, of which each tile's border claims 0.4 um. GatPoly bars cross the Activ
# squares with 0.3 um end caps (GFil.j asks 0.18), as in the kit's own pattern. Pads and macros keep
# 2.0 um, since AFil.i asks 1.5 um from the edge of any PWell:block inside them.
start = time.time()
activ_fill = (1, 22)
gatpoly_fill = (5, 22)
pieces = free_pieces(inside - blocks.sized(microns(1.6)) - cells.sized(microns(0.7)))
print(f"Activ and GatPoly fill area {sum(piece.area() for piece in pieces) / um ** 2:.0f} um2")

coarse = fill_cell("vdec_fill_active_5u", [
    (activ_fill, 0.7, 0.7, 4.3, 4.3),
    (gatpoly_fill, 0.4, 1.1, 4.6, 2.1),
    (gatpoly_fill, 0.4, 2.9, 4.6, 3.9)])
medium = fill_cell("vdec_fill_active_3u", [
    (activ_fill, 0.6, 0.6, 2.4, 2.4),
    (gatpoly_fill, 0.4, 1.0, 2.6, 2.0)])
pieces = fill(pieces, coarse, (5.0, 5.0), 0.4, pya.Point(0, 0))
pieces = fill(pieces, medium, (3.0, 3.0), 0.4)
print(f"Activ fill {filled_area(activ_fill):.0f} um2, GatPoly fill {filled_area(gatpoly_fill):.0f} um2 "
      f"in {time.time() - start:.0f} s")

# METAL1 TO METAL5
# Fill keeps 0.42 um from the layer's own metal (MFil.c), of which each tile's border claims 0.21 um, and
# 1.0 um from macros and pads. Squares take the open ground, and bars along the routing direction then go
# into the channels between wires. Metal1 and Metal2 have the least metal in the pads and get the densest
# squares. Metal3 to Metal5 get the lightest, because the pads hold 80% on those layers and the global
# maximum is 60%. The Metal1 bars fit the 2.5 um left between rails. Metal1 and Metal2 end with the gaps
# drawn whole, since no fixed pattern lines up with the channels between scattered Metal2 wires.
# Each stage is (width, height, space) in um.
gap_layers = (8, 10)
vertical = [(2.0, 4.5, 0.5), (1.0, 4.5, 0.5), (1.0, 1.0, 0.5)]
horizontal = [(height, width, space) for width, height, space in vertical]
metal_stages = {
    8: [(4.0, 4.0, 1.0), (4.5, 2.4, 0.5)],
    10: [(4.0, 4.0, 1.0)],
    30: [(3.0, 3.0, 2.0)] + horizontal,
    50: [(3.0, 3.0, 2.0)] + vertical,
    67: [(3.0, 3.0, 2.0)] + horizontal,
}
metal_area = inside - blocks.sized(microns(0.79))
extent = inside.bbox()
pitch = microns(5.0)
cut = microns(0.25)
cuts = pya.Region()
for x in range(extent.left // pitch, extent.right // pitch + 1):
    cuts.insert(pya.Box(x * pitch - cut, extent.bottom, x * pitch + cut, extent.top))
for y in range(extent.bottom // pitch, extent.top // pitch + 1):
    cuts.insert(pya.Box(extent.left, y * pitch - cut, extent.right, y * pitch + cut))
cuts.merge()
corner = pya.Point(microns(0.5), microns(0.5))
for layer, stages in metal_stages.items():
    start = time.time()
    pieces = free_pieces(metal_area, layer, 0.21)
    for number, (width, height, space) in enumerate(stages):
        cell = fill_cell(f"vdec_fill_metal{layer}_{width:g}x{height:g}", [((layer, 22), 0.0, 0.0, width, height)])
        pieces = fill(pieces, cell, (width + space, height + space), 0.21, corner if number == 0 else None)
    if layer in gap_layers:
        fill_gaps(pieces, layer)
    print(f"Metal {layer} fill {filled_area((layer, 22)):.0f} um2 in {time.time() - start:.0f} s")

for scratch in scratch_cells:
    top.move_instances(scratch)
    layout.delete_cell(scratch.cell_index())
for layer, shapes in gap_shapes:
    top.shapes(layout.layer(layer, 22)).insert(shapes)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
