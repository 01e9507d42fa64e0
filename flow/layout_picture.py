import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x21.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
)]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()

# cells by threshold flavour, macros, and the upper straps
colours = {
    "OUTLINE": 0x000000,
    "LVTN.OBS": 0x4caf50,
    "RVTN.OBS": 0xff9800,
    "SLVTN.OBS": 0xe53935,
    "M4.OBS": 0x1a237e,
    "PLACEMENT_BLK": 0xfff59d,
    "M9": 0x90a4ae,
}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source.split("@")[0].strip()
    layer_name = name.split(" ")[0]
    if layer_name in colours:
        layer.visible = True
        layer.fill_color = colours[layer_name]
        layer.frame_color = colours[layer_name]
        layer.dither_pattern = 0 if layer_name not in ("OUTLINE", "M9") else 1
        layer.transparent = layer_name == "M9"
    else:
        layer.visible = False
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(png_path, 900, 460)
