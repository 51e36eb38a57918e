#!/usr/bin/env python3
"""Pictures of the chip's GDS."""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--small", required=True)
args = parser.parse_args()

FILL_PURPOSE = 22

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

# Fill would hide the design under a uniform pattern.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_datatype != FILL_PURPOSE
    layers.next()

view.save_image(args.out, 2400, 2400)
view.save_image(args.small, 480, 480)
