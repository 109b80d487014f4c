#!/usr/bin/env python3
"""Add a title line above a picture: image_title.py IN.png OUT.png TITLE

The router's pictures of a routed layout carry no title, so each level's picture gets one that names the
level. Run with $PYTHON_EXE, which has the klayout module.
"""
import sys

import klayout.db as kdb
import klayout.lay as klay

BAND = 40


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, title = sys.argv[1:]
    pixels = klay.PixelBuffer.read_png(source)
    width, height = pixels.width(), pixels.height()

    layout = kdb.Layout()
    layout.dbu = 1.0
    top = layout.create_cell("picture")
    top.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, width, height + BAND))
    text = kdb.Text(title, kdb.Trans(kdb.Point(12, height + BAND // 2)))
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(layout.layer(2, 0)).insert(text)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "16")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    image = klay.Image(source)
    image.trans = kdb.DCplxTrans(1.0, 0, False, kdb.DVector(0, 0))
    image.pixel_width = 1.0
    image.pixel_height = 1.0
    view.insert_image(image)
    props = klay.LayerPropertiesNode()
    props.source = "2/0@1"
    view.insert_layer(view.end_layers(), props)
    view.save_image_with_options(target, width, height + BAND, 0, 1, 0, kdb.DBox(0, 0, width, height + BAND), False)


if __name__ == "__main__":
    main()
