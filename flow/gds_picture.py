import pya

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 (set by -rd)
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 500, 500)  # noqa: F821
