# ============================================================================
# read_layout.py
# KLayout reads back one level's handed-off GDS
# ============================================================================
# $PYTHON_EXE read_layout.py GDS LEVEL ALLOWED_EMPTY CELL=COUNT ...

import re
import sys

import klayout.db as db

gds_path, level, allowed_empty = sys.argv[1:4]
expected = dict(argument.split("=") for argument in sys.argv[4:])
failures = 0


def result(item, value, passed):
    global failures
    print(f"READ {level} {item} {value} {'PASS' if passed else 'FAIL'}")
    failures += not passed


layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    result("gds_read", "unreadable", False)
    print(f"  {error}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
result("gds_top_cell", ":".join(tops) or "none", tops == [level])

# ----------------------------------------------------------------------------
# Empty cells
# ----------------------------------------------------------------------------
# The kit's SRAM layouts hold a few empty leaf cells (the platform's
# GDS_ALLOW_EMPTY), and no other cell may be empty.
def shapes(cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


allowed = re.compile(allowed_empty)
empty = [cell.name for cell in layout.each_cell()
         if cell.bbox().empty() and not allowed.fullmatch(cell.name)]
for name in empty[:10]:
    print(f"  {name} is empty")
result("gds_empty_cells", len(empty), not empty)

# ----------------------------------------------------------------------------
# Macros and blocks
# ----------------------------------------------------------------------------
# Each named cell has shapes of its own and is placed the expected number
# of times in the top cell.
top = layout.cell(level)
for name, count in expected.items():
    cell = layout.cell(name)
    if cell is None or top is None:
        result(f"gds_{name}", "missing", False)
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    result(f"gds_{name}", f"{shapes(cell)}_shapes:{placed}_placed",
           shapes(cell) > 0 and placed == int(count))

sys.exit(1 if failures else 0)
