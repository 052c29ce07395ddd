import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()

box = view.cellview(0).cell.dbbox()
width = int(width)
height = max(100, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
