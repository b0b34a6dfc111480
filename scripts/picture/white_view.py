"""A KLayout view of a layout on white, with its texts drawn in black at a given size."""
import klayout.lay as lay


def white_view(layout, text_size):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size))
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    return view
