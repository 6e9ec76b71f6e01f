"""Picture of a merged GDS, with the outlines of cells that have no layout.

The memories of the kit come without layout, so in the merged GDS of the top
they are empty cells. This script draws the layout as KLayout shows it, on
the routing layers M1 to M7 only (the supply mesh on M8 and M9 covers
the whole strip at this scale, and the cells' base layers are too fine to
read), and fills each placement of an empty cell with its outline from the
LEF, so that the memories of every slice show. Nothing is written back to the
GDS.

    python3 scripts/gds_picture.py --gds build/qer_top/final.gds --top qer_top \
        --lef MACRO.lef ... --outline fakeram_256x128 fakeregfile_128x64 --out top.png
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers shown: M1 to M7 of the kit's layer map
SHOWN_LAYERS = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
OUTLINE_LAYER = (1000, 0)


def macro_sizes(lefs):
    """SIZE of every MACRO in the LEF files, in um."""
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the outlined cells")
    parser.add_argument("--outline", nargs="+", required=True, help="cells drawn as their outlines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    missing = [name for name in args.outline if name not in sizes]
    if missing:
        sys.exit(f"gds picture: no LEF size for {' '.join(missing)}")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds picture: no cell {args.top} in {args.gds}")
    view.select_cell(top.cell_index(), index)

    # Outlines of every placement of the outlined cells, found through the hierarchy
    outline = layout.layer(*OUTLINE_LAYER)
    counts = {}
    for name in args.outline:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds picture: no cell {name} in {args.gds}")
        width, height = sizes[name]
        box = db.DBox(0, 0, width, height)
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targets = [cell.cell_index()]
        counts[name] = 0
        while not iterator.at_end():
            transform = iterator.dtrans() * iterator.inst_dtrans()
            top.shapes(outline).insert(box.transformed(transform))
            counts[name] += 1
            iterator.next()
        if counts[name] == 0:
            sys.exit(f"gds picture: no placement of {name} under {args.top}")

    view.add_missing_layers()
    view.max_hier()
    for node in view.each_layer():
        layer = (node.source_layer, node.source_datatype)
        node.visible = layer in SHOWN_LAYERS or layer == OUTLINE_LAYER
        if layer == OUTLINE_LAYER:
            node.fill_color = 0x3060C0
            node.frame_color = 0x102060
            node.dither_pattern = 0
            node.name = "memory outlines"
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    bbox = top.dbbox()
    view.zoom_box(bbox)
    height = max(1, round(args.width * bbox.height() / bbox.width()))
    view.save_image(args.out, args.width, height)
    print(f"gds picture: {args.out} ({args.width} x {height} px), outlines "
          + ", ".join(f"{count} {name}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
