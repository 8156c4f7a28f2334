# Layout picture from a placed DEF

import klayout.db as db
import klayout.lay as lay

lef_files = lefs.split()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

print(f"rendering {design} to {image}")
view = lay.LayoutView()
view.load_layout(design, options, True)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, int(width), int(int(width) * float(aspect)))
print("picture done")
