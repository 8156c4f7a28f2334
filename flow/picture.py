# Layout picture from a placed or routed DEF

import klayout.db as db
import klayout.lay as lay

lef_files = lefs.split()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Leave out the supply straps when asked, since on a routed top they cover
# everything else, and hide the named layers (signal wires, say) so that
# the cells and macros show.
show_power = globals().get("power", "1") != "0"
options.lefdef_config.produce_special_routing = show_power
hidden = set(globals().get("hide", "").split())
keep = set(globals().get("keep", "").split())

print(f"rendering {design} to {image}")
view = lay.LayoutView(True)
view.load_layout(design, options, True)
# Drop filler cells when asked, so that the placement density shows.
skipped = tuple(globals().get("skip", "").split())
if skipped:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    doomed = [inst for inst in top.each_inst() if inst.cell.name.startswith(skipped)]
    for inst in doomed:
        inst.delete()
    print(f"left out {len(doomed)} cells named {' '.join(skipped)}")
view.min_hier_levels = 0
view.max_hier_levels = 1
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split("@")[0].split(" ")[0]
    if name.split("/")[0].split(".")[0] in hidden or "*" in hidden and name.split("/")[0].split(".")[0] not in keep:
        node.visible = False
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(image, int(width), int(int(width) * float(aspect)))
print("picture done")
