"""Draw a GDS file with its whole hierarchy merged, for the run records.

Generated pictures: runs/top_merged.png (make top-merged-picture). The top's
own picture (runs/top_final.png) draws the partitions as blocks; this one
draws the partitions' cells and wires from their own layout, as streamed into
the top's GDS, with the layers of the platform's KLayout technology file.
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


SHOWN = {"M2", "M3", "M4", "M5", "M6", "M7"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", help="layer properties of the platform")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds_picture: FAIL {args.gds} has {len(top)} top cells")
    if args.lyp:
        view.load_layer_props(args.lyp)
    # show the routing: the metal layers' drawing, M2 to M7
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        name = props.name.split()
        visible = len(name) >= 5 and name[4] == "drawing" and name[3] in SHOWN
        props.visible = visible
        shown += visible
        view.set_layer_properties(iterator, props)
        iterator.next()
    if shown == 0:
        sys.exit("gds_picture: FAIL no metal layer found in the layer properties")
    view.max_hier()
    view.zoom_fit()
    box = top[0].dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"gds_picture: {args.out}, {args.width} x {height}, cell {top[0].name}, "
          f"{box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
