import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_[LRS]*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# cell and macro outlines, macro blockages, port pins and the M9 straps
shown = ("OUTLINE", "M4.OBS", "M4.PIN", "M5.PIN", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_name.split("@")[0].strip() in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * 0.3))
