"""Render a routed GDS to a PNG for the README and the run records."""
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--show", nargs="*", default=None,
                    help="GDS layer numbers to draw, lowest first, such as 30 40 50; all when left out")
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds, True)
view.max_hier()

# Layers, each shown one with a colour of its own from blue (lowest) to red (highest)
colours = [0x3060ff, 0x20c0e0, 0x30d060, 0xc0d020, 0xff9020, 0xff3030, 0xd040d0, 0xffffff]
if arguments.show is not None:
    shown = [int(number) for number in arguments.show]
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source_layer in shown
        if properties.visible:
            colour = colours[min(shown.index(properties.source_layer), len(colours) - 1)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1
        view.set_layer_properties(layer, properties)
        layer.next()

# Image at the die's aspect ratio
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)
