import argparse

import klayout.db as db
import klayout.lay as lay

DRAWN_COLOUR = 0x2060c0
FILL_COLOUR = 0xe08020


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", type=int, default=10, help="GDS layer number, Metal2 by default")
    parser.add_argument("--box", required=True, help="X1,Y1,X2,Y2 in um")
    parser.add_argument("--pixels", type=int, default=720)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    box = db.DBox(*(float(value) for value in args.box.split(",")))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.clear_layers()
    for datatype, colour in ((0, DRAWN_COLOUR), (22, FILL_COLOUR)):
        layer = lay.LayerProperties()
        layer.source = f"{args.layer}/{datatype}"
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        view.insert_layer(view.end_layers(), layer)
    view.max_hier()
    height = round(args.pixels * box.height() / box.width())
    view.save_image_with_options(args.out, args.pixels, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
