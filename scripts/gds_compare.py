# Compares two GDS files by layout (layers, cells, shapes, instances and texts), for files whose bytes
# differ in their time stamps alone.
# klayout -b -r scripts/gds_compare.py -rd a=FIRST.gds -rd b=SECOND.gds [-rd top=CELL]
import sys

import klayout.db as db

first = db.Layout()
first.read(a)
second = db.Layout()
second.read(b)
top_name = globals().get("top", "")
cell_a = first.cell(top_name) if top_name else first.top_cell()
cell_b = second.cell(top_name) if top_name else second.top_cell()
if cell_a is None or cell_b is None:
    print(f"GDS COMPARE: no top cell {top_name!r} in one of the files")
    sys.exit(1)

equal = db.LayoutDiff().compare(cell_a, cell_b, 0, 0)
print(f"GDS COMPARE: {a} against {b}, top {cell_a.name}, {first.cells()} and {second.cells()} cells, "
      f"{'equal' if equal else 'DIFFERENT'}")
sys.exit(0 if equal else 1)
