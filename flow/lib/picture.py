import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
box = view.box()
width = int(width)
height = max(100, int(width * box.height() / box.width()))
view.save_image(png, width, height)
