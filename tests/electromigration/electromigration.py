import csv
import hashlib
import json
import math
import os
import sys
from collections import defaultdict

import odb

RAILS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The sign-off IR run takes the power of the peak workload, and the target
# holds at 1.25 times that power. Currents scale with power, so every current
# in the run is multiplied by 1.25 and compared with 60% of the LEF limit.
POWER_SCALE = 1.25
LIMIT_FRACTION = 0.6

BUCKET = 10000
SAMPLES = (0.25, 0.5, 0.75)

run_folder = os.environ.get("EM_RUN", "build/signoff/kanpur_sf")
lef_file = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


def fail(message):
    print(f"FAIL electromigration: {message}")
    sys.exit(1)


# DC limits from the technology LEF
# A routing layer's value is in mA per um of width. A cut layer's value is
# read per cut, as the SG13G2 Process Specification gives it under Maximum
# Current Densities, and not per um2 of cut area.
limits = {}
layer_name = None
with open(lef_file) as lef:
    for line in lef:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and not line[0].isspace():
            layer_name = words[1]
        elif layer_name and words[:2] == ["END", layer_name]:
            layer_name = None
        elif layer_name and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"unread DCCURRENTDENSITY form on {layer_name}: {line.strip()}")
            limits[layer_name] = float(words[2]) * 1e-3
if not limits:
    fail(f"no DCCURRENTDENSITY in {lef_file}")

# the run and its database
# The current files hold node points only. Widths and cuts come from the
# database that the IR run read, so its recorded hash must still match.
report_file = os.path.join(run_folder, "report.json")
if not os.path.isfile(report_file):
    fail(f"no sign-off report {report_file}")
with open(report_file) as file:
    report = json.load(file)
ir_check = report.get("checks", {}).get("ir")
if ir_check is None or ir_check.get("status") == "error":
    fail(f"the IR check in {report_file} did not run to an end")
# an ECO's run also names its frozen start, so EM_DB picks the final one
databases = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
if os.environ.get("EM_DB"):
    databases = [path for path in databases if path == os.environ["EM_DB"]]
if len(databases) != 1:
    fail(f"{report_file} names {len(databases)} databases")
database = databases[0]
with open(database, "rb") as file:
    if hashlib.sha256(file.read()).hexdigest() != report["inputs"][database]:
        fail(f"{database} has changed since the IR run")
