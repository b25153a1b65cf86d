# ============================================================================
# picture.py  Layout picture of a DEF for runs/
# ============================================================================
# Run as: PIC_DEF=... PIC_OUT=... PIC_LEFS="a.lef b.lef" klayout -zz -r flow/lib/picture.py
import glob
import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + "fakeram7_64x256.lef"]
lefs += [os.path.abspath(name) for name in os.environ.get("PIC_LEFS", "").split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.path.abspath(os.environ["PIC_DEF"]), options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", os.environ.get("PIC_BOXES", "true"))

# Layers shown
shown = os.environ.get("PIC_SHOW", "OUTLINE M1 M5 M7 M9 M5.PIN PLACEMENT_BLK").split()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.split()[0].split("@")[0] in shown
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PIC_OUT"], int(os.environ.get("PIC_W", "1600")),
                int(os.environ.get("PIC_H", "700")))
