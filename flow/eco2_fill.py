import collections
import os
import sys
import pya

# What the 1.2 stream holds as fill, all of it on datatype 22 and all of it
# placed in the top cell:
#   flow/fill.py     kanpur_sf_fill_tile, an Activ block (1/22) with two
#                    GatPoly bars (5/22), and kanpur_sf_poly_fill_tile, the
#                    bars alone, both placed as arrays
#   flow/fill.py     Metal1 to Metal4 pieces over the rows, drawn as boxes and
#                    polygons on 8/22, 10/22, 30/22 and 50/22, each piece at
#                    least 0.42 um from the layer's shapes on datatypes 0, 2,
#                    23 and 24
#   kit filler.py    Met1_S_FILL_CELL to Met5_S_FILL_CELL (1 um squares) and
#                    Met1_M_FILL_CELL to Met5_M_FILL_CELL (3.5 or 4 um
#                    squares) on 8/22, 10/22, 30/22, 50/22 and 67/22, each
#                    0.42 um from the layer's drawing (square sizing)
#   kit filler.py    TM1_FILL_CELL and TM2_FILL_CELL, 5 by 10 um blocks on
#                    126/22 and 134/22, each 3.0 um from the layer's drawing
# The kit cells are placed as single instances and as arrays.
fill_cells = {
    "kanpur_sf_fill_tile": [(1, 22), (5, 22)],
    "kanpur_sf_poly_fill_tile": [(5, 22)],
    "Met1_S_FILL_CELL": [(8, 22)],
    "Met1_M_FILL_CELL": [(8, 22)],
    "Met2_S_FILL_CELL": [(10, 22)],
    "Met2_M_FILL_CELL": [(10, 22)],
    "Met3_S_FILL_CELL": [(30, 22)],
    "Met3_M_FILL_CELL": [(30, 22)],
    "Met4_S_FILL_CELL": [(50, 22)],
    "Met4_M_FILL_CELL": [(50, 22)],
    "Met5_S_FILL_CELL": [(67, 22)],
    "Met5_M_FILL_CELL": [(67, 22)],
    "TM1_FILL_CELL": [(126, 22)],
    "TM2_FILL_CELL": [(134, 22)],
}
piece_layers = [8, 10, 30, 50]
layer_names = {
    1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
    67: "Metal5", 126: "TopMetal1", 134: "TopMetal2",
}
fill_spacing = {8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}
avoided_datatypes = [0, 2, 23, 24]

# Activ and GatPoly fill is never dropped, so the layers that steer it (and
# the no-fill marker) must gain nothing.
steering_layers = [(1, 0), (1, 2), (1, 23), (5, 0), (5, 2), (5, 23), (26, 0), (160, 0)]

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def stop_on_failures():
    if failures:
        print(f"{len(failures)} failures, no stream written")
        sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
        stop_on_failures()
    return layout


def layers_with_shapes(layout, cell):
    return sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                  for index in layout.layer_indexes() if not cell.shapes(index).is_empty())


def strip_fill(layout):
    top = layout.top_cell()
    for name in fill_cells:
        cell = layout.cell(name)
        if cell is not None:
            layout.delete_cell(cell.cell_index())
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 22:
            top.shapes(index).clear()


def drop_empty_layers(layout):
    for index in list(layout.layer_indexes()):
        if all(cell.shapes(index).is_empty() for cell in layout.each_cell()):
            layout.delete_layer(index)


# Layout comparison: every shape or instance in one stream only is counted
# per cell, and the top cell's additions are kept for the windows. A layer
# that exists in one layout only counts as a difference even when it is
# empty, so empty layers are dropped first.
def compare(layout_a, layout_b, flags):
    drop_empty_layers(layout_a)
    drop_empty_layers(layout_b)
    diff = pya.LayoutDiff()
    where = {"cell": None, "layer": None}
    counts = collections.Counter()
    added_shapes = collections.defaultdict(pya.Region)
    added_instances = []
    top_name = layout_b.top_cell().name

    def begin_cell(cell_a, cell_b):
        where["cell"] = cell_a.name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def only_in_a(*args):
        counts[(where["cell"], "only in the first")] += 1

    def shape_only_in_b(shape, *args):
        counts[(where["cell"], "only in the second")] += 1
        if where["cell"] == top_name and not isinstance(shape, pya.Text):
            added_shapes[where["layer"]].insert(shape)

    def instance_only_in_b(instance, *args):
        counts[(where["cell"], "only in the second")] += 1
        if where["cell"] == top_name:
            added_instances.append(instance.dup())

    def cell_only_in_a(cell):
        counts[(cell.name, "cell only in the first")] += 1

    def cell_only_in_b(cell):
        counts[(cell.name, "cell only in the second")] += 1

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_polygon_in_a_only = only_in_a
    diff.on_box_in_a_only = only_in_a
    diff.on_path_in_a_only = only_in_a
    diff.on_text_in_a_only = only_in_a
    diff.on_instance_in_a_only = only_in_a
    diff.on_polygon_in_b_only = shape_only_in_b
    diff.on_box_in_b_only = shape_only_in_b
    diff.on_path_in_b_only = shape_only_in_b
    diff.on_text_in_b_only = shape_only_in_b
    diff.on_instance_in_b_only = instance_only_in_b
    diff.on_cell_in_a_only = cell_only_in_a
    diff.on_cell_in_b_only = cell_only_in_b
    # Shape and instance events come only in verbose mode, and only without
    # the silent flag; with handlers attached nothing is printed.
    identical = diff.compare(layout_a, layout_b, flags | pya.LayoutDiff.Verbose | pya.LayoutDiff.DontSummarizeMissingLayers)
    if not identical and not counts:
        counts[("", "difference without detail")] += 1
    return counts, added_shapes, added_instances


