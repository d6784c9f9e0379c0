import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
import pya

kit_tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech")

# The digest covers the merged, flattened polygons of a layer, cut into tiles
# on a fixed grid, so neither cell order, hierarchy, time stamps nor the way
# the writer split shapes enter it. A change that leaves the union of the
# polygons as it was leaves the mask as it was and the digest too.
tile_um = 100.0
scheme = f"SHA-256 of merged flat polygons in {tile_um:g} um tiles and of flat texts"


def layer_names():
    names = {}
    for properties in ElementTree.parse(os.path.join(kit_tech, "sg13g2.lyp")).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if match and properties.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = properties.findtext("name")
    return names


# metal and via layers
# The stream map names the routing stack, Metal1 to TopMetal2 with its vias.
# Every other layer number is base, because a metal-only change may remake
# no other mask.
def metal_numbers():
    numbers = set()
    with open(os.path.join(kit_tech, "sg13g2.map")) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 4 and re.fullmatch(r"(Top)?(Metal|Via)\d", fields[0]):
                numbers.add(int(fields[2]))
    if 8 not in numbers or 134 not in numbers:
        raise RuntimeError("the stream map gives no Metal1 or TopMetal2")
    return numbers


def read_stream(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no stream {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty() or not text_shapes(layout, top, index).at_end():
            used[(info.layer, info.datatype)] = index
    return used


def text_shapes(layout, top, index):
    shapes = pya.RecursiveShapeIterator(layout, top, index)
    shapes.shape_flags = pya.Shapes.STexts
    return shapes


# fixed tile grid
# Tiles sit on multiples of the tile size from the origin, whatever the
# extent of the stream, so that a tile's key is its own corner.
def grid(processor, dbu, box):
    size = int(round(tile_um / dbu))
    left = (box.left // size) * size
    bottom = (box.bottom // size) * size
    processor.tile_size(tile_um, tile_um)
    processor.tile_origin(left * dbu, bottom * dbu)
    processor.tiles(max(1, -(-(box.right - left) // size)), max(1, -(-(box.top - bottom) // size)))
    return size


class TileDigests(pya.TileOutputReceiver):
    def __init__(self, size):
        self.size = size
        self.tiles = []
        self.polygons = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        if tile.left % self.size or tile.bottom % self.size:
            raise RuntimeError(f"tile {tile} is off the grid")
        if not obj:
            return
        polygons = obj[1:-1].split(");(")
        polygons.sort()
        self.polygons += len(polygons)
        digest = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
        self.tiles.append((tile.left, tile.bottom, digest))


def digests(layout, top, layers, threads):
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    box = pya.Box()
    for index in layers.values():
        box += top.bbox(index)
    size = grid(processor, layout.dbu, box if not box.empty() else pya.Box(0, 0, 1, 1))

    # The AND with the tile box only clips and leaves overlapping shapes
    # apart, so the merge must follow it.
    receivers = {}
    for number, (key, index) in enumerate(sorted(layers.items())):
        receivers[key] = TileDigests(size)
        processor.input(f"in{number}", layout, top.cell_index(), index)
        processor.output(f"out{number}", receivers[key])
        processor.queue(f"_output(out{number}, (in{number} & _tile).merged.to_s(1000000000), false)")
    processor.execute("layer digests")

    result = {}
    for key, index in sorted(layers.items()):
        hasher = hashlib.sha256()
        for left, bottom, digest in sorted(receivers[key].tiles):
            hasher.update(f"tile {left} {bottom} {digest}\n".encode())
        texts = text_list(layout, top, index)
        for text in texts:
            hasher.update(f"text {text}\n".encode())
        result[key] = (receivers[key].polygons + len(texts), hasher.hexdigest())
    return result


def text_list(layout, top, index):
    if text_shapes(layout, top, index).at_end():
        return []
    return sorted(str(text) for text in pya.Texts(text_shapes(layout, top, index)).each())


def read_csv(path):
    rows = {}
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if not line.startswith("#")]
    if not lines or lines[0] != "layer,datatype,name,shapes,digest":
        raise RuntimeError(f"{path} has no digest header")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[4]):
            raise RuntimeError(f"{path}: line not understood: {line}")
        rows[(int(fields[0]), int(fields[1]))] = (fields[2], int(fields[3]), fields[4])
    return rows


if __name__ == "__main__":
    import time

    start = time.time()
    names = layer_names()
    layout, top = read_stream(stream)
    layers = used_layers(layout, top)
    unknown = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
    if unknown:
        print("FAIL layers not in the kit's layer table:", " ".join(unknown))
        sys.exit(1)
    result = digests(layout, top, layers, int(globals().get("threads", 3)))

    with open(digest_file, "w") as csv:
        origin = f", {globals()['source']}" if "source" in globals() else ""
        csv.write(f"# generated by flow/layer_digests.py from {stream}{origin}; {scheme}\n")
        csv.write("layer,datatype,name,shapes,digest\n")
        for (layer, datatype), (shapes, digest) in sorted(result.items()):
            csv.write(f"{layer},{datatype},{names[(layer, datatype)]},{shapes},{digest}\n")
    print(f"wrote {len(result)} layer digests of {stream} to {digest_file} in {time.time() - start:.0f} s")
