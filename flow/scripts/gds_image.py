# GDS picture

import pya

# Load the merged GDS with every level of hierarchy drawn
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.add_missing_layers()

# Show the macro outlines and the signal layers M2 to M7, without the supply mesh above them
shown = {int(number) for number in layers.split()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in shown
    iterator.next()

# Write a small PNG of the whole die
view.zoom_fit()
print(f"gds_image: {gds} to {image}")
view.save_image(image, int(width), int(int(width) * 0.62))
