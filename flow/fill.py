import os
import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def shapes_of(layers):
    indexes = [layout.find_layer(*layer) for layer in layers]
    indexes = [index for index in indexes if index is not None]
    return pya.RecursiveShapeIterator(layout, top, indexes)


with open(os.path.join(flow_dir, "keepout.txt")) as text:
    keepout = pya.DBox(*[float(value) for value in text.read().split()])

seal = pya.Region(shapes_of([(39, 0)]))
seal.merge()
inside_seal = seal.holes()

# cell outlines
# Pads, bond pads and macros keep their own layout, so metal fill stays out
# of them as well. The grid's via cells hold no device layers.
hard_prefixes = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
outlines = pya.Region()
hard_outlines = pya.Region()
bond_pads = pya.Region()
rows = pya.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sealring", "VIA_")):
        continue
    outlines.insert(instance.bbox())
    if name.startswith(hard_prefixes):
        hard_outlines.insert(instance.bbox())
    else:
        rows += instance.bbox()
    if name.startswith("bondpad_"):
        bond_pads.insert(instance.bbox())
outlines.merge()
hard_outlines.merge()

# Activ and GatPoly fill in tiles
# The kit's own Activ and GatPoly fill ran for over half an hour on this die,
# so both are drawn here in one pattern of 5 by 5 um: an Activ block of 4.5 by
# 3.84 um crossed by two GatPoly bars of 1.6 by 4.2 um, which overhang it by
# 0.18 um. That is 69% Activ and 54% GatPoly. The rows hold no room for fill,
# so the ring and the pad frame must make up for the keep-out. The 800 um
# windows beside it need 32% Activ outside it. Tiles keep 1.1 um from every
# cell outline, 5 um from the seal ring and stay out of the keep-out. Next to a
# bond pad only the GatPoly bars are drawn, because Activ keeps 11.2 um from a
# pad.
tile = layout.create_cell("kanpur_sf_fill_tile")
poly_tile = layout.create_cell("kanpur_sf_poly_fill_tile")
tile.shapes(layout.layer(1, 22)).insert(pya.DBox(0.25, 0.58, 4.75, 4.42))
for cell in (tile, poly_tile):
    cell.shapes(layout.layer(5, 22)).insert(pya.DBox(0.5, 0.4, 2.1, 4.6))
    cell.shapes(layout.layer(5, 22)).insert(pya.DBox(2.9, 0.4, 4.5, 4.6))
tile_box = pya.DBox(0.0, 0.0, 5.0, 5.0).to_itype(dbu)

poly_region = inside_seal.sized(-microns(5.0))
poly_region -= outlines.sized(microns(1.1))
poly_region -= pya.Region(keepout.enlarged(1.1, 1.1).to_itype(dbu))
region = poly_region - bond_pads.sized(microns(12.0))
poly_region -= region

top.fill_region(region, tile.cell_index(), tile_box, None)
top.fill_region(poly_region, poly_tile.cell_index(), tile_box, None)
arrays = sum(1 for instance in top.each_inst() if instance.cell_index in (tile.cell_index(), poly_tile.cell_index()))
print(f"fill region {region.area() * dbu * dbu / 1e6:.3f} mm2, GatPoly only {poly_region.area() * dbu * dbu / 1e6:.3f} mm2, {arrays} tile arrays")

# Metal1 to Metal4 fill over the rows
# The kit's metal fill places whole squares on a fixed grid and so finds
# little room between the routes of the rows, where Metal2 to Metal4 stayed
# near 12%. Here each layer's free space over the rows, 0.42 um from its
# shapes, is cut by a grid of 3 um squares at 3.6 um and every piece at least
# 1 um wide is kept. Where two parts of a piece meet only at a corner, the
# neck between them is narrower than 1 um across the diagonal, so such pieces
# are dropped, and so are pieces with a notch. The ring, the pad frame and
# Metal5 are left to the kit's fill, because this pattern would take them past
# the global maximum. The tiles are whole multiples of the grid, so that no
# square is split at a tile edge.
pitch = 3.6
size = 3.0
die = top.dbbox()
squares = pya.Region()
for column in range(int(die.right // pitch) + 1):
    for row in range(int(die.top // pitch) + 1):
        x = column * pitch + (pitch - size) / 2
        y = row * pitch + (pitch - size) / 2
        squares.insert(pya.DBox(x, y, x + size, y + size).to_itype(dbu))

blocked = hard_outlines.sized(microns(1.0))
blocked += pya.Region(keepout.enlarged(1.0, 1.0).to_itype(dbu))
blocked += pya.Region(shapes_of([(160, 0)]))
blocked += pya.Region(shapes_of([(26, 0)])).sized(microns(1.0))
blocked.merge()
frame = pya.Region(rows) & inside_seal.sized(-microns(1.0))

for layer in (8, 10, 30, 50):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = int(os.environ.get("FLOW_THREADS", "4"))
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(25 * pitch, 25 * pitch)
    processor.tile_border(1.0, 1.0)
    processor.input("shapes", shapes_of([(layer, 0), (layer, 2), (layer, 23), (layer, 24)]))
    processor.input("blocked", blocked)
    processor.input("frame", frame)
    processor.input("squares", squares)
    fill = pya.Region()
    processor.output("fill", fill)
    processor.queue(
        f"var free = (_tile & frame) - blocked - shapes.sized({microns(0.42)});"
        f"var pieces = (free & squares).sized(-{microns(0.5)}).sized({microns(0.5)});"
        f"var narrow = pieces.width_check({microns(1.0)}).polygons(0) + pieces.space_check({microns(0.42)}).polygons(0);"
        f"_output(fill, pieces - pieces.interacting(narrow))"
    )
    processor.execute(f"Metal fill on layer {layer}")
    top.shapes(layout.layer(layer, 22)).insert(fill)
    print(f"layer {layer}/22: {fill.count()} fill shapes, {fill.area() * dbu * dbu / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