# inputs
for name in ("old_final_file", "old_merged_file", "new_sealed_file", "output_file"):
    if name not in globals():
        fail(f"no {name} given (-rd {name}=...)")
    elif name != "output_file" and not os.path.isfile(globals()[name]):
        fail(f"{name} {globals()[name]} does not exist")
stop_on_failures()

# old final stream: fill as expected
old_final = read(old_final_file)
old_top = old_final.top_cell()
fill_instances = collections.defaultdict(list)
for instance in old_top.each_inst():
    if instance.cell.name in fill_cells:
        fill_instances[instance.cell.name].append(instance.cell_inst.dup())

for name, layers in fill_cells.items():
    cell = old_final.cell(name)
    if cell is None:
        fail(f"fill cell {name} is missing from {old_final_file}")
        continue
    if layers_with_shapes(old_final, cell) != sorted(layers) or cell.child_cells() != 0:
        fail(f"fill cell {name} holds {layers_with_shapes(old_final, cell)}, not {layers}")
    if not fill_instances[name]:
        fail(f"fill cell {name} is not placed in the top cell of {old_final_file}")

for index in old_final.layer_indexes():
    info = old_final.get_info(index)
    if info.datatype != 22 or old_top.shapes(index).is_empty():
        continue
    if info.layer not in piece_layers:
        fail(f"fill shapes on {info.layer}/22 in the top cell, which no fill step draws")
for layer in piece_layers:
    index = old_final.find_layer(layer, 22)
    if index is None or old_top.shapes(index).is_empty():
        fail(f"fill layer {layer}/22 ({layer_names[layer]}) has no pieces in the top cell of {old_final_file}")
stop_on_failures()

# new sealed stream: no fill yet
new = read(new_sealed_file)
new_top = new.top_cell()
for name in fill_cells:
    if new.cell(name) is not None:
        fail(f"{new_sealed_file} already holds the fill cell {name}")
for index in new.layer_indexes():
    if new.get_info(index).datatype == 22 and not new.begin_shapes_rec(index).at_end():
        fail(f"{new_sealed_file} already holds fill on {new.get_info(index).to_s()}")
stop_on_failures()

# What changed
# The old final stream without its fill is the old sealed stream. Against the
# new sealed stream, only the top cell may differ, so the library cells and
# the seal ring are the same, and the top cell's additions hold all geometry
# that is new. Against the old merged stream it may differ only by the seal
# ring, which ties the old final and merged streams to one database.
old_sealed = read(old_final_file)
strip_fill(old_sealed)
shape_flags = pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons
counts, added_shapes, added_instances = compare(old_sealed, new, shape_flags | pya.LayoutDiff.NoProperties)
for (cell_name, kind), count in sorted(counts.items()):
    if kind == "difference without detail":
        fail("the old and new streams differ, but the comparison names no shape or instance")
    elif cell_name != new_top.name and kind not in ("cell only in the first", "cell only in the second"):
        fail(f"cell {cell_name} differs between the old and new streams ({count} shapes or instances {kind})")
print(f"top cell changes: {sum(count for (cell_name, kind), count in counts.items() if cell_name == new_top.name)}"
      f" shapes and instances, {len(added_instances)} of them instances in the new stream only")

old_merged = read(old_merged_file)
seal = old_sealed.cell("sealring")
if seal is None:
    fail(f"{old_final_file} has no seal ring")
else:
    old_sealed.delete_cell(seal.cell_index())
merged_counts, _, _ = compare(old_sealed, old_merged, shape_flags)
if merged_counts:
    fail(f"{old_final_file} without fill and seal ring differs from {old_merged_file} in "
         f"{sum(merged_counts.values())} shapes or instances ({', '.join(sorted(set(name for name, _ in merged_counts)))[:200]})")
