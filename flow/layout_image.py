# Layout picture of a DEF or GDS for the run record: klayout -zz -rd source=... -rd tech=... -rd props=... -rd target=...
import pya

view = pya.LayoutView()
options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
view.load_layout(source, options, 0)
view.load_layer_props(props)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1800, 900)
