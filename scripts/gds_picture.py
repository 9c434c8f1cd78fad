#!/usr/bin/env python3
# ============================================================================
# gds_picture.py  --  PNG picture of the routed layout from its GDS
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# sky130 GDS layers: routing and the cell outlines
SHOWN = {
    (68, 20): 0x4060ff,     # met1
    (69, 20): 0xe0a020,     # met2
    (70, 20): 0x30b030,     # met3
    (71, 20): 0xd03070,     # met4
    (235, 4): 0x808080,     # prBoundary
}


def main():
    parser = argparse.ArgumentParser(description="draw met1 to met4 of a GDS as a PNG")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    if top is None:
        sys.exit(f"gds_picture: {args.gds} has no top cell")

    # Only the routing layers, drawn solid
    view.clear_layers()
    drawn = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        colour = SHOWN.get((info.layer, info.datatype))
        if colour is None:
            continue
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
        drawn += 1
    if drawn == 0:
        sys.exit(f"gds_picture: {args.gds} holds none of the routing layers")

    # Top-level wires only: cell interiors and frames would hide the routing.
    view.set_config("background-color", "#ffffff")
    view.set_config("inst-visible", "false")
    view.set_config("grid-visible", "false")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {drawn} layers of {top.name}, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
