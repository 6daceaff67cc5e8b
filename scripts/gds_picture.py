# usage: klayout -zz -rd gds=FILE.gds -rd lyp=LAYERS.lyp -rd png=PICTURE.png -r scripts/gds_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# the power grid and fill hide the signal wires at this scale
hidden = ("met5", "via4", "dnwell", "nwell", "pwell", "diff", "tap", "poly", "licon", "li1", "mcon", "npc", "nsdm", "psdm", "hvi", "areaid", "pad")
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    if any(props.name.lower().startswith(name) for name in hidden):
        props.visible = False
        view.set_layer_properties(layers, props)
    layers.next()

view.save_image(png, 800, 1280)
print(f"gds_picture: wrote {png}")
