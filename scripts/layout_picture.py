#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : render a placed or routed DEF as a PNG
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing {path}")

    # Read DEF with its LEFs
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    # Supply straps and labels hide the cells, so only cells and signals show
    layout = view.cellview(0).layout()
    hidden = ("met4", "met5", "via3", "via4")
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        if info is not None and info.name.split(".")[0] in hidden:
            node.visible = False
            view.set_layer_properties(iterator, node)
        iterator.next()

    # Render
    height = int(args.width * 0.7)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
