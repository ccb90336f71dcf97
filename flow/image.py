# Layout picture from a stage's DEF (klayout -zz -r image.py -rd def=... -rd png=...)

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821 (set by -rd)
view.max_hier()
view.zoom_fit()

# Cells and SRAM outlines with the power grid, and signal wires when the
# caller asks for them (-rd wires=1, for a routed DEF)
hidden = ("LABEL",) if globals().get("wires") == "1" else ("NET", "VIA", "LABEL")
for layer in view.each_layer():
    layer.visible = not any(tag in layer.source for tag in hidden)
view.set_config("background-color", "#ffffff")
view.save_image(png, 600, 2400)  # noqa: F821
print("wrote", png)  # noqa: F821
