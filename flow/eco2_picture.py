# Release 1.3 layout picture: the region of the patch, with the spares in
# use filled red, the unused spares outlined blue and the wires of the nets
# that the patch routed again in green, over the routed metal in grey.
# Inputs: gds_file (the 1.3 merged stream), marks_file (flow/eco2_marks.tcl),
# png_file.
import os
import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu

kinds = {"used": (1000, 0), "unused": (1001, 0), "wire": (1002, 0)}
indexes = {kind: layout.layer(*pair) for kind, pair in kinds.items()}
region = pya.DBox()
counts = {kind: 0 for kind in kinds}
with open(marks_file) as text:
    for line in text:
        kind, *values = line.split()
        box = pya.DBox(*[float(value) for value in values])
        top.shapes(indexes[kind]).insert(box.to_itype(dbu))
        counts[kind] += 1
        if kind != "unused":
            region += box
if counts["used"] == 0 or counts["wire"] == 0:
    raise SystemExit(f"{marks_file}: no used spare or no wire marked ({counts})")
region = region.enlarged(30.0, 30.0)
side = max(region.width(), region.height())
region = pya.DBox(region.center().x - side / 2, region.center().y - side / 2,
                  region.center().x + side / 2, region.center().y + side / 2)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
metals = {(8, 0): "#e4e4e4", (10, 0): "#d4d4d4", (30, 0): "#c4c4c4", (50, 0): "#b4b4b4"}
for (layer, datatype), colour in metals.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
styles = {"unused": (0x2060ff, 1), "used": (0xe02020, 0), "wire": (0x10a010, 0)}
for kind in ("unused", "wire", "used"):
    layer, datatype = kinds[kind]
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = props.frame_color = styles[kind][0]
    props.dither_pattern = styles[kind][1]
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.zoom_box(region)
view.save_image_with_options(png_file, 800, 800, 0, 0, 0, pya.DBox(), False)
print(f"wrote {png_file}, {os.path.getsize(png_file)} bytes; {counts['used']} used, {counts['unused']} unused spares, "
      f"{counts['wire']} wire shapes, window {region}")
