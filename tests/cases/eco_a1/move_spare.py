#!/usr/bin/env python3
"""Bad input for scripts/compare_gds.py: a copy of a GDS with one spare cell moved.

usage: $PYTHON_EXE tests/cases/eco_a1/move_spare.py IN.gds IN.def INSTANCE OUT.gds
"""
import re
import sys

import klayout.db as db

# Two placement sites east
SHIFT_UM = 0.108


def placed_instance(layout, gds, def_path, instance):
    """The top's instance that the DEF places as INSTANCE, with its master and place in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    placed = re.search(rf"- {re.escape(instance)} (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", text)
    if not units or not placed:
        sys.exit(f"{instance} is not placed in {def_path}")
    scale = 1.0 / int(units.group(1))
    master = placed.group(1)
    x = int(placed.group(2)) * scale
    y = int(placed.group(3)) * scale

    top = layout.top_cell()
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"{gds} has no cell {master}")

    # The kit's cell layouts overhang their LEF boxes, so the instance is found by a point
    # just inside its placed box.
    inside = db.DPoint(x + 0.081, y + 0.135)
    found = [candidate for candidate in top.each_inst()
             if candidate.cell_index == cell.cell_index() and candidate.dbbox().contains(inside)]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances of {master} at ({x:.3f}, {y:.3f}) in {gds}")
    return found[0], master, x, y


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gds, def_path, instance, out = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    moved, master, x, y = placed_instance(layout, gds, def_path, instance)
    moved.transform(db.DTrans(SHIFT_UM, 0.0))
    layout.write(out)
    print(f"moved {instance} ({master}) from ({x:.3f}, {y:.3f}) by {SHIFT_UM} um east into {out}")


if __name__ == "__main__":
    main()
