#!/usr/bin/env python3
"""Bad input for scripts/compare_gds.py: a copy of a GDS with one cell altered.

usage: $PYTHON_EXE tests/cases/eco_a1/alter_cell.py CASE IN.gds IN.def INSTANCE OUT.gds

CASE is swap_master (the instance gets another master at the same place), master_m1 (a
strip of M1 added inside the instance's master, so in every copy of that cell) or
top_device (a gate-layer shape drawn in the top over the instance).
"""
import sys

import klayout.db as db

from move_spare import placed_instance

SWAPS = {"NAND2x1_ASAP7_75t_R": "NOR2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R": "NAND2x1_ASAP7_75t_R"}
M1 = (19, 0)
GATE = (7, 0)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    case, gds, def_path, instance, out = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    found, master, x, y = placed_instance(layout, gds, def_path, instance)

    if case == "swap_master":
        if master not in SWAPS or layout.cell(SWAPS[master]) is None:
            sys.exit(f"alter_cell: no master to swap {master} for in {gds}")
        found.cell_index = layout.cell(SWAPS[master]).cell_index()
        what = f"swapped {instance} from {master} to {SWAPS[master]}"
    elif case == "master_m1":
        cell = layout.cell(master)
        cell.shapes(layout.layer(*M1)).insert(db.DBox(0.02, 0.12, 0.07, 0.15))
        what = f"added M1 inside {master}"
    elif case == "top_device":
        layout.top_cell().shapes(layout.layer(*GATE)).insert(db.DBox(x + 0.08, y + 0.05, x + 0.10, y + 0.22))
        what = f"added a gate-layer shape in the top over {instance}"
    else:
        sys.exit(f"alter_cell: unknown case {case}")
    layout.write(out)
    print(f"{what} at ({x:.3f}, {y:.3f}) into {out}")


if __name__ == "__main__":
    main()
