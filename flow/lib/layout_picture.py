# Picture of a final GDS with the routing layers, run as: klayout -zz -r flow/lib/layout_picture.py
# GDS names the layout, LYP the kit's layer properties and PNG the picture.
import os
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["GDS"], True)
if os.environ.get("LYP"):
    view.load_layer_props(os.environ["LYP"])
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PNG_WIDTH", "3000"))
view.save_image(os.environ["PNG"], width, width * 7 // 30)
if not os.path.getsize(os.environ["PNG"]):
    raise SystemExit("empty picture")
