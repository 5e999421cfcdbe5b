import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from tm2_spacing import topmetal2_layer

# Two TopMetal2 lines, 6 um wide and 100 um long, side by side. At 3 um apart they
# break TM2.bR, at 6 um apart they keep it.
CASES = {"tm2_close.gds": 3.0, "tm2_apart.gds": 6.0}
WIDTH_UM = 6.0
LENGTH_UM = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

number, datatype = topmetal2_layer(arguments.map)
os.makedirs(arguments.out, exist_ok=True)
for name, space in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(number, datatype)
    cell.shapes(layer).insert(db.DBox(0, 0, LENGTH_UM, WIDTH_UM))
    cell.shapes(layer).insert(db.DBox(0, WIDTH_UM + space, LENGTH_UM, 2 * WIDTH_UM + space))
    layout.write(os.path.join(arguments.out, name))
    print(f"{name}: two {WIDTH_UM} um lines {space} um apart")
