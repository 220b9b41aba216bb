#!/usr/bin/env python3
"""GDS comparison of two revisions for a metal-only change.

usage: $PYTHON_EXE scripts/compare_gds.py BEFORE.gds AFTER.gds
"""
import collections
import os
import re
import sys

import klayout.db as db

# The block routes signals and supplies on M1 to M7, with the vias between them
ROUTING_NAMES = [f"M{level}" for level in range(1, 8)] + [f"V{level}" for level in range(1, 7)]
LAYER_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
EXAMPLES = 5


def fail(message):
    print(f"FAIL gds-compare: {message}")
    sys.exit(1)


def routing_layers():
    try:
        with open(LAYER_MAP) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's layer map {LAYER_MAP}: {error}")
    found = dict(re.findall(r"'(\w+) : (\d+/\d+)'", text))
    missing = [name for name in ROUTING_NAMES if name not in found]
    if missing:
        fail(f"the layer map of {LAYER_MAP} has no {', '.join(missing)}")
    layers = {}
    for name in ROUTING_NAMES:
        layer, datatype = found[name].split("/")
        layers[(int(layer), int(datatype))] = name
    return layers


def read(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def shapes_by_layer(layout, cell):
    """Region and texts of a cell's own shapes, per (layer, datatype)."""
    content = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
        content[layer_key(layout, index)] = (region, texts)
    return content


def differences(before, after):
    """Per layer: polygons of the XOR and whether the texts differ."""
    result = {}
    empty = (db.Region(), [])
    for key in sorted(set(before) | set(after)):
        region_before, texts_before = before.get(key, empty)
        region_after, texts_after = after.get(key, empty)
        xor = region_before ^ region_after
        if not xor.is_empty() or texts_before != texts_after:
            result[key] = (xor, texts_before != texts_after)
    return result


def placements(layout, cell, keep):
    """Multiset of (cell name, transformation) of the top's instances whose cells keep selects."""
    found = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if not keep(name):
            continue
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        found[(name, str(instance.dcplx_trans), array)] += 1
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    routing = routing_layers()
    before, top_before = read(sys.argv[1])
    after, top_after = read(sys.argv[2])
    if top_before.name != top_after.name:
        fail(f"top cells differ: {top_before.name} and {top_after.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    dbu = before.dbu
    failures = []

    def is_via(name):
        return name.startswith("VIA_")

    def is_cell(name):
        return name != top_before.name and not is_via(name)

    # Cells: same set, same content
    # Via cells (VIA_*, from KLayout's DEF reader) are routing and are judged by their layers.
    names_before = {cell.name for cell in before.each_cell() if is_cell(cell.name)}
    names_after = {cell.name for cell in after.each_cell() if is_cell(cell.name)}
    for name in sorted(names_before ^ names_after):
        failures.append(f"cell {name} is only in {'the first' if name in names_before else 'the second'} GDS")
    changed_cells = 0
    for name in sorted(names_before & names_after):
        cell_before = before.cell(name)
        cell_after = after.cell(name)
        changed = differences(shapes_by_layer(before, cell_before), shapes_by_layer(after, cell_after))
        children_before = placements(before, cell_before, lambda child: True)
        children_after = placements(after, cell_after, lambda child: True)
        if changed or children_before != children_after:
            changed_cells += 1
            layers = ", ".join(f"{layer}/{datatype}" for layer, datatype in changed) or "its instances"
            failures.append(f"cell {name} differs on {layers}")

    # Via cells on routing layers alone
    for layout in (before, after):
        for cell in layout.each_cell():
            if not is_via(cell.name):
                continue
            for index in layout.layer_indexes():
                if not cell.shapes(index).is_empty() and layer_key(layout, index) not in routing:
                    failures.append(f"via cell {cell.name} has shapes on {'%d/%d' % layer_key(layout, index)}")

    # Placement and orientation
    cells_before = placements(before, top_before, is_cell)
    cells_after = placements(after, top_after, is_cell)
    gone = cells_before - cells_after
    new = cells_after - cells_before

    # A master swapped in place shows as one instance gone and one new at the same spot
    by_place = collections.defaultdict(list)
    for (name, trans, array), count in new.items():
        by_place[(trans, array)].extend([name] * count)
    swaps = []
    for (name, trans, array), count in list(gone.items()):
        for _ in range(count):
            if not by_place[(trans, array)]:
                break
            other = by_place[(trans, array)].pop()
            swaps.append(f"{name} became {other} at {trans}")
            gone[(name, trans, array)] -= 1
            new[(other, trans, array)] -= 1
    gone = +gone
    new = +new
    if swaps:
        failures.append(f"{len(swaps)} cell instances changed master in place, for example "
                        f"{'; '.join(swaps[:EXAMPLES])}")
    if gone or new:
        examples = [f"{name} at {trans} only before" for (name, trans, _), _ in list(gone.items())[:EXAMPLES]]
        examples += [f"{name} at {trans} only after" for (name, trans, _), _ in list(new.items())[:EXAMPLES]]
        failures.append(f"{sum(gone.values())} cell instances moved or removed and {sum(new.values())} moved "
                        f"or added, for example {'; '.join(examples)}")
    placed = sum(cells_before.values())

    # Routing: the top's own shapes and via instances
    changed_layers = differences(shapes_by_layer(before, top_before), shapes_by_layer(after, top_after))
    vias_before = placements(before, top_before, is_via)
    vias_after = placements(after, top_after, is_via)
    via_changes = sum((vias_before - vias_after).values()) + sum((vias_after - vias_before).values())
    report = []
    for key, (xor, texts) in changed_layers.items():
        name = routing.get(key)
        box = xor.bbox()
        where = (f"{xor.count()} polygons, {xor.area() * dbu * dbu:.3f} um2, within "
                 f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f})-({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"
                 if not xor.is_empty() else "texts only")
        if name is None:
            failures.append(f"layer {key[0]}/{key[1]} differs in the top: {where}")
        else:
            report.append(f"{name} ({key[0]}/{key[1]}): {where}{', texts differ' if texts else ''}")

    for line in report:
        print(f"changed {line}")
    print(f"{via_changes} via instances differ; {placed} cell instances and {len(names_before)} cells compared, "
          f"{changed_cells} cells changed")
    if failures:
        for message in failures:
            print(f"FAIL gds-compare: {message}")
        sys.exit(1)
    if not report and not via_changes:
        print("PASS gds-compare: the two files do not differ")
    else:
        print(f"PASS gds-compare: differences only on routing layers "
              f"({', '.join(line.split(' ')[0] for line in report) or 'vias'}), no cell changed or moved")


if __name__ == "__main__":
    main()
