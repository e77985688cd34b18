"""Layer XOR cases: a small layout and three changed copies of it."""

import os
import sys

import klayout.db as db

# GDS layers of the kit (layer, datatype)
ACTIVE = (11, 0)
GATE = (7, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
V1 = (21, 0)
M2 = (20, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("llrb")

    # Draw a cell with its base layers and an M1 pin, and place it twice
    cell = layout.create_cell("CELL")
    cell.shapes(layout.layer(*ACTIVE)).insert(box(0.0, 0.0, 0.8, 0.3))
    cell.shapes(layout.layer(*GATE)).insert(box(0.2, -0.1, 0.25, 0.4))
    cell.shapes(layout.layer(*V0)).insert(box(0.4, 0.1, 0.45, 0.15))
    cell.shapes(layout.layer(*M1)).insert(box(0.38, 0.0, 0.47, 0.5))
    cell.shapes(layout.layer(*M1_PIN)).insert(db.DText("A", 0.42, 0.2))
    for x in (0.0, 2.0):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    # Route the two pins over M2
    top.shapes(layout.layer(*V1)).insert(box(0.4, 0.4, 0.45, 0.45))
    top.shapes(layout.layer(*V1)).insert(box(2.4, 0.4, 2.45, 0.45))
    top.shapes(layout.layer(*M2)).insert(box(0.38, 0.38, 2.47, 0.47))
    return layout, top


output = sys.argv[1]
os.makedirs(output, exist_ok=True)

layout, top = base_layout()
layout.write(os.path.join(output, "before.gds"))
print(f"make_cases: wrote {output}/before.gds")

# Move the M2 wire and its vias, which a metal-only change may do
layout, top = base_layout()
for layer in (V1, M2):
    top.shapes(layout.layer(*layer)).transform(db.Trans(0, 400))
layout.write(os.path.join(output, "metal.gds"))

# Add one shape on the active layer of the top cell
layout, top = base_layout()
top.shapes(layout.layer(*ACTIVE)).insert(box(1.0, 1.0, 1.2, 1.1))
layout.write(os.path.join(output, "active.gds"))

# Add one V0 cut inside the placed cell, which changes both copies
layout, top = base_layout()
layout.cell("CELL").shapes(layout.layer(*V0)).insert(box(0.6, 0.1, 0.65, 0.15))
layout.write(os.path.join(output, "via0.gds"))
print(f"make_cases: wrote {output}/metal.gds, active.gds and via0.gds")
