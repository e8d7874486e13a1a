import pya

# macros and signal wiring on Metal2 to Metal4, without the grid and the fill
shown = {(10, 0), (30, 0), (50, 0), (189, 0), (189, 4)}

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * 0.72))
