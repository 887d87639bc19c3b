import os

import pya

# a picture of a level's GDS with the kit's layer colours, down to the level's own cells and the slices' outlines
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(os.environ.get("WIDTH", "1600"))
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE"], width, height)
print("%s: %d x %d pixels" % (os.environ["IMAGE"], width, height))
