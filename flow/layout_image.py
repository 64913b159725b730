"""Picture of the streamed reims_tts GDS with its metal, for the documents."""

import os
import pathlib
import sys

import pya

gds_file = globals().get("gds_file")
image_file = globals().get("image_file")
if not gds_file or not image_file:
    print("layout image: gds_file and image_file must be given with -rd")
    sys.exit(1)

platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(str(platform / "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

view.set_config("background-color", "#ffffff")
view.save_image(image_file, 1600, 1600)
print(f"layout image: wrote {image_file}")
