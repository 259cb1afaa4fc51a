# klayout -zz -r flow/lib/layout_picture.py -rd gds_file=GDS -rd out_file=PNG
#   -rd layers=LYP -rd shown="19 20 30 40 50 60 70"
# picture of a routed layout for the run records, with only the given GDS
# layers shown, so the routing is not buried under the cells or the grid
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)  # noqa: F821, set by -rd
view.load_layer_props(layers)  # noqa: F821
view.max_hier()
keep = {int(number) for number in shown.split()}  # noqa: F821
for layer in view.each_layer():
    layer.visible = layer.source_layer in keep
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
longest = 1600
if box.width() >= box.height():
    size = (longest, max(1, int(longest * box.height() / box.width())))
else:
    size = (max(1, int(longest * box.width() / box.height())), longest)
view.resize(size[0], size[1])
view.zoom_box(box)
view.save_image(out_file, size[0], size[1])  # noqa: F821
print(f"picture: wrote {out_file}")  # noqa: F821
