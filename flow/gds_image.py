# =============================================================================
# gds_image.py  PNG picture of the routed layout
# =============================================================================

# Run as: klayout -zz -r flow/gds_image.py -rd gds=G -rd image=P
# The supply mesh on M8 and M9 and the layers below M3 are hidden, so the
# picture shows the routing from M3 to M7.

import pya

shown = {30: "#3e9a5b", 40: "#c98a2b", 50: "#b8474a", 60: "#7a55b0", 70: "#2aa3a3"}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

for layer, colour in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1000, 800)
print(f"wrote {image}")
