# ============================================================================
# handoff_gds.py  Merged GDS of the top against both databases
# ============================================================================

import argparse
import sys

import pya


def read_manifest(path):
    """Die, kit layouts and instance counts that the final stage wrote."""
    die = None
    layouts = []
    counts = {}
    with open(path) as handle:
        for line in handle:
            key, *values = line.split()
            if key == "die":
                die = [int(value) for value in values]
            elif key == "gds":
                layouts.append(values[0])
            elif key == "cell":
                counts[values[0]] = int(values[1])
    return die, layouts, counts


def instance_counts(cell):
    found = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            found[name] = found.get(name, 0) + instance.cell_inst.size()
    return found


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", nargs=3, metavar=("CELL", "GDS", "MANIFEST"), required=True)
    parser.add_argument("--partition", nargs=3, metavar=("CELL", "GDS", "MANIFEST"), required=True)
    options = parser.parse_args()
    top_name, top_gds, top_manifest = options.top
    part_name, part_gds, part_manifest = options.partition

    faults = []
    layout = pya.Layout()
    layout.read(top_gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        faults.append(f"top cells {tops}, expected only {top_name}")
    top = layout.cell(top_name)
    part = layout.cell(part_name)
    if top is None or part is None:
        faults.append(f"{top_gds} lacks {top_name} or {part_name}")
        for fault in faults:
            print(f"FAIL  {fault}")
        print("gds: FAIL")
        return 1

    # Instances per master at each level, against the database's own count
    kit_layouts = []
    for cell, manifest in ((top, top_manifest), (part, part_manifest)):
        die, layouts, wanted = read_manifest(manifest)
        kit_layouts += layouts
        found = instance_counts(cell)
        for master in sorted(set(wanted) | set(found)):
            if wanted.get(master, 0) != found.get(master, 0):
                faults.append(f"{cell.name}: {master} placed {wanted.get(master, 0)} times, "
                              f"{found.get(master, 0)} in the GDS")
        box = cell.bbox()
        scale = layout.dbu * die[4]
        outline = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
        if outline != die[:4]:
            faults.append(f"{cell.name}: outline {outline}, die {die[:4]}")
        print(f"{cell.name}: {sum(found.values())} instances of {len(found)} masters, outline {box}")

    # The partition cell holds what the partition's own GDS holds
    part_layout = pya.Layout()
    part_layout.read(part_gds)
    alone = part_layout.cell(part_name)
    if alone is None:
        faults.append(f"{part_gds} has no cell {part_name}")
    else:
        if layer_counts(part_layout, alone) != layer_counts(layout, part):
            faults.append(f"{part_name} in {top_gds} differs from {part_gds} in its shapes per layer")
        if instance_counts(alone) != instance_counts(part):
            faults.append(f"{part_name} in {top_gds} differs from {part_gds} in its instances")

    # No reference to a missing or empty cell. Some cells of the kit's own
    # SRAM layouts are empty there, and only those are accepted.
    kit_empty = set()
    for path in sorted(set(kit_layouts)):
        kit = pya.Layout()
        kit.read(path)
        kit_empty |= {cell.name for cell in kit.each_cell() if cell.is_empty()}
    accepted = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            faults.append(f"cell {cell.name} is referenced but has no layout")
        elif cell.is_empty() and cell.name in kit_empty:
            accepted.append(cell.name)
        elif cell.is_empty():
            faults.append(f"cell {cell.name} is referenced but empty")
    print(f"cells under {top_name}: {len(top.called_cells())}, empty in the kit's own layouts as well: {len(accepted)}")

    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"gds: {verdict}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
