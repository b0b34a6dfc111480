"""Picture of a metal-only change: the shapes in which two GDS files differ, drawn over the older layout.

Prints, for every layer, how many polygons differ, so a change in a base layer shows too.
"""
import argparse
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--grow", type=float, default=0.2, help="um by which the changed shapes are widened to be seen")
parser.add_argument("--background", nargs="*", type=int, default=[],
                    help="GDS layer numbers of the older layout to draw dimmed under the change")
arguments = parser.parse_args()


def flat(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return layout.dbu, top.dbbox(), regions


dbu, die, before = flat(arguments.before)
_, _, after = flat(arguments.after)

picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell("change")
outline = picture.layer(1, 0)
cell.shapes(outline).insert(db.DBox(die.left, die.bottom, die.right, die.top).to_itype(dbu))
for number in arguments.background:
    target = picture.layer(100 + number, 0)
    for (layer, datatype), region in before.items():
        if layer == number:
            cell.shapes(target).insert(region)
changed = picture.layer(2, 0)
for key in sorted(set(before) | set(after)):
    difference = before.get(key, db.Region()) ^ after.get(key, db.Region())
    print(f"layer {key[0]}/{key[1]}: {difference.count()} polygons differ")
    cell.shapes(changed).insert(difference.sized(int(arguments.grow / dbu)))

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "change.gds")
    picture.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if properties.source_layer == 2:
            colour = 0xff3030
        elif properties.source_layer == 1:
            colour = 0xffffff
        else:
            colour = 0x283040
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if properties.source_layer == 2 else 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    height = max(1, round(arguments.width * die.height() / die.width()))
    view.save_image(arguments.png, arguments.width, height)
