# Layout picture from a DEF (the placed one in the flow's report; -rd width=N for a smaller picture)
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 1600))
view.save_image(picture, width, width * 860 // 1600)
print(f"save_image: {picture}")
