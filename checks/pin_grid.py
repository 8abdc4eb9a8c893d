import os
import sys

import klayout.db as db

# Stands in for the sign-off DRC's metal1_pin_Offgrid at the top, which also
# reads inside the kit's SRAMs once they sit in a partition, where the
# partition's own run takes them as black boxes. Every Metal1 pin shape of
# the merged layout must lie on the 5 nm grid, except inside the kit's SRAM
# cells, whose shapes are counted and named but not judged.
METAL1_PIN = (8, 2)
GRID_NM = 5
KIT_PREFIX = "RM_IHPSG13_1P_"

misses = []


def miss(text):
    print(f"MISS {text}")
    misses.append(text)


def verdict():
    if misses:
        print(f"pin grid: FAIL ({len(misses)} misses)")
        sys.exit(1)
    print("pin grid: PASS")
    sys.exit(0)


if len(sys.argv) != 3:
    sys.exit("usage: pin_grid.py GDS TOPCELL")
gds, top_name = sys.argv[1], sys.argv[2]
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    miss(f"layout {gds} is missing or empty")
    verdict()

layout = db.Layout()
layout.read(gds)
if layout.dbu * 1000 != 1:
    miss(f"database unit {layout.dbu} um, not 1 nm")
    verdict()
top = layout.cell(top_name)
if top is None:
    miss(f"no cell {top_name} in {gds}")
    verdict()
layer = layout.find_layer(*METAL1_PIN)
if layer is None:
    miss("no Metal1 pin layer (8/2) in the layout")
    verdict()

# SHAPES
checked = 0
excused = {}
shown = 0
shapes = top.begin_shapes_rec(layer)
while not shapes.at_end():
    box = shapes.shape().bbox().transformed(shapes.trans())
    checked += 1
    if any(value % GRID_NM for value in (box.left, box.bottom, box.right, box.top)):
        kit = [layout.cell(element.cell_inst().cell_index).name for element in shapes.path()]
        kit = [name for name in kit + [shapes.cell().name] if name.startswith(KIT_PREFIX)]
        if kit:
            excused[kit[0]] = excused.get(kit[0], 0) + 1
        else:
            if shown < 20:
                miss(f"Metal1 pin of {shapes.cell().name} off the {GRID_NM} nm grid at {box.to_dtype(layout.dbu)}")
            else:
                misses.append("further shape")
            shown += 1
    shapes.next()

print(f"checked {checked} Metal1 pin shapes")
for name, count in sorted(excused.items()):
    print(f"inside the kit's {name}: {count} off the grid, not judged")
if checked == 0:
    miss("no Metal1 pin shape found")
verdict()
