#!/usr/bin/env python3
# Layout picture of a placed or routed database
#
# Cells are coloured by the top-level unit that their instance name starts
# with. Cells that synthesis flattened into the top carry no unit name and
# are drawn grey.

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

UNITS = {
    "u_engine": 0x4E79A7,
    "u_demux": 0xF28E2B,
    "u_products": 0xE15759,
    "u_solver": 0x76B7B2,
    "u_separation": 0x59A14F,
    "u_coef_out": 0xEDC948,
    "u_capture": 0xB07AA1,
    "u_ring": 0xFF9DA7,
    "u_ctrl": 0x9C755F,
    "other": 0xBAB0AC,
    "macro": 0x404040,
    "blockage": 0xD62728,
    "die": 0x000000,
}


def render(boxes, picture, width):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(UNITS)}

    def box(rect):
        return kdb.Box(*[int(round(value * 1000)) for value in rect])

    # Draw the shapes
    top.shapes(layers["die"]).insert(box(boxes["die"]))
    for unit, *rect in boxes["cells"]:
        top.shapes(layers[unit if unit in UNITS else "other"]).insert(box(rect))
    for _name, *rect in boxes["macros"]:
        top.shapes(layers["macro"]).insert(box(rect))
    for rect in boxes["blockages"]:
        top.shapes(layers["blockage"]).insert(box(rect))

    # Colour the layers and save
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "layout"
    for number, (name, colour) in enumerate(UNITS.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = {"die": 1, "blockage": 5}.get(name, 0)
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(picture), width, int(width / 1.6) + 10)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read the boxes in OpenROAD, then draw them with KLayout
    with tempfile.TemporaryDirectory() as folder:
        boxes_file = Path(folder) / "boxes.json"
        environment = dict(os.environ, OBS_DB=str(Path(args.database).resolve()), OBS_JSON=str(boxes_file))
        script = Path(__file__).with_name("layout_boxes.py")
        print(f"reading {args.database}")
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script)], env=environment, check=True)
        boxes = json.loads(boxes_file.read_text())
    print(f"drawing {args.picture}")
    render(boxes, args.picture, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
