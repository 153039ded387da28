# Layout picture for the README

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
print(f"layout_image: reading {layout}")
view.load_layout(layout, options, True)
view.max_hier()

# Show the macros solid and the standard cells as light outlines, without
# the power grid
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in ("OUTLINE", "M4", "PLACEMENT_BLK")
    if name == "M4":
        layer.fill_color = 0x3060c0
        layer.frame_color = 0x3060c0
        layer.dither_pattern = 0
    elif name == "OUTLINE":
        layer.frame_color = 0x909090
        layer.dither_pattern = 1
    elif name == "PLACEMENT_BLK":
        layer.fill_color = 0xe0a040
        layer.frame_color = 0xe0a040
        layer.dither_pattern = 5

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(image, 800, 500)
print(f"layout_image: wrote {image}")
