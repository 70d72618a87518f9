#!/usr/bin/env python3
# Base layer comparison of two GDS files
#
# Every layer below Metal1, contacts included, must be equal in the base and
# the changed layout: a metal-only change. Each cell's own shapes on those
# layers are compared by a KLayout XOR, layer by layer, and so are the places
# of the cells that hold such shapes, so that hierarchies that match are never
# flattened. Exit 0 when equal, 1 when they differ, 2 when a file or the top
# cell cannot be read.

import sys

import klayout.db as db

# Metal and via layers of the kit, in every datatype (drawing, pin, text, fill)
METAL_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def base_layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())
            if info.layer not in METAL_LAYERS}


def holds_base(layout, cell, layers, memo):
    # Whether a cell or anything below it has a shape on a base layer
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = any(not cell.shapes(index).is_empty() for index in layers.values())
    if not found:
        for child in cell.each_child_cell():
            if holds_base(layout, layout.cell(child), layers, memo):
                found = True
                break
    memo[cell.cell_index()] = found
    return found


def placements(layout, cell, layers, memo):
    # Instances of base-layer cells, by cell name and transformation
    found = []
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        if holds_base(layout, child, layers, memo):
            array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else ()
            found.append((child.name, str(inst.cplx_trans), array))
    return sorted(found)


def main():
    if len(sys.argv) != 4:
        print("usage: base_layers_xor.py BASE.gds CHANGED.gds TOPCELL")
        return 2
    base_path, changed_path, top_name = sys.argv[1:]
    try:
        base, base_top = read(base_path, top_name)
        changed, changed_top = read(changed_path, top_name)
    except (RuntimeError, ValueError, OSError) as error:
        print(f"base_layers_xor: FAIL cannot read: {error}")
        return 2
    if base.dbu != changed.dbu:
        print(f"base_layers_xor: FAIL database units differ ({base.dbu} and {changed.dbu})")
        return 1

    base_layer_map = base_layers(base)
    changed_layer_map = base_layers(changed)
    print(f"base_layers_xor: {len(set(base_layer_map) | set(changed_layer_map))} base layers, "
          f"metal and via layers {sorted(METAL_LAYERS)} left out")
    base_memo = {}
    changed_memo = {}
    differences = []
    checked = 0

    # Walk both hierarchies from the top, cell by cell
    pending = [(base_top, changed_top)]
    seen = set()
    while pending:
        left, right = pending.pop()
        if left.name in seen:
            continue
        seen.add(left.name)
        checked += 1
        for key in sorted(set(base_layer_map) | set(changed_layer_map)):
            left_region = db.Region(left.shapes(base_layer_map[key])) if key in base_layer_map else db.Region()
            right_region = db.Region(right.shapes(changed_layer_map[key])) if key in changed_layer_map else db.Region()
            xor = left_region ^ right_region
            if not xor.is_empty():
                box = xor.bbox()
                differences.append(f"cell {left.name} layer {key[0]}/{key[1]}: {xor.count()} XOR polygons "
                                   f"in ({box.left * base.dbu:.3f} {box.bottom * base.dbu:.3f}) "
                                   f"({box.right * base.dbu:.3f} {box.top * base.dbu:.3f}) um")
        left_places = placements(base, left, base_layer_map, base_memo)
        right_places = placements(changed, right, changed_layer_map, changed_memo)
        if left_places != right_places:
            only_base = sorted(set(left_places) - set(right_places))
            only_changed = sorted(set(right_places) - set(left_places))
            count = len(only_base) + len(only_changed) or abs(len(left_places) - len(right_places))
            sample = (only_base + only_changed)[:3]
            differences.append(f"cell {left.name}: {count} placements of base-layer cells differ, "
                               f"such as {sample}")
        for name in sorted({place[0] for place in left_places} & {place[0] for place in right_places}):
            pending.append((base.cell(name), changed.cell(name)))

    for line in differences[:40]:
        print(f"base_layers_xor: {line}")
    if differences:
        print(f"base_layers_xor: FAIL {len(differences)} differences in {checked} cells")
        return 1
    print(f"base_layers_xor: pass, {checked} cells with base-layer shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
