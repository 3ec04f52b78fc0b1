# ============================================================================
# merge_partition.py
# Partition layout merged into the top's GDS
# ============================================================================
# Run by KLayout: klayout -b -r merge_partition.py -rd top_gds=IN
#   -rd partition_gds=PARTITION -rd out_gds=OUT
#
# The top's stream holds an empty fsc_antenna cell. The partition's own GDS
# is read beside it, and cells that both streams hold (standard cells, SRAMs,
# vias) are taken once, from the top's stream.

import sys

import pya

PARTITION = "fsc_antenna"


# ----------------------------------------------------------------------------
# Cell signature
# ----------------------------------------------------------------------------
def signature(layout, cell):
    shapes = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        count = cell.shapes(layer_index).size()
        if count:
            shapes.append((info.layer, info.datatype, count))
    children = sorted(
        (layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst()
    )
    return (str(cell.bbox()), sorted(shapes), children)


def main():
    top_layout = pya.Layout()
    top_layout.read(top_gds)  # noqa: F821
    top_cell = top_layout.top_cell()

    # Empty placeholder of the partition
    placeholder = top_layout.cell(PARTITION)
    if placeholder is None:
        print(f"[ERROR] {PARTITION} is not in {top_gds}")  # noqa: F821
        return 1
    if not placeholder.is_empty():
        print(f"[ERROR] {PARTITION} in {top_gds} is not empty")  # noqa: F821
        return 1
    placeholder.name = PARTITION + "_placeholder"

    # The partition's own stream. The kit's SRAM streams name the same
    # sub-cells differently, so a cell that both streams hold with other
    # contents (the 2P SRAMs' bit-cell kit) is renamed in the partition's
    # copy, children first, and both versions are kept.
    partition_layout = pya.Layout()
    partition_layout.read(partition_gds)  # noqa: F821
    shared = []
    renamed = []
    for index in partition_layout.each_cell_bottom_up():
        cell = partition_layout.cell(index)
        existing = top_layout.cell(cell.name)
        if existing is None or cell.name == PARTITION:
            continue
        if signature(partition_layout, cell) == signature(top_layout, existing):
            shared.append(cell.name)
        else:
            renamed.append(cell.name)
            cell.name = cell.name + "_" + PARTITION
            if top_layout.cell(cell.name) is not None:
                print(f"[ERROR] renamed cell {cell.name} is already in {top_gds}")  # noqa: F821
                return 1
    partition_copy = out_gds + ".partition.gds"  # noqa: F821
    partition_layout.write(partition_copy)

    # Read the partition, keeping the top's copy of every shared cell
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    top_layout.read(partition_copy, options)
    partition = top_layout.cell(PARTITION)
    if partition is None or partition.is_empty():
        print(f"[ERROR] {PARTITION} was not read from {partition_gds}")  # noqa: F821
        return 1

    # Instances of the placeholder now point at the partition
    replaced = 0
    for inst in list(top_cell.each_inst()):
        if inst.cell_index == placeholder.cell_index():
            inst.cell_index = partition.cell_index()
            replaced += 1
    placeholder.delete()
    if replaced != 4:
        print(f"[ERROR] {replaced} partition instances, not 4")
        return 1

    orphans = [c.name for c in top_layout.each_cell()
               if c.cell_index() != top_cell.cell_index() and c.parent_cells() == 0]
    if orphans:
        print(f"[ERROR] orphan cells: {' '.join(orphans[:10])}")
        return 1

    top_layout.write(out_gds)  # noqa: F821
    print(f"[INFO] {replaced} partition instances merged, {len(shared)} cells shared, "
          f"{len(renamed)} renamed in the partition's copy")
    return 0


sys.exit(main())
