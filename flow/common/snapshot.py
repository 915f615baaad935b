# Picture of a placed block from its DEF and the kit's LEFs. Cells are drawn
# as frames, with the rails and the lower metals left out.
import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(zsr_def, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
hidden = ("M1", "M2", "M3", "V1", "V2", "V3")
for layer in view.each_layer():
    name = layer.source.split("@")[0].split("(")[0].strip().split("/")[0]
    layer.visible = not any(layer.name.startswith(prefix) or name.startswith(prefix) for prefix in hidden)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_box(view.active_cellview().cell.dbbox().enlarged(2, 2))
width = 2400
box = view.active_cellview().cell.dbbox()
view.save_image(zsr_png, width, max(300, int(width * box.height() / box.width())))
