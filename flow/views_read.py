import sys

import pya


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_gds(gds_file, keepout_file):
    layout = pya.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        fail(f"{gds_file}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["kanpur_sf"]:
        fail(f"{gds_file}: top cells {tops}, expected kanpur_sf alone")
    top = layout.top_cell()
    box = top.dbbox()
    print(f"gds {gds_file}: top kanpur_sf, {layout.cells()} cells, {layout.layers()} layers, "
          f"extent {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")

    # shapes over the keep-out, by layer
    with open(keepout_file) as text:
        x0, y0, x1, y1 = (float(value) for value in text.read().split())
    area = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    print(f"keep-out {x0} {y0} {x1} {y1} um")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = pya.RecursiveShapeIterator(layout, top, index, area, True)
        count = 0
        while not shapes.at_end() and count < 1000:
            count += 1
            shapes.next()
        if count:
            covered = pya.Region(pya.RecursiveShapeIterator(layout, top, index, area, True)) & pya.Region(area)
            extent = covered.bbox().to_dtype(layout.dbu)
            share = covered.area() / area.area()
            shown = "1000 or more" if count >= 1000 else count
            print(f"over keep-out: layer {info.layer}/{info.datatype}, {shown} shapes, {100 * share:.2f}% of its area, "
                  f"within {extent.left:.2f} {extent.bottom:.2f} {extent.right:.2f} {extent.top:.2f} um")

def read_cdl(cdl_file):
    netlist = pya.Netlist()
    try:
        netlist.read(cdl_file, pya.NetlistSpiceReader())
    except RuntimeError as error:
        fail(f"{cdl_file}: {error}")
    top = netlist.circuit_by_name("kanpur_sf")
    if top is None:
        fail(f"{cdl_file}: no circuit kanpur_sf")
    pins = top.pin_count()
    subcircuits = sum(1 for _ in top.each_subcircuit())
    print(f"cdl {cdl_file}: circuit kanpur_sf, {pins} pins, {subcircuits} instances, "
          f"{sum(1 for _ in netlist.each_circuit())} circuits")
    for supply in ("VDD", "VSS", "IOVDD", "IOVSS"):
        if top.net_by_name(supply) is None:
            fail(f"{cdl_file}: no supply net {supply}")


if "gds_file" in globals():
    read_gds(gds_file, keepout_file)
if "cdl_file" in globals():
    read_cdl(cdl_file)
