import sys
import os
import klayout.db as db
import klayout.lay as lay

# Arguments: DEF, PNG, extra LEFs, and --wires to show the routing layers only
arguments = [argument for argument in sys.argv[1:] if argument != "--wires"]
wires_only = "--wires" in sys.argv[1:]
def_path, png_path = arguments[0], arguments[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# TECHNOLOGY AND CELLS
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.endswith(".lef")]
lefdef.lef_files = [f for f in lefdef.lef_files if "tech" in f] + [f for f in lefdef.lef_files if "tech" not in f]
lefdef.lef_files += arguments[2:]

# RENDER
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Fillers and M1 rails cover a finished block, so a routed picture shows the
# signal and strap layers alone.
if wires_only:
    shown = {"M2", "M3", "M4", "M5", "M6"}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        node.visible = node.source.split()[0] in shown
        view.set_layer_properties(layers, node)
        layers.next()

view.zoom_fit()
view.save_image(png_path, 900, 900)