stop_on_failures()


def microns(value):
    return int(round(value / new.dbu))


def new_geometry(layer, datatypes):
    added = pya.Region()
    for datatype in datatypes:
        added += added_shapes.get((layer, datatype), pya.Region())
        index = new.find_layer(layer, datatype)
        if index is None:
            continue
        for instance in added_instances:
            content = pya.Region(new.cell(instance.cell_index).begin_shapes_rec(index))
            if content.is_empty():
                continue
            for trans in instance.each_cplx_trans():
                added += content.transformed(trans)
    if added.is_empty():
        return added
    added.merge()
    indexes = [old_merged.find_layer(layer, datatype) for datatype in datatypes]
    indexes = [index for index in indexes if index is not None]
    if indexes:
        nearby = pya.RecursiveShapeIterator(old_merged, old_merged.top_cell(), indexes, added, False)
        added -= pya.Region(nearby)
    return added


# base layers
for layer, datatype in steering_layers:
    added = new_geometry(layer, [datatype])
    if not added.is_empty():
        fail(f"new geometry on {layer}/{datatype} ({added.count()} polygons, first at {added.bbox().to_s()}), "
             "so the old Activ, GatPoly and keep-out fill cannot be kept")
stop_on_failures()

# windows: new geometry on a fill layer, sized by the fill's own spacing
windows = {}
for layer, spacing in fill_spacing.items():
    added = new_geometry(layer, avoided_datatypes)
    windows[layer] = added.sized(microns(spacing))
    if not added.is_empty():
        print(f"{layer_names[layer]}: {added.count()} new polygons, window {windows[layer].area() * new.dbu ** 2:.2f} um2")


def in_window(layer, box_or_polygon):
    window = windows.get(layer)
    if window is None or window.is_empty() or not box_or_polygon.bbox().overlaps(window.bbox()):
        return False
    return not (window & pya.Region(box_or_polygon)).is_empty()


# copy: fill cells and their instances
# Boxes are taken from the old layout, which stays unchanged. Every insert
# into the new top cell makes the next box query there update the layout.
kept = collections.Counter()
dropped = collections.Counter()
placed = []
for name, layers in fill_cells.items():
    source = old_final.cell(name)
    target = new.create_cell(name)
    target.copy_tree(source)
    layer = layers[0][0]
    window = windows.get(layer)
    for instance in fill_instances[name]:
        whole = len(layers) > 1 or window is None or window.is_empty() or not instance.bbox(old_final).overlaps(window.bbox())
        instance.cell_index = target.cell_index()
        if whole:
            placed.append(instance)
            kept[name] += instance.size()
            continue
        for trans in instance.each_trans():
            if in_window(layer, source.bbox().transformed(trans)):
                dropped[name] += 1
            else:
                placed.append(pya.CellInstArray(target.cell_index(), trans))
                kept[name] += 1
for instance in placed:
    new_top.insert(instance)

# copy: pieces drawn in the top cell
for layer in piece_layers:
    source = old_top.shapes(old_final.find_layer(layer, 22))
    target = new_top.shapes(new.layer(layer, 22))
    for shape in source.each():
        if in_window(layer, shape.polygon):
            dropped[layer] += 1
        else:
            target.insert(shape)
            kept[layer] += 1

for layer in sorted(set(layer for layers in fill_cells.values() for layer, _ in layers)):
    parts = [name for name, layers in fill_cells.items() if (layer, 22) in layers]
    if layer in piece_layers:
        parts.append(layer)
    detail = ", ".join(f"{'pieces' if part == layer else part} {kept[part]}/{dropped[part]}" for part in parts)
    print(f"{layer_names[layer]} {layer}/22: kept {sum(kept[part] for part in parts)}, "
          f"dropped {sum(dropped[part] for part in parts)} (kept/dropped: {detail})")
print(f"fill pieces dropped in all: {sum(dropped.values())}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
new.write(output_file, options)

# written stream: its non-fill geometry must equal the new sealed stream
written = read(output_file)
written_top = written.top_cell()
for name in fill_cells:
    cell = written.cell(name)
    placed = 0 if cell is None else sum(instance.size() for instance in written_top.each_inst() if instance.cell_index == cell.cell_index())
    expected = kept[name]
    if placed != expected:
        fail(f"{output_file} places {name} {placed} times, not {expected}")
strip_fill(written)
sealed = read(new_sealed_file)
written_counts, _, _ = compare(written, sealed, shape_flags)
if written_counts:
    for (cell_name, kind), count in sorted(written_counts.items())[:20]:
        fail(f"non-fill geometry of {output_file} differs from {new_sealed_file}: {cell_name} {count} {kind}")
stop_on_failures()
print(f"non-fill geometry of {output_file} equals {new_sealed_file}")
