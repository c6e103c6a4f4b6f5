# Run as: klayout -b -r handoff_gds.py -rd top=TOP.gds -rd partition=PARTITION.gds
import sys

import pya


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


partition_layout = pya.Layout()
partition_layout.read(partition)
top_layout = pya.Layout()
top_layout.read(top)

faults = []
top_cells = [cell.name for cell in top_layout.top_cells()]
if top_cells != ["clearwing_sorter"]:
    faults.append(f"top cells {top_cells}")
own = partition_layout.cell("shank_sorter")
held = top_layout.cell("shank_sorter")
if own is None or held is None or top_layout.cell("clearwing_sorter") is None:
    faults.append("no shank_sorter cell in the partition's GDS, or none under clearwing_sorter in the top's")
else:
    copies = sum(1 for inst in top_layout.cell("clearwing_sorter").each_inst() if inst.cell.name == "shank_sorter")
    print(f"handoff_gds: clearwing_sorter places shank_sorter {copies} times")
    if copies != 4:
        faults.append(f"{copies} partition copies")
    for name, layout, cell in (("partition", partition_layout, own), ("top", top_layout, held)):
        print(f"handoff_gds: shank_sorter in the {name} GDS, {cell.dbbox()}, "
              f"{shape_count(layout, cell)} shapes, {len(list(cell.each_child_cell()))} child cells")
    if shape_count(partition_layout, own) != shape_count(top_layout, held) or own.dbbox() != held.dbbox():
        faults.append("the top holds a different shank_sorter from the partition's GDS")
for fault in faults:
    print(f"handoff_gds: FAIL {fault}")
sys.exit(1 if faults else 0)
