# Layout picture from the placed DEF
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 860)
print(f"save_image: {picture}")
