import pya

# Variables come from klayout -rd: gds, image, lyp.
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the routing metals M2 to M7 are drawn, each in a flat colour. The wells, implants and the M8
# and M9 supply straps would cover them.
colours = {20: 0x4060c0, 30: 0x40a040, 40: 0xc04040, 50: 0xc0a020, 60: 0xa040c0, 70: 0x30a0b0}
for layer in view.each_layer():
    colour = colours.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.transparent = True
view.zoom_fit()
view.save_image(image, 1200, 860)
print(f"layout_image: wrote {image}")
