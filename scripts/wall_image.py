#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wall_image.py: sample pins at the notch wall, before and after
# ---------------------------------------------------------------------------
import argparse

import klayout.db as db
import klayout.lay as lay

# M4 and M6 carry the sample pins; M3 and M5 are drawn faint behind them
LAYERS = [((30, 0), "M3", 0x9090ff, 0.3), ((50, 0), "M5", 0x90c090, 0.3),
          ((40, 0), "M4", 0x2050ff, 1.0), ((60, 0), "M6", 0xff3030, 1.0),
          ((235, 0), "outline", 0x000000, 0.0)]


def draw(gds, box, width, png, title):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    view.clear_layers()
    for (layer, datatype), name, color, _ in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@{index + 1}"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if name in ("M4", "M6") else (5 if name != "outline" else 1)
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    view.save_image_with_options(png, width, int(width * box.height() / box.width()), 0, 0, 0, db.DBox(), False)
    print(f"wall_image: {png} from {gds} ({title})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release 1.0 GDS of the top")
    parser.add_argument("--after", required=True, help="release 1.1 GDS of the top")
    parser.add_argument("--out", required=True, nargs=2, metavar="PNG")
    parser.add_argument("--width", type=int, default=600)
    options = parser.parse_args()
    box = db.DBox(361.9, 280.35, 363.3, 281.35)
    draw(options.before, box, options.width, options.out[0], "release 1.0")
    draw(options.after, box, options.width, options.out[1], "release 1.1")


if __name__ == "__main__":
    main()
