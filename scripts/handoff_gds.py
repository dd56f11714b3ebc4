"""Checks that the streamed GDS holds the partitions' layouts, the filler cells and no chip layer.

Usage: $PYTHON_EXE scripts/handoff_gds.py GDS TOP LAYER_MAP PARTITION[,PARTITION...]
"""
import sys

import klayout.db as db


def main():
    gds_path, top_name, map_path, partitions = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(",")
    chip_layers = {}
    for line in open(map_path):
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("TopMetal2", "TopVia2") and "PIN" in fields[1].split(","):
            chip_layers[fields[0]] = (int(fields[2]), int(fields[3]))

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    errors = []
    if top is None:
        sys.exit(f"FAIL no cell {top_name} in {gds_path}")
    if len(chip_layers) != 2:
        errors.append(f"TopMetal2 and TopVia2 not both in {map_path}")

    # PARTITIONS
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    for partition in partitions:
        cell = layout.cell(partition)
        if cell is None or placed.get(partition, 0) == 0:
            errors.append(f"partition {partition} is not placed in {top_name}")
            continue
        if cell.is_empty() or cell.child_cells() == 0:
            errors.append(f"partition {partition} has no layout of its own")

    # FILLER CELLS
    # Both levels are filled, so filler cells hang under the top and under each partition.
    fillers = [cell for cell in layout.each_cell() if cell.name.startswith("sg13g2_fill_")]
    users = {parent for cell in fillers for parent in cell.each_parent_cell()}
    user_names = {layout.cell(index).name for index in users}
    for name in [top_name] + partitions:
        if name not in user_names:
            errors.append(f"{name} holds no filler cell")

    # CHIP LAYERS
    for name, (number, datatype) in chip_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            errors.append(f"{top_name} has shapes on {name}, which the chip owns")

    for error in errors:
        print(error)
    if errors:
        sys.exit(f"FAIL {len(errors)} problems in {gds_path}")
    print(f"ok   {gds_path}: {', '.join(f'{placed[p]} {p}' for p in partitions)}, filler cells at both levels, "
          f"nothing on {' or '.join(chip_layers)}")


if __name__ == "__main__":
    main()
