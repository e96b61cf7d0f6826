import pya

# Variables from klayout -rd: def_file, lef_files (space separated) and png.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Cell outlines, macros and the upper straps only, so that the placement reads clearly.
shown = {"OUTLINE", "PLACEMENT_BLOCKAGE", "M5", "M6", "M7", "M8", "M9"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(name in props.source for name in shown)
    view.set_layer_properties(layer, props)
    layer.next()

box = view.active_cellview().cell.dbbox()
width = 2400
height = max(300, int(width * box.height() / box.width()))
view.zoom_fit()
view.save_image(png, width, height)
