# ============================================================================
# merge_partition.py
# Partition layout merged into the top's GDS
# ============================================================================
# Run by KLayout: klayout -b -r merge_partition.py -rd top_gds=IN
#   -rd partition_gds=PARTITION -rd out_gds=OUT
#
# The top's stream holds an empty fsc_antenna cell. The partition's own GDS
# is read beside it, and cells that both streams hold (standard cells, SRAMs,
# vias) are taken once, from the top's stream. A shared cell whose contents
# differ between the two streams stops the merge.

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

    # The partition's own stream, for comparison
    partition_layout = pya.Layout()
    partition_layout.read(partition_gds)  # noqa: F821
    shared = []
    for cell in partition_layout.each_cell():
        existing = top_layout.cell(cell.name)
        if existing is not None and cell.name != PARTITION:
            shared.append(cell.name)
            if signature(partition_layout, cell) != signature(top_layout, existing):
                print(f"[ERROR] cell {cell.name} differs between the two streams")
                return 1

    # Read the partition, keeping the top's copy of every shared cell
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    top_layout.read(partition_gds, options)  # noqa: F821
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
    print(f"[INFO] {replaced} partition instances merged, {len(shared)} cells shared")
    return 0


sys.exit(main())
