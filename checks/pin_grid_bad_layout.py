import sys

import klayout.db as db

# A bad input for the pin grid check: a cell with one Metal1 pin on the grid
# and one a nanometre off it, placed in the top beside a kit-named cell
# whose off-grid pin is excused.
METAL1_PIN = (8, 2)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "pin_grid_bad")
logic = layout.create_cell("logic_cell")
kit = layout.create_cell("RM_IHPSG13_1P_STANDIN")
pin = layout.layer(*METAL1_PIN)
logic.shapes(pin).insert(db.Box(0, 0, 600, 600))
logic.shapes(pin).insert(db.Box(1001, 0, 1601, 600))
kit.shapes(pin).insert(db.Box(1, 0, 601, 600))
top.insert(db.CellInstArray(logic.cell_index(), db.Trans(db.Trans.R0, 10000, 10000)))
top.insert(db.CellInstArray(kit.cell_index(), db.Trans(db.Trans.R90, 20000, 10000)))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
