"""GDS read back by KLayout: top cell, outline, layers and cell counts."""

import re
import sys

import klayout.db as db


def layer_names(technology):
    """Layer names by (layer, datatype) from the platform's KLayout layer map."""
    with open(technology) as source:
        text = source.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: read_gds.py GDS KLAYOUT_TECHNOLOGY")
    path, technology = sys.argv[1:]

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    print(f"GDS TOP {' '.join(cell.name for cell in tops)}")
    if len(tops) != 1:
        sys.exit(f"VIEWS FAIL GDS read-back: {len(tops)} top cells in {path}")
    top = tops[0]
    box = top.dbbox()
    print(f"GDS OUTLINE {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, database unit {layout.dbu} um")

    # Layers that hold shapes, named where the platform's map names them
    names = layer_names(technology)
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        if top.begin_shapes_rec(index).at_end():
            continue
        name = names.get((info.layer, info.datatype), "(not in the layer map)")
        print(f"GDS LAYER {info.layer}/{info.datatype} {name}")

    # Instances of the top cell by kind, and cells with no shapes
    kinds = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            kind = "via"
        elif name.startswith("FILLER"):
            kind = "filler"
        elif name.startswith("DECAP"):
            kind = "decap"
        elif name.startswith("TAPCELL"):
            kind = "tap"
        elif name.startswith("fakeram"):
            kind = "sram"
        else:
            kind = "logic"
        kinds[kind] = kinds.get(kind, 0) + instance.size()
    for kind in sorted(kinds):
        print(f"GDS CELLS {kind} {kinds[kind]}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    print(f"GDS EMPTY {' '.join(empty) if empty else 'none'}")
    print("VIEWS DONE GDS read-back")


if __name__ == "__main__":
    main()
