"""Layer XOR of two GDS files."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch: M1 to M9 and V1 to V9, drawn,
# pins and labels
METAL_LAYER = re.compile(r"^(M[1-9]|V[1-9]) (drawing|pin|label)$", re.IGNORECASE)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before", help="GDS of the earlier revision")
parser.add_argument("after", help="GDS of the later revision")
parser.add_argument("report", help="table of the differences per layer")
parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
parser.add_argument("--layer-names", help="KLayout layer properties that name the layers",
                    default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp"))
arguments = parser.parse_args()

# Name the layers from the layer properties, such as "M1 drawing" for 19/0
names = {}
for entry in ElementTree.parse(arguments.layer_names).getroot().iter("properties"):
    source = entry.findtext("source", "")
    match = re.match(r"(\d+)/(\d+)", source)
    if match:
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(entry.findtext("name", "").split()[3:])
print(f"layer_xor: {len(names)} layer names from {arguments.layer_names}")

layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    print(f"layer_xor: read {path}, top cell {layout.top_cell().name}, dbu {layout.dbu}")
    layouts.append(layout)
before, after = layouts
if abs(before.dbu - after.dbu) > 1e-12:
    sys.exit(f"layer_xor: the units differ, {before.dbu} um against {after.dbu} um")

# Compare every layer flat, tile by tile on four threads
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
processor = db.TilingProcessor()
processor.tile_size(arguments.tile, arguments.tile)
processor.threads = 4
processor.dbu = before.dbu
differences = {}
for number, key in enumerate(keys):
    for label, layout in (("a", before), ("b", after)):
        index = layout.find_layer(*key)
        if index is None or index < 0:
            processor.input(f"{label}{number}", db.Region())
        else:
            processor.input(f"{label}{number}", layout.top_cell().begin_shapes_rec(index))
    differences[key] = db.Region()
    processor.output(f"x{number}", differences[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
print(f"layer_xor: comparing {len(keys)} layers in tiles of {arguments.tile} um")
processor.execute("layer XOR")


def texts(layout, key):
    found = set()
    index = layout.find_layer(*key)
    if index is not None and index >= 0:
        iterator = layout.top_cell().begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
            iterator.next()
    return found


rows = []
forbidden = []
for key in keys:
    name = names.get(key) or "unnamed"
    difference = differences[key]
    difference.merge()
    area = difference.area() * before.dbu ** 2
    labels = len(texts(before, key) ^ texts(after, key))
    differs = not difference.is_empty() or labels > 0
    allowed = bool(METAL_LAYER.match(name))
    if differs and not allowed:
        forbidden.append(f"{name} {key[0]}/{key[1]}")
    rows.append((f"{key[0]}/{key[1]}", name, area, difference.count(), labels,
                 "differs" if differs else "same", "metal" if allowed else "base"))
    print(f"layer_xor: {key[0]}/{key[1]} {name}: {area:.4f} um2 in {difference.count()} shapes and {labels} labels differ")

# Write the table
with open(arguments.report, "w") as report:
    report.write(f"# Layer XOR of {arguments.before} and {arguments.after}, flat from the top cells\n")
    report.write(f"{'layer':<8} {'name':<16} {'xor um2':>12} {'shapes':>7} {'labels':>6}  {'result':<7} kind\n")
    for layer, name, area, shapes, labels, result, kind in rows:
        report.write(f"{layer:<8} {name:<16} {area:12.4f} {shapes:7d} {labels:6d}  {result:<7} {kind}\n")
    if forbidden:
        report.write(f"FAIL: {len(forbidden)} layers below M1 or outside the metal stack differ: {', '.join(forbidden)}\n")
    else:
        report.write("PASS: no layer below M1 or outside the metal stack differs\n")
print(f"layer_xor: wrote {arguments.report}")

if forbidden:
    sys.exit(f"layer_xor: FAIL, {', '.join(forbidden)} differ")
print("layer_xor: PASS, only metal and via layers differ")
