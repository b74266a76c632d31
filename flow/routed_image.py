import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]

view = pya.LayoutView()
view.load_layout(os.path.join(build, "final.gds"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# The M8 and M9 straps would cover the routing, so only the drawn M2 to M7 and their vias
# are shown.
for node in view.each_layer():
    node.visible = re.search(r"\b(M[2-7]|V[2-6])\s+drawing", node.name) is not None
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1200, 800)
