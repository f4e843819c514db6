#!/usr/bin/env python3
# ==============================================================
# picture.py
# Layout picture from the final GDS
# ==============================================================

import argparse

import klayout.db as kdb
import klayout.lay as lay


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
view.zoom_fit()

# Only M3 to M7, the M9 straps and the outline are drawn, each in a colour of its own, so the picture
# reads at a small size.
colours = [
    (30, 0xb0b0b0), (40, 0x4a90d9), (50, 0x50b050), (60, 0xd9a441), (70, 0xc05050), (90, 0x7a4fb0),
    (235, 0x000000),
]
view.clear_layers()
for layer, colour in colours:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if layer == 90 else 1
    node.transparent = layer != 235
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

box = view.active_cellview().layout().top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"picture: {args.out}, {args.width} x {height} pixels")
