# GDS read-back

# Run as klayout -b -r scripts/check_gds.py -rd gds=FILE -rd top=CELL
# -rd cells="CELL ...", the cells that the top must place with a layout of
# their own. The kit's SRAMs hold empty placeholder cells, which are allowed.
import re
import sys

import pya

PLACEHOLDERS = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: {gds}")
failed = []

# Check the top cell
if tops != [top]:
    failed.append(f"top cells {', '.join(tops) or 'none'}, expected {top} alone")
else:
    top_cell = layout.cell(top)
    box = top_cell.dbbox()
    placed = {layout.cell(index).name for index in top_cell.called_cells()}
    print(f"check_gds: top cell {top}, {box.width():.2f} x {box.height():.2f} um, "
          f"{len(placed)} cells below it")

    # Check the named cells
    for name in cells.split():
        if name not in placed:
            failed.append(f"{name} is not placed in {top}")
        elif layout.cell(name).is_empty():
            failed.append(f"{name} is empty")
        else:
            print(f"check_gds: {name} placed, {layout.cell(name).dbbox().width():.2f} x "
                  f"{layout.cell(name).dbbox().height():.2f} um")

    # Check for cells that the merge left empty
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not PLACEHOLDERS.match(cell.name))
    if empty:
        failed.append(f"{len(empty)} empty cells, such as {', '.join(empty[:5])}")

for reason in failed:
    print(f"check_gds: FAIL, {reason}")
if failed:
    sys.exit(1)
print(f"check_gds: PASS {top}")