power_mw = report.get("figures", {}).get("power_mw")
if power_mw is None:
    fail(f"no power figure in {report_file}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


class LayerShapes:
    def __init__(self):
        self.rects = []
        self.buckets = defaultdict(list)

    def add(self, rect):
        index = len(self.rects)
        self.rects.append(rect)
        for x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for y in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.buckets[(x, y)].append(index)

    # Width of the metal through a point, measured across the given axis
    # (0 for x, 1 for y): the merged extent of every shape on that line
    # that joins the point.
    def section(self, point, across):
        along = 1 - across
        fixed = point[along]
        low = high = point[across]
        joined = set()
        grown = True
        while grown:
            grown = False
            for step in range(int(low) // BUCKET, int(high) // BUCKET + 1):
                key = (step, int(fixed) // BUCKET) if across == 0 else (int(fixed) // BUCKET, step)
                for index in self.buckets.get(key, ()):
                    if index in joined:
                        continue
                    rect = self.rects[index]
                    if rect[along] <= fixed <= rect[along + 2] and rect[across] <= high and rect[across + 2] >= low:
                        joined.add(index)
                        if rect[across] < low:
                            low = rect[across]
                            grown = True
                        if rect[across + 2] > high:
                            high = rect[across + 2]
                            grown = True
        return high - low if joined else None


# supply shapes and via cuts of one rail
def rail_geometry(net):
    shapes = defaultdict(LayerShapes)
    cuts = defaultdict(lambda: defaultdict(list))
    arrays = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                shapes[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            array = len(arrays)
            count = 0
            for via_box in via.getBoxes():
                layer = via_box.getTechLayer()
                rect = (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())
                if layer.getType() == "CUT":
                    center = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                    cuts[layer.getName()][(center[0] // BUCKET, center[1] // BUCKET)].append((center, array))
                    count += 1
                else:
                    shapes[layer.getName()].add(rect)
            arrays.append({"layer": via.getBottomLayer().getUpperLayer().getName(), "point": (x, y),
                           "cuts": count, "current": 0.0})
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes, cuts, arrays


def nearest_array(cut_buckets, point):
    best = None
    key_x, key_y = int(point[0]) // BUCKET, int(point[1]) // BUCKET
    for x in (key_x - 1, key_x, key_x + 1):
        for y in (key_y - 1, key_y, key_y + 1):
            for center, array in cut_buckets.get((x, y), ()):
                distance = abs(center[0] - point[0]) + abs(center[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, array)
    return None if best is None else best[1]


def microns(point):
    return f"({point[0] / dbu:.2f}, {point[1] / dbu:.2f})"


items = []
for rail in RAILS:
    net = block.findNet(rail)
    if net is None:
        fail(f"no net {rail} in {database}")
    shapes, cuts, arrays = rail_geometry(net)
    current_file = os.path.join(run_folder, "ir", f"{rail}.current.csv")
    if not os.path.isfile(current_file):
        fail(f"no current file {current_file}")

    segments = 0
    via_rows = 0
    with open(current_file, newline="") as file:
        rows = csv.reader(file)
        if next(rows, None) != HEADER:
            fail(f"{current_file} does not start with the expected header")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                start = (round(float(x0) * dbu), round(float(y0) * dbu))
                end = (round(float(x1) * dbu), round(float(y1) * dbu))
                current = abs(float(current)) * POWER_SCALE
                if not math.isfinite(current):
                    raise ValueError
            except ValueError:
                fail(f"{current_file} line {number} is not read: {','.join(row)}")
            bottom = tech.findLayer(layer0)
            top = tech.findLayer(layer1)
            if bottom is None or top is None:
                fail(f"{current_file} line {number} names a layer that the technology lacks")

            # metal segment
            # The width is the section of the rail's metal across the segment
            # at three points along it, and the narrowest counts. A diagonal
            # segment joins two nodes inside one merged shape of the IR tool,
            # and its current can run along either axis, so there the wider
            # of the two sections is taken at each point.
            if layer0 == layer1:
                if layer0 not in limits:
                    fail(f"no DC limit for {layer0} in {lef_file}")
                if start == end:
                    fail(f"{current_file} line {number} is a segment of no length")
                if start[1] == end[1]:
                    axes = (1,)
                elif start[0] == end[0]:
                    axes = (0,)
                else:
                    axes = (0, 1)
                widths = []
                for fraction in SAMPLES:
                    point = (start[0] + fraction * (end[0] - start[0]), start[1] + fraction * (end[1] - start[1]))
                    sections = [shapes[layer0].section(point, across) for across in axes]
                    sections = [section for section in sections if section]
                    if sections:
                        widths.append(max(sections))
                if not widths:
                    fail(f"{current_file} line {number}: no {rail} metal on {layer0} under the segment")
                width = min(widths) / dbu
                density = current / width
                items.append((density / limits[layer0], layer0,
                              f"{rail} {layer0} {microns(start)} to {microns(end)}: {current * 1e3:.3f} mA "
                              f"over {width:.2f} um, {density * 1e3:.3f} mA/um"))
                segments += 1
                continue

            # via
            # The IR tool joins the cuts of one via into fewer edges, so the
            # edges are summed by via and shared evenly over its cuts.
            if bottom.getRoutingLevel() > top.getRoutingLevel():
                bottom, top = top, bottom
            cut_layer = bottom.getUpperLayer()
            if cut_layer is None or cut_layer.getUpperLayer() != top:
                fail(f"{current_file} line {number} joins {layer0} and {layer1}, which are not adjacent")
            middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
            array = nearest_array(cuts[cut_layer.getName()], middle)
            if array is None:
                fail(f"{current_file} line {number}: no {rail} via on {cut_layer.getName()} near {microns(middle)}")
            arrays[array]["current"] += current
            via_rows += 1

    if segments + via_rows == 0:
        fail(f"{current_file} has no rows")
    loaded = 0
    for array in arrays:
        if array["current"] == 0.0:
            continue
        if array["layer"] not in limits:
            fail(f"no DC limit for {array['layer']} in {lef_file}")
        loaded += 1
        per_cut = array["current"] / array["cuts"]
        items.append((per_cut / limits[array["layer"]], array["layer"],
                      f"{rail} {array['layer']} at {microns(array['point'])}: {array['current'] * 1e3:.3f} mA "
                      f"over {array['cuts']} cuts, {per_cut * 1e3:.3f} mA a cut"))
    print(f"{rail}: {segments} segments and {via_rows} via edges in {loaded} vias")

# results
if not items:
    fail("no segment or via of either rail carries current")
items.sort(key=lambda item: item[0], reverse=True)
print(f"workload power {power_mw:.2f} mW in the sign-off run, currents scaled by {POWER_SCALE}")
print("worst items, as a share of the LEF limit:")
for ratio, layer, text in items[:10]:
    print(f"  {ratio * 100:6.2f}%  {text}")

print("worst by layer:")
worst_by_layer = {}
for ratio, layer, text in items:
    worst_by_layer.setdefault(layer, (ratio, text))
for layer in sorted(worst_by_layer, key=lambda name: tech.findLayer(name).getNumber()):
    ratio, text = worst_by_layer[layer]
    print(f"  {ratio * 100:6.2f}%  {text}")

worst_ratio, worst_layer, worst_text = items[0]
misses = [item for item in items if item[0] >= LIMIT_FRACTION]
if misses:
    for ratio, layer, text in misses[:20]:
        print(f"FAIL {ratio * 100:.2f}% of the LEF limit: {text}")
    print(f"FAIL electromigration: {len(misses)} of {len(items)} items at {LIMIT_FRACTION * 100:.0f}% of the LEF limit "
          f"or more, worst {worst_ratio * 100:.2f}% on {worst_layer}")
    sys.exit(1)
print(f"PASS electromigration: worst {worst_ratio * 100:.2f}% of the LEF limit on {worst_layer}")
